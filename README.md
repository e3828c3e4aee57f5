# Sawyer-PS

Sawyer-PS is the beam-space path searcher of one sector of a WCDMA base
station. It forms eight fixed beams from an 8-antenna uplink sample bus,
correlates each beam against a user's long scrambling code over 208 half-chip
delays, and reports the eight strongest beam-delay cells of each search job.
It is built on IHP SG13G2 for 137.5 MHz at the slow corner: a top level
`sawyer_ps` with two SRAMs and four copies of the hardened partition
`correlator`, each with 26 correlator lanes and four SRAMs.

![Placed partition](runs/correlator_place.png)

The design is **not signed off**. It has reached placement at both levels;
clock trees, routing, GDS and the full sign-off run are the next work. Open
items are listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hypothesis updates per cycle, workload run | at least 24 | 24.98 | bench, runs/testbench.rst |
| Testbench runs passing | 9 of 9 | 9 of 9 | bench, runs/testbench.rst |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | mutants at b3d05cd, runs/testbench.rst |
| RTL line and branch coverage | 90%, 90% | 100%, 100% | coverage at b3d05cd, runs/testbench.rst |
| Partition cells (estimate 18,000, ceiling 36,000) | nearest the estimate, 24 to 32 lanes | 20,626 at 26 lanes | runs/first-synthesis.rst, R02 |
| Top cells of its own (estimate 12,000, ceiling 24,000) | at most 24,000 | 18,802 | runs/first-synthesis.rst |
| Partition placed worst setup slack, slow corner | -0.36 ns or better | +0.088 ns | runs/placement.rst, R06 |
| Top placed worst setup slack, slow corner | -0.36 ns or better | +0.313 ns | runs/placement.rst, R07 |
| Clock 137.5 MHz (7.272 ns) at the slow corner, both levels signed off | SIGNOFF PASS | not run yet | |
| H-tree tap spread, insertion delay, skew | 100 ps, 5.1 ns, 0.6 ns | not built yet | |
| Hold buffers | under 10% of cell area | not built yet | |
| Static IR drop | 1.5% per level | not run yet | |

## Using it

The test command is `make test` (CI runs it through `.ci/run`). It runs:

- `signoff lock`, the reference model's own checks (`make model`),
- the testbench at both levels (`signoff run ... --only lock,design,bench`),
  coverage and the mutants,
- the flow of the correlator partition through global placement, which fails
  on an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply,
- `signoff run --early` on both levels and our floorplan and scan check.

`make layout-correlator` and `make layout-top` run the flow from synthesis
through the clock trees, routing, extraction and GDS (`make place-correlator`
and `make place-top` stop after placement). Every stage saves a database
under `build/` and is redone only when the content of its inputs changes.
`make signoff` rebuilds both levels, runs `signoff run` on each, then our own
checks: flat timing across both levels, the clock targets, the area and
channel targets, the scan shift through every chain and the four-state
simulation. A failing step does not stop the others, and the list of failures
ends the run. It takes hours and runs outside CI.

Required tools: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with numpy
and pytest (`.ci/run` installs the Python packages).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | The self-checking top-level testbench |
| `model/` | The Python reference model and the case generator |
| `tests/cases/` | Stimulus and expected results written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and our own OpenROAD stages |
| `scripts/` | Our own checks: floorplan and scan, area and channels, flat timing, clock targets, scan shift, four-state simulation |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, review table, verification and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
