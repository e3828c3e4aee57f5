Sawyer-PS interface
===================

This document specifies what is seen at the ports and registers of the top
``sawyer_ps`` and of the partition ``correlator``. A testbench that follows it
needs no knowledge of the internals. Arithmetic rules (beamformer, code,
correlation and profile) are given in the specification, section Function.

Top-level ports
---------------

All signals are synchronous to ``clk`` except the register port, which is
synchronous to ``cpu_clk``, and the two resets. Buses are two's complement
where they carry samples.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 137.5 MHz (7.272 ns)
   * - ``cpu_clk``
     - in
     - 1
     - north
     - Control processor clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asynchronous assertion
   * - ``cpu_rst_n``
     - in
     - 1
     - north
     - Register port reset, active low, asynchronous assertion
   * - ``north_sample``
     - in
     - 128
     - north
     - Antenna samples, antenna ``a`` in bits ``16a+15:16a``
   * - ``north_valid``
     - in
     - 1
     - north
     - A new sample is on ``north_sample``
   * - ``north_slot``
     - in
     - 1
     - north
     - Slot strobe, qualified by ``north_valid``: the sample is the first of a slot
   * - ``south_sample``, ``south_valid``, ``south_slot``
     - out
     - 128, 1, 1
     - south
     - The north bus, exactly three ``clk`` cycles later
   * - ``report_data``
     - out
     - 32
     - east
     - Result word
   * - ``report_valid``
     - out
     - 1
     - east
     - ``report_data`` holds a word
   * - ``report_ready``
     - in
     - 1
     - east
     - The finger manager takes the word
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - west
     - Register request and its direction (1 for a write)
   * - ``reg_addr``
     - in
     - 12
     - west
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - west
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - west
     - Register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - west
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - Scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23, 23
     - south
     - Scan chains. Bits ``5p+4:5p`` are the chains of partition ``p``, bits
       21 and 20 the top's ``clk`` chains, bit 22 its ``cpu_clk`` chain

Timing at the top ports is counted from the mean clock arrival at the port
registers. The north and south buses have 3.3 ns each way, the report port
2.9 ns each way and the register port 8 ns each way on ``cpu_clk``.

North and south bus
-------------------

Antenna ``a`` (0 to 7) carries its in-phase part in ``north_sample[16a+7:16a]``
and its quadrature part in ``north_sample[16a+15:16a+8]``, both 8-bit two's
complement. A sample is on the bus in each cycle where ``north_valid`` is high.
Samples arrive at 7.68 MS/s, 17 or 18 cycles apart. Longer gaps are allowed.
Samples less than 16 cycles apart are a protocol error: the error bit
``SPACING`` is set, and both samples are still counted by the timebase. The
words of a job that holds either sample of the close pair are undefined, but
the job still gives one to eight words with one ``last`` flag.

``north_slot`` is read only together with ``north_valid``. It marks the first
sample of a slot.

The south bus repeats ``north_sample``, ``north_valid`` and ``north_slot``
exactly three rising edges of ``clk`` later. All 130 bits repeat in every
cycle, also without ``north_valid``. What the north pins hold from edge ``t`` to
edge ``t+1`` is on the south pins from edge ``t+3`` to edge ``t+4``. The
pass-through does not depend on any register or on the searcher's state.

Frame timebase
--------------

The timebase holds a slot number (0 to 14) and a sample number within the slot
(0 to 5,119). Each accepted north sample is given the current pair as its
position, and the pair then counts on by one sample, from (s, 5119) to
(s+1, 0) and from (14, 5119) to (0, 0). The frame sample index of a sample is
``n = 5120 * slot + sample``, from 0 to 76,799.

The processor writes ``SLOT_NEXT`` with the slot number that the next slot
strobe begins. This sets a pending load. The next sample with ``north_slot``
high is then given position (``SLOT_NEXT``, 0), the count continues from
there, and the pending load is cleared. A sample with ``north_slot`` high and
no pending load leaves the count alone, and if its position is not sample 0 of
a slot the error bit ``SLOT_MISMATCH`` is set. A ``SLOT_NEXT`` write close to
a strobe is listed under Where requests meet. After reset the timebase is at
(0, 0) with no pending load.

A load that changes the count does not move the code phase of a running job,
which stays on the phase it started with. A job that has not started yet takes
its phase from the loaded timebase (see Jobs).

Report port
-----------

The result buffer is a first-in first-out store of 256 result words. When it
holds a word, ``report_valid`` rises within 8 cycles and ``report_data`` shows
the oldest word. While the peak picker writes a job's words the buffer's SRAM
port is busy, so ``report_valid`` can drop for a few cycles between words.
Once high, ``report_valid`` stays high until its word is taken. The word is
taken at a rising edge of ``clk`` where ``report_valid`` and ``report_ready``
are both high, and the next word, if any, is shown from that
edge. ``report_data`` is stable while ``report_valid`` is high and the word has
not been taken. ``report_ready`` may stay high with no word waiting.

Result word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``last``
     - Last word of a job
   * - 30
     - ``empty``
     - The job found no cell above its threshold (only in a job's single word)
   * - 29:27
     - ``beam``
     - Beam number, 0 to 7
   * - 26:19
     - ``delay``
     - Delay in half-chips from the job's window start
   * - 18:0
     - ``energy``
     - Profile energy divided by 32, bits 23:5 of the 24-bit profile word

Every job gives one to eight words, in the order of its jobs, and exactly one
of them has ``last`` set. A job with ``k`` cells above its threshold (``k`` from
1 to 8, at most eight reported) gives ``k`` words in rank order, the last with
``last`` set and ``empty`` clear. A job with no such cell gives one word with
``last`` and ``empty`` set and all other bits 0.

Register port
-------------

The register port is a four-phase handshake on ``cpu_clk``:

1. The processor drives ``reg_addr``, ``reg_write`` and, for a write,
   ``reg_wdata``, and raises ``reg_req`` in the same or a later cycle. These
   inputs must stay stable until ``reg_ack`` is seen high.
2. Sawyer-PS performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The processor lowers ``reg_req``.
4. Sawyer-PS lowers ``reg_ack``. The processor may raise ``reg_req`` for the
   next access once it has seen ``reg_ack`` low.

With both domains out of reset, ``reg_ack`` rises within 16 ``cpu_clk`` cycles
of ``reg_req`` and falls within 16 ``cpu_clk`` cycles of ``reg_req`` falling.
Each access is performed exactly once. ``reg_rdata`` is not defined while
``reg_ack`` is low.

Registers
~~~~~~~~~

Addresses are 12-bit word addresses. A read of an unlisted address returns 0
and a write to it is acknowledged and has no effect. Bits not listed read as 0.
Reset values apply after a core reset (``rst_n``).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - 0x5350_xx01
     - 31:16 0x5350, 15:8 lane count ``LANES``, 7:0 version 1
   * - 0x001
     - ``CONTROL``
     - read, write
     - 0
     - 0 ``RUN``: the sequencer may start jobs
   * - 0x002
     - ``STATUS``
     - read
     - 0
     - 8:0 jobs pushed and not yet started (0 to 256), 17:9 result words in
       the buffer (0 to 256), 24 a job is running, from its first sample
       until its profile words are final, 25 the peak picker is busy, from
       then until the job's words are in the buffer
   * - 0x003
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - 0 ``SPACING``, 1 ``SLOT_MISMATCH``, 2 ``DWELLS_ZERO``,
       3 ``QUEUE_FULL``, 4 ``WINDOW_RANGE``, 5 ``SLOT_RANGE``
   * - 0x004
     - ``SLOT_NEXT``
     - read, write
     - 0
     - 3:0 slot number that the next slot strobe begins (0 to 14)
   * - 0x005
     - ``TIMEBASE``
     - read
     - 0
     - 12:0 sample in slot and 19:16 slot of the count, which is the
       position that the next sample is given unless it loads a pending slot,
       31 load pending
   * - 0x006
     - ``JOB_START``
     - read
     - 0
     - 16:0 frame sample index of the first sample of the most recently
       started job, 31:24 count of started jobs (wraps at 256)
   * - 0x007
     - ``JOBS_DONE``
     - read
     - 0
     - 15:0 count of jobs whose result words are all in the buffer (wraps)
   * - 0x008
     - ``JOB_LOW``
     - read, write
     - 0
     - Job word bits 31:0
   * - 0x009
     - ``JOB_HIGH``
     - read, write
     - 0
     - Job word bits 63:32. A write pushes ``{JOB_HIGH, JOB_LOW}`` onto the job
       queue

A ``SLOT_NEXT`` write whose bits 3:0 hold 15 is refused (bits 31:4 are
ignored): the register keeps its value, no load is made pending, a load
already pending stays pending, and ``SLOT_RANGE`` is set. A write to
``ERROR`` clears each bit written as 1; an error that occurs in the same cycle
as the clearing write stays set.

Job word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Meaning
   * - 23:0
     - ``code``
     - 0 to 16,777,215
     - Long scrambling code number
   * - 40:24
     - ``window``
     - 0 to 76,799
     - Window start, frame sample offset of delay 0
   * - 48:41
     - ``dwells``
     - 1 to 255
     - Coherent dwells of 16 samples for every cell
   * - 63:49
     - ``threshold``
     - 0 to 32,767
     - A cell is reported only if its profile word is at least
       ``threshold * 512``

The write to ``JOB_HIGH`` pushes the job unless one of these holds, in this
order: ``dwells`` is 0 (``DWELLS_ZERO`` is set), ``window`` is 76,800 or more
(``WINDOW_RANGE``), or 256 jobs are already pushed and not yet started
(``QUEUE_FULL``). Only the bit of the first reason that holds is set. A
refused push changes nothing else (``JOB_HIGH`` still takes the written value)
and is acknowledged like any write. A job counts in ``STATUS`` from its push
until it starts, also while its generator is being prepared.

Jobs
----

Jobs run in the order they were pushed, one at a time, while ``CONTROL.RUN`` is
1. Clearing ``RUN`` lets the running job finish and starts no new one. The
sequencer starts the job at the head of the queue only when the result buffer
has room for eight more words beyond those held and those promised to started
jobs, and when the profile bank that the job will use is no longer being read
by the peak picker. Banks alternate from job to job, starting with bank 0
after reset.

A job's first sample is the first north sample to arrive once its code
generator has been brought to the job's phase and the code windows have been
refilled. ``JOB_START`` gives its frame sample index ``n0``. Bringing a
generator to its phase takes at most 1,250 cycles from the moment the job is
taken from the queue, which is when the job before it starts or, if it is
pushed later, at its push, or at once when the searcher is idle. A job whose
generator is ready when the job before it ends starts 8 to 12 samples after
that job's last sample (its first sample is the 8th to the 12th sample after
it), with samples 16 to 18 cycles apart. A job that finds the searcher idle
starts within 1,500 cycles of the latest of its push, ``RUN`` being set and the
latest slot load. Jobs do not wait for a first slot load, and before it they
follow the count from reset. A job that waits only for room in the result
buffer starts within 1,500 cycles of there being room for eight words.

A slot load that moves the count prepares the waiting job again within 1,250
cycles of the load. The job then starts within 1,500 cycles of the load, or 8
to 12 samples after the job before it ends, whichever is later. A sample that
moves the count never starts a job.

A job integrates ``16 * dwells + 15`` samples, job samples ``j = 0`` to
``16 * dwells + 14``, whose frame indices are ``n0 + j`` modulo 76,800 whatever
the timebase does meanwhile. The cells of lane ``L`` (delays ``8L`` to
``8L+7``) integrate job samples ``L mod 16`` to ``L mod 16 + 16 * dwells - 1``.
The profile, ranking and threshold rules are in the specification, section
Function. After the job's last sample the peak picker ranks the job's cells
and writes its result words, and ``JOBS_DONE`` then counts the job.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - Job push from the register port and head read by the sequencer
     - Job queue SRAM (one port)
     - The push is written first and the read follows a cycle later. Queue
       order and contents are unaffected.
   * - Push to a full queue
     - Job queue
     - Refused, ``QUEUE_FULL`` set, queue unchanged
   * - Sequencer with an empty queue
     - Job queue
     - The sequencer waits. No job starts and no error is flagged
   * - Result write by the peak picker and read for the report port
     - Result SRAM (one port)
     - The write goes first and the read follows a cycle later. Word order
       and ``report_data`` are unaffected
   * - Report port with an empty buffer
     - Result buffer
     - ``report_valid`` is low and ``report_ready`` has no effect
   * - Peak picker reading a bank and the next job on the same bank
     - Profile banks
     - The job waits until the picker has read the bank
   * - A full result buffer
     - Result buffer
     - No job starts until there is room for eight words. Words are never
       dropped
   * - ``ERROR`` clearing write and a new error of the same bit
     - ``ERROR``
     - The bit stays set
   * - ``SLOT_NEXT`` write and a slot strobe within a few cycles of each other
     - Pending slot load
     - Either order. The strobe sees the pending load as it was before the
       write or after it

Resets
------

Each reset has asynchronous assertion and is synchronized in its own domain by
two flip-flops. In test mode (``test_mode`` = 1) the synchronized resets follow
the reset pins directly, so that scan controls them.

Core reset (``rst_n`` low)
  Every ``clk`` register returns to its reset value. The job queue and the
  result buffer are emptied. Words not yet taken are lost, also the rest of a
  job whose first words were taken. The finger manager must therefore drop a
  partial job when ``rst_n`` is asserted (it is reset with ``rst_n`` or told
  of the reset). A running job is abandoned without result words, the
  timebase returns to (0, 0) and the error bits clear. ``south_valid``,
  ``south_slot`` and ``report_valid`` are low. North samples and
  ``report_ready`` are ignored. The core leaves reset two ``clk`` cycles after
  ``rst_n`` rises: a north sample or a report transfer is accepted from the
  third rising edge of ``clk`` after ``rst_n`` rises.

  The register port front end (``cpu_clk``) holds ``reg_ack`` low while the
  core is in reset. A request that has not been acknowledged at the
  ``reg_ack`` pin when the core reset begins stays pending and is performed
  once after the core leaves reset (its effect from before the reset, if any,
  was cleared by the reset). A request that was acknowledged is never
  performed again: the front end keeps ``reg_ack`` high, or raises it after the
  reset if it was masked, until ``reg_req`` falls.

Register port reset (``cpu_rst_n`` low)
  ``reg_ack`` is low and ``reg_req`` is ignored. A request that the core has
  not performed when the reset begins is dropped. The core's registers, queue
  and jobs are unaffected. The front end leaves reset two ``cpu_clk`` cycles
  after ``cpu_rst_n`` rises. ``reg_req`` is sampled from the third rising edge
  of ``cpu_clk`` after ``cpu_rst_n`` rises, and a request that is high then, or
  raised later, is performed.

Partition ports
---------------

Every port of ``correlator`` is synchronous to ``clk`` and registered inside the
partition close to its pin. All ports sit in one group at the middle of the
edge that faces the band.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk`` (the top's synchronized core reset)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - Scan chains
   * - ``beam_sample``
     - in
     - 24
     - Beams ``2p`` (bits 11:0) and ``2p+1`` (bits 23:12) of partition ``p``;
       in each beam I in bits 5:0 and Q in bits 11:6, range -31 to 31
   * - ``beam_valid``
     - in
     - 1
     - A new sample is on ``beam_sample``
   * - ``code_chip``
     - in
     - 2
     - Code chip, bit 0 the I part and bit 1 the Q part, 0 for +1 and 1 for -1
   * - ``code_shift``
     - in
     - 1
     - Shift ``code_chip`` into the code window
   * - ``job_start``
     - in
     - 1
     - With ``beam_valid``: the sample is job sample 0
   * - ``job_bank``
     - in
     - 1
     - Profile bank of the job, stable from ``job_start`` to the job's last sample
   * - ``job_dwells``
     - in
     - 8
     - Dwells of the job, stable from ``job_start`` to the job's last sample
   * - ``profile_read``
     - in
     - 1
     - Read one profile word
   * - ``profile_bank``
     - in
     - 1
     - Bank to read
   * - ``profile_addr``
     - in
     - 9
     - Bit 8 the local beam (0 for ``2p``), bits 7:0 the delay
   * - ``profile_data``
     - out
     - 24
     - Profile word

A read whose ``profile_read``, ``profile_bank`` and ``profile_addr`` are
captured at rising edge ``t`` drives its word on ``profile_data`` from edge
``t+4`` until edge ``t+5``. A read may be made every cycle. Reading the bank of
the running job gives undefined data.

The code window holds ``4 * LANES + 1`` chips. Each cycle with ``code_shift`` high shifts
``code_chip`` in as the newest chip. The top sends one chip with every second
sample of a job, on the same cycle as that sample's ``beam_valid``, and one chip
every cycle while it refills the window between jobs. Because the window and
the samples are registered alike inside the partition, ``beam_valid`` and
``code_shift`` of one sample must arrive on the same cycle.

The job sample count inside the partition starts at ``job_start`` and counts
``beam_valid``. A job's profile words are final in its bank, with the last
port A write done, by the 48th rising edge after the ``beam_valid`` of the job's
last sample is captured at the partition's pins.

A ``beam_valid`` less than 16 cycles after the previous one restarts the lanes'
update sequence, and the results of the running job are undefined.
