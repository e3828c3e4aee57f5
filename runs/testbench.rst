Testbench, coverage and mutants
===============================

Run R05: ``signoff run signoff/sawyer_ps.toml --only design,bench`` and
``--only mutants`` at commit c4704ed, 26 lanes, with the cases that the
reference model wrote for 26 lanes.

All nine testbench runs passed (13 of 13 bench items) and the workload run
printed ``FIGURE updates_per_cycle 24.98`` against the goal of 24. The runs
took 104 s of wall time at ``-j 4``, about 23 s of simulation in all.

The mutant check passed both bars, 27 of 30 over all modules and 15 of 20 in
control logic, in 678 s at ``-j 6``. The survivors were:

.. code-block:: text

   survivor 6 (all): rtl/sawyer_ps.v:356: pin_profile_read is never reset
   survivor 12 (all): rtl/clock_gate.v:9: ... stuck at 0 at pin CLK of u_correlator2.lanes[7].u_lane.slot[10].u_gate.u_cell
   survivor 30 (all): rtl/sawyer_ps.v:356: pin_rst_n is never reset
   survivor 93 (control): rtl/lane_sequencer.v:77: the value after 'if (!rst_n) begin' inverted ... flush_pending
   survivor 94 (control): rtl/correlator_lane.v:57: u_correlator3.lanes[0].u_lane.chip[1] stuck at 1 in '~chip[1]'
   survivor 98 (control): rtl/result_buffer.v:124: bit 1 of 'open_jobs - 6'd1' inverted
   survivor 105 (control): rtl/correlator_lane.v:57: u_correlator2.lanes[4].u_lane.chip[1] stuck at 0 in '~chip[1]'
   survivor 106 (control): rtl/frame_timebase.v:39: u_control_registers.slot_next_write inverted ...

Two of them (94 and 105) change the Q product of one lane in which no case had
a path, and one (106) changes the timebase's load logic in a way that no run
read back. These get better tests: paths spread over every lane of every
partition, and checks of ``TIMEBASE`` around slot loads. The coverage run at
commit a227974 reached 99.1% of lines and 98.2% of branches. Not reached were
the slot step from sample 5,119 and the frame wrap of the timebase, the
waiting generator's restart after a backward timebase load, and the reset
synchronizer's test-mode path.

Second round
------------

The cases and checks were then strengthened against the survivors (commits
d0648a2 and b3d05cd, no RTL change). The full case moves its windows by 6 or 7
half-chips from job to job, so that every lane of every partition holds a
checked path cell on both beams (208 of 208 beam-lane pairs, 284 of the 1,664
cells). The errors run meets a ``SLOT_NEXT`` write with a strobe at eight
successive edges, and report_full checks when jobs start as room returns. The
mutant run then caught 27 of 30 over all modules and 19 of 20 in control logic
(629 s at ``-j 6``), and coverage reached 100% of lines and branches. The nine
runs took 24 to 30 s in all, depending on the machine's load.

Four survivors remain, each with its reason in the verification document: one
cell's clock stuck at 0 (checking all 1,664 cells would need about 208 more
jobs and break the 40 s budget), and three that no port can show
(``flush_pending`` reset to 1, and the pin registers ``pin_profile_read`` and
``pin_rst_n`` without reset). The mutant run of the partition's own draw
passed with two survivors, in ``lane_adder.v`` and ``profile_reader.v``.

Third round: the survivors' reasons
-----------------------------------

The four survivors that the verification document explained were read again
against the RTL, the interface document and what the testbench drives, with
power-up, resets during a job and test mode in mind. Three reasons hold at the
top's ports: ``flush_pending`` reset to 1, and ``pin_profile_read`` and
``pin_rst_n`` without reset. The fourth did not. With ``read & ~addr[8]``
stuck at 1 in the read enable of bank ``b0_k1`` (partition draw, survivor 95),
port B of that bank reads whenever ``profile_bank`` is 1, and ``profile_data``
then shows the word at the pins' address in the cycles between reads. The old
reason granted this and relied on the interface defining the word only in one
cycle, but a partition at its own ports can rest its pins on beam 0 of bank 1,
and the changed value is a port value. The top's picker never rests there
(it idles on beam 1 at delay 0, and its bank resets to 0), so no top-level
run could show it.

Commit 2184eed adds a partition testbench (``tb/correlator_tb.v``) as an extra
bench of the partition's sign-off. It checks every profile word of two jobs
against the specification's formulas and the word held on ``profile_data``
between reads (Sawyer-PS verification, Partition testbench). The held word is
our reading of the interface, which says nothing of those cycles.

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant run of 8b2ee5c
     - Mutant run of 2184eed
   * - ``correlator``, all modules
     - 30 of 30
     - 30 of 30
   * - ``correlator``, control logic
     - 19 of 20 (survivor 95)
     - 20 of 20 (95 caught by ``correlator_tb.test=profile_reads``), 19 of
       20 by the top-level testbench alone
   * - ``correlator`` run time at ``-j 3``
     - 186 s
     - 224 s
   * - ``sawyer_ps``, all modules
     - 29 of 30 (survivor 6, one set aside by rule)
     - 29 of 30 (survivor 6, one set aside by rule)
   * - ``sawyer_ps``, control logic
     - 19 of 20 (survivor 93)
     - 19 of 20 (survivor 93)
   * - ``sawyer_ps`` run time at ``-j 3``
     - 764 s
     - 730 s

Both runs were made on 24 December 2026 with the machine shared with other
runs. The bench check of each level passed before and after (12 of 12 items
for the partition, 13 of 13 for the top, ``updates_per_cycle`` 24.98). The
bench check does not run an extra bench, so the partition testbench runs
only in the coverage and mutant checks, and a release counts the partition's
mutants by the top-level testbench alone, where survivor 95 still survives
(19 of 20, above the bar of 14). The coverage run of 2184eed gave the
partition 100% of lines and branches (141 and 43). The ``pin_rst_n`` mutant
is not in the present draw, so its reason was checked by reading alone.
