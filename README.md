# Sawyer-PS

Sawyer-PS is the beam-space path searcher of one sector of a WCDMA base
station. It forms eight fixed beams from an 8-antenna uplink sample bus,
correlates each beam against a user's long scrambling code over 208 half-chip
delays, and reports the eight strongest beam-delay cells of each search job.
It is built on IHP SG13G2 for 137.5 MHz at the slow corner: a top level
`sawyer_ps` with two SRAMs and four copies of the hardened partition
`correlator`, each with 26 correlator lanes and four SRAMs.

![The top, routed (R54), with the four partitions as blocks](runs/sawyer_ps_routed.png)

The design is **not signed off**. The RTL is frozen (see below). Both levels
are routed to GDS on an outline sized for the scan netlist. The partition
`correlator` is signed off: R52's layout passed its full `signoff run` again
on R57, after its GDS was streamed afresh (SIGNOFF PASS, 29 checks, the
kit's DRC deck with its extra rules among them), and `make signoff` from a
clean checkout (R55) rebuilt it from synthesis and ended in SIGNOFF PASS as
well (setup +0.017 ns, hold +0.049 ns). The top `sawyer_ps` has its own clock
H-tree and, since R54, clock groups of its own for its registers; its full
sign-off run on R54, built on R52's layout, passes every check but setup:
4 beamformer endpoints miss, -0.199 ns at worst. Our own scripts pass the
H-tree tap spread (7 ps slow, 3 ps fast), insertion delay, the fast corner's
skews, area and scan shift, and miss the slow corner's core skew (0.798 ns,
inside the partitions), its boundary skews (0.209 to 0.255 ns) and the
strict antenna deck at the input buffers behind the partitions' scan inputs.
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
change needs a reason from a report, a review or a failing test. The outline that the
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
| Peak picker unit testbench (tie-heavy jobs) | 40 of 40 jobs | 40 of 40 | picker-unit at e551310 and in CI |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20 (e551310); partition 30 of 30, 19 of 20 (26e7f2e) | mutants, doc/verification.rst |
| RTL line and branch coverage (in CI) | 90%, 90% | top 100%, 100% (e551310); partition 100%, 100% | coverage and CI |
| Partition cells (estimate 18,000, ceiling 36,000) | nearest the estimate, 24 to 32 lanes | 20,626 at 26 lanes | runs/first-synthesis.rst, R02 |
| Top cells of its own (estimate 12,000, ceiling 24,000) | at most 24,000 | 18,802 | runs/first-synthesis.rst |
| Partition worst setup slack, slow corner | 0 or better | +0.052 ns on R39; +0.032 ns on R52 and R57 (sign-off); +0.017 ns on R55's clean rebuild | R39, R52, R55, R57, runs/routing.rst |
| Partition worst hold slack, fast corner | 0 or better | +0.044 ns on R39, +0.054 ns on R52 and R57, +0.049 ns on R55 (sign-off) | R39, R52, R55, R57 |
| Partition and top routing violations | none | partition: none, the kit's DRC deck with its extra rules, LVS and the antenna check pass; top: none, the kit's DRC deck (main rules), LVS and sign-off's antenna check pass (it notes that the partitions' inputs were not checked, for want of antenna areas in the abstract); our changed antenna deck on the top's merged GDS finds 4 gates over the ratio, the input buffers behind u_correlator0's scan_in[1] to scan_in[3] and u_correlator2's scan_in[3] (225.0 to 364.5) | R57, R54, make antenna-top |
| Top worst setup and hold slack | 0 or better | sign-off -0.199 ns (4 beamformer endpoints) and +0.047 ns; flat timing -0.199 ns (the same 4 endpoints) and +0.047 ns at the fast corner | R54, runs/flat_timing_R54.txt |
| Clock 137.5 MHz (7.272 ns), both levels signed off | SIGNOFF PASS | partition: SIGNOFF PASS on R39, R41, R52, R55 and R57; top: SIGNOFF OPEN on R54 (setup), see signoff/pending | R57, R54 |
| H-tree tap arrival spread, slow and fast | at most 100 ps | 7 ps and 3 ps (R53: 14 and 9 ps; R49: 252 and 174 ps) | R54, scripts/clock_targets.tcl, runs/flat_timing_R54.txt |
| Insertion delay, skew over the core domain | 5.1 ns, 0.6 ns | insertion 4.340 ns slow, 1.941 ns fast; skew 0.798 ns slow (the partition's own registers span 3.542 to 4.340 ns), 0.450 ns fast; boundary skew 0.209 to 0.255 ns slow (all four over 0.15 ns) and 0.086 to 0.114 ns fast; sign-off's port-register skew passes | R54 |
| Hold buffers | under 10% of cell area | partition 1.07%, top 2.65% (R53: 5.96%) | R52, R54, scripts/area_targets.tcl |
| Utilization (start, as routed) | partition 54%, top 50% at the start | partition 53.7% at the start, 62.4% routed clean; top 49.0% at the start, 59.5% routed clean | R31, R52, R54 |
| Plain channels between partitions | at most 25 um | none (the band and spine hold logic) | R18, scripts/area_targets.tcl |
| Static IR drop | 1.5% per level | partition passes sign-off's ir check; top 0.52% on VDD and 0.25% on VSS on R54 (R53: 0.250% and 0.185%; R49: 1.5149% before the spine's VDD strap) | R57, R54, R53 |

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
its top's repair stage then stopped with RSZ-0074 (as trial T56 did), so
the steps that need the top's layout failed; area of the partition and
four-state passed (runs/make_signoff_R55.txt).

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
| `scripts/` | Our own checks: floorplan and scan, area and channels, flat timing, clock targets, scan shift, four-state simulation, the top's antenna deck |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, review table, verification and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
