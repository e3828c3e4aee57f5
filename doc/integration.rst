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
