Sawyer-PS integration notes
===========================

These notes are for the chip team that places Sawyer-PS beside the sample front
end (north) and the finger demodulators (south). Ports, registers and the
protocols are specified in the interface document (Sawyer-PS interface).

Hand-off views
--------------

The hand-off is the following set of views for each level. ``make
layout-correlator`` builds the partition's routed database, GDS, netlist and
SPEF under ``build/correlator/`` (``final.odb``, ``final.gds``, ``final.v``,
``final.spef``) and, from them, its abstract LEF, its Liberty views for the
slow, typical and fast corners, each written in a session of its own, and its
mean clock latency for each corner (``build/correlator/views/``). ``make
layout-top`` builds the same files of the top under ``build/sawyer_ps/``. The
SPEF comes from the kit's single extraction rule set. The H-tree script is
``flow/htree_build.tcl``, ``flow/htree_balance.tcl`` and
``flow/htree_route.tcl``; the flat timing reports come from ``make
flat-timing`` into ``build/flat/``. The README lists what has been built and
signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Top ``sawyer_ps``
     - Partition ``correlator``
   * - Layout
     - GDS
     - GDS
   * - Abstract
     - LEF
     - LEF
   * - Timing
     - Liberty, slow, typical and fast
     - Liberty, slow, typical and fast
   * - Netlist
     - Verilog with the partition as a cell
     - Verilog
   * - Parasitics
     - SPEF, one extraction corner
     - SPEF, one extraction corner
   * - Constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

Placement in the chip
---------------------

Sawyer-PS is one of three path searchers, one per sector. Its outline is a
rectangle 1.25 times wider east-west than tall, and its dimensions are fixed at
RTL freeze. The north bus and the clock pins sit at the middle of the north
edge, the south bus and the scan pins at the middle of the south edge, the
report port on the east edge and the register port on the west edge. The top
level routes signals up to TopMetal1 and its supply grid is on TopMetal2, so
the chip grid joins it on TopMetal2. The outline is 3,420.48 x 2,736.72 um,
and the partition's 1,650.24 x 1,262.52 um. Both are fixed at RTL freeze.

Clocks and resets
-----------------

``clk`` must come from the same source as the front end's and the
demodulators' clocks, with the chip's clock tree ending at the ``clk`` pin. Our
own H-tree and the top's tree start there. Port budgets count from the mean
clock arrival at the port registers (north and south 3.3 ns, report 2.9 ns),
so the chip's timing should use the Liberty view, which carries the tree's
latency.

``cpu_clk`` is the control processor's 50 MHz clock and has no phase relation
to ``clk``. The register port is timed on ``cpu_clk`` alone (8 ns each way).

Both resets may be asserted asynchronously and are synchronized inside. Either
may be pulsed alone: the outcome for the other domain is stated in the
interface document, section Resets.

Test
----

Scan needs ``test_mode`` and ``scan_en`` at 1 and both clocks at 25 MHz. There
are 23 chains: five for each partition on ``scan_in[5p+4:5p]`` and
``scan_out[5p+4:5p]``, two for the top's ``clk`` domain on bits 20 and 21 and
one for its ``cpu_clk`` domain on bit 22. The SRAMs' BIST ports are tied
inactive, so memory test is by functional patterns through the register port
and the report port.

Software
--------

The processor sets ``SLOT_NEXT`` before the first slot strobe, pushes jobs with
two writes (``JOB_LOW`` then ``JOB_HIGH``), sets ``CONTROL.RUN``, and checks
``ERROR`` after each push that could be refused. Results arrive on the report
port in job order. Every job ends with exactly one word that has the ``last``
flag, so the finger manager can assign words to jobs by counting those flags.
``JOB_START`` tells the frame position at which the most recent job began.
