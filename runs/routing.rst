First clock trees and routing
=============================

These runs took both levels from placement through the clock trees and
routing for the first time. Figures are from the stage reports
(``build/LEVEL/STAGE.txt`` and the logs); slack at the clock-tree stage is
from placement parasitics, at global route from the global routes.

Partition clock tree (R09 to R11)
---------------------------------

The first tree (R09, commit 7dc43e5) met setup and hold, but the partition's
cell area rose from 907,105 to 1,033,054 um2 at the tree. The builder had used
``sg13g2_buf_16`` throughout, 117,675 um2 of them, because it roots every
gated net's tree in the root buffer and the list allowed the largest buffer.
Global routing with the tree's double-spacing rule then ran out of tracks
among the lanes and gave up the rule one net at a time, thirty extra
iterations each::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_lanes\[9\].u_lane.slot\[0\].cell_clock

We stopped that run. Without the rule (R10) global routing finished with 904
overflowing gcell edges. With ``sg13g2_buf_4`` and ``sg13g2_buf_8`` in the list
and ``sg13g2_buf_8`` at the roots (R11), the area after the tree fell to
986,694 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree buffers
     - Cell area after the tree (um2)
     - Global route overflow
   * - R09
     - buf_4, 8, 16, double spacing
     - 1,033,054
     - stopped, rule dropped net by net
   * - R10
     - buf_4, 8, 16, no rule
     - 1,018,007
     - 784 to 904
   * - R11
     - buf_4, 8, root buf_8, no rule
     - 986,694
     - 837

Partition global and detailed routing (R11)
-------------------------------------------

The overflow sits beside the mouth of the SRAM channel and over the inner
SRAM row, where Metal2 and Metal3 are blocked::

   Metal2          239550        118647           49.53%             1 /  2 / 578
   Metal3          371894        169277           45.52%             3 /  1 / 220
   Metal4          293563         11784            4.01%             0 /  1 / 39

Global routing leaves Metal4 almost empty, so we let the stage finish with the
overflow (``-allow_congestion``) and gave the rest to the detailed router.
Setup read -1.115 ns at global route (the dump path into ``u_rmw0``'s
squares) and -0.108 ns after repair; hold was met with 27 more hold buffers.
The detailed router went from 19,632 violations after its first pass to 577
after the fourth, and then settled between 200 and 350.

Partition to GDS (R19)
----------------------

R11's detailed route had come down to 104 violations after its 64 passes, the
last ones taking up to 15 minutes each. Its antenna round then found 42 nets
over the ratio, inserted 57 diodes and started the router's passes again from
1,414 violations; we stopped it. R19 reran detailed routing from the same
global route with 20 passes and no repair after it::

   [INFO DRT-0199]   Number of violations = 19632.    (first pass)
   [INFO DRT-0199]   Number of violations = 327.      (twentieth pass)
   [INFO ANT-0002] Found 43 net violations.

After fill, extraction with the kit's rules and the views of each corner, our
own report reads setup +0.263 ns at the slow corner (broadcast select into a
lane's sum) and hold -0.131 ns at the fast corner (a scan connection between
two sums of lane 9). Wire length is 2,256,278 um, on Metal2 (886,018 um),
Metal3 (1,258,571 um) and Metal4 (111,689 um). Utilization is 74.6% routed
against 53.7% at the start, and hold buffers are 0.56% of the cell area. The
partition's mean clock latency is 2.268 ns slow, 0.997 ns fast and 1.453 ns
typical.

Sign-off's routing check reads the same picture: 313 shorts and 14 spacing
errors on Metal4, nearly all between signal nets and the SRAMs' upright
Metal4 supply pins, over the west half of the inner SRAM row (x below 707 um,
y 790 to 927 um)::

   fail rules/Short/Metal4: 313 ... VDD and _0099_ at 321.558 794.220 um,
   VDD and captured_b1_k1[12] at 339.360 813.590 um and 310 more

Metal2 and Metal3 are blocked over the SRAMs, so every net that crosses the
inner row there has only the Metal4 tracks between the SRAM's supply pins.
The centre gap alone does not carry the traffic between the lanes and the
channel: the pin group and the profile reader lie west of the centre, and the
read data of the east banks (``captured_b1_k1``) crosses the west row. The
next floorplan should open the ends of the inner row again beside the centre
gap, and keep the reader's capture registers beside their own banks.

The full ``signoff run`` of the partition on R19 (``build/signoff/correlator``)
passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
crossings, placement, macros, grid, power, ir (0.05% on each rail), corners,
parasitics, sdc, constrained and exceptions. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 313 shorts and 14 spacing errors on Metal4, 44 traced shorts
   * - lvs
     - 1 short, from the routing shorts
   * - antenna
     - 43 nets, ratio up to 335.6 against 200
   * - slack
     - setup -0.026 ns (1 endpoint), hold -0.098 ns at the fast corner (5
       endpoints, a scan connection in lane 9)
   * - electrical
     - slew at 18 pins, capacitance at 2 pins, SRAM address slew at the
       typical corner
   * - clocks
     - clock slew 499 ps at 8 clock pins in lane 9
   * - structure
     - ``test_mode`` unread; now listed under ``[[allow]]`` with its reason,
       and a run of structure alone passes
   * - drc
     - not finished after 35 minutes when this record was written; counted
       as open

Top clock tree and global routing (R12 to R18)
----------------------------------------------

The top runs were made against partition views written from the partition's
clock-tree database (``build/flow/views_dev.tcl``, not part of the flow),
since its routed views did not yet exist. Their figures are estimates.

* R12: with views from the placed partition (ideal clocks, no latency in the
  arcs), balancing the top's tree to the partition's latency made every
  boundary path miss hold; repair inserted 1,494 hold buffers and detailed
  placement failed (DPL-0036).
* R13: the H-tree buffers stood on the sites that the floorplan had blocked,
  and the legalizer counted them out of their rows (DPL-0033). The blockages
  now go once the buffers are placed.
* R14: the H-tree came out with its four taps within 2 ps at both corners
  (1.027 and 1.025 ns slow, 0.512 and 0.510 ns fast). Global routing
  overflowed on 24,345 gcell edges, 19,348 of them over the partitions, where
  the abstract had blocked every layer. The spine's rows were full to 95%.
* R15: placement spread to 0.68 with routability driving did not cure it, and
  setup fell to -1.441 ns at the tree: repair had strung 40 ``sg13g2_buf_1``
  rebuffers along the peak picker's merge path.
* R16: the partition's abstract now keeps only its grid's own shapes on Metal5
  and TopMetal1, so the top routes over the partitions on those layers; every
  rebuffer driven by another rebuffer is removed after setup repair, which
  then runs again without new buffers; the top's own tree buffers every
  200 um. The tree stage read -0.166 ns and global routing overflowed on
  4,931 edges. The overflow followed the pass-through bus: the placer had
  pulled stations 2 and 3 into the north spine (their registers' mean y was
  2,360 and 1,715 um, against the band centre at 1,272 um), so the bus ran the
  spine twice.
* R17: fences for the stations made the placer diverge (GPL-0305). The
  stations are now placed in rows by our script and held during global
  placement. Placement met setup and hold; the tree stage read -0.333 ns
  (clock-gate enables in the peak picker). Global routing overflowed on 2,419
  edges, mostly at the partitions' pin groups, and the legalizer could not
  place 121 repair buffers on nets that now cross the partitions (DPL-0036).
* R18: legalization may now move a buffer up to 1,700 sites and 350 rows, and
  the top gets five congestion iterations instead of thirty, which had cost
  25 minutes without clearing the overflow. Global routing finished with 4,945
  overflowing edges after repair, setup -1.845 ns (beamformer
  ``turned_diff`` to ``scaled_diff``) and hold -0.118 ns.

Partition SRAM rows again (R21 to R23)
--------------------------------------

R21 (commit 5cc5db6) turned the inner SRAM row to R0, so that its pins faced
the lanes and only the outer row's buses would cross the row line, and
counted Metal4 over the SRAMs at half its tracks by a region adjustment. The
adjustment drove some gcells' capacity below zero, which the router then
read as a huge resource::

   Metal4        28077619         21185            0.08%             1 /  4 / 1676

We stopped it and dropped the adjustment. R22, the same floorplan without it,
overflowed on 3,196 gcell edges after the first global route (Metal2 1,012,
Metal3 1,234, Metal4 950), against 837 for the MX row of R11. The overflow
now lay along the whole inner row, in gcells over the SRAMs whose upright
capacity is zero::

   ('V', cap 0): 1,799 edges, y 780 to 930 um;  ('H', cap 0): 867 edges

With the pins facing the lanes, the inner banks' write buses from the
read-modify-write logic in the channel, and their read data into the capture
registers there, crossed the row instead. We turned the inner row back to MX.

R23 (commit 875b805) closes Metal4
over the SRAMs with obstructions while global routing runs. The router's
Metal4 resource did not change (293,563 tracks, as in R11): the SRAMs' own
obstructions already closed it there, and what crossed the inner row did so
through edges of zero capacity. Overflow after the first global route was
765 edges (837 in R11), again over the west inner SRAM and at the centre
gap. The nets there are lane registers and their slot clocks, capture
registers of the east banks, and the read-modify-write squares:

   clknet_0_lanes[*].u_lane.slot[*].cell_clock 78, captured_b1_k1 37,
   captured_b1_k0 36, read_addr_q 28, lane_sum 28, lane cell_value 24

The global placement puts 64,000 um2 of cells in the 100 um channel, and
14,865 um2 of them are lane registers, whose neighbours lie south of the
inner row. Keeping the lanes out of the channel needs a placement region for
the lane logic; synthesis is flat, so the lanes' gates carry no name to
group them by, and that is not done yet.

R23 went on to GDS and views with the same twenty detailed-routing passes as
R19 (``build/correlator/route.log``)::

   [INFO DRT-0199]   Number of violations = 706.     (third pass)
   [INFO DRT-0199]   Number of violations = 314.     (twentieth pass)

All 314 are on Metal4 (298 shorts, 16 spacing), against the SRAMs beside the
centre gap: 53 against ``u_profile_b0_k0`` (outer row, x 600 to 700 um) and
32 against ``u_profile_b0_k1`` (inner row), where the gap's traffic spills
over the macros' edges. Our own extraction reads setup -0.168 ns at the slow
corner (``u_rmw0.magnitude_i[0]`` to ``square_i[15]``, the read-modify-write
square placed across the gap) and hold 0.000 ns at the fast corner. The mean
clock latency is 2.271 ns slow, 1.002 ns fast and 1.457 ns typical.

Top global routing on the routed partition's views (R20, R24)
--------------------------------------------------------------

R20 reran the top from its floorplan on the views of the routed partition
R19 (working files between commits 2829737 and 5cc5db6). Global routing
overflowed on 5,312 edges, 3,514 of them on TopMetal1, and read setup
-1.049 ns and hold -0.022 ns::

   TopMetal1          82456         16431           19.93%             1 /  3 / 3514

TopMetal1 is the only upright layer over the partitions, at three tracks a
7.2 um gcell, and the stock reduction of 0.15 rounded each gcell down to two;
where a partition's own TopMetal1 strap passes, to none. The overflow lay over
the partitions beside the band's centre and beside the spine, on nets that
left the crowded band and spine (the pass-through bus ``station2_sample``
405 times, the peak picker's slots, the profile data pins). R24 (commit
5cc5db6) gives TopMetal1 and Metal5, which have no pins to reach, their full
capacity:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (TopMetal1)
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
   * - R20
     - 5,312 (3,514)
     - -1.049
     - -0.022
     - 427,667
   * - R24
     - 3,451 (2,877)
     - -0.614
     - 0.000
     - 426,045

The worst paths at R24 are the peak picker's slot clock-gate enables from
``merge_step[4]`` (-0.614 ns) and the beamformer's multiply by 181 from
``turned_diff`` to ``scaled_diff`` (-0.544 ns); both met at the tree stage
(+0.122 ns for the beamformer) and lost their margin to the detours of
global routing.

Top on the routed partition R23 (R25, R26)
-------------------------------------------

R25 (commit ee8c1d8) ran the top from its floorplan on the views of R23.
Global routing overflowed on 3,324 edges (TopMetal1 2,726), as in R24, but
the stage ended at setup -4.292 ns, although its setup repair had finished
at -0.706 ns::

   final |  2 |  45 | 100 | 0 | 41 | +0.0% |  -0.706 | ... | u_peak_picker.list[0].slot[1].u_slot_gate.u_cell/GATE
   setup_wns_ns -4.292   (u_peak_picker.in_energy[69] to list[2].slot[1].value_reg[19])

The failing path runs through peak-picker gates that global placement had
put in the north spine, 2,128 to 2,525 um up, and gates on it drive long
wires (``sg13g2_a22oi_1`` 1.830 ns, ``sg13g2_nand2_1`` 1.203 ns). Between the
tree stage and the end of global routing, the legalizations after hold
repair (largest move 241.9 um) and the antenna diodes (up to 500 sites and
100 rows) had moved those gates by 20 to 200 um within the crowded spine:
``_20550_`` from y 2,487.2 to 2,286.9 um and ``_20453_`` from 2,525.0 to
2,328.5 um. The stage now repairs setup once more on its final placement;
in R25 that took the slack from -4.292 to -1.726 ns before the removal of the
rebuffer chains that followed crashed the router (signal 11 in
``GlobalRouter::removeNet``). R26 (commit f958b92) kept the rebuffers; the
legalization after it could not place the 229 new buffers in the full spine::

   [ERROR DPL-0036] Detailed placement failed.

Repair within an incremental route instead had not finished its first pass
after 12 minutes. The extra repair is withdrawn (the stage is again that of
commit ee8c1d8), and the top was routed from R25's global route. The cure is
a placement that keeps the peak picker out of the spine, which is open.

Partition sign-off on R23
-------------------------

The full ``signoff run`` of R23 (``build/signoff/correlator``, 4,745 s, of
which the kit's DRC deck took 79 minutes; excerpt in
``runs/signoff_correlator_R23.txt``) passed 22 checks: lock, design, size,
structure, grid, crossings, equiv, placement, parasitics, corners, macros,
exceptions, constrained, sdc, bench, coverage, rtl, power, ir, gatesim,
mutants and goals. Open, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - R23
     - R19
   * - routing
     - 298 shorts and 16 spacing errors on Metal4, 39 traced shorts
     - 313 shorts and 14 spacing errors, 44 traced shorts
   * - drc
     - M4.b at 7 places, M4.e at 6
     - not finished
   * - lvs
     - 1 short
     - 1 short
   * - antenna
     - 37 nets, ratio up to 423.97 against 200
     - 43 nets, up to 335.6
   * - slack
     - setup -0.508 ns (11 endpoints, ``u_rmw0`` square); hold met, +0.035 ns
     - setup -0.026 ns; hold -0.098 ns
   * - electrical
     - slew at 27 pins, capacitance at 1 pin
     - slew at 18 pins, capacitance at 2 pins
   * - clocks
     - clock slew 163 ps against 150 ps at 3 pins (typical)
     - 499 ps at 8 pins
   * - record
     - no row in ``runs/signoff.csv`` yet; a run of the figures' checks with
       ``--record`` (``build/signoff/correlator_record``) has since written
       its twelve figures
     - not checked then

Hold now passes and the clock slew is nearly met; setup lost 0.48 ns on the
read-modify-write square of beam 0, which global placement put across the
centre gap (-0.845 ns at global route, -0.168 ns in our own extraction,
-0.508 ns at sign-off, whose slow corner uses the larger RC).

The top was routed from R25's global route with the stage of
``flow/route_sawyer_ps.tcl``, whose ``-droute_end_iter 3`` gives the router
four passes (iterations 0 to 3), not three as its comment first said::

   [INFO DRT-0199]   Number of violations = 41487.    (first pass, 33 minutes)
   [INFO DRT-0199]   Number of violations = 20829.
   [INFO DRT-0199]   Number of violations = 19979.
   [INFO DRT-0199]   Number of violations = 11145.    (fourth pass, 44 minutes)
   [INFO DRT-0267] cpu time = 07:34:25, elapsed time = 02:12:01
   [INFO ANT-0002] Found 93 net violations.

The 11,145 are on Metal2 (5,471), Metal3 (1,683), Metal4 (765), Metal5
(2,183) and TopMetal1 (1,026), mostly shorts. The stage saved its database
and then stopped with a Tcl error, because its script's comment had been
edited while it ran and OpenROAD reads its main script as it goes; fill,
extraction and GDS were run from the saved database by
``flow/run.sh sawyer_ps final gds``.

Top sign-off on R25 (first results)
-----------------------------------

The top's sign-off run (``build/signoff/sawyer_ps``; every check but drc,
which takes hours on the whole die, and mutants and coverage, which CI runs
on the same RTL) passed lock, design, size, placement and grid in its first
minutes. Every check that reads the top's final netlist with Yosys (rtl,
structure, crossings, equiv, power, ir) stopped on a name used twice::

   final.v:74310: ERROR: Cannot add cell `\htree_delay0' because a signal
   with the same name was already created at final.v:20223

Our H-tree balancing script had named its delay cell and the cell's output
net alike; the net is now ``htree_delay0_out``, for the next run. The
antenna check found 93 nets over the ratio (worst 480.94 against 200, on
Metal5 into ``u_beamformer.beam_q[0][4]``). The rest of the run was still
going when this record was written.

The project's own scripts on R23 and R25
----------------------------------------

* Area targets (``scripts/area_targets.tcl``): hold buffers are 0.59% of the
  partition's cell area and 4.31% of the top's (pass, under 10%); every
  partition lies against its core edges or the band and spine, with no plain
  channel (pass); utilization is 0.746 in the routed partition and 0.713 in
  the top, both failing as "not routed clean" (314 and 11,145 markers).
* Four-state simulation: the partition's stitched netlist at global
  placement, under the top's synthesized one, passes with the new chain ends
  (792 clk and 288 cpu_clk cycles without X or Z); on the final netlists
  Icarus stops at the top's ``htree_delay0``, declared as both a wire and a
  cell, so the check fails there.
* Scan shift (``scripts/scan_shift.py``) fails on the final netlists for the
  same name: Verilator stops (``Instance has the same name as variable``).
* Flat timing (``scripts/flat_timing.tcl``), mode func at the slow corner,
  on the top's final netlist with our own extraction and the partition's
  netlist and slow SPEF from its sign-off run (excerpt in
  ``runs/flat_timing_func_slow_R25.txt``): setup -6.915 ns over 539
  endpoints, all in the top's peak picker; into the partitions +0.883 to
  +1.488 ns, out of them -0.071 to -0.296 ns, inside them -0.508 ns (the
  read-modify-write square of R23); hold met, +0.020 ns. One driver lacked
  parasitics (``htree_delay0`` again). The other three mode and corner
  pairs and the clock targets were not run on these layouts in this session.

Outline for the scan netlist (R27 to R31)
-----------------------------------------

Both levels had reached 83% at global placement (``GPL-1004 Minimum
Feasible Density 0.8300``), although their outlines started at 54% and 50%.
The floorplans had sized the outline from the synthesized cells, and the
scan stage then swaps every flop for its twin, which is 15 um2 larger: in the
partition 10,314 flops took the cell area from 796,507 to 946,217 um2 before
the first cell was placed. The crowding showed as lane registers in the SRAM
channel (R23) and as a peak-picker list in the north spine (R25). The
floorplans now count each flop as its scan twin (commit c88d4d3).

.. list-table::
   :header-rows: 1

   * - Partition
     - R23
     - R27
   * - Cell area sizing the outline (um2)
     - 713,545
     - 863,255
   * - Die (um)
     - 1536.00 x 1171.80
     - 1650.24 x 1262.52
   * - Feasible density at global placement
     - 0.83
     - 0.69
   * - Global-route overflow (edges)
     - 765
     - 0
   * - Detailed-routing violations, last pass
     - 314 after 20 passes
     - 0 after 5 passes (20 minutes)
   * - Setup at global route (ns)
     - not recorded
     - -0.538

The top follows from the partition's size: 3415.68 x 2732.94 um, band
185.22 um, spine 96.00 um. A trial on views written from R27's clock-tree
database (R28) reached global routing at -0.577 ns, but still overflowed on
2,011 gcell edges, 1,851 of them TopMetal1 edges of zero capacity over the
partitions beside the spine. The nets there ran between the band and cells
far up the spines, such as ``u_peak_picker.in_energy[49]`` at (1664, 1908)
and its driver at (879, 1425): global placement had spread the band's logic
into both spines (list 2 of the peak picker 500 to 1,200 um up the north
spine, 18,432 um2 of the beamformer in the south spine), and their upright
tracks ran out. Soft placement blockages over each spine beyond 300 um of
the band (R29) kept the logic near the band, but the legalizer honoured them
too and moved cells up to 1,338.7 um, for -1.337 ns after the clock tree.
R30 (commit f627d04) reserves the spines beyond 400 um of the band, to the
core edges, during global placement only:

.. list-table::
   :header-rows: 1

   * - Top trial, global route
     - R25 (R23's views)
     - R28
     - R30
   * - Setup (ns)
     - -4.292
     - -0.577
     - -0.199
   * - Hold (ns)
     - -0.042
     - -0.056
     - 0.000
   * - Overflow (edges, TopMetal1)
     - 3,324 (2,726)
     - 2,011 (1,851)
     - 721 (495)

A repair stage on the routed database (``flow/eco.tcl``) now follows
detailed routing at both levels. It first read the partition's parasitics by
extracting in its own session: extraction rewrites the wires that it reads,
and the router then rejected them::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(15.87, 926.86)
   end=(16.38, 927.36), layer Metal2 on net net10939

On R27 the stage took setup from -0.253 to +0.052 ns with eleven resized
cells, and the final stage then read -0.029 ns. Sign-off's timing on R27
read -0.356 ns on the same path, because it takes 1.12 times the kit's
nominal capacitance at the slow corner and 0.88 times at the fast one. Our
extraction now does the same (``flow/parasitics.tcl``) in the repair stage,
the final stage and the partition's views. R31 is R27 with that repair
stage, and three rounds of antenna diodes after it:

.. list-table::
   :header-rows: 1

   * - Partition R31
     - Figure
   * - Setup, scaled extraction (ns)
     - -0.640 before repair, -0.367 final (``u_rmw1.square_i[18]``, 1 endpoint)
   * - Hold, scaled extraction (ns)
     - 0.000
   * - Gate pins over the antenna ratio
     - 55, then 18, 5 and 0 after each round of diodes
   * - Detailed-routing violations
     - 0
   * - Utilization, routed
     - 0.621
   * - Hold buffers
     - 0.88% of cell area

The remaining setup miss is a square's last gate (``_5702_``, a nand2_2)
driving a 0.36 ns wire to its register. The repair could not buffer it
(``RSZ-0075 makeBufferedNet failed``), since buffering needs placement
estimates and the stage reads extracted parasitics; this is open.

Long wires in the repair stage (R33)
------------------------------------

On R31's routed database, the repair stage now buffers each wire that
still misses after sizing: 21 wires (19 SRAM read-address pins over their
0.60 ns slew limit, ``u_rmw0.energy[7]`` at 3.07 ns against 2.507 ns, and
the square's last wire) got a buffer halfway between driver and load. R33 is
the result (commit 93eb06c, run in a second build folder at five threads and
copied in, with the same stage key). Its abstract is byte for byte that of
R31, and the mean clock latencies differ by under 1 ps, so the top built on
R31's views (R32) takes R33's layout unchanged.

.. list-table::
   :header-rows: 1

   * - Partition sign-off
     - R23
     - R33
   * - Setup, slow corner (ns)
     - -0.508 (11 endpoints)
     - met
   * - Slew pins over the limit
     - 27
     - 0
   * - Capacitance pins over the limit
     - 1
     - 2 (341.3 and 307.1 fF against 300 fF)
   * - Antenna nets over the ratio
     - 37
     - 1 (264.32 against 200)
   * - Routing, LVS, clocks
     - open
     - pass

Top on the new outline (R32)
----------------------------

R32 (commit 93eb06c, views of R31) ran from the floorplan to GDS: 3415.68 x
2732.94 um, band 185.22 um, spine 96.00 um, 48.6% at the start. Setup at
placement, after the tree and at global route failed only on the scan
outputs' ports, which sign-off times in shift mode at 40 ns; global routing
ended at -0.144 ns with 916 overflowing edges (TopMetal1 600). Eight
detailed-routing passes took 56 minutes::

   20955, 7713, 7438, 1673, 992, 642, 557, 480 violations

The repair stage then read -1.290 ns and -0.03 ns, and left it at 113
markers after its three antenna rounds (67, 4 and 0 gate pins). But its
first step broke the sequencer's ``job_done``, which fans out to every slot
of the peak picker: repair_design put buf_1 fanout buffers on it while it
read the new wires as free, and the extracted layout then gave::

   8  2.650  8.012 v fanout12499/X (sg13g2_buf_1)
   8  3.728 13.972 ^ fanout12490/X (sg13g2_buf_1)
   -8.553 slack (VIOLATED)

Setup is therefore -8.553 ns in R32's sign-off (275 of 7,399 endpoints),
where the routed database before the repair read -1.290 ns. Two changes
that had repair_design work on placement estimates stopped in the next
timing repair (``GRT-0703 No segment was found in the routing that connects
to the pin position``) and are not committed; giving repair_design wire
estimates without breaking the incremental global route is open.

The top's sign-off run on R32 (``build/signoff/sawyer_ps``, every check but
drc) passed lock, design, size, placement, grid, macros, corners, sdc,
constrained, exceptions, bench, coverage and mutants, and equiv, rtl,
structure, gatesim, power, ir, antenna and parasitics, which had stopped on
R25's netlist. The crossings it found unlisted are now listed and pass. Open:
11 Metal5 shorts along the band's south edge and the 4 LVS shorts they make,
setup, port-register skew 0.813 ns against 0.5 ns (station 3), clock slew
341.85 ps at 17 pins, and the slew and capacitance of the repair's buffers.
Hold met at +0.033 ns.

Wire estimates in the repair stage (R34)
----------------------------------------

The repair stage read the extracted wires for every net, and a net that it
made or changed then had none: repair_design counted such nets as bare pins
(``EST-0027 no estimated parasitics. Using wire load models``). In R33 this
left the partition two fanout buffers over the capacitance limit, and in
R32 it hung buf_1 fanout buffers on the top's ``job_done`` (-8.553 ns). The
stage now estimates every net from the placement first and reads the
extracted wires over the estimates (commit b437ef4): the changed nets keep
their estimates. It also runs up to five antenna rounds (R33: three).

R34 is the partition rebuilt from R27's routed database with that stage:
20 long wires buffered, 345 nets routed again, detailed routing clean, and
antenna rounds of 56, 10, 5, 3 and 3 gate pins. Its full sign-off run
(``build/signoff/correlator``, recorded in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Partition sign-off
     - R33
     - R34
   * - Setup, slow corner (ns)
     - met (+0.039)
     - -0.026 at 1 of 21,221 endpoints
   * - Capacitance pins over the limit
     - 2
     - 0 (electrical passes)
   * - Antenna nets over the ratio
     - 1 (264.32)
     - 2 (321.00 and 311.89 against 200)
   * - Routing, LVS, clocks, power, IR, gatesim, mutants
     - pass
     - pass

The setup miss is ``group[0].u_broadcast.quarter_select[6]``, an
sdfrbpq_1 that drives 109 fF (0.806 ns) into a chain of three buffers
towards lane 3's read multiplexers. The two antenna nets are the enables of
slot 10 and 11's clock gates in lanes 4, 17 and 18, split by a fanout
buffer. Each round added a diode beside lane 4's gate pins and their ratio
stayed; where the router joined those diodes to the nets was not
inspected. Both misses need a scripted repair on the routed partition, and
any change to it rebuilds the top from its floorplan. The drc check (the
kit's deck with its extra rules) took 105 minutes and passed.

Top: clock balance by leaves, partition edge closures and the repair order (R35, R36, R38)
--------------------------------------------------------------------------------------------

R32 left three kinds of miss at the top: its registers saw the clock edge
from 2.381 to 4.445 ns at the slow corner, against the partitions' 3.24 to
3.36 ns; detailed routing ended at 480 markers, all between y 1,258 and
1,274 um along the band's south edge; and the repair stage's fanout buffers
on ``job_done`` (-8.553 ns). Commits 3b42d75 and baa31ab change three things:

* Clock balance by leaves (``flow/htree_balance.tcl``). A leaf is a cell
  that drives only register or SRAM clock pins (and the tree builder's dummy
  loads). Each leaf whose sinks see the edge early gets delay cells
  (dlygate4sd3, sd2, sd1 and buf_2) ahead of its input, up to the later of
  the partitions' mean register arrival and the 95th percentile of the
  leaves. The tree stage runs it on placement estimates, with the
  partitions' delay ahead of the H-tree's centre buffer; the repair stage
  runs it again on the extracted wires, with each partition's delay behind a
  buf_16 at its clock pin so that the taps stay equal. Before that, the
  repair stage hands the sinks of a clock net over 0.17 ns of slew at the
  slow corner to a buf_8 at their centre. A clock net with more than 8 loads
  is split into copies of its driver (``clkbuf_0_cpu_clk`` into two).
* Partition edge closures (``flow/grt_settings.tcl``). The gcell row that
  holds the south partitions' edge lies 6.66 um inside them and 0.54 um in
  the band; global routing counted its free Metal5 and sent band nets along
  it, and the detailed router left their jogs crossing in the partitions'
  edge strip. While global routing runs, Metal5 is closed over the
  partition's part of each such row.
* The top's repair stage repairs first and then routes globally afresh,
  with the stage's settings, in place of an incremental route: with
  placement estimates under the extracted wires (R34's change), the
  incremental route stopped with ``GRT-0703 No segment was found in the
  routing that connects to the pin position`` in a trial on R32's database.
  The partition's repair stays inside an incremental route.

R35 (commit baa31ab, on R34's views, 8 threads) read, from its logs:

.. list-table::
   :header-rows: 1

   * - Top
     - R32
     - R35
   * - Leaves after the tree stage (slow, ns)
     - 2.381 to 4.445 (registers)
     - 3.219 to 3.713, partitions 3.292
   * - Global routing: overflowing edges, setup
     - 916, -0.144 ns
     - 991 (Metal5 269, TopMetal1 607), -0.361 ns
   * - Detailed routing, violations after each of 8 passes
     - 20955, 7713, 7438, 1673, 992, 642, 557, 480
     - 22550, 8455, 7378, 662, 216, 79, 9, 8

The repair stage then read -1.90 ns and -0.01 ns, moved the sinks of 22
clock nets (76 pins) to buffers, put 8 delay cells behind the partitions'
pins (3.114 to 3.652 ns) and 866 ahead of early leaves, which it left at
3.459 to 4.377 ns with the taps within 1 ps, buffered 21 long wires and
routed 2,147 nets again; its timing repair ended at -0.594 ns on
``scan_out[13]``, a port that the flow's constraints time in the functional
mode and sign-off only in shift. R35's build folder was lost before its final
stage was read, so it has no sign-off.

R36 was a trial of R35 without the edge closures: 815 overflowing edges and
-0.206 ns at global routing, but 23084, 9199, 8293 and 1824 violations after
four detailed-routing passes against R35's 22550, 8455, 7378 and 662; it was
stopped there.

R37 and R38 rebuilt both levels from the committed files at commit 73f8808
in an empty build folder, with 8 threads. R37 repeats R34 in every figure
that both logged (20 long wires, 345 nets routed again, antenna rounds of 56,
10, 5, 3 and 3 gate pins, setup -0.026 ns, cell area 999,025 um2). R34's
stage keys from the tree stage on had been recomputed by a script, not by
running the stages again, after commit 3b42d75 left the partition's code
path as it was; R37 shows that they stand for the committed files. R38
repeats R35 up to its repair stage in every logged figure. On this machine
the partition took 34 minutes from synthesis to its views, and the top's
detailed routing 26 minutes.

Top sign-off on R38
-------------------

R38's full sign-off run (``build/signoff/sawyer_ps``, 6 jobs, every check,
the kit's DRC deck without its extra rules) passed lock, design, size,
placement, grid, antenna, parasitics, corners, sdc, exceptions, bench,
coverage, macros, mutants and goals; drc and clocks failed only on their
stale pending rows: the top's GDS passes the kit's main DRC rules (52
minutes), and the clock checks pass. Its misses:

* One clock gate that the tree stage's timing repair cloned
  (``clone_1_u_beamformer.u_stage3_gate.u_cell``), with its clock pin left
  unconnected: structure (1 undriven pin), constrained (48 registers without
  a clock, 167 unconstrained endpoints behind them), crossings, equiv and rtl
  (48 registers whose clocks differ), and the workload bench on the final
  netlist, which gatesim, power and ir run (``result word 1 (job 0):
  expected 0x1d386400, seen 0xa4004000``). The top now repairs without
  cloning (commit 3fa1445).
* Setup -2.348 ns at the slow corner (186 of 7,233 endpoints, -108.9 ns in
  all): the peak picker's insertion path from ``in_energy[79]`` to list 3's
  slot 2, 7.71 ns of logic and wire (6.07 ns at global routing), launched
  at 4.542 ns and captured at 3.817 ns. Two of the balance's delay cells
  ahead of the launching leaf lie 150 um apart and drive 155 fF and 58 fF.
  The path is 12 gates of a 24-bit compare and the select of 34 register
  inputs; with equal clocks it would still miss by about 1.6 ns on the
  extracted wires, so it needs a register stage or a shorter compare in the
  RTL.
* Output setup -0.346 ns at ``scan_out[14]`` (4 of 219 output endpoints):
  5.031 ns from the partition's clock pin to its ``scan_out[4]`` in the
  partition's slow view, and 1.2 ns of wire to the port.
* Hold -0.468 ns at the slow corner and -0.194 ns at the fast one, on the
  scan paths between neighbouring slots of the peak picker (32 to 40
  endpoints): the balance's delay cells read 0.48 ns more on the capturing
  branch once routed. The repair stage's closing round now repairs hold on
  the fresh extraction (commit 3fa1445).
* Capacitance 64.69 fF against 64 fF at the job queue SRAM's
  ``A_DOUT[18]``.
* Routing and LVS: one Metal5 short at (997.82, 1272.60) um on the band's
  south edge, left by the repair stage's last routing (9 markers after ten
  passes); LVS also names the partition, whose GDS no passing run of its own
  had judged yet.

Antenna rounds by net and the closing round (R39)
-------------------------------------------------

R37's five antenna rounds named 56, 10, 5, 3 and 3 gate pins, and each
round's diode went beside the pin named. The check's own report shows why
that did not end: routing a net again moves the miss to another of its
gates. ``net21957``, the enable of slot 11's clock gates in eight lanes,
was over the ratio at lane 0 in round 2, at lane 18 in round 3, at lane 7
in rounds 4 and 5, and at lane 4 at the end (321.00 against 200 on
Metal3); the stage's diodes sat beside lanes 0, 6, 7 and 18, and none
beside lane 4. And a diode beside a gate does not always serve: where the
router joins it to the net above the layer that breaks the rule, the check
reads the gate's Metal3 piece with no diode (lane 12's enable in a trial
round: 306.31 on Metal3, with its diode counted only from Metal4 up).

The repair stage (commit 3fa1445) now

* gives a diode to every gate pin of a net that the check names, once;
* gives a pin that is over the ratio again with its own diode beside it a
  buf_8 beside the gate instead, whose input (0.7254 um2 of gate against
  0.1807 for a clock gate's enable) ends the long wire;
* extracts the routed result afresh once the antenna rounds are done, and
  if setup or hold misses, repairs slew and capacitance, sizes cells on the
  paths that miss setup, adds hold buffers, routes what changed and runs up
  to three more antenna rounds.

At the top the same stage repairs without cloning, since the tree stage's
repair had cloned a clock gate and left the copy's clock pin unconnected
(R38), and routes with up to twenty passes a round.

R39 is R37's routed partition through that stage (8 threads): 20 long wires
buffered and 345 nets routed again as before, then antenna rounds of 56, 6,
1, 1 and 0 gate pins (168 diodes on 48 nets, then 14 diodes and a buffer, 6
diodes, and a buffer), and a closing check that read +0.052 ns of setup and
+0.048 ns of hold on the fresh extraction, so the closing repair did not
run. Sign-off on R39: setup +0.052 ns and hold +0.044 ns, antenna and
electrical pass. The full run (``build/signoff/correlator``, 5 jobs,
recorded in ``runs/signoff.csv``, excerpt in
``runs/signoff_correlator_R39.txt``) ends in SIGNOFF PASS: 28 checks pass,
the kit's DRC deck with its extra rules (58 minutes), LVS, routing,
antenna, slack, electrical, clocks, power, IR, gatesim and mutants among
them. It ran in a second checkout of the same files, where the lock check
had no lock file beside it to compare and reads N/A; in this checkout
``signoff lock`` passes.

A call of the flow that began at the repair stage keyed it without the
routing stage's key, so a later call of the whole flow ran it again.
``flow/run.sh`` now keys each stage with its predecessor in the flow's
order, whichever stages a call names. R39's stages from the repair stage on
had been keyed the old way; their keys were rewritten with the new rule by a
one-off script that mirrors ``flow/run.sh``, since their files came from
exactly these inputs.

R40: the top on R39's views, stopped
------------------------------------

R40 ran the top from its floorplan on R39's views with commit 3fa1445's
flow, in the second checkout. The tree stage now repairs without cloning.
Global routing ended at -0.264 ns (R38: -0.361 ns), and detailed routing at
78 violations after 8 passes (R38: 8). In the repair stage, 10 long wires
were buffered and 2,112 nets routed again, and detailed routing reached 0
violations after 16 passes; the first antenna round named 81 gate pins and
gave 177 diodes to 75 nets. Its detailed routing then stopped advancing:
the router's fifth guides-tiles iteration sat at "Completing 40% with 97
violations" for over 30 minutes, which left no time for a sign-off run
before this record, and R40 was stopped. The cloning fix and the closing
round are therefore not yet shown at the top; a top run of the current flow
is the next step.

The peak picker in two stages: R41 to R43
-----------------------------------------

R38's worst path ran from ``u_peak_picker.in_energy[79]`` through the 24-bit
compare with a slot of list 3 and the select of its 34 register inputs to
``list[3].slot[2].cell_reg[0]``:

.. code-block:: text

   4.5424 ^ u_peak_picker.in_energy[79]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   5.2240 v u_peak_picker.in_energy[79]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...      ten levels of compare, slews of 0.4 to 0.7 ns
  10.5399 ^ _22019_/Y (sg13g2_nand2b_2)
  12.2221 ^ place8634/X (sg13g2_buf_1)      fanout of the slot's select
  12.9349 ^ u_peak_picker.list[3].slot[2].cell_reg[0]$_DFF_P_/D
  -2.3480   slack (VIOLATED)

Commit e551310 splits the insertion (the specification, section Peak picker).
The compare stage registers each slot's compare and the compare with the word
being inserted, and the insert stage steers them by where that word went. The
change is in the top alone, but the synthesis key holds every RTL file, so
the partition was rebuilt from synthesis (R41, commit 3a379af, 8 threads, 36
minutes alongside other runs). Its DEF and netlist are byte-identical to
R39's, and its full sign-off passes again, now with the lock check
(runs/signoff_correlator_R41.txt).

R42 ran the top from its floorplan on R41's views (commit 3a379af, 8
threads). The picker's insertion paths left the list of worst paths:

.. list-table::
   :header-rows: 1

   * - Figure
     - R38
     - R42
   * - Setup at global routing (ns)
     - -0.361
     - -0.163 (beamformer), picker compare stage +0.101
   * - Overflowing gcell edges
     - 991
     - 1,131
   * - Detailed routing, violations after each of 8 passes
     - 22550, 8455, 7378, 662, 216, 79, 9, 8
     - 24770, 9455, 8597, 1555, 684, 462, 169, 148
   * - Repair stage, extracted, before repair (ns)
     - -1.90
     - -1.04 (``list[0].ins_cmp[2]``, the drain select and compare)
   * - Repair stage, after repair (ns)
     - -0.594
     - -0.602 at ``scan_out[18]``, 4 endpoints, all scan outputs

The repair buffered 18 long wires, and routing of its 2,168 changed nets
reached 0 violations after 10 passes. The first antenna round named 88 gate
pins and, now without diodes at macro pins, gave 211 diodes to 81 nets;
routing reached 0 after 17 passes. The second round named 14 pins and stopped
at once with ``[ERROR EST-0104] inconsistent parasitics state``. At the top
the stage repairs outside an incremental global route, and the antenna
rounds had opened one: in R42, after the first round's incremental route,
the second round's edits found the estimator's state out of step with it.
Commit ebd5922 makes the top's antenna rounds work as its repair does, with
the edits outside an incremental global route and the changed nets then
routed by the top's own global routing (edge closures and layer
adjustments).

R43 reran the top's repair stage on R42's route with that commit. The
partition's keys and the top's keys up to routing were written for the new
flow files without rerunning those stages, because the edit changes only
the top's path through the repair stage (the partition's path is guarded by
level and unchanged, and R41 showed that a rebuild repeats R39 byte for
byte). R43 repeated R42 up to the first antenna round, whose 81 nets the
top's global routing and 17 passes of detailed routing took in 16 minutes
(R42: about 40). The second round named 3 gate pins and stopped with the same
EST-0104. Both second rounds were the first to buffer a gate pin that already
had a diode, so the error comes from ``insert_buffer`` at the top, not from
the incremental global route. Two probes on R42's route, in sessions of
their own, did not raise it: ``insert_buffer`` after a full global route,
with and without the extracted parasitics read first. Commit dad4f44 puts
the top's antenna buffers in through the database (the cell, a new net for
the gate pin, the old net to the buffer's input), which a probe on R42's
route showed legal and timed.

R44 reruns the repair stage on R42's route with dad4f44, keyed the same way.
Its second antenna round named 3 gate pins and put in 4 diodes and 2
buffers through the database, and routing went on. The third named 1 pin.
It had not finished when this record was written, so the top has no
sign-off run on the two-stage picker yet, and a clean rebuild from the
checkout (``make signoff``) has not been run with these commits.

The project's own scripts on R38 and R37
----------------------------------------

Run on R38 with R37's partition (the top was built on R37's views), in the
main checkout; excerpt in ``runs/flat_timing_R38.txt``. Flat timing and the
clock targets read both levels' sign-off parasitics; the partition's
sign-off run was ``--only parasitics``, so its netlist is the flow's
``build/correlator/final.v``.

* Flat timing, mode func, slow corner: setup -2.348 ns (193 endpoints,
  -109.44 ns), the peak picker's path as in sign-off; out of u_correlator2
  and u_correlator3 -0.311 and -0.224 ns (scan outputs); inside the
  partitions -0.002 to -0.007 ns at one endpoint each (R37 alone: -0.026
  ns); hold -0.468 ns (32 endpoints). Fast corner: setup met (+1.815 ns),
  hold -0.194 ns (41 endpoints) and -0.002 ns into u_correlator2. Mode
  shift meets setup at both corners (+15.071 and +17.197 ns) and misses
  hold as func does.
* Clock targets, slow corner: tap spread 0.158 ns against 0.100 (fail),
  insertion delay 5.020 ns against 5.1 (pass), skew over the core domain
  1.825 ns against 0.6 (fail), boundary skew 0.474 to 1.194 ns against
  0.15 (fail). Fast corner: tap spread 0.062 ns (pass), insertion 1.971 ns
  (pass), core skew 0.664 ns (fail), boundary skew 0.137 ns at
  u_correlator0 (pass) and 0.155 to 0.414 ns at the others (fail).
* Area targets: hold buffers 0.88% of the partition's cell area and 6.24%
  of the top's (pass); the partition's 0.621 routes clean; the top's 0.632
  fails as "not routed clean" (9 markers); no plain channel lies between
  the partitions (pass).
* Scan shift through every chain: the partition's 5 chains and the top's
  chains 0 to 20 and 22 pass; chain 21 fails (890 of 1,780 bits differ,
  from shift cycle 1,715), the chain that holds the 48 registers behind
  the cloned clock gate.
* Four-state simulation: pass on the RTL and on both synthesized netlists
  (792 clk and 288 cpu_clk cycles without X or Z on the control outputs).

The project's own scripts on R32 and R33
----------------------------------------

* Area targets (``scripts/area_targets.tcl``): hold buffers are 0.88% of
  the partition's cell area and 5.05% of the top's (pass, under 10%). The
  partition's utilization is 0.621 and routes clean, which stands as its
  ceiling so far; the top's is 0.602 and fails as "not routed clean" (113
  markers). No plain channel lies between the partitions (pass).
* Scan shift (``scripts/scan_shift.py``) through all 5 chains of the
  partition and all 23 of the top on the final netlists: pass (4,194 shift
  cycles).
* Four-state simulation (``scripts/four_state.sh``): pass on the RTL, on
  the synthesized netlists and on the final ones (792 clk and 288 cpu_clk
  cycles without X or Z on the control outputs).
* Flat timing, both modes at both corners, on both levels' netlists and
  sign-off parasitics (excerpt in ``runs/flat_timing_R32.txt``): setup
  -8.553 ns in mode func at the slow corner, in the top (the repair stage's
  buffers); out of u_correlator1 and u_correlator2 -0.010 and -0.066 ns, one
  endpoint each; inside the partitions +0.043 ns. Mode func at the fast
  corner and mode shift at both corners meet setup, and hold is met
  everywhere (+0.033 ns worst).
* Clock targets: tap spread 4 ps at both corners and insertion delay 4.445
  ns (slow) and 1.881 ns (fast) pass; skew over the core domain is 2.065 ns
  slow and 0.868 ns fast against 0.6 ns, and the boundary skew 0.607 to
  0.898 ns slow and 0.211 to 0.352 ns fast against 0.15 ns. The top's own
  tree, which spans both spines to reach stations 1 and 3, is the spread;
  its branches need balancing to the partitions' taps.
