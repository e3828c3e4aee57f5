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

**Both levels are signed off at 4f42de5** (SIGNOFF PASS at each, lock
among the checks). Two targets that our own scripts measure are still
missed, and stand in `signoff/pending`: boundary skew at the slow corner,
and two gates inside the partition under our strict antenna check.

- The partition `correlator`: run R64, `make signoff` at 33e5900, 30
  checks (runs/signoff_correlator_R64.txt). The partition's inputs are the
  same at 4f42de5.
- The top `sawyer_ps`: run R65 at 4f42de5, its final and GDS stages, then
  its sign-off with `--record`, 30 checks (runs/signoff_sawyer_ps_R65.txt),
  and our own checks (runs/flat_timing_R65.txt). Its stages up to the
  repair stage are R63's, from an empty build folder at a032fdc. R66 signed
  R65's layout off again at 142a88b without `--record`: SIGNOFF PASS, 31
  checks, the record among them (runs/signoff_sawyer_ps_R66.txt).
- `make signoff` has not run as one command at 4f42de5; R65 ran the top's
  steps of it one by one (runs/make_steps_R65.txt).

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

Each row names its run: R64 for the partition, R65 for the top and the
flat figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hypothesis updates per cycle, workload run | at least 24 | 24.98 | R64 and R65 sign-off bench |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; partition 30 of 30, 20 of 20 with its port-level testbench (19 of 20 by the design's own bench, which binds at a release) | R64, R65 sign-off |
| RTL line and branch coverage | 90%, 90% | 100%, 100% at both levels | R64, R65 sign-off |
| Partition cells (estimate 18,000) | nearest the estimate, 24 to 32 lanes | 20,622 at 26 lanes (26 lanes set at R02) | R64 sign-off |
| Top cells of its own (estimate 12,000) | at most 24,000 | 19,481 | R65 sign-off (size check, on the synthesized netlist) |
| Partition setup and hold slack | 0 or better | +0.052 ns, +0.049 ns | R64 sign-off |
| Top setup and hold slack | 0 or better | +0.063 ns, +0.055 ns | R65 sign-off |
| Flat setup and hold, both modes and corners | 0 or better | +0.052 ns (func slow, inside the partitions), hold +0.055 ns (fast) | R65 flat timing |
| Clock 137.5 MHz, every level signed off | SIGNOFF PASS | partition PASS (R64), top PASS (R65) | R64, R65 |
| Routing, DRC, LVS, antennas | clean | clean at both levels in sign-off; the strict antenna deck on the merged GDS finds **2 partition gates** at 200.7 and 202.6 against 200 | R64, R65 sign-off; R65 antenna-top |
| H-tree tap spread, slow and fast | at most 100 ps | 7 ps, 7 ps | R65 clock targets |
| Insertion delay | at most 5.1 ns | 3.917 ns slow, 1.640 ns fast | R65 clock targets |
| Core skew, slow and fast | at most 0.6 ns | 0.416 ns, 0.189 ns | R65 clock targets |
| Boundary skew, pin-group to port registers, slow and fast | at most 0.15 ns | **0.186 to 0.247 ns** slow, 0.047 to 0.095 ns fast | R65 clock targets |
| Static IR drop per rail, partition and top | 1.5% each | partition 0.052% VDD, 0.039% VSS (R64); top 0.37% VDD, 0.24% VSS (4.47 and 2.91 mV, R65) | R64, R65 sign-off |
| Hold buffers | under 10% of cell area | partition 0.54%, top 2.83% | R64, R65 area check |
| Start utilization | partition 54%, top 50% | 53.7%, 49.2% | R63 floorplan (the stages of R64 and R65) |
| Outline | fixed at RTL freeze | 3,420.48 x 2,736.72 um; partition 1,650.24 x 1,262.52 um | R65 |
| Power, workload run | estimate | top 261.28 mW, partition 57.61 mW | R64, R65 sign-off |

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
