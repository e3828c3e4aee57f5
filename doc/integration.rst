Sawyer-PS integration notes
===========================

These notes are for the chip team that places Sawyer-PS beside the sample front
end (north) and the finger demodulators (south). Ports, registers and the
protocols are specified in the interface document (Sawyer-PS interface).

Hand-off views
--------------

``make handoff`` collects the views of both levels from their routed
databases into ``build/handoff/correlator/`` and ``build/handoff/sawyer_ps/``.
It first runs the layout targets, which redo only the stages whose inputs have
changed. A README in the folder describes each file, and ``MANIFEST.txt``
gives each file's size and sha256 with the run (``make handoff RUN=...``) and
the commit. The flat timing reports are copied from ``make flat-timing``, so
``make signoff`` must have run on the same layouts. The target stops with the
name of the file when an input is missing, when the flat timing reports are
older than either layout or when a view cannot be written, and the last
complete hand-off is then left in place.

.. list-table::
   :header-rows: 1

   * - View
     - Top ``sawyer_ps``
     - Partition ``correlator``
   * - Layout
     - GDS with the partitions, SRAMs and cells merged in
     - GDS
   * - Abstract
     - LEF, every layer blocked, antenna areas on each pin
     - LEF, open to the top's routing on Metal5 and TopMetal1, antenna areas
       on each pin
   * - Timing
     - Liberty, slow, typical and fast, each written in a session of its own
     - Liberty, slow, typical and fast, from the flow's views stage
   * - Clock latency
     - Mean latency of ``clk`` and ``cpu_clk`` at each corner
     - Mean latency of ``clk`` at each corner
   * - Netlist
     - Verilog with the partition as a cell, without fill cells
     - Verilog without fill cells
   * - Parasitics
     - SPEF, nominal and the slow and fast corners
     - SPEF, nominal and the slow and fast corners
   * - Constraints
     - SDC for ``func`` and ``shift``, written by ``write_sdc``
     - SDC for ``func`` and ``shift``, written by ``write_sdc``
   * - Port budgets
     -
     - The input and output delays that the top holds at each port group,
       for ``func`` and ``shift``
   * - Clock tree and timing
     - The H-tree scripts, and the flat timing and clock target reports of
       both levels
     -

The Liberty models carry each level's propagated clock tree in their arcs.
Our constraints source a procedure of the sign-off tool for the reference of
the port budgets (the register pin nearest the mean clock arrival). The SDC in
the hand-off was written from a session that read them, so it names that pin
itself and needs none of our Tcl. The port budgets are read back from the
partition's resolved SDC, so they cannot drift from its constraints.

Placement in the chip
---------------------

Sawyer-PS is one of three path searchers, one per sector. Its outline is
3,420.48 x 2,736.72 um, 1.25 times wider east-west than tall, and the
partition's is 1,650.24 x 1,262.52 um. Both are fixed at RTL freeze. The four
partitions fill the quadrants, with a band of top logic 189.00 um tall between
the partition rows and a spine 100.80 um wide between the columns. The top
routes signals on Metal2 to TopMetal1 and has its supply grid on TopMetal2, so
the chip routes over it only on TopMetal2 and joins the grid there.

Pins
----

The pins below are those of the top's abstract (``sawyer_ps.lef``) of the
release run R62. Positions are pin centres in um from the die's south-west
corner. Pins are 0.2 x 1.0 um and stand on the die edge. Where a group gives
two layers, neighbouring pins alternate between them at a pitch of 0.48 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Position
   * - ``clk``
     - 1
     - North
     - TopMetal1, 1.64 x 2.0 um
     - x 1,709.18
   * - ``cpu_clk``, ``rst_n``, ``cpu_rst_n``
     - 3
     - North
     - Metal2, Metal4
     - x 1,709.76 to 1,710.72
   * - ``north_sample``, ``north_valid``, ``north_slot``
     - 130
     - North
     - Metal2, Metal4
     - x 1,678.56 to 1,741.92
   * - ``south_sample``, ``south_valid``, ``south_slot``
     - 130
     - South
     - Metal2, Metal4
     - x 1,668.00 to 1,752.96
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 48
     - South
     - Metal2, Metal4
     - x 1,699.20 to 1,721.76, among the south bus
   * - ``report_*``
     - 34
     - East
     - Metal3, pitch 0.84 um
     - y 1,354.92 to 1,382.64
   * - ``reg_*``
     - 79
     - West
     - Metal3, pitch 0.84 um
     - y 1,335.60 to 1,401.12

The north and south buses are centred on the die's centre line (x 1,710.24),
with the clock and reset pins in the middle of the north group and the scan
pins in the middle of the south group. The east and west ports lie at the
band's height.

Power
-----

The top's grid ends in 45 VDD and 45 VSS straps on TopMetal2, running east-west
over the whole core, 5.0 um wide and 3,401.28 um long. Each net repeats every
60 um (VSS at y 31.34 um, VDD at y 61.34 um, and so on to y 2,671.34 and
2,701.34 um), so the two alternate every 30 um. The straps are the pins of
``VDD`` and ``VSS`` in the abstract, and the chip grid joins them from above
with vias on TopMetal2 or by straps of its own that cross them.

The specification allows 3% of static drop on each rail, shared as 1.5% inside
a partition and 1.5% in the top, since the partition's drop adds to the top's
at its supply pins. Sign-off computes each level with ideal supplies at its own
pins:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (R62)
     - Top (R62)
     - Sum
   * - VDD
     - 0.79 mV (0.07%)
     - 5.50 mV (0.46%)
     - 6.29 mV (0.52%)
   * - VSS
     - 0.83 mV (0.07%)
     - 2.86 mV (0.24%)
     - 3.69 mV (0.31%)

Clocks and resets
-----------------

``clk`` must come from the same source as the front end's and the
demodulators' clocks, with the chip's clock tree ending at the ``clk`` pin.
From there our own H-tree runs a TopMetal1 trunk 9.12 um wide down the spine
to the band's centre, a Metal5 bar 6.72 um wide along the band's centre line,
and TopMetal1 stubs up and down to the four partitions' clock pins. Its
buffers are ``sg13g2_buf_16`` on sites of 20.16 x 7.56 um kept free at the
trunk's top, at the band's centre and at the bar's ends, symmetric about the
die's centre line. The band's centre buffer also feeds ``htree_core``, the
root of the top's own trees. The four taps (the partitions' clock pins) arrive
within 19 ps of each other at the slow corner and 18 ps at the fast one (R62).
``flow/htree_build.tcl`` places the buffers and connects the nets,
``flow/htree_guides.tcl`` and ``flow/htree_route.tcl`` route them, and
``flow/htree_balance.tcl`` balances the top's own registers against the
partitions'. The hand-off folder holds these scripts, and ``make layout-top``
rebuilds the tree with them.

The insertion delay from ``clk`` to the latest register is 4.411 ns at the
slow corner and 1.978 ns at the fast one (R62). The Liberty views were written
with propagated clocks, so their arcs carry the tree, and the chip must not
add the latency again. The mean latency of the top's own registers from
``clk`` is 3.587 ns at the slow corner, 2.256 ns at the typical one and
1.484 ns at the fast one (R62), and each view has its figures beside it
(``sawyer_ps_latency_CORNER.txt``, with those of ``cpu_clk``). Port budgets count from
the mean clock arrival at the port registers, so the chip's timing should use
the Liberty views rather than ideal clocks.

``cpu_clk`` is the control processor's 50 MHz clock and has no phase relation
to ``clk``. The register port is timed on ``cpu_clk`` alone (8 ns each way).

Both resets may be asserted asynchronously and are synchronized inside. Either
may be pulsed alone: the outcome for the other domain is stated in the
interface document, section Resets.

Partition port budgets
----------------------

Both sides of every partition port are registered beside the pins. The
channel between the top's register and the partition's gets 60% of the cycle
(4.363 ns), and each side keeps the rest. The budgets count from the mean
clock arrival at a reference register pin, the one whose arrival is nearest
the mean over the partition's registers (2.691 ns after its clock pin at the
slow corner, 1.082 ns at the fast one, R62). ``correlator_budgets_func.txt``
in the hand-off gives each port with its window. The measured slack is the
worst of the whole paths through each group's pins in the flat timing of the
release run, at the slow corner for setup and the fast corner for hold, in
``func``. The max delay is 60% of the cycle, and a min of 0.1 ns on inputs and
-0.1 ns on outputs keeps a hold margin at each side.

.. list-table::
   :header-rows: 1

   * - Port group
     - Delay outside the partition, max and min (ns)
     - Setup slack, ``u_correlator0`` / 1 / 2 / 3 (ns)
     - Hold slack, ``u_correlator0`` / 1 / 2 / 3 (ns)
   * - Clock, reset and test inputs
     - 4.363, 0.1 (``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``)
     - +1.077 / +0.652 / +0.895 / +0.849
     - +0.239 / +0.135 / +0.140 / +0.129
   * - Scan outputs
     - 4.363, -0.1
     - +0.892 / +0.718 / +0.285 / +0.412
     - +0.832 / +0.852 / +0.890 / +0.884
   * - Beam bus
     - 4.363, 0.1
     - +4.088 / +3.932 / +3.928 / +4.154
     - +0.164 / +0.176 / +0.159 / +0.152
   * - Code
     - 4.363, 0.1
     - +5.705 / +5.630 / +5.628 / +5.667
     - +0.134 / +0.142 / +0.156 / +0.129
   * - Job control
     - 4.363, 0.1
     - +5.354 / +5.490 / +5.336 / +5.425
     - +0.162 / +0.129 / +0.149 / +0.124
   * - Profile read inputs
     - 4.363, 0.1
     - +4.724 / +4.718 / +4.691 / +4.786
     - +0.130 / +0.107 / +0.148 / +0.098
   * - Profile data outputs
     - 4.363, -0.1
     - +1.905 / +2.160 / +1.988 / +1.881
     - +1.277 / +1.155 / +1.285 / +1.189

Test
----

Scan needs ``test_mode`` and ``scan_en`` at 1 and both clocks at 25 MHz. There
are 23 chains: five for each partition on ``scan_in[5p+4:5p]`` and
``scan_out[5p+4:5p]``, two for the top's ``clk`` domain on bits 20 and 21 and
one for its ``cpu_clk`` domain on bit 22. The scan shift simulation of the
release run's netlists (R62) shifts 4,194 cycles through all chains at once.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops in each
   * - 0 to 19 (partitions, five each)
     - 2,059 to 2,064
   * - 20 and 21 (top, ``clk``)
     - 1,811 and 1,810
   * - 22 (top, ``cpu_clk``)
     - 86

The SRAMs' BIST ports are tied inactive and their ``A_DLY`` and ``B_DLY`` pins
tied to 1, as the datasheet asks, so memory test is by functional patterns
through the register port and the report port.

Estimates
---------

Some figures rest on models that are not signed-off views of the silicon and
should be read as estimates:

* The SRAMs' Liberty models are characterized at the slow, typical and fast
  corners, so no timing figure rests on a typical-only model. Their power is a
  single energy per access for each pin, not a table over slew and load, so
  the SRAMs' share of the power figure is an estimate.
* The top is timed and checked with each partition as an abstract (LEF) and a
  Liberty view. Flat timing across both levels (``make flat-timing``) is our own
  check of the joined design. Sign-off's antenna check reads the partition's
  abstract, and our changed antenna deck on the merged GDS covers the nets
  across its edge.
* Static IR drop is computed for each level with ideal supplies at its own
  pins, so the sum above is an estimate of the drop at a partition's cells.
* Power is sign-off's static estimate from the workload run's activity.

Software
--------

The processor sets ``SLOT_NEXT`` before the first slot strobe, pushes jobs with
two writes (``JOB_LOW`` then ``JOB_HIGH``), sets ``CONTROL.RUN``, and checks
``ERROR`` after each push that could be refused. Results arrive on the report
port in job order. Every job ends with exactly one word that has the ``last``
flag, so outside a core reset (Sawyer-PS interface, Resets) the finger manager can assign
words to jobs by counting those flags.
``JOB_START`` tells the frame position at which the most recent job began.
