# Sawyer-PS

Sawyer-PS is the beam-space path searcher of one sector of a WCDMA base
station. It forms eight fixed beams from an 8-antenna uplink sample bus,
correlates each beam against a user's long scrambling code over 208 half-chip
delays, and reports the eight strongest beam-delay cells of each search job.
It is built on IHP SG13G2 for 137.5 MHz at the slow corner: a top level
`sawyer_ps` with two SRAMs and four copies of the hardened partition
`correlator`, each with 26 correlator lanes and four SRAMs.

![The top, routed (R65), with the four partitions as blocks](runs/sawyer_ps_routed.png)

## State

**The partition `correlator` is signed off at this commit** (run T90,
SIGNOFF PASS, 30 checks, lock among them:
runs/signoff_correlator_T90.txt). **The top `sawyer_ps` is not yet built
on this partition.** Its last layout, R65 at 4f42de5 on R64's partition,
was signed off (SIGNOFF PASS, runs/signoff_sawyer_ps_R65.txt), and
`make signoff` at that commit rebuilds it.

R65 left two targets that our own scripts measure unmet, and they stand in
`signoff/pending` until the top is rebuilt: boundary skew at the slow
corner, and two gates inside the partition under our strict antenna deck.
This commit changes the flow for both (runs/boundary-and-antennas.rst):

- The partition's repair stage counts a gate pin within 5% of an antenna
  ratio as over it, and ends with up to five electrical checks, buffering
  drivers of pins within 3% of a limit. Our strict antenna deck finds no
  gate over the ratio on T90's partition GDS alone; the merged top has not
  been checked.
- The partition's views give its latency against the transition at its
  clock pin, for all registers and for the port registers; the top's clock
  balance reads the transition that the H-tree stub brings and balances the
  pin-group registers to the port registers. R65 had balanced to the
  latency of an ideal edge. In trial T89, the top on T89's partition (which
  differs from T90's in the last electrical checks alone), boundary skew at
  the slow corner came to 0.181 to 0.194 ns on the flow's own extraction
  (R65: 0.186 to 0.247 ns) and on sign-off's alike, still over 0.15 ns. Its
  sign-off failed only on levels, since T89's partition failed on one
  slew, and on record; the strict antenna deck on its merged GDS found 4
  top gates up to 203.7 against 200 (runs/signoff_sawyer_ps_T89.txt).

R67, `make signoff` at fb33af1 from an empty build folder on this machine,
gave R64's partition sign-off figure for figure (runs/make_signoff_R67.txt);
its top was stopped in the repair stage. `make signoff` has not run as one
command to its end at any commit since R63.

Since release 1.0 (commit 1980e52, tag `release-1.0`, run R62,
runs/release-1.0.rst) the job sequencer is mended: a slot load that
reached the waiting job's preparation in one particular cycle could delay
the job by up to 38,400 cycles or refill its code window short. The
testbench run `slot_prepare` fails without the mend
(runs/job-sequencer-fix.rst). The clock trees, global routing, SRAM grid,
repair stage and final stage changed too (runs/routing.rst, sections T85
and T86; runs/job-sequencer-fix.rst). The hand-off views and the figures in
the integration notes are still release 1.0's: `make handoff` has not run
on R65.

The RTL was frozen at e551310 (runs/rtl-freeze.rst), and the job sequencer
mend (5fedc31) is the one RTL change since.

## Targets and results

Each row names its run: T90 for the partition at this commit; R65 for the
top and the flat figures, at 4f42de5 with R64's partition (R64 for that
partition's own figures).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hypothesis updates per cycle, workload run | at least 24 | 24.98 | T90 and R65 sign-off bench |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; partition 30 of 30, 20 of 20 with its port-level testbench (19 of 20 by the design's own bench, which binds at a release) | T90, R65 sign-off |
| RTL line and branch coverage | 90%, 90% | 100%, 100% at both levels | T90, R65 sign-off |
| Partition cells (estimate 18,000) | nearest the estimate, 24 to 32 lanes | 20,622 at 26 lanes (26 lanes set at R02) | T90 sign-off |
| Top cells of its own (estimate 12,000) | at most 24,000 | 19,481 | R65 sign-off (size check, on the synthesized netlist) |
| Partition setup and hold slack | 0 or better | +0.051 ns, +0.050 ns | T90 sign-off |
| Top setup and hold slack | 0 or better | +0.063 ns, +0.055 ns | R65 sign-off |
| Flat setup and hold, both modes and corners | 0 or better | +0.052 ns (func slow, inside the partitions), hold +0.055 ns (fast) | R65 flat timing |
| Clock 137.5 MHz, every level signed off | SIGNOFF PASS | partition PASS (T90), top PASS (R65, on R64's partition); the top is not yet built on T90's partition | T90, R65 |
| Routing, DRC, LVS, antennas | clean | clean at both levels in sign-off; the strict antenna deck finds no gate over the ratio on T90's partition GDS alone, and on R65's merged GDS (R64's partition) **2 partition gates** at 200.7 and 202.6 against 200 | T90, R65 sign-off; T90 and R65 strict antenna deck |
| H-tree tap spread, slow and fast | at most 100 ps | 7 ps, 7 ps | R65 clock targets |
| Insertion delay | at most 5.1 ns | 3.917 ns slow, 1.640 ns fast | R65 clock targets |
| Core skew, slow and fast | at most 0.6 ns | 0.416 ns, 0.189 ns | R65 clock targets |
| Boundary skew, pin-group to port registers, slow and fast | at most 0.15 ns | **0.186 to 0.247 ns** slow, 0.047 to 0.095 ns fast | R65 clock targets |
| Static IR drop per rail, partition and top | 1.5% each | partition 0.052% VDD, 0.038% VSS (T90); top 0.37% VDD, 0.24% VSS (4.47 and 2.91 mV, R65) | T90, R65 sign-off |
| Hold buffers | under 10% of cell area | partition 0.54%, top 2.83% | T90, R65 area check |
| Start utilization | partition 54%, top 50% | 53.7%, 49.2% | R63 floorplan, the same in R67 (the stages of R64, R65 and T90) |
| Outline | fixed at RTL freeze | 3,420.48 x 2,736.72 um; partition 1,650.24 x 1,262.52 um | R65 |
| Power, workload run | estimate | top 261.28 mW, partition 57.62 mW | T90, R65 sign-off |

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs
`signoff lock`, the reference model's checks, the testbench at both levels
with coverage and mutants, the partition's flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on both
levels, and our floorplan and scan check.

`make signoff` builds both levels from the checkout to GDS, runs the
`signoff` command on each and then our own checks: flat timing across both
levels, the clock targets, area and channels, scan shift through every
chain, four-state simulation and the strict antenna deck on the merged GDS.
A failing step does not stop the others. From an empty build folder it
took 4 h 6 min on 15 cores in R62 and about 5 h 40 min in R63 (whose top
then stopped in its final stage). The top's sign-off starts once the
partition's has ended, since it reads that run. `make handoff` then collects the views for chip integration under
`build/handoff` (Sawyer-PS integration notes). Every stage keeps its database
under `build/` and is redone only when the content of its inputs changes.

Required tools: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with numpy
and pytest (`.ci/run` installs the Python packages).

## Repository

| Folder | Content |
|---|---|
| `rtl/`, `tb/` | Verilog, one module per file, and the testbenches |
| `model/`, `tests/cases/` | Python reference model and the cases it writes |
| `constraints/`, `flow/` | SDC by level and mode, and our OpenROAD stages |
| `scripts/` | Our own checks and the hand-off views |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, design review, verification and integration notes |
| `runs/` | Table of runs, run records and report excerpts |
