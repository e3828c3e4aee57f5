Release 1.0
===========

Release 1.0 is commit 1980e52. Both levels were built and checked
from a clean clone of it on an empty build folder, with an empty ``HOME``,
by ``make signoff`` as one command (run R62), and its hand-off views were
then built by ``make handoff RUN=R62``. The design is not signed off: the
partition ends in SIGNOFF PASS, the top in SIGNOFF OPEN at one setup
endpoint, and two of our own scripts fail. ``signoff run --release`` was not
run, since it needs SIGNOFF PASS at both levels.

make signoff (R62)
------------------

Started at 14:35:15 and ended at 18:40:52 (4 h 6 min), beside two trials at lower priority (T85, T86). Steps run side by side where
their inputs allow (``scripts/make_signoff.sh``); their times below are
wall-clock seconds (``build/make_signoff/steps.txt``).

.. list-table::
   :header-rows: 1

   * - Step
     - Exit status
     - Seconds
     - Result
   * - layout-correlator
     - 0
     - 3,839
     - GDS and views; ``final.def`` byte-identical to R59's and R61's
   * - signoff-correlator
     - 0
     - 3,830
     - SIGNOFF PASS, 30 checks, lock among them
   * - layout-top
     - 0
     - 9,112
     - GDS; ``final.def`` byte-identical to R58's and R61's
   * - signoff-top
     - 0
     - 867
     - SIGNOFF OPEN, 30 checks pass, slack open
   * - antenna-top
     - 0
     - 1,344
     - no gate over the ratio on the merged GDS
   * - scan-shift
     - 0
     - 136
     - 23 chains at the top and 5 in the partition, 4,194 shift cycles
   * - area-correlator, area-top
     - 0, 0
     - 6, 8
     - hold buffers 1.07% and 2.66% of cell area, channels pass
   * - four-state
     - 0
     - 37
     - pass
   * - flat-timing
     - 2
     - 779
     - setup -0.175 ns at the slow corner in ``func`` (1 endpoint)
   * - clock-targets
     - 2
     - 140
     - core skew 0.809 ns at the slow corner against 0.6 ns

The excerpts are runs/signoff_correlator_R62.txt,
runs/signoff_sawyer_ps_R62.txt, runs/flat_timing_R62.txt and
runs/make_signoff_R62.txt. Both sign-off runs compared the locked limits
(lock PASS).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``correlator``
     - ``sawyer_ps``
   * - Verdict
     - SIGNOFF PASS (30 checks)
     - SIGNOFF OPEN (30 pass, slack open)
   * - Setup, slow corner (ns)
     - +0.017
     - -0.175, ``u_peak_picker.merge_step[3]`` to ``list[0].ins_cmp[5]``
   * - Hold, fast corner (ns)
     - +0.049
     - +0.044
   * - Static IR drop, VDD and VSS
     - 0.79 mV and 0.83 mV (0.07%)
     - 5.50 mV (0.46%) and 2.86 mV (0.24%)
   * - Power (mW)
     - 58.43
     - 264.34
   * - Cells after synthesis
     - 20,622
     - 19,284

Flat timing agrees with sign-off at the top (-0.175 ns) and passes hold in
both modes at both corners (+0.044 ns). The clock targets pass the tap
spread (19 ps slow, 18 ps fast), the insertion delay (4.411 ns slow,
1.978 ns fast), the fast corner's core skew (0.463 ns) and the boundary
skew in all four placements (0.067 to 0.142 ns slow, 0.026 to 0.060 ns
fast), and fail the slow corner's core skew (0.809 ns, the partitions'
registers spanning 3.602 to 4.411 ns).

make handoff (R62)
------------------

``make handoff RUN=R62`` ran in the same clone after ``make signoff`` and
took 2 min 25 s. It wrote 45 files (383 MB) under ``build/handoff``, each
listed in ``MANIFEST.txt`` with its size, sha256, the run and commit
1980e52 on a clean tree. The partition's budgets give every input a window
of 0.1 to 4.3632 ns and every output 4.3632 ns and -0.1 ns, from a reference
register whose clock arrives 2.6914 ns (slow) and 1.0823 ns (fast) after
the partition's clock pin. The top's mean latency from ``clk`` is 3.5867 ns
slow, 2.2557 ns typical and 1.4842 ns fast.

R61, the run before
-------------------

R61 was the same ``make signoff`` from a clean clone at 96fe228 on an empty
build folder, started at 07:45 and ended at 11:35 (3 h 50 min). Its layouts
came out byte-identical to R58's and R59's (``final.def`` at both levels),
and its verdicts were those of R62: the partition SIGNOFF PASS (30 checks,
lock PASS, setup +0.017 ns, hold +0.049 ns), the top SIGNOFF OPEN (30
checks pass, lock PASS, setup -0.175 ns at the same endpoint, hold
+0.044 ns), flat timing and clock targets failing on the same figures. The
commits after 96fe228 changed the partition's sign-off configuration (an
extra testbench at the partition's ports), the flat timing script (a note of
the worst slack through each port group) and added ``make handoff``, and
the release was built again from a clean clone so that every figure comes
from one run at the release commit.

Earlier runs of make signoff
----------------------------

From a clean checkout at 037e88e (R55) the partition's steps took about 2
hours 26 minutes (88 of flow, 58 of sign-off) and ended in SIGNOFF PASS. The
top's repair stage then stopped with RSZ-0074, so the steps that need the
top's layout failed (make_signoff_R55.txt). On a new machine, with an empty
build folder, every level was built again and every step of ``make
signoff`` was run as ``flow/run.sh`` calls and single ``make`` targets from
checkouts at 15b0ad8 and 8a9f55c, whose stage keys agree (R58, R59). The
partition's flow took 52 minutes and its sign-off 58, the top's flow about 2
hours 5 minutes and its sign-off 13. R61 and R62 are the first runs of
``make signoff`` as one command to reach the end of every step.

RSZ-0074 in the top's repair stage
----------------------------------

The closing round's second ``repair_design`` at the top stops on one net,
the same in R55, R58, R61 and R62::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_21034_/Y' and net '_03088_' at grid (1335600, 1306800): found route to 1 pins, expected 2

``_03088_`` is a three-pin net inside the peak picker's band logic. On R61's
repair database its driver ``_21034_/Y`` (``sg13g2_nand3_1``) is at
(1,337.41, 1,306.04) um and its loads ``_21039_/B`` at (1,334.40, 1,309.98)
and ``_21036_/A`` at (1,342.08, 1,305.79). The driver and the first load
fall in the gcell whose centre the message names, so the resizer's tree
builder expects two pins at that grid point, while the global route, which
has nothing to route inside one gcell, reaches it once. The net's guides
cover both of its gcells, the detailed router connects all three pins, and
the net passes sign-off's slew, capacitance and fanout checks in R62. The
net itself needs no repair. We read this as a fault of the resizer's tree
builder, not of the net. The repair stage passes RSZ-0074 on this net alone,
named with this reason in ``flow/repair_sawyer_ps.tcl``; RSZ-0074 on any
other net, or any other error, stops the stage.

Trial T85, on a changed layout, met the same error on ``_13440_`` in the
gcell west of it, and the stage stopped as it should. Passing one net by
name does not hold once the layout moves, so the work after the release
runs that repair again on estimates after an RSZ-0074 on any net
(routing.rst, section T85 and T86).

Not run or not checked
----------------------

* ``signoff run --release`` was not run at either level, since the top is
  not signed off.
* The hand-off views were not read back into a chip-level session, and the
  top SDC's reference pin was not compared with the one that flat timing
  uses.
* The top's abstract blocks TopMetal2 over its supply pins, so the chip
  grid must join them by vias from above; this was not tried in a chip
  context.
* ``test_mode`` has no load inside the partition (sign-off lists it as an
  allowed unread input, with its reason).
* The fresh global route ahead of the closing round's second slew and
  capacitance repair at the top stays, although it does not avoid
  RSZ-0074.
