Sawyer-PS specification
=======================

Sawyer-PS is the path searcher of one sector of a WCDMA base station. It forms
eight fixed beams from the 8-antenna uplink sample bus, correlates each beam
against a user's long scrambling code over a window of half-chip delays, and
reports the eight strongest beam-delay cells of each search job to the finger
manager. It is built on IHP SG13G2 for a 137.5 MHz core clock at the slow
corner (1.08 V, 125 C).

The design has two levels. The top ``sawyer_ps`` holds the north capture and
pass-through stations, the beamformer, the frame timebase, two long-code
generators, the job sequencer with its job queue SRAM, the peak picker with its
result SRAM, the east report port and the west register port. Four copies of
the hardened partition ``correlator`` (``u_correlator0`` to ``u_correlator3``)
each search two beams with their lanes and four profile SRAMs. Ports and
registers are specified in the interface document (Sawyer-PS interface).

Function
--------

Samples and beams
~~~~~~~~~~~~~~~~~

A sample word carries eight complex antenna samples ``x[a]`` (8-bit I and Q).
It arrives every 17.9 cycles on average (7.68 MS/s, two samples per chip). The
beamformer computes, for each beam ``k`` from 0 to 7,

.. code-block:: text

   Y[k] = sum over a of x[a] * T[(a * k) mod 8]

   T[0] = 256        T[1] = 181 - 181j   T[2] = -256j   T[3] = -181 - 181j
   T[4] = -256       T[5] = -181 + 181j  T[6] = 256j    T[7] = 181 + 181j

with exact integer arithmetic, so ``T[m]`` is 256 times the FFT twiddle
``exp(-2 pi j m / 8)`` with 1/sqrt(2) taken as 181/256. The beam sample is then
rounded and saturated separately on I and Q:

.. code-block:: text

   b[k] = clamp(floor((Y[k] + 2048) / 4096), -31, 31)

This is an 8-point spatial FFT with a gain of 1/16. Because every odd twiddle
is a multiple of (1 - j) by a power of j, a radix-2 FFT that applies ``T`` once
in its last stage and keeps full precision gives exactly this result. We limit
the beam to plus or minus 31 rather than -32 so that the conjugate code product
never overflows (see Correlation).

Long scrambling code
~~~~~~~~~~~~~~~~~~~~

The code is the uplink long scrambling sequence of 3GPP TS 25.213, section
4.3.2.2. For code number ``N`` the x register starts with bits 0 to 23 of
``N`` in ``x(0)`` to ``x(23)`` and ``x(24) = 1``, the y register with all ones,
and

.. code-block:: text

   x(i+25) = x(i+3) + x(i)                   modulo 2
   y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i) modulo 2
   z(i)    = x(i) + y(i)                     modulo 2
   c1(i)   = 1 - 2 z(i)
   c2(i)   = c1((i + 16777232) mod (2^25 - 1))
   C(i)    = c1(i) * (1 + j (-1)^i c2(2 floor(i/2)))      for i = 0 to 38,399

The generator forms ``c2`` from the taps x(4), x(7), x(18), y(4), y(6) and
y(17), which give the shifted sequence without a second register pair. The
code restarts at chip 0 every frame (38,400 chips, 76,800 samples). A chip is
sent to the partitions as two bits, bit 0 for the I part and bit 1 for the Q
part, with 0 meaning +1 and 1 meaning -1.

Correlation
~~~~~~~~~~~

A job (code ``N``, window start ``W``, ``D`` dwells, threshold ``H``) searches
every beam ``b`` and every delay ``d`` from 0 to ``8 * LANES - 1`` half-chips.
For job sample ``j`` with frame index ``n = (n0 + j) mod 76800``, where ``n0``
is the frame index of the job's first sample, the cell (b, d) uses the chip

.. code-block:: text

   i(j, d) = floor(((n0 + j - W - d) mod 76800) / 2)

and the product ``p = b_sample * conj(C(i))``, which is
``(bI cI + bQ cQ) + j (bQ cI - bI cQ)`` for chip ``cI + j cQ``. The cell's lane
is ``L = floor(d / 8)`` and its dwell phase ``g = L mod 16``. Dwell ``w`` (0 to
``D - 1``) of the cell is the coherent sum

.. code-block:: text

   S[w] = sum of p over job samples j = g + 16 w to g + 16 w + 15

whose parts lie within plus or minus 992, so 11 bits each. Its energy is
``E[w] = Re(S[w])^2 + Im(S[w])^2``. Since no product is larger than 62 in
magnitude, the energy is at most 984,064 (20 bits). The profile
word of the cell is the 24-bit saturating sum

.. code-block:: text

   P = min(E[0] + E[1] + ... + E[D-1], 2^24 - 1)

where saturation is applied at every addition, which gives the same result as
once at the end because all terms are positive.

Ranking and result words
~~~~~~~~~~~~~~~~~~~~~~~~

After the job the peak picker reads the 16 * ``LANES`` profile words of each
partition. Cells are ranked by profile word, largest first; equal words rank
by beam, lower first, and then by delay, lower first. The top eight cells in
this order are taken, and of those the cells with ``P >= H * 512`` are
reported, in rank order, as result words (beam, delay, ``P`` bits 23:5). The
last reported word of the job has the ``last`` flag. If no cell is reported,
the job gives one word with ``last`` and ``empty`` set. A job therefore always
gives between one and eight words and exactly one ``last`` flag, so outside a
core reset (Sawyer-PS interface, Resets) the finger manager can count jobs by the flag
alone.

Throughput
~~~~~~~~~~

Each lane owns 16 cells: eight consecutive delays on each of the partition's
two beams. During the 16 cycles after a sample reaches the lanes, each lane
updates one cell a cycle, so a partition makes ``LANES`` hypothesis updates a
cycle and covers ``16 * LANES`` cells in 16 of the 17.9 cycles of a sample.
Over a run of back-to-back jobs the rate is lower by the job overhead, which is
the 15-sample stagger of the dwells and the gap between jobs (the next
job's first sample is 8 to 12 samples after the previous job's last
sample). With ``D`` dwells a job takes ``16 D + 15`` samples plus the gap, so a
partition's rate over a run is about

.. code-block:: text

   LANES * 16 D / (16 D + 15 + gap)

For the workload run (``D = 32``, samples 16 cycles apart, gap about 10) this
is ``0.953 * LANES``, which must be at least 24 (figure
``updates_per_cycle``). The workload testbench run prints the measured figure.
It counts ``16 * LANES * 16 * D`` updates for every job, over the cycles from
the first job's first sample at the lanes (8 cycles after its north pin) to
the end of the last job's last sample at the lanes (24 cycles after its north
pin).

Operation
---------

Lanes and dumps
~~~~~~~~~~~~~~~

In update cycle ``s`` (0 to 15) after a sample, lane ``L`` updates the cell of
delay ``8 L + (s mod 8)`` on local beam ``floor(s / 8)`` when ``L`` is below
16, and on the other beam when ``L`` is 16 or more. A lane's 16 coherent sums
are registers (11 bits for I and 11 for Q), each behind its own clock gate,
loaded only in its update cycle. The first update of a dwell loads the product
instead of adding it.

The lanes end their dwells in a staggered way (phase ``g = L mod 16``), so in
each sample only lanes ``L`` and ``L + 16`` end a dwell, and in each update
cycle at most one cell per beam ends its dwell. Its sum goes to the beam's dump
path: a pipelined squarer and a read-modify-write on the beam's active profile
bank, with the read on port B and the write on port A three cycles later. The
first dwell of a job writes the energy without reading, so no bank needs
clearing. A cell is written once every 16 samples at most, so the
read-modify-write never meets a write to the same address in flight.

The code window
~~~~~~~~~~~~~~~

Each partition keeps the last ``4 * LANES + 1`` chips in a shift register
(129 at 32 lanes, 105 at 26). For a sample with
``(n - W)`` even, the newest chip is ``C(i)`` with ``i = (n - W) / 2`` and delay
``d`` uses window position ``ceil(d / 2)``. For a sample with ``(n - W)`` odd,
the newest chip is the same as for the sample before, and delay ``d`` uses
position ``floor(d / 2)``. So even delays use position ``d / 2`` and an odd
delay alternates between two positions with the sample's parity. The window
shifts in a new chip with every sample where ``(n - W)`` is even, on the same
cycle as the sample. At 256 delays the window needs 129 chips, one more than
the 128 chips that 256 half-chips suggest, and in general one more than half
the delays.

Jobs and the code generators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are two long-code generators, used in turn. While one serves the running
job, the sequencer takes the next job from the queue and loads the other
generator at chip 0 of its code (x from the code number, y all ones). The
waiting generator then follows the timebase: each cycle it compares its chip
index with ``floor((n - W) / 2)`` for the latest sample's frame index ``n``,
steps 32 chips at once while far behind, one chip while close, and restarts
from chip 0 when the target is behind it (a frame wrap or a timebase load).
So a timebase load re-prepares the waiting job at once, while the running
job's generator simply steps one chip every second sample from its start.

When the lanes have made their last update of the running job, the sequencer
refills the four code windows from the waiting generator at one chip a cycle.
The dumps of the running job may still be in flight, because the dump path
reads only the lanes' sums and never the window. It starts 128 chips
before the current newest chip, sends 129 chips, and then sends one more chip
for every chip that the samples arriving meanwhile have added. The first
sample that arrives after that is the new job's first sample, with
``job_start`` and the bank and dwells of the job. The generators then swap
roles. The banks swap at every job, so the peak picker of one job overlaps the
accumulation of the next.

Peak picker
~~~~~~~~~~~

The picker reads one profile word a cycle from each of the four partitions,
over the ``8 * LANES`` delays of each local beam, and keeps a sorted list of
the eight best cells for each partition. It then merges the four lists, applies
the threshold and writes the result words to the result SRAM. A job's words are
written together, and the job then counts in ``JOBS_DONE``. The sequencer
promises eight words to each job it starts and will not start a job unless the
buffer has room for eight more, so the picker never waits for room.

Each word goes into its list in two cycles. In the first it is compared with
every slot of the list and with the word that is being inserted meanwhile.
In the second, those registered results are steered by the place that the
earlier word took, which gives the word's place in the list as that insertion
left it, and the slots shift. We split it this way because a 24-bit compare
followed by the select of 34 slot inputs took 7.71 ns at the slow corner on
the routed top (R38), against a 7.272 ns cycle. The merge of the four lists
starts two cycles after the last word is read, and the readout in the cycle
after the last drained word is inserted.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle after the north pin
   * - North capture register (station 1, north edge of the spine)
     - 1
   * - Station 2 (band centre), pass-through and beamformer input
     - 2
   * - Station 3 (south edge of the spine) and south pins
     - 3
   * - Beamformer stages 1 to 3, rounding in stage 3
     - 3 to 5
   * - Beam output register beside each partition's pins
     - 6
   * - Partition input register
     - 7
   * - Lane broadcast register (one copy for each group of lanes)
     - 8

A sample reaches the lanes eight cycles after the north pin, the same in all
four partitions. The code chip, ``code_shift`` and ``job_start`` go through the
same number of register stages from the sequencer, so they reach the lanes on
the sample's cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Use
   * - ``u_job_queue``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - 256 queued jobs
   * - ``u_result_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - top
     - result buffer, 256 words
   * - ``u_profile_b0_k0``, ``u_profile_b0_k1``, ``u_profile_b1_k0``,
       ``u_profile_b1_k1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - correlator
     - profile banks (local beam, bank), 24 of 32 bits used

Every SRAM sits behind a wrapper module (``job_queue_ram``, ``result_ram``,
``profile_ram``) with its BIST inputs held inactive and ``A_DLY`` and ``B_DLY``
tied to 1. At the slow corner the 2-port macro's clock-to-output is 5.25 to
5.5 ns of the 7.27 ns period, so its read data is captured by a register
within about 50 um of the DOUT pins and nothing else happens in that cycle.
The 2-port macro has no collision handling. The read-modify-write never touches
one address twice within 16 samples, and the picker reads only the idle bank.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Figure
   * - ``clk``
     - core clock port
     - 7.272 ns (137.5 MHz) in func, 40 ns in shift
   * - ``cpu_clk``
     - register port clock, asynchronous to ``clk``
     - 20 ns (50 MHz) in func, 40 ns in shift
   * - ``rst_n``
     - core reset, active low
     - asynchronous assertion, synchronized once in the top
   * - ``cpu_rst_n``
     - register port reset, active low
     - asynchronous assertion, synchronized in the ``cpu_clk`` domain
   * - func
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - mode
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 25 MHz

Uncertainty is 3% of each period for setup and 50 ps for hold, with 5% OCV
derates. The ``cpu_clk`` domain is only the register port's front end. A
request crosses into ``clk`` as a level through a two-stage synchronizer, with
address, data and direction held in front-end registers that have no reset and
load only when a request starts. The acknowledge crosses back the same way, and
read data is held in core registers without reset that stay stable while the
acknowledge is high. Each domain's reset is also synchronized into the other:
the core ignores a request while the front end is in reset, and the front end
masks the acknowledge while the core is in reset.

The front end remembers that the current request has been acknowledged. It
withdraws the request from the core as soon as the acknowledge arrives, and
keeps ``reg_ack`` high until ``reg_req`` falls and the core has lowered its own
acknowledge. So a core reset can neither repeat an acknowledged access nor
lose one that was still pending.

Each partition receives the top's synchronized core reset on its ``rst_n`` pin
as a signal synchronous to ``clk``, registered once inside, so all four
partitions leave reset on the same edge. Full scan: every flop is a scan flop,
chains stay within one clock domain and hold at most about 3,000 flops, no
chain ends on a synchronizer's first stage, and clock gates are the kit's
``sg13g2_slgcp_1`` with their scan enable tied to ``scan_en``. In test mode the
reset synchronizers are bypassed. Each chain ends on a flop with a reset that
lies near its ``scan_out`` pin and drives little, and a ``sg13g2_buf_8``
beside that flop drives the wire to the pin.

Port timing convention
~~~~~~~~~~~~~~~~~~~~~~

Top port budgets count from the mean clock arrival at the port registers, so
the clock insertion delay does not eat into the 3.3, 2.9 and 8 ns budgets. The
registers of one interface sit on one branch of the clock tree, within 2% of
the period of their mean arrival. Every signal between the top and a partition
is registered on both sides close to the pins, so the channel crossing has a
whole cycle in every placement. The top's pin-group registers and the
partition's port registers arrive within 0.15 ns of each other, and the
partition's budgets carry a minimum delay as well as a maximum, so hold is met
in all four placements.

Floorplan and clocking
----------------------

The die is a rectangle 1.25 times wider east-west than tall. The four
partitions fill the quadrants: ``u_correlator0`` north-west (R0),
``u_correlator1`` north-east (MY), ``u_correlator2`` south-west (MX) and
``u_correlator3`` south-east (R180). A horizontal band of top logic runs the
full width between the partition rows, and a vertical spine runs between the
partition columns from the north edge to the band and from the band to the
south edge. There are no other channels.

* Spine, north half: north and clock pins, station 1, repeaters for the
  130-bit bus, the clock trunk.
* Spine, south half: station 3, south and scan pins.
* Band, centre: station 2, beamformer, code generators, sequencer, the centre
  of the clock tree. West of centre the job queue SRAM and east of centre the
  result SRAM, both R0 against the band's north edge with their pins facing
  south into logic rows. Register port and ``cpu_clk`` logic at the west end,
  report port at the east end. Beam output and profile capture registers sit
  beside each partition's pin group. The peak picker's input registers
  (``in_energy``) sit at the compares of the list that reads them, so that
  the wire from the profile capture registers carries no logic.

In the partition, drawn as ``u_correlator0``, the SRAM block lies along the
edge far from the band. It is two rows of two strips: the outer row R0 with
pins facing inward, the inner row MX with pins facing outward, and a logic
channel of about 100 um between them, where the read-modify-write and profile
read logic sits next to the pins. Beam 0 banks are on one half and beam 1 banks
on the other. The strips sit flush with the partition's side edges, so that
the spare width forms one gap of about 120 um at the centre, beside the pin
group, where the dump and profile buses enter the channel. (With 20 um gaps at
the centre and both ends, the dump path into the east banks detoured round the
inner row and missed setup by 1.55 ns at global route.) The lane array fills the space between the SRAM block and the pin edge
as lane columns side by side, with the code window and the sample fan-out along
the pin edge and the dump bus along the far end of the columns.

Our own Tcl script builds the clock H-tree from the ``clk`` pin at north
centre: a trunk on TopMetal1 down the spine to the band centre, a bar on Metal5
along the band to the x of each partition's clock pin, and short TopMetal1
stubs to the four partition clock pins, with buffers in the spine and band rows
at symmetric positions. Tap arrivals must lie within 100 ps of each other at
the slow and fast corners. The top's own registers hang on a tree from the
H-tree centre, balanced to the partitions' latency.

Inside a partition the stock tree builder builds the tree from the
partition's ``clk`` pin. It hangs a few registers on inner tree nets, one
level ahead of the leaves and up to 300 um from their driver; each group of
them gets a buffer of its own beside the driver.

The script (``flow/htree_build.tcl``, ``flow/htree_balance.tcl`` and
``flow/htree_route.tcl``) works in three steps. After placement it puts a
``sg13g2_buf_16`` in each site that the floorplan kept free (the trunk's top,
the band centre and the bar's two ends, the east one mirrored), moves every
top sink of ``clk`` to a second buffer at the centre (``htree_core``), and
leaves the four partition clock pins as the only loads of the stubs. The
stock tree builder then builds the top's own trees below ``htree_core``, the
clock gates and ``cpu_clk``. Before that, a clock gate whose registers lie
in groups more than 400 um apart gets a copy for each further group, since the
stock builder copies such a gate itself and leaves the copy without a clock.
Next, delay cells go ahead of ``htree_core`` or ahead of the centre buffer
until the mean arrival at the top's registers is within 60 ps of the tap
arrival plus the partition's own mean latency at the slow corner. The
partition's views give that latency in a table against the transition at its
clock pin, for all its registers and for its port registers, and the script
reads the transition that the stub brings. Then the early branches get delay
cells, each ahead of the highest tree cell whose registers all need it, and
registers or SRAMs that hang beside other tree cells get a buffer of their
own first. A pin-group register counts as early by the port registers' mean
latency less that of all registers, so that its branch is balanced to the
port registers. The
repair stage does the same on the extracted wires, with the partitions'
delay ahead of the bar's two end buffers, so that the stubs stay as routed
and the four taps stay equal. Each stub carries an antenna diode beside each
partition's clock pin, since the partition's abstract has no antenna values
for the gates behind that pin. After global routing, the
floorplan's reservations on TopMetal1 and Metal5 are removed and the four tree
nets get route guides of our own on those layers, with every layer open
around their pins for the via stacks, so the detailed router draws the tree
where it was planned. Insertion delay is at most
5.1 ns to any flop or SRAM clock pin, and skew within 0.6 ns over the whole
core domain, both levels together. SRAM clock pins are balanced with, and
never later than, their capture registers.

Partitions route signals on Metal2 to Metal4, with their grid on Metal5 and
TopMetal1 (supply pins on TopMetal1) and Metal5 straps across each SRAM's
Metal4 supply pins. The top routes signals to TopMetal1 and carries power on
TopMetal2, joined to the partitions' TopMetal1 pins by a macro grid. The
partition's abstract blocks Metal1 to Metal4 over its whole outline but keeps
only its grid's own shapes on Metal5 and TopMetal1, so the top routes over the
partitions on those two layers, between the partition's straps. The 3%
static IR drop limit is shared out as 1.5% within a partition and 1.5% in the
top.

Budgets
-------

Utilization is standard-cell area over core area less macros and their halos,
measured by our own script. Partitions start at 54% and top logic at 50%. The
outline was derived from the first synthesis once the lane count was set (see
Lane count), with each flop counted as the scan flop that replaces it, and it
is fixed at RTL freeze: 1,650.24 x 1,262.52 um for the partition and
3,420.48 x 2,736.72 um for the top, whose band is then 189.00 um tall and its
spine 100.80 um wide. The floorplan takes these from its settings and stops if
a netlist would start above its utilization (0.537 and 0.490 at the freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Cell estimate
     - 18,000
     - 12,000 of its own
   * - Starting utilization
     - 54%
     - 50%
   * - Signal layers
     - Metal2 to Metal4
     - Metal2 to TopMetal1
   * - IR drop
     - 1.5%
     - 1.5%

Lane count
~~~~~~~~~~

The lane count ``LANES`` (even, 24 to 32) is the partition's sizing parameter,
set in ``rtl/sawyer_params.vh``. It is chosen at the first synthesis to bring
the partition nearest its 18,000-cell estimate while keeping the workload's
``updates_per_cycle`` at 24 or more, which from the Throughput formula needs
``LANES`` of at least 26 (``0.953 * 24 = 22.9`` falls short, ``0.953 * 26 =
24.8`` does not).

The flow's synthesis of the partition alone gave these counts (runs/, record
First synthesis and lane count):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
   * - 32
     - 24,600
     - 12,529
   * - 30
     - 23,286
     -
   * - 28
     - 21,909
     -
   * - 26
     - 20,626
     - 10,314
   * - 24 (fails the throughput goal)
     - 19,396
     -

Each lane costs about 650 cells (352 sum flops, 16 clock gates, the read and
product muxes and the adder), and the rest of the partition about 3,500. No
allowed count reaches 18,000, so we take the nearest, ``LANES = 26``, which
searches ``8 * 26 = 208`` delays (104 chips) on each beam. The workload run
then measured 24.98 updates per cycle against the goal of 24. At 54%
utilization the partition's cells need about 2.0 mm2 of core beside the SRAM
block, so the outline grew beyond the first estimate of 1,735 x 1,330 um and
was derived again from the synthesized netlist (see Budgets).
