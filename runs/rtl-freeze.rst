RTL freeze and outline
======================

The RTL was frozen at commit c4704ed. The runs of the first full pass called
for no RTL change until the top's full sign-off on R38: the dump path that
missed setup at global route (R08) was cured by the floorplan, and the top's
misses at global route were traced to its layout (R24, R25).

R38's report called for one change. The peak picker's insertion path, a 24-bit
compare of the offered word with each slot and the select of the slot's 34
register inputs, took 7.71 ns of logic and wire at the slow corner on the
extracted layout and missed setup by 2.348 ns, and by about 1.6 ns with equal
clocks. Commit e551310 therefore splits the insertion into a compare stage and
an insert stage (Sawyer-PS specification, section Peak picker), which adds two
cycles to the picker's run of about 460 cycles. Every result word is unchanged.
The testbench, coverage, the mutants and a new unit testbench of the picker
passed on it, and the RTL has been frozen again at e551310 since. A later RTL
change needs a reason from a report, a review or a failing test.

The outline was derived from the first synthesis at 26 lanes, with every flop
counted as its scan twin. Sized from the synthesized flops alone it was
3,179.52 x 2,543.94 um for the top and 1,536.00 x 1,171.80 um for the
partition, and both levels reached 83% at global placement (routing.rst). The
top's derivation gave 3,415.68 x 2,732.94 um from R27 to R38, and 3,420.48 x
2,736.72 um from R44 on, once the picker's two-stage insertion had grown the
band by one row (the sign-off excerpts' die areas). The outline is now fixed at
RTL freeze as 3,420.48 x 2,736.72 um for the top (band 189.00 um, spine 100.80
um) and 1,650.24 x 1,262.52 um for the partition, and the flow's settings give
it as numbers. The floorplan stops if the start utilization goes over 54% in
the partition or 50% at the top (0.537 and 0.490 at the freeze's netlists).
Both checks were seen to fail on targets lowered by two points (0.52 and 0.48),
in a scratch copy of the settings.
