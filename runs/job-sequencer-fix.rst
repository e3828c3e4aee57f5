Job sequencer fix and runs R63 to R65
=====================================

After release 1.0 the job sequencer was mended for a slot load that reaches
the waiting job's preparation in one particular cycle. Run R63 is
``make signoff`` on the merged commit a032fdc, which holds the mend, its
testbench run, and the clock tree, global routing, SRAM grid and repair
stage changes made after release 1.0. Its top stopped in the final stage.
R64 is ``make signoff`` again in the same clone at 33e5900, with the final
stage's script mended; R65 is the top's final stage and sign-off at
4f42de5, which adds buffers at partition pins near an antenna limit.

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

Run R64
-------

R64 ran ``make signoff`` in R63's clone, brought to 33e5900, on R63's
build folder, with ``HOME`` an empty folder, at 8 threads, from 09:35 to
11:46 (runs/make_signoff_R64.txt). Only the top's final and GDS stages had
new inputs (``flow/skew_sawyer_ps.tcl``); every other stage of both levels
was found unchanged.

The top's final stage took 641 s. Its clock ECO found no setup miss and
three pins within 3% of a slew or capacitance limit, and handed two of
them to new buffers ``eco_electrical_4`` and ``_5``, numbered past the
repair stage's::

   skew: before, setup 0.063 ns (0.000 ns in all), hold 0.054 ns, 0 slew or capacitance misses
   skew: after, setup 0.063 ns (0.000 ns in all), hold 0.054 ns, 0 slew or capacitance misses
   skew: the change is kept

The partition's sign-off ended in **SIGNOFF PASS**, 30 checks, with R63's
figures (runs/signoff_correlator_R64.txt). The top's sign-off ended in
SIGNOFF FAIL, 27 checks passed (runs/signoff_sawyer_ps_R64.txt):

* slack: the top met setup (+0.063 ns) and hold (+0.055 ns), and the check
  failed only because the pending row for the top's setup no longer matched
  a miss ("nothing fails under the pending row sawyer_ps:slack: remove the
  row"). The row is gone.
* lvs and levels: "nothing shows that this macro is clean" and "no run of
  its own has judged this GDS". The top's layout took 11 minutes, so its
  sign-off started beside the partition's, whose folder was still empty.
  Power read 30.84 mW for the same reason, without the partitions.
  ``scripts/make_signoff.sh`` now starts the top's sign-off once the
  partition's has ended.
* record: the setup slack, power and excepted endpoints differ from release
  1.0's recorded figures.

Drc, routing, antenna, ir (VDD over TopMetal2), electrical, equiv, bench
(14 of 14), coverage and mutants (29 of 30, 19 of 20) passed.

Our own checks, on the two sign-off runs' netlists and parasitics:

* flat timing passes in both modes at both corners: func slow setup
  +0.052 ns (inside the partitions) and hold +0.153 ns, func fast setup
  +2.204 ns and hold +0.055 ns; shift mode +15.704 ns and +17.586 ns setup,
  the same hold. In R62 func slow setup failed at -0.175 ns.
* clock targets at the slow corner: core skew **0.398 ns** (limit 0.6;
  R62: 0.809 ns), tap spread 30 ps, insertion delay 3.900 ns. Boundary skew
  fails at three partitions::

     note: boundary u_correlator1: 74 top registers at 3.644 to 3.795 ns, 50 partition registers at 3.760 to 3.870 ns
     FAIL boundary skew u_correlator1 (MY, north-east) 0.226 ns, limit 0.150
     FAIL boundary skew u_correlator2 (MX, south-west) 0.152 ns, limit 0.150
     FAIL boundary skew u_correlator3 (R180, south-east) 0.229 ns, limit 0.150

  u_correlator0 passes at 0.146 ns. At the fast corner every target
  passes, boundary skew at 0.063 to 0.089 ns. The top balances its own
  registers to the taps' mean plus the partition's mean register latency
  (2.4888 ns at the slow corner, from the partition's views;
  ``flow/htree_balance.tcl``), but the partitions' port registers lie at
  the late end of their tree, 2.71 to 2.82 ns behind the tap, so the
  earliest pin-group registers arrive up to 0.08 ns too soon. A session of
  ours on trial T87's top (below), with the flow's own extraction, counts
  216 of the 296 pin-group registers below the window that a 0.02 ns
  margin leaves. The fix is a latency figure for the port registers in the
  partition's views and a balance of the top's pin-group registers to it,
  at the top's clock tree stage, so the top's layout from that stage; it
  was not started. Trial T88 (below) tried cells in the final stage
  instead.
* the strict antenna check (``make antenna-top``) fails on eight gate
  areas, four gates::

     FAIL gate at (727, 942) um in correlator, cumulative ratio up to 202.6 against 200 on Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     FAIL gate at (1467, 791) um in correlator, cumulative ratio up to 200.7 against 200 on Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     FAIL gate at (768, 1479) um in sawyer_ps, cumulative ratio up to 205.0 against 200 on Metal4, Metal5, TopMetal1, TopMetal2
     FAIL gate at (776, 1471) um in sawyer_ps, cumulative ratio up to 215.4 against 200 on Metal4, Metal5, TopMetal1, TopMetal2

  (the second gate area of each is 2 um away; the cell names were added to
  the report afterwards, by rereading R64's report). The first two are in
  the partition's own coordinates: the hold buffer ``hold25078`` on
  ``u_rmw0.energy_valid`` and the clock gate
  ``lanes[13].u_lane.slot[6].u_gate.u_cell`` on its ``GATE`` net, in every
  copy. Neither net has a diode, and the driver joins each only above
  Metal2. The LEF antenna model that the partition's repair stage and
  sign-off use reads them at 198.77 and 199.50 against 200 on Metal2; the
  deck also counts the gate cell's own Metal1 (3.87 and 1.21). The kit's
  deck as it stands, which counts a driver's diffusion joined at any metal,
  passes the partition's GDS (a run of ours, "ANTENNA PASS no gate over the
  ratio (31 rules read)"). Mending them needs the partition's repair stage
  to keep a margin under the LEF model's limit, and with it the partition
  and the top laid out again; it was not started.
  The last two are the input buffers behind ``u_correlator0``'s
  ``scan_in[0]`` and ``scan_in[3]``, fed over 712 and 531 um of Metal5 from
  buffers in the channel. The partition's abstract gives each input pin its
  gate area but not the partition's metal up to the gate, so the top's
  check read 183.86 and 196.20 on Metal4 and repaired nothing.
* scan shift passes through all 23 chains of the final netlists; area and
  channels (hold buffers 2.83% at the top, 0.54% in the partition) and the
  four-state simulation pass.

Trial T87: buffers at partition pins near an antenna limit
----------------------------------------------------------

The partition's own metal between an input pin and its gate reads at most
90.61 (``profile_addr[1]``, Metal4) in R63's partition, from
``check_antennas -verbose`` on its final database. The clock ECO of the
top's final stage now runs the top's check in the same verbose form, and a
top net whose cumulative ratio at a partition's input pin comes within 100
of that layer's cumulative limit gets a buf_8 beside the pin
(``eco_pin_buffer_N``). The long wire then ends at the buffer's gate, which
the top's check sees whole, and the pin is driven over a few microns. The
change is kept only if no such pin remains. Trial T87 ran it on copies of
R64's databases, at d0c0380::

   skew: 4 partition input pins within 100.0 of an antenna limit: {u_correlator0/scan_in[4]} {173.37 against 200} {u_correlator0/scan_in[3]} {196.20 against 200} {u_correlator0/scan_in[1]} {161.80 against 200} {u_correlator0/scan_in[0]} {183.86 against 200}
   eco: antenna round 1, 2 gate pins over the ratio
   eco: 2 diodes, 0 buffers, 2 nets
   eco: antenna round 2, 0 gate pins over the ratio
   skew: after, setup 0.063 ns (0.000 ns in all), hold 0.054 ns, 0 slew or capacitance misses
   skew: after, 0 partition input pins within 100.0 of an antenna limit:
   skew: the change is kept

Its first try stopped with ``invalid command name "NULL"`` in the antenna
round: the round names its diodes ``eco_diode_N`` from 0 in each session,
and the repair stage had already made ``eco_diode_0``, so ``dbInst_create``
returned no cell. The ECO now numbers its diodes and antenna buffers past
the database's highest, as it does its electrical buffers.

The strict antenna check on T87's GDS (``scripts/antenna_strict.sh``, run
by hand in the trial's checkout) left only the two partition gates::

   FAIL gate at (727, 942) um in correlator, cumulative ratio up to 202.6 against 200 on Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   FAIL gate at (1467, 791) um in correlator, cumulative ratio up to 200.7 against 200 on Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   ANTENNA FAIL 4 gate areas over the ratio

Trial T88: cells ahead of early boundary registers
--------------------------------------------------

T88 tried to close the boundary skew in the same clock ECO
(runs/t88_boundary_cells.patch, on 4f42de5; not applied to the tree). Each
top register one hop from a partition port that arrived before its window
got a buf_1, buf_2, buf_4 or dlygate4sd1 ahead of its clock pin, chosen by
delays read in a session of ours (0.105, 0.112, 0.137 and 0.217 ns late at
the slow corner), where its setup out and hold in allowed. The window was
the port registers' span behind the partition's clock pin (2.709 to
2.819 ns in R64's flat clock targets), widened to 0.15 ns, less 0.02 ns
below and 0.05 ns above. It ran on copies of R64's databases::

   skew: 296 top registers one hop from a partition port, 159 outside their window
   skew: 158 cells ahead of early boundary registers
   skew: after, setup 0.066 ns (0.000 ns in all), hold 0.029 ns, 0 slew or capacitance misses
   skew: after, 80 boundary registers outside their window (before: 159)
   skew: the change is kept

Our clock targets script on T88's netlist and the flow's extraction (not a
sign-off run) read it worse at u_correlator3::

   PASS core domain skew 0.562 ns, limit 0.600
   PASS boundary skew u_correlator0 (R0, north-west) 0.146 ns, limit 0.150
   FAIL boundary skew u_correlator1 (MY, north-east) 0.161 ns, limit 0.150
   FAIL boundary skew u_correlator2 (MX, south-west) 0.177 ns, limit 0.150
   FAIL boundary skew u_correlator3 (R180, south-east) 0.345 ns, limit 0.150

The earliest top registers now arrived at 3.719 to 3.760 ns (3.641 to
3.695 ns before), but 52 of them went past 3.88 ns, up to 4.064 ns at
``pin_profile_addr[27]`` (3.743 ns before). The rows around those registers
were full, and the legalizer put the cells of the three that were looked at
84 to 100 um away (``skew_delay126`` at 2718.72, 1375.92 um for a register
at 2702.4, 1277.64 um), so the routed clock wire made each of those buf_1
cells about three times slower than it was read beside the pin. Eight of
the nine sinks of ``clknet_leaf_25_clk_core_east_1_regs`` got a cell of
their own. A cell ahead of such a leaf, or a balance target for the
pin-group registers at the clock tree stage, is the next step; the fast
corner stayed within its limit (0.060 to 0.126 ns). The trial was not
signed off, and its layout is not the design's.

Run R65
-------

R65 is the top at 4f42de5, in R63's clone with R64's build folder and
``HOME`` an empty folder, at 8 threads (runs/make_steps_R65.txt). The
commits after 33e5900 change the top's final stage script (the pin buffers
of T87 and the ECO's cell numbering), our own scripts, the records and the
pending list, so no partition stage and no top stage before the final one
had new inputs, and the partition's R64 sign-off stands for it. A script
of ours ran the top's steps of ``make signoff`` in turn: ``make
layout-top`` (the final and GDS stages, 1,321 s), then the top's sign-off
with ``--record`` beside the strict antenna check, scan shift and the area
check, then flat timing and the clock targets. ``make signoff`` itself was
not run at 4f42de5.

The final stage's clock ECO did what it did in T87::

   skew: 4 partition input pins within 100.0 of an antenna limit: {u_correlator0/scan_in[4]} {173.37 against 200} {u_correlator0/scan_in[3]} {196.20 against 200} {u_correlator0/scan_in[1]} {161.80 against 200} {u_correlator0/scan_in[0]} {183.86 against 200}
   skew: after, setup 0.063 ns (0.000 ns in all), hold 0.054 ns, 0 slew or capacitance misses
   skew: after, 0 partition input pins within 100.0 of an antenna limit:
   skew: the change is kept

The top's sign-off ended in **SIGNOFF PASS**, 30 checks, lock among them
(runs/signoff_sawyer_ps_R65.txt). With ``--record`` its figures were
written to runs/signoff.csv rather than compared, so the record check
reads N/A; the file is committed with them.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - R62 (release 1.0)
     - R65
   * - Setup, slow corner (ns)
     - -0.175
     - +0.063, ``station2_sample[121]`` to ``u_beamformer.turned_sum[1][9]``
   * - Hold, fast corner (ns)
     - +0.044
     - +0.055
   * - Static IR drop, VDD and VSS
     - 5.50 and 2.86 mV (0.46% and 0.24%)
     - 4.47 and 2.91 mV (0.37% and 0.24%), SRAM grid at 60.48 um
   * - Power, workload run (mW)
     - 264.34
     - 261.28, each partition at its run's 57.61
   * - Cell area (um2, sign-off)
     - 437,281
     - 439,225
   * - Hold buffers (area script)
     - 2.66%
     - 2.83%
   * - Worst slew and capacitance against their limits, slow corner
     - not read
     - 0.5766 of 0.5952 ns at the job queue SRAM's ``A_DIN[38]``, 61.57 of
       64 fF at its ``A_DOUT[45]``

R66 ran the top's sign-off again at 142a88b, which adds the records, on
R65's layout and R64's partition run, without ``--record``
(runs/signoff_sawyer_ps_R66.txt, 1,241 s): **SIGNOFF PASS**, 31 checks,
the record check among them with all 16 figures within their bounds.

Our own checks (runs/flat_timing_R65.txt):

* flat timing passes in both modes at both corners: func slow setup
  +0.052 ns (inside the partitions) and hold +0.153 ns, func fast setup
  +2.194 ns and hold +0.055 ns, shift mode setup +15.691 ns and +17.576 ns.
* clock targets: core skew 0.416 ns slow and 0.189 ns fast (limit 0.6),
  tap spread 7 ps at both corners, insertion delay 3.917 ns slow and
  1.640 ns fast. Boundary skew fails at the slow corner at all four
  partitions, 0.186 to 0.247 ns, and passes at the fast corner, 0.047 to
  0.095 ns. R65's sign-off extraction puts the partitions' port registers
  at 3.771 to 3.888 ns, where R64's put them at 3.730 to 3.870 ns with the
  top's registers where they are now (3.641 to 3.823 ns); the cause of
  that 0.04 ns was not looked into.
* the strict antenna check finds the two partition gates and no top gate
  (``ANTENNA FAIL 4 gate areas over the ratio``, two areas a gate).
* scan shift passes through all 23 chains of the final netlists
  (4,194 cycles), and the area and channel check passes (hold buffers
  2.83%, utilization 0.598 routed).


Not run or not checked
----------------------

* ``make signoff`` has not run as one command at 4f42de5: R64 ran it at
  33e5900, and R65 ran the top's steps one by one. No run has started from
  an empty build folder since R63, whose stages R64 and R65 reuse.
* ``make handoff`` was not run on R65, and ``signoff run --release`` was
  not run: the hand-off views and the figures of the integration notes are
  still release 1.0's.
* Boundary skew at the slow corner and the two partition gates of the
  strict antenna check stay open (signoff/pending); each needs a layout run
  from an earlier stage (the top's clock tree stage; the partition's repair
  stage and then the top), which was not started.
* The top-level testbench does not compile in Icarus Verilog 13, since
  ``first_load_edge`` is used before its declaration. The bench, gate-level
  simulation and mutants run in Verilator, which accepts it, and the
  four-state simulation uses a testbench of its own, so no check of record
  uses Icarus on it. It is listed as a weakness, not changed.
* The partition's bench runs take 47 s together in its sign-off (R64) and
  the top's 54 s (R65), over the 40 s above which sign-off notes that
  gate-level simulation and mutants get slow.
* The clock ECO's name lookup finds no cell pin for
  ``u_peak_picker.list[2].ins_energy[17]$_DFF_P_/Q``, whose name holds
  brackets, so that pin, within 3% of its limit but not over it, keeps its
  driver unbuffered.
* The top met no RSZ-0074 in R63's repair stage, so the retry on estimates
  is still unexercised.
* The hand-off views have not been tried in a chip-level session.
