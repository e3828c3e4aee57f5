# Sawyer-PS

Sawyer-PS is the beam-space path searcher of one sector of a WCDMA base
station. It forms eight fixed beams from an 8-antenna uplink sample bus,
correlates each beam against a user's long scrambling code over 208 half-chip
delays, and reports the eight strongest beam-delay cells of each search job.
It is built on IHP SG13G2 for 137.5 MHz at the slow corner: a top level
`sawyer_ps` with two SRAMs and four copies of the hardened partition
`correlator`, each with 26 correlator lanes and four SRAMs.

![The top, routed (R25), with the four partitions as blocks](runs/sawyer_ps_routed.png)

The design is **not signed off**. The RTL is frozen (see below). The
partition `correlator` is routed, with GDS and its views, and has had a full
`signoff run` (R23): 22 checks pass, among them its function, equivalence,
power, IR drop, hold and the timing constraints, while 298 Metal4 shorts and
16 spacing errors beside its SRAMs' centre gap, 37 antenna nets, a setup miss
of 0.508 ns on one read-modify-write square, and a few slew, capacitance and
clock-slew limits remain. The top `sawyer_ps` has its own clock H-tree and
is routed to GDS on the partition's routed views (R25), but far from clean:
the detailed router left 11,145 violations after four passes, and our own
extraction reads setup -6.915 ns on the peak picker, whose gates global
placement put in the crowded north spine, and hold -0.102 ns. Its sign-off
run (every check but drc, which takes hours on the whole die) passed lock,
design, size, placement, grid, corners, macros, bench, constrained,
exceptions and sdc; sign-off reads setup -8.149 ns and hold -0.064 ns, and
every check that reads its final netlist with Yosys stopped on a cell and a
wire both named `htree_delay0`, which our H-tree script now names apart for
the next run. Its routing and LVS checks had not finished when this was
written. Open items, each with its figure, are listed in `signoff/pending`.

## RTL freeze and outline

The RTL is frozen at commit c4704ed (the last change to `rtl/`). The runs of
the first full pass called for no RTL change: the dump path that missed setup
at global route (R08) was cured by the floorplan. The top's misses at global
route are traced to its layout, not its RTL: the beamformer's `turned_diff`
to `scaled_diff` paths met at the tree stage and lost their margin to the
detours of global routing (R24), and the peak picker's worst paths run
through gates that global placement put in the crowded north spine and that
legalization then moved by up to 200 um (R25). Any later RTL change needs a reason from a report, a review or a
failing test. The outline that the
utilization gives at 26 lanes, with every flop counted as its scan twin, is
3,415.68 x 2,732.94 um for `sawyer_ps` and 1,650.24 x 1,262.52 um for each
`correlator` (R27 and the top's run on it). Sized from the synthesized flops
alone it was 3,179.52 x 2,543.94 um and 1,536.00 x 1,171.80 um, and both
levels reached 83% at global placement (runs/routing.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hypothesis updates per cycle, workload run | at least 24 | 24.98 | bench in CI at a9e0a65, runs/testbench.rst |
| Testbench runs passing | 9 of 9 | 9 of 9 | bench in CI at a9e0a65 |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 28 of 30, 19 of 20; partition 30 of 30, 19 of 20 | mutants at 26e7f2e, doc/verification.rst |
| RTL line and branch coverage (in CI) | 90%, 90% | 100%, 100% at both levels | coverage at 26e7f2e and in CI |
| Partition cells (estimate 18,000, ceiling 36,000) | nearest the estimate, 24 to 32 lanes | 20,626 at 26 lanes | runs/first-synthesis.rst, R02 |
| Top cells of its own (estimate 12,000, ceiling 24,000) | at most 24,000 | 18,802 | runs/first-synthesis.rst |
| Partition worst setup slack, slow corner | 0 or better | -0.508 ns at 11 endpoints (sign-off); -0.168 ns in our own extraction | R23, runs/routing.rst |
| Partition worst hold slack, fast corner | 0 or better | +0.035 ns (sign-off); 0.000 ns in our own extraction | R23 |
| Partition and top routing violations | none | 314 markers after 20 passes; sign-off: 298 shorts and 16 spacing errors on Metal4, 37 antenna nets; DRC deck: M4.b 7, M4.e 6; top 11,145 markers after 4 passes | R23, R25 |
| Top worst setup and hold slack | 0 or better | sign-off -8.149 ns and -0.064 ns; our own extraction -6.915 ns and -0.102 ns (peak picker in the north spine) | R25 |
| Clock 137.5 MHz (7.272 ns), both levels signed off | SIGNOFF PASS | not signed off; see signoff/pending | |
| H-tree tap arrival spread, slow and fast | at most 100 ps | 2 ps and 1 ps at the tree stage | R18, estimate; not measured on routed layouts yet |
| Insertion delay, skew over the core domain | 5.1 ns, 0.6 ns | not measured on routed layouts yet (clock targets not run); sign-off port-register skew at the top 0.969 ns against 0.5 ns | R25 |
| Hold buffers | under 10% of cell area | partition 0.59%, top 4.31% at global route | R23, R25, scripts/area_targets.tcl |
| Utilization (start, as routed) | partition 54%, top 50% at the start | partition 53.7% at the start, 74.6% routed; top 48.5% at the start | R23, R25 |
| Plain channels between partitions | at most 25 um | none (the band and spine hold logic) | R18, scripts/area_targets.tcl |
| Static IR drop | 1.5% per level | partition 0.05% (sign-off, fed at its TopMetal1 pins); top not run yet | R23 |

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
