Job sequencer fix and run R63
=============================

After release 1.0 the job sequencer was mended for a slot load that reaches
the waiting job's preparation in one particular cycle. Run R63 is
``make signoff`` on the merged commit a032fdc, which holds the mend, its
testbench run, and the clock tree, global routing, SRAM grid and repair
stage changes made after release 1.0.

The slot load fault
-------------------

A slot load reaches the job sequencer as ``sample_jump`` together with the
new ``sample_index``. The waiting job's target then reaches the registered
gap flags (``gap_negative``, ``gap_far``, ``gap_near``) through ``phase`` and
``prepare_chip``, one cycle after ``stage_jump``. In that cycle the
preparation (``NEXT_PREPARE``) still decided on the old target:

* With the old gap at 0 and the window free it entered the refill, which
  tests ``stage_jump`` itself but a cycle too late, and so stepped one chip a
  cycle until the generator met the newest chip, round the frame if need
  be. A job waiting at an idle searcher started 36,992 cycles after the
  load, and one waiting behind a running job 7,728 to 31,808 cycles after
  it, where the interface allows 1,500.
* With the old target far ahead it jumped or stepped, and where the new
  refill chip lay within that move the generator passed it. The correction
  by the last move then took the gap as used up, so the refill began 32
  chips late: 97 chips instead of 129, a start 102 cycles after the load
  instead of 136, and at 32 lanes the window's 32 oldest positions holding
  the job before's chips, so wrong words. At 26 lanes only the last 8 of the
  window's 105 positions are stale and the words stayed right, but the
  start is early in the same way.

The preparation now makes no move and keeps its state in the stage cycle of
a jump (5fedc31). In the next cycle the flags hold the new target against a
generator that has not moved, with the last move at hold, so they are exact.
The refill and the ready state already test ``stage_jump`` themselves and
make no move in that cycle. The change is in the top alone; the partition's
netlist is unchanged, but its stage keys hold every RTL file, so it was
built again too.

The testbench run ``slot_prepare`` (af297fb) covers the three cases. Each
trial starts from a core reset, so that its load is the timebase's first,
and a job that has not started at the load must start at least 129 cycles
(its refill) and at most 1,500 cycles after the load's sample. The idle and
refill groups sweep the strobe over 40 cycles around the failing cycle, and
the refill group must see both outcomes (the generator going on to the
refill chip and restarting), so that the sweep is known to straddle it. On
the job sequencer of fac3741, in a scratch copy built with sign-off's
Verilator command line, each group fails on its own::

   BENCH FAIL slot_prepare: idle trial, strobe 170 cycles after the JOB_HIGH request, after the slot load: the job did not start within 1500 cycles (at 92786.700 ns)
   BENCH FAIL slot_prepare: back-to-back trial at 16 cycles a sample, job B, after the slot load: the job did not start within 1500 cycles (at 16946.700 ns)
   BENCH FAIL slot_prepare: refill trial, strobe 170 cycles after the JOB_HIGH request: the job started 102 cycles after the slot load, too soon for a refill of 129 chips (at 70686.700 ns)

The run ``slot_load`` passes on that copy, since it does not hit the cycle.
On the mended RTL the run passes in 8.3 s of Verilator (47,929 cycles)::

   idle trials: starts 221 to 221 cycles after the load
   back-to-back trials: starts 396 to 408 cycles after the load
   refill trials: starts 136 to 306 cycles after the load, 21 going on to the refill chip and 19 restarted
   BENCH PASS

Case 3's words at 32 lanes were not simulated, because the design is built
at 26 lanes, where the early start is what fails.

Run R63
-------

R63 ran in a clone at ``/work/sawyer_r63`` on an empty build folder with an
empty ``HOME``, at 8 threads. The partition's layout stages were run first,
by ``make layout-correlator`` at 5fedc31 (03:23 to 05:03), and the top's
synthesis by ``make synth-top``, so that they could start before the
testbench run was written. The clone was then brought to a032fdc, whose
changes after 5fedc31 touch only the testbench, the bench lists in
``design.json`` and ``designs/correlator.json`` and the documents, none of
them a flow input. ``make signoff`` started at 05:03:06 and found every
partition stage and the top's synthesis with unchanged inputs::

   == layout-correlator started 05:03:06
   == layout-correlator ended with status 0 after 0 s
   == signoff-correlator started 05:03:06
   == layout-top started 05:03:06
   == signoff-correlator ended with status 0 after 6593 s

The partition's flow took 100 minutes, of which the repair stage took 58
(R62: 64 minutes in all). Its repair stage ended as in trial T86::

   eco: last check 2, 0 pins over a slew or capacitance limit, setup 0.052 ns, hold 0.050 ns

Its full sign-off (runs/signoff_correlator_R63.txt) ended in
**SIGNOFF PASS**, 30 checks, lock among them. The bench, gate-level
simulation and mutants ran ``slot_prepare`` with the other runs. The
partition's bench runs now take 50 s together, and sign-off notes that over
40 s makes gate-level simulation and mutants slow; its drc check took
6,589 s beside the top's routing (R62: 3,828 s).

.. list-table::
   :header-rows: 1

   * - Figure (partition)
     - R62
     - R63
   * - Setup, slow corner (ns)
     - +0.017
     - +0.052, ``u_rmw0.magnitude_q[0]`` to ``u_rmw0.square_q[17]``
   * - Hold, fast corner (ns)
     - +0.049
     - +0.049
   * - Static IR drop, VDD and VSS
     - 0.79 and 0.83 mV (0.07%)
     - 0.629 and 0.464 mV (0.052% and 0.039%)
   * - Power, workload run (mW)
     - 58.43
     - 57.61
   * - Cell area (um2, flow)
     - 1,003,287
     - 998,332
   * - Hold buffers (area script)
     - 1.07%
     - 0.54%
   * - Register clock arrivals, slow corner, from the partition's ``clk`` pin (ns)
     - not read
     - 2.416 to 2.658 (0.242 ns)

The last row was read in an ``sta`` session of our own on the sign-off
netlist and slow extraction of R63's partition, with ``clk`` driven ideally
at its pin: 10,314 flip-flops span 2.416 to 2.658 ns and the 8 SRAM clock
pins 2.458 to 2.460 ns. In R62 the partitions' registers spanned 0.79 ns in
flat timing. The flat core skew target needs the top's sign-off and was not
measured.

The top in R63
~~~~~~~~~~~~~~

The top's layout began at 05:03. Its global routing overflowed on 50 edges
(T86: 24, R62: 1,027), with setup +0.206 ns and hold -0.154 ns at that
stage, before the repair stage's hold repair::

   Total          1811938        270069           14.90%             3 /  3 / 50

Detailed routing took 80 minutes and ended its passes at 12 violations.
The repair stage ran from 06:46 for 8,081 s. Its checks, each on a fresh
extraction at both corners::

   eco: closing check 1, setup -0.101 ns, hold 0.026 ns
   eco: closing check 2, setup 0.071 ns, hold 0.054 ns
   eco: last check 1, 6 pins over a slew or capacitance limit, setup 0.071 ns, hold 0.054 ns
   eco: 4 pins miss after sizing, 0 slow drivers on setup misses, 4 drivers buffered
   eco: last check 2, 0 pins over a slew or capacitance limit, setup 0.063 ns, hold 0.054 ns

So the top met setup and hold at the end of its repair stage for the first
time (R61's second closing check: -0.543 ns; T85's: -0.033 ns). The closing
round's second slew and capacitance repair met no RSZ-0074, so the retry on
estimates was not exercised. The four pins of the last check were the job
queue SRAM's ``A_DOUT[10]``, ``[22]``, ``[35]`` and ``[39]``, whose loads
went to buf_8 cells ``eco_electrical_0`` to ``_3``.

The final stage then stopped in its clock ECO
(``flow/skew_sawyer_ps.tcl``), at 3 hours 50 minutes of the top's layout::

   skew: before, setup 0.063 ns (0.000 ns in all), hold 0.054 ns, 0 slew or capacitance misses
   skew: 0 capture delay cells, 0 balance cells taken out
   skew: 3 pins within 3% of a slew or capacitance limit: fanout5091/X {u_job_queue.u_macro/A_DOUT[20]} {u_peak_picker.list[2].ins_energy[17]$_DFF_P_/Q}
   eco: electrical miss at u_peak_picker.list[2].ins_energy[17]$_DFF_P_/Q, which is no cell pin, left as it is
   [ERROR ODB-0440] Attempt to connect iterm u_sequencer.next_dwells\[1\]$_DFFE_PP_/SCE to a null net

The ECO's electrical margin hands the loads of a pin near its limit to a
new buf_8 named ``eco_electrical_N``, counting from 0 in each session. The
repair stage had already made ``eco_electrical_0`` to ``_3``, so
``dbNet_create`` returned no net for ``eco_electrical_0_net`` and the
connection failed. In R58 and R62 the repair stage buffered no such pin, so
the names never met. The ECO now counts on past the highest number in the
database. An openroad session of our own on R63's repair database found
``eco_electrical_0_net`` there and gives 4 as the next number. The final
stage has not been run again with this change, so the top has no GDS and no
sign-off at a032fdc. Because the change is in the final stage's script
alone, its stage key leaves every earlier stage of R63 valid.

The top's sign-off step then ran on what there was
(runs/signoff_sawyer_ps_R63.txt). Every check that needs the layout
stopped with ``there is no file build/sawyer_ps/final.odb``, and the
verdict is SIGNOFF FAIL. The checks that need only the RTL and the
synthesized netlist pass: lock, design, size (19,481 cells after
synthesis), bench (14 of 14, ``slot_prepare`` among them), coverage (100%
of lines and branches) and mutants (29 of 30 and 19 of 20, as in R62).
``make signoff`` ended at 09:02 with the steps that need the top's layout
failed (runs/make_signoff_R63.txt).

The third pin of that list, a flip-flop output whose name holds brackets,
is not found by the ECO's name lookup and is left unbuffered. It is within
3% of its limit, not over it. This weakness of the lookup is listed, not
changed, since the lookup is shared with the repair stage.

Not run or not checked
----------------------

* The top at a032fdc has no GDS and no sign-off. Of R63's steps, the top's
  area and the strict antenna deck failed at once for want of the final
  database. The top's sign-off could run only its RTL-level checks, and it
  and then flat timing and the clock targets (the core skew among them)
  were still running or to come at the stop (runs/make_signoff_R63.txt).
  Scan shift passed, but on its fallback, the top's placed netlist
  (``build/scansim/sawyer_ps_place.v``), not a final one. The partition's
  area check and the four-state simulation need no top layout and pass,
  both as steps of R63 and, earlier, by hand in the clone (hold buffers
  0.54%; ``FOUR-STATE PASS rtl netlist``, 792 ``clk`` and 288 ``cpu_clk``
  cycles without X or Z).
* Without the top's routed layout, its IR drop at the SRAM grid's 60.48 um
  Metal5 pitch is still unchecked.
* ``make handoff`` was not run on R63, and ``signoff run --release`` was not
  run.
* The top-level testbench does not compile in Icarus Verilog 13, since
  ``first_load_edge`` is used before its declaration. The bench, gate-level
  simulation and mutants run in Verilator, which accepts it, and the
  four-state simulation uses a testbench of its own, so no check of record
  uses Icarus on it. It is listed as a weakness, not changed.
* The partition's bench runs take 50 s together in its sign-off, over the
  40 s above which sign-off notes that gate-level simulation and mutants
  get slow.
