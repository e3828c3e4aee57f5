# Sawyer-PS

Sawyer-PS is the beam-space path searcher of one sector of a WCDMA base
station. It forms eight fixed beams from an 8-antenna uplink sample bus,
correlates each beam against a user's long scrambling code over 208 half-chip
delays, and reports the eight strongest beam-delay cells of each search job.
It is built on IHP SG13G2 for 137.5 MHz at the slow corner: a top level
`sawyer_ps` with two SRAMs and four copies of the hardened partition
`correlator`, each with 26 correlator lanes and four SRAMs.

![The top, routed (R58), with the four partitions as blocks](runs/sawyer_ps_routed.png)

The design is **not signed off**. The RTL is frozen (see below). Both levels
are routed to GDS on an outline sized for the scan netlist. On R58 and R59
both levels were built again from synthesis on an empty build folder, from
the committed files. The partition `correlator` is signed off: its full
`signoff run` on R59 ended in SIGNOFF PASS (28 checks, the kit's DRC deck
with its extra rules among them; setup +0.017 ns, hold +0.049 ns), as R55
and R57 had. The top `sawyer_ps` has its own clock H-tree, clock groups of
its own for its registers, and since R58 a clock ECO in its final stage;
its full sign-off run on R58 passes every check but setup (SIGNOFF OPEN,
29 checks pass): one peak picker endpoint misses by 0.175 ns.
Our own scripts on R58 and R59 pass the H-tree tap spread (19 ps slow,
18 ps fast), insertion delay, the boundary skews at both corners, the fast
corner's core skew, area, scan shift, four-state and the strict antenna
deck, and miss the slow corner's core skew (0.809 ns, inside the
partitions); flat timing agrees with sign-off (-0.175 ns).
Open items, each with its figure, are listed in `signoff/pending`.

## RTL freeze and outline

The RTL was frozen at commit c4704ed. The runs of the first full pass called
for no RTL change until the top's full sign-off on R38: the dump path that
missed setup at global route (R08) was cured by the floorplan, and the top's
misses at global route were traced to its layout (R24, R25). R38's report
called for one change. The peak picker's insertion path, a 24-bit compare of
the offered word with each slot and the select of the slot's 34 register
inputs, took 7.71 ns of logic and wire at the slow corner on the extracted
layout and missed setup by 2.348 ns, and by about 1.6 ns with equal clocks.
Commit e551310 therefore splits the insertion into a compare stage and an
insert stage (Sawyer-PS specification, section Peak picker), which adds two cycles to
the picker's run of about 460 cycles; every result word is unchanged. The
testbench, coverage, the mutants and a new unit testbench of the picker pass
on it. The RTL is frozen again at e551310. Any later RTL
change needs a reason from a report, a review or a failing test. The outline,
fixed at RTL freeze, is 3,420.48 x 2,736.72 um for `sawyer_ps` and
1,650.24 x 1,262.52 um for each `correlator`. Sized from the synthesized flops
alone it was 3,179.52 x 2,543.94 um and 1,536.00 x 1,171.80 um, and both
levels reached 83% at global placement (runs/routing.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hypothesis updates per cycle, workload run | at least 24 | 24.98 | bench in CI at a9e0a65, runs/testbench.rst |
| Testbench runs passing | 9 of 9 | 9 of 9 | bench in CI at a9e0a65 |
| Peak picker unit testbench (tie-heavy jobs) | 40 of 40 jobs | 40 of 40 | picker-unit at e551310 and in CI |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; partition 30 of 30, 20 of 20 with its own testbench (19 of 20 by the top-level testbench alone, which binds at a release) | mutant runs of 8b2ee5c and 2184eed, doc/verification.rst |
| RTL line and branch coverage (in CI) | 90%, 90% | top 100%, 100% (e551310); partition 100%, 100% | coverage and CI |
| Partition cells (estimate 18,000, ceiling 36,000) | nearest the estimate, 24 to 32 lanes | 20,626 at 26 lanes | runs/first-synthesis.rst, R02 |
| Top cells of its own (estimate 12,000, ceiling 24,000) | at most 24,000 | 18,802 | runs/first-synthesis.rst |
| Partition worst setup slack, slow corner | 0 or better | +0.052 ns on R39; +0.032 ns on R52 and R57 (sign-off); +0.017 ns on R55's and R59's rebuilds | R39, R52, R55, R57, R59, runs/routing.rst |
| Partition worst hold slack, fast corner | 0 or better | +0.044 ns on R39, +0.054 ns on R52 and R57, +0.049 ns on R55 and R59 (sign-off) | R39, R52, R55, R57, R59 |
| Partition and top routing violations | none | partition: none, the kit's DRC deck with its extra rules, LVS and the antenna check pass; top: none, the kit's DRC deck (main rules), LVS and sign-off's antenna check pass; our changed antenna deck on the top's merged GDS finds no gate over the ratio (R54: 4, before the partition's abstract carried antenna areas) | R59, R58, make antenna-top |
| Top worst setup and hold slack | 0 or better | sign-off -0.175 ns (1 peak picker endpoint) and +0.044 ns; flat timing -0.175 ns (the same endpoint) and +0.044 ns at the fast corner; R54: -0.199 ns | R58, runs/flat_timing_R58.txt |
| Clock 137.5 MHz (7.272 ns), both levels signed off | SIGNOFF PASS | partition: SIGNOFF PASS on R39, R41, R52, R55, R57 and R59; top: SIGNOFF OPEN on R58 (setup), see signoff/pending | R59, R58 |
| H-tree tap arrival spread, slow and fast | at most 100 ps | 19 ps and 18 ps (R54: 7 and 3 ps; R49: 252 and 174 ps) | R58, scripts/clock_targets.tcl, runs/flat_timing_R58.txt |
| Insertion delay, skew over the core domain | 5.1 ns, 0.6 ns | insertion 4.411 ns slow, 1.978 ns fast; skew 0.809 ns slow (the partition's own registers span 3.602 to 4.411 ns), 0.463 ns fast; boundary skew 0.067 to 0.142 ns slow and 0.026 to 0.060 ns fast (R54: 0.209 to 0.255 ns slow); sign-off's port-register skew passes | R58 |
| Hold buffers | under 10% of cell area | partition 1.07%, top 2.66% | R59, R58, scripts/area_targets.tcl |
| Utilization (start, as routed) | partition 54%, top 50% at the start | partition 53.7% at the start, 62.4% routed clean; top 49.0% at the start, 59.5% routed clean | R31, R59, R58 |
| Plain channels between partitions | at most 25 um | none (the band and spine hold logic) | R18, scripts/area_targets.tcl |
| Static IR drop | 1.5% per level | partition passes sign-off's ir check; top 0.459% on VDD and 0.239% on VSS on R58 (R54: 0.52% and 0.25%; R49: 1.5149% before the spine's VDD strap) | R59, R58 |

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
channel targets, the scan shift through every chain, the four-state
simulation, and the kit's antenna deck, changed to count a diode only where
it joins the gate, on the top's GDS with the partitions merged in
(`make antenna-top`), since sign-off's antenna check reads the partitions as
abstracts without antenna values. A failing step does not stop the others,
and the list of failures ends the run. It takes hours and runs outside CI.
From a clean checkout at 037e88e (R55), its partition steps took about
2 hours 26 minutes (88 of flow, 58 of sign-off) and ended in SIGNOFF PASS;
its top's repair stage then stopped with RSZ-0074, so the steps that need
the top's layout failed (runs/make_signoff_R55.txt). The repair stage now
logs that error and goes on. On a new machine, with an empty build folder,
every level was built again and every step of `make signoff` was run, as
`flow/run.sh` calls and single `make` targets from checkouts at 15b0ad8
(the stages through the repair stage) and 8a9f55c (the top's final and GDS
stages, sign-off and our scripts), whose stage keys agree (R58, R59): the
partition's flow took 52 minutes and its sign-off 58, the top's flow about
2 hours 5 minutes and its sign-off 13; both sign-off runs and every script
ran, and the misses are those of `signoff/pending`. The top's final stage
was run three times on the way (runs/routing.rst).

`make handoff` collects the views of both levels for chip integration under
`build/handoff` after `make signoff` (Sawyer-PS integration notes, section
Hand-off views).

Required tools: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with numpy
and pytest (`.ci/run` installs the Python packages).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Testbenches of the top level, the partition and the peak picker, and those of the scan shift and four-state runs |
| `model/` | The Python reference model and the case generator |
| `tests/cases/` | Stimulus and expected results written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and our own OpenROAD stages |
| `scripts/` | Our own checks (floorplan and scan, area and channels, flat timing, clock targets, scan shift, four-state simulation, the top's antenna deck) and the hand-off views |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, review table, verification and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
