# Sawyer-PS

Sawyer-PS is the beam-space path searcher of one sector of a WCDMA base
station. It forms eight fixed beams from an 8-antenna uplink sample bus,
correlates each beam against a user's long scrambling code over 208 half-chip
delays, and reports the eight strongest beam-delay cells of each search job.
It is built on IHP SG13G2 for 137.5 MHz at the slow corner: a top level
`sawyer_ps` with two SRAMs and four copies of the hardened partition
`correlator`, each with 26 correlator lanes and four SRAMs.

![The top, routed (R62), with the four partitions as blocks](runs/sawyer_ps_routed.png)

## State

**The design is not signed off.** Release 1.0 is commit 1980e52 (tag
`release-1.0`), built and checked by `make signoff` and `make handoff` from a
clean clone (run R62, runs/release-1.0.rst). Its partition is signed off and
its top is SIGNOFF OPEN at one setup endpoint (-0.175 ns). Its job sequencer
has a fault that this commit mends: a slot load that reaches the waiting
job's preparation in one particular cycle could delay the job by up to
38,400 cycles or refill its code window short (runs/job-sequencer-fix.rst).
The hand-off views, and the figures in the integration notes, are release
1.0's.

This commit carries that mend, the testbench run `slot_prepare` that fails
without it, and the clock tree, global routing, SRAM grid and repair stage
changes made after release 1.0 (runs/routing.rst, sections T85 and T86).
Run R63 is `make signoff` at a032fdc:

- The partition `correlator` is signed off: SIGNOFF PASS, 30 checks, lock
  among them, setup +0.052 ns.
- The top `sawyer_ps` ended its repair stage with setup +0.063 ns, hold
  +0.054 ns and no slew or capacitance miss, after global routing with 50
  overflowed edges. Its final stage then stopped in the clock ECO on a
  buffer name that the repair stage had already used (ODB-0440). The ECO
  script is mended, but the final stage has not run again, so the top has
  no GDS and no sign-off at this commit.

Commits after a032fdc change only the records, the README and the clock
ECO's buffer numbering (`flow/skew_sawyer_ps.tcl`, a final stage input).

Each open item stands in `signoff/pending` with its figure and cause. The
RTL was frozen at e551310 (runs/rtl-freeze.rst), and the job sequencer
mend (5fedc31) is the one RTL change since.

## Targets and results

Each row names its run. Partition figures are from R63. Top and flat
figures from R62 are on release 1.0's RTL, since the top has no layout at
this commit yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hypothesis updates per cycle, workload run | at least 24 | 24.98 | R62 and R63 sign-off bench |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20 (R62); partition 30 of 30, 20 of 20 with its port-level testbench (19 of 20 by the design's own bench, which binds at a release) (R63) | R62, R63 sign-off |
| RTL line and branch coverage | 90%, 90% | 100%, 100% at both levels | R62 (top), R63 (partition) sign-off |
| Partition cells (estimate 18,000) | nearest the estimate, 24 to 32 lanes | 20,622 at 26 lanes (26 lanes set at R02) | R63 sign-off |
| Top cells of its own (estimate 12,000) | at most 24,000 | 19,481 | R63 sign-off (size check, on the synthesized netlist) |
| Partition setup and hold slack | 0 or better | +0.052 ns, +0.049 ns | R63 sign-off |
| Top setup and hold slack | 0 or better | **-0.175 ns** (1 endpoint), +0.044 ns | R62 sign-off and flat timing |
| Clock 137.5 MHz, every level signed off | SIGNOFF PASS | partition PASS (R63), top **OPEN** (R62) | R62, R63 |
| Routing, DRC, LVS, antennas | clean | clean at both levels, and the strict antenna deck on the merged GDS finds no gate over the ratio (R62); the partition clean (R63) | R62, R63 |
| H-tree tap spread, slow and fast | at most 100 ps | 19 ps, 18 ps | R62 clock targets |
| Insertion delay | at most 5.1 ns | 4.411 ns slow, 1.978 ns fast | R62 clock targets |
| Core skew, slow and fast | at most 0.6 ns | **0.809 ns**, 0.463 ns | R62 clock targets |
| Static IR drop per rail, partition and top | 1.5% each | partition 0.052% VDD, 0.039% VSS (R63); top 0.46% VDD, 0.24% VSS (5.50 and 2.86 mV, R62) | R62, R63 sign-off |
| Hold buffers | under 10% of cell area | partition 0.54% (R63), top 2.66% (R62) | R62, R63 area check |
| Start utilization | partition 54%, top 50% | 53.7%, 49.0% | R62 floorplan |
| Outline | fixed at RTL freeze | 3,420.48 x 2,736.72 um; partition 1,650.24 x 1,262.52 um | R62 |
| Power, workload run | estimate | top 264.34 mW (R62), partition 57.61 mW (R63) | R62, R63 sign-off |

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
A failing step does not stop the others. It takes about four hours on 15
cores. `make handoff` then collects the views for chip integration under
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
