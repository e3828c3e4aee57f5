Sawyer-PS verification
======================

The RTL is checked against a reference model in Python with numpy (``model/``),
written from the specification and the interface document alone. The model
computes the result words of a job with exact integer arithmetic, and its case
generator writes the stimulus and the expected words that the testbench drives
and compares. The model has no notion of cycles. It gives the words of a job
from the job's samples and the frame index of its first sample, and the cases
are built so that these words do not depend on when a job starts.

Reference model
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``beamformer.py``
     - Beam samples from the T table with rounding and clamping, and the
       steering that turns intended beam samples into antenna samples
   * - ``longcode.py``
     - Long scrambling code ``C(i)`` of one frame, with ``c2`` formed from
       the x and y taps
   * - ``correlator.py``
     - Chip index, products, staggered dwells, saturating profile, ranking
       and result words. ``case_words`` returns the words of every job from
       antenna samples, given each job's first sample and its frame index.
   * - ``stimulus.py``
     - Frame timebase with slot loads, noise-free users, sample lines
   * - ``make_cases.py``
     - Case definitions, robustness check and file writer
   * - ``test_model.py``
     - Checks of the model itself

The checks of the model run with ``make model`` and take about 10 s. The third
column names the wrong input on which a check was seen to fail. All but the
last are kept in the checks as assertions.

.. list-table::
   :header-rows: 1

   * - Check
     - Compared with
     - Wrong input that fails it
   * - ``c2`` tap masks
     - ``D^16,777,232`` modulo each register's polynomial over GF(2)
     - x taps 4, 7 and 17
   * - ``c2`` by direct shift
     - x and y jumped by 16,777,232 steps with GF(2) matrix powers and then
       run bit by bit, for four codes over a whole frame
     - x taps 4, 7 and 17 (more than 1,000 chips differ)
   * - Full period
     - Both registers repeat after exactly ``2^25 - 1`` steps, and
       ``z(i + 16,777,232)`` equals the taps
     -
   * - Known code values
     - ``z(i) = n_i + 1`` for ``i`` below 24, ``z(24) = 0``,
       ``z(25) = n_0 + n_3``, from the standard's initial states
     -
   * - 8-point FFT identity
     - The direct sum against a radix-2 FFT that applies T once in its last
       stage, on random 8-bit antenna samples
     - ``T[1] = 182 - 181j``
   * - Correlation
     - Scalar loops over the specification's formulas, with windows across
       the frame end and a saturating cell
     - Dwell phase ``L mod 8``
   * - Ranking and words
     - Hand-made profiles with ties, a threshold met with equality, more than
       eight cells above threshold and none
     -
   * - Robustness check
     - Must reject a threshold below the cross-correlation and a path that
       ends inside a job's start range
     - Both are the wrong inputs
   * - Committed cases
     - Words recomputed from the case files for the current ``LANES``, and a
       fresh generation identical to the committed files
     - One edited expected word (tried by hand)
   * - Lane reach
     - Every lane of every beam holds a reported path cell in the expected
       words of the committed cases
     - The expected words without those of beam 6, lane 0. By hand, the full
       case with its former window step of three half-chips (115 of the 208
       pairs reached)

Test cases
----------

Stimulus
~~~~~~~~

Every user is one noise-free path on one beam. A path of the job with code
``N`` and window ``W`` at delay ``d`` with complex gain ``g`` makes the beam
sample at true frame index ``n`` equal to ``g * C(floor(((n - W - d) mod 76800)
/ 2))``, with ``|Re g| + |Im g|`` at most 31. The antenna samples are the sum of
``16 * b`` along each beam's steering vector, rounded to integers, and the
generator checks with the model's beamformer that every beam comes out exactly
as intended and that no antenna sample leaves the 8-bit range. The path's cell
then has ``S[w] = 32 g`` in every dwell, so its profile word is
``min(1024 * D * |g|^2, 2^24 - 1)`` for every start. A beam carries at most one
user at a time, so jobs that may run over the same samples use different
beams, except in the full case, where all jobs search the same user.

Robustness rule
~~~~~~~~~~~~~~~

The start range of each job follows from the interface's bounds at a sample
spacing of 16 cycles, which gives the most samples per cycle bound.

.. list-table::
   :header-rows: 1

   * - Job
     - Earliest first sample
     - Latest first sample
   * - First
     - 0
     - 93 (1,500 cycles)
   * - Later
     - Earliest last sample of the previous job plus 8
     - Latest last sample of the previous job plus 13
   * - Last job of the full case
     - As a later job
     - As a later job, plus 300 samples for draining the result buffer

The latest start allows 13 rather than 12 samples in case the interface's gap
counts the samples in between. For every checked job and every start in its
range, the generator recomputes the words from the samples and stops with an
error unless they equal the expected words. It also stops if the words at the
earliest start differ from those that the designed paths alone give, or if any
cell that is not reported reaches 0.92 of the threshold at any start (the
worst case over all cases is 0.81). Every case ends 64 samples after the latest
possible last sample of its last job.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Jobs
     - Contents
   * - ``workload``
     - 3 of 32 dwells
     - Codes 0 and 16,777,215 among them, windows in slots 14, 4 and 10,
       paths on all eight beams, 3, 4 and 1 words, equal profiles ranked by
       beam
   * - ``search``
     - 4 of 4, 3, 2 and 2 dwells
     - Timebase loaded with slot 7 at sample 0. Windows at 76,740 (upper
       delays in the next frame), at 52,640 (about 30,000 chips of
       preparation), at 20,000, and one where the code wraps to chip 0 in
       mid-job. Paths at delay 0 and ``8 * LANES - 1`` in all four
       partitions, thresholds equal to the path profile.
   * - ``sparse``
     - 3 of 4, 4 and 18 dwells
     - Four words, then one empty word, then a job with threshold bit 63 set
       whose two paths of gains 31 and -31j (beams 0 and 4) stay below
       ``2^24 - 1`` for 17 dwells and saturate in the 18th. The path of beam 4
       at delay 76 takes the Q sums of lane 9 down to -992 in every dwell, and
       the first job has a path on cell 10 of lane 7 in partition 2 (beam 5,
       delay 58).
   * - ``full``
     - 33 of 2 dwells
     - One user on all eight beams with its paths within eight half-chips of
       each other. The windows move by 6 or 7 half-chips from job to job, so
       each beam's path walks from the top lane down to lane 0 and visits
       every lane. Eight words per job.
   * - ``slotload``
     - 3 (first skipped)
     - Slot 2 loaded at sample 0 and slot 9 at sample 120, where the true
       slot 9 begins. The second job is prepared while the first runs and
       shows its paths at their true delays. The third job has one path below
       its threshold.

The full case uses two dwells a job. With one dwell the generator failed at
job 0, because in a single 16-sample dwell some cross-correlation cells of the
long code reach the full path energy at some starts, so no noise-free stimulus
gives the same words for every start.

A fault inside one lane, such as a wrong carry into its Q adder, changes only
the cells of that lane and shows only in a reported path cell. The generator
therefore stops unless the expected words of all cases together hold a path
cell in every lane of every beam, which the full case provides. The expected
words cover 285 of the 1,664 cells.

Only three reported paths, all in the sparse case, take a sum beyond 256 in
magnitude: the I sums of lane 4 rise to 320 (beam 1) and those of lane 22 to
992 (beam 0), and the Q sums of lane 9 fall to -992 (beam 4). Every other sum
stays within -256 to 256, so the upper four bits of the other lanes' adders
only take the values 14, 15, 0, 1 and 2, and a fault that shows only at other
values goes unseen.

The beams of one job share the antennas, and the steering puts up to
``2 sqrt(2) |g|`` of each path on an antenna sample. Beams 0, 2, 4 and 6 are
the exception, with at most ``2 (|Re g| + |Im g|)``, which is why the two
saturating paths of the sparse case use beams 0 and 4. Its empty job overlaps
their first samples, so its threshold (8,000) lies above the energy of four
dwells of any product.

The cases are written by ``make cases`` (``python3 model/make_cases.py``),
which reads ``LANES`` from ``rtl/sawyer_params.vh``, uses a fixed seed and
takes about 5 s. It prints for every job its start range, the code phase at
its earliest start, its word count and its worst rejected cell. Options
``--lanes``, ``--output`` and ``--only`` serve trials, and every even lane
count from 24 to 32 passes the checks.

Case files
----------

Every case ``NAME`` has four files in ``tests/cases``. Each begins with one
comment line saying that it is generated by ``model/make_cases.py`` and must
not be edited, which ``$readmemh`` skips.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Contents
   * - ``NAME.samples.hex``
     - 33 hex digits, one per north sample
     - Bit 128 ``north_slot``, bits 127:0 the sample word (antenna ``a`` with
       I in bits ``16a+7:16a`` and Q in bits ``16a+15:16a+8``), bits 131:129
       zero
   * - ``NAME.jobs.hex``
     - 16 hex digits
     - Job words in push order
   * - ``NAME.expect.hex``
     - 8 hex digits
     - Result words of the checked jobs in job order
   * - ``NAME.params.hex``
     - 8 hex digits
     - Parameters, below

.. list-table::
   :header-rows: 1

   * - Word
     - Meaning
   * - 0
     - Format, 1
   * - 1
     - Sample count
   * - 2
     - Job count
   * - 3
     - Expected word count
   * - 4
     - Leading jobs whose words are skipped (0 in most cases)
   * - 5
     - ``LANES`` the case was generated for
   * - 6
     - Number ``K`` of slot loads
   * - ``7 + 2i``
     - Sample index of slot load ``i``
   * - ``8 + 2i``
     - Slot value of slot load ``i``

The testbench checks word 5 against ``ID[15:8]`` and fails on a mismatch. It
pushes all jobs before the first sample unless its run says otherwise, sets
``CONTROL.RUN`` and drives the samples in file order. Before a sample that
carries a slot load it writes ``SLOT_NEXT`` with the slot value and waits for
the write's acknowledge, and that sample has ``north_slot`` set. The words of
skipped jobs are read up to and including their ``last`` flag and then
dropped. The testbench drives samples until ``JOBS_DONE`` counts every job and
every word is read, and running out of samples fails the run.

Limits of the model
-------------------

* The model has no cycle timing. It does not predict when jobs start,
  ``JOB_START``, ``STATUS``, the report handshake, the register port, error
  bits, resets or the ``updates_per_cycle`` figure.
* The words see the beamformer only through path cells, whose full-precision
  beam values lie within 600 of a multiple of 4,096 and so far from a
  rounding boundary. A twiddle that is off by a few units or a different
  rounding of exact halves changes no expected word, and the clamp is never
  reached. A unit
  testbench against the model's ``beamform`` on random antenna samples covers
  this.
* Only the designed path cells are compared exactly, 285 of the 1,664 cells
  with at least one in every lane of every beam. A fault in any other cell
  shows only if it lifts that cell into the reported words.
* Jobs that start outside the ranges above, for example a job whose code
  phase is so far away that its preparation outlasts a short previous job,
  are not checked. Every later job in the cases needs less preparation than
  the job before it runs.

Testbench
---------

The testbench ``tb/sawyer_ps_tb.v`` (top ``sawyer_ps_tb``) checks the top
level at its ports against the interface document, from which it was written.
It reaches nowhere inside the design, so the same runs serve the RTL and the
netlists. A run is chosen with ``+test=NAME`` and takes the ``clk`` period from
``+period_ns`` (7.272 ns if absent). ``cpu_clk`` runs at 20 ns with a phase
that differs from run to run. Every run begins with both resets low for eight
``clk`` cycles and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the
reason at the first check that fails.

Inputs are driven and outputs sampled on falling clock edges, so no result
depends on the order in which the simulator evaluates processes at a rising
edge. While ``north_valid`` is low the north bus carries random data. Case
runs drive the case's samples in file order at 16 cycles (17 or 18 in
``real_rate``), push the case's jobs before the first sample, and write
``SLOT_NEXT`` for each slot load once the previous strobe has passed, holding
the load's sample until the write is acknowledged.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - ``workload``
     - ``workload``
     - Three jobs of 32 dwells back to back at 16 cycles a sample, with
       ``report_ready`` high. The run prints ``FIGURE updates_per_cycle``.
   * - ``real_rate``
     - ``search``
     - Samples 17 or 18 cycles apart from a phase accumulator of 6,875/384
       cycles a sample and ``report_ready`` at random. The words show windows
       across slots and the frame end, a long preparation and paths at the
       first and last delay in all four partitions.
   * - ``sparse``
     - ``sparse``
     - A job of four words, an empty job and a job whose profile saturates.
       Among the pushes, a job with ``dwells`` 0 and one with ``window``
       76,800 are refused with ``DWELLS_ZERO`` and ``WINDOW_RANGE``, leave the
       queue count unchanged and give no words.
   * - ``core_reset_traffic``
     - ``search``
     - ``rst_n`` pulsed while a job runs, words wait and samples arrive. In
       reset ``south_valid`` and ``report_valid`` are low and samples are
       ignored. Afterwards every register reads its reset value, the queue and
       the buffer are empty and the timebase counts from (0, 0). A sample at
       the third rising edge after ``rst_n`` rises is passed south and
       counted, one at the second is not, and a read raised in the first
       ``cpu_clk`` cycle after the core leaves reset completes. With
       ``test_mode`` at 1 a sample at the first edge after ``rst_n`` rises is
       counted. The case is then run again from its first sample.
   * - ``core_reset_handshake``
     - none
     - A push of a job that always gives one empty word, with ``rst_n``
       pulsed 1.5 ns to 274.5 ns after ``reg_req`` rises in steps of 7 ns, and
       once after ``reg_req`` has fallen with ``reg_ack`` still high. A push
       whose ``reg_ack`` was low when the reset began must be in the queue
       afterwards, and one whose ``reg_ack`` was high must not. A pending push
       is then run and gives exactly one job and one word, and an
       acknowledged one gives none. Before ``RUN`` is set, the pending job
       sees four loads back to slot 1, three of them while its code window is
       refilled and one once it is ready. At the end, slot 3 runs out with
       samples every cycle.
   * - ``cpu_reset``
     - ``search``
     - ``cpu_rst_n`` pulsed three times while jobs run, before ``reg_ack``,
       with ``reg_ack`` and ``reg_req`` high, and after ``reg_req`` fell. A
       write raised in the first cycle after the release is performed,
       acknowledged writes are kept, and ``CONTROL``, the job count and the
       words are unaffected.
   * - ``report_full``
     - ``full``
     - A job that always gives one empty word is pushed after the case's
       jobs. ``report_ready`` is held low until ``STATUS`` shows 256 words.
       ``JOB_START`` must then count 32 jobs and ``STATUS`` show two jobs
       waiting and none running. With seven words taken the last case job
       must still wait 300 cycles later, and with the eighth it must start
       within 1,500 cycles. Once its words have filled the buffer again, the
       empty job must start within 1,500 cycles of 16 words taken. All 265
       words are then read and compared.
   * - ``slot_load``
     - ``slotload``
     - A wrong slot load at sample 0 and a correct one while the first job
       runs and the second waits. The skipped first job's words are read and
       the others compared.
   * - ``slot_prepare``
     - none
     - Trials from a core reset, so that each trial's load is the timebase's
       first, with jobs that always give one empty word. A job that has not
       started must start at least 129 cycles after the load's sample, the
       length of its refill, and within 1,500 cycles of it. A load to the
       slot before is swept over 40 cycles around the cycle in which an idle
       job's refill begins (north bus quiet from the push to the strobe) and
       over 40 cycles around the cycle in which the waiting generator, still
       jumping, passes the chip where the refill after the load begins. Three
       more trials load slot + 3 on the sample after a running job's last,
       16, 17 or 18 cycles later, while the next job waits at its phase.
       ``+part=idle``, ``behind`` or ``refill`` runs one group alone.
   * - ``errors``
     - none
     - Reset values, 16 unmapped addresses, the fields of ``CONTROL``,
       ``JOB_LOW`` and ``SLOT_NEXT``, ``TIMEBASE`` counting with a strobe at
       (0, 0), strobes without ``north_valid``, a load, ``SLOT_MISMATCH``,
       ``SLOT_RANGE``, ``SPACING`` at 15 cycles but not at 16, the order of
       refusals with and without a full queue, ``QUEUE_FULL`` after 256
       pushes and the clearing of each ``ERROR`` bit alone. A ``SLOT_NEXT``
       write meets its strobe at eight successive ``clk`` edges, and
       ``TIMEBASE`` must show each strobe either ahead of the write, with the
       load still pending, or taking the new slot. Slot 14 then runs out with
       samples every cycle, so the frame wraps.

Checkers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Checker
     - Rule
   * - South monitor
     - In every cycle outside a core reset, ``south_sample``,
       ``south_valid`` and ``south_slot`` equal the north bus three rising
       edges earlier. In reset ``south_valid`` and ``south_slot`` are low.
       The monitor models the two-flop reset synchronizer, so samples at the
       first two edges after ``rst_n`` rises must not appear. In test mode it
       follows ``rst_n`` itself.
   * - Report monitor
     - A word is taken at a rising edge where ``report_valid`` and
       ``report_ready`` are high. Until then ``report_valid`` stays high and
       ``report_data`` does not change. ``report_valid`` is low in a core
       reset. With ``report_ready`` low, ``report_valid`` must be high 8
       cycles after ``STATUS`` has shown a word (``core_reset_traffic`` and
       ``report_full``).
   * - Word checker
     - Each word taken is compared in order with the case's expected words,
       after the words of skipped jobs up to their ``last`` flag. A job gives
       at most eight words, an empty word is 0xC0000000 and alone in its job,
       and every delay is below ``8 * LANES``. A word beyond the expected ones
       fails.
   * - Register driver
     - Four-phase handshake, with ``reg_ack`` required within 16 ``cpu_clk``
       cycles of ``reg_req`` rising and of its falling, and ``reg_rdata``
       unchanged while ``reg_ack`` is high. ``reg_req`` is sometimes raised a
       cycle after the address and sometimes held a few cycles after
       ``reg_ack``, and address and data turn random once ``reg_ack`` is
       seen. Users are served in order of request.
   * - Register monitor
     - ``reg_ack`` rises only while ``reg_req`` is high and, outside a core
       reset, falls only after ``reg_req`` has fallen. It is low in a
       register port reset and for two ``cpu_clk`` edges after it, and low in
       a core reset unless it was high when that reset began.
   * - Timebase model
     - The testbench counts accepted samples and slot loads as the interface
       describes and compares ``TIMEBASE`` with its count while the north bus
       is quiet. It also predicts ``SPACING``, ``SLOT_MISMATCH`` and
       ``SLOT_RANGE``, and every case run must end with ``ERROR`` equal to
       the prediction.
   * - Job starts
     - During case runs ``JOB_START`` is read continuously, and the frame
       index of each new job is matched to a driven sample. The first job
       must start within 1,500 cycles of the later of ``RUN`` being set and
       the first slot load. A later job must start 8 to 12 samples after the
       previous job's last sample if its generator was ready, which we take
       to be the case when the previous job started at least 1,266 cycles
       before its last sample. Otherwise it must start at least 8 samples
       after that sample and within 216 cycles of the later of that sample
       and the moment its generator had to be ready.
   * - End of a case run
     - ``JOBS_DONE`` and the count in ``JOB_START`` equal the number of
       jobs, ``STATUS`` reads 0, ``ERROR`` equals the prediction, and no word
       appears in the next 200 cycles.

The ``workload`` run counts ``16 * LANES * 16 * D`` updates for each job,
with ``LANES`` from ``ID``, over the cycles from the first job's first sample
at the north pins plus 8 to the last job's last sample plus 24. Both samples
are found through ``JOB_START``. At 26 lanes the figure is 24.98.

The ten runs simulate about 1.3 ms together and take 34 to 42 s in Verilator,
depending on the machine's load, most of it in ``workload`` and
``report_full``, whose length the cases set, and in the 83 trials of
``slot_prepare`` (about 8 s).
The ``errors`` and ``core_reset_handshake`` runs each spend about 37 us on
5,120 samples every cycle to reach the end of a slot.

Every run has a watchdog, a limit in ``clk`` cycles of 30,000 to 60,000, and
fails with ``watchdog`` when it is reached. Waits for ``reg_ack`` are bounded
by the interface's 16 cycles, and a case run that uses up its samples fails.

Each check was seen to fail on a wrong input, made in a scratch copy of the
RTL, the case files or the testbench:

.. list-table::
   :header-rows: 1

   * - Wrong input
     - Run
     - Failure
   * - Station 3 inverts one sample bit
     - ``sparse``
     - ``south_sample`` differs from the north bus three edges earlier
   * - The result buffer loads a new word into ``report_data`` while the
       shown word waits
     - ``sparse``
     - ``report_data`` changed while valid and not taken
   * - The register port keeps ``reg_ack`` high after ``reg_req`` falls
     - ``errors``
     - ``reg_ack`` did not fall within 16 cycles
   * - The sequencer never starts a job
     - ``workload``
     - The case ran out of samples
   * - Watchdog limit cut to 3,000 cycles
     - ``workload``
     - Watchdog
   * - One expected word with a bit changed
     - ``sparse``
     - Result word 1 differs
   * - Samples file cut to 60 samples
     - ``real_rate``
     - The case ran out of samples
   * - ``LANES`` 30 in the parameters
     - ``slot_load``
     - The case's ``LANES`` differs from ``ID``
   * - Jobs file missing
     - ``report_full``
     - The file cannot be opened
   * - The timebase takes the slot of a ``SLOT_NEXT`` write a cycle after
       the load becomes pending
     - ``errors``
     - ``TIMEBASE`` reads 0x000C0001 after a strobe that took
       ``SLOT_NEXT`` = 3
   * - Bit 1 of the decrement inverted in the result buffer's count of jobs
       in flight
     - ``report_full``
     - The empty job did not start within 1,500 cycles of room for eight
       words
   * - Lane 0 of ``u_correlator3`` never sets the carry of its Q adder
     - ``report_full``
     - Result word 256 (job 32) differs, with the path of beam 6 at delay 1
       raised to the first rank
   * - Lane 4 of ``u_correlator2`` always sets the carry of its Q adder
     - ``report_full``
     - The case ran out of samples
   * - The sequencer's waiting job moves and changes state on the phase
       from before a slot load in the cycle in which the load arrives
     - ``slot_prepare``
     - With ``+part=idle`` or ``behind``, the job did not start within 1,500
       cycles of the load. With ``+part=refill``, it started 102 cycles
       after the load, too soon for a refill of 129 chips

Not checked by the testbench: an error in the same cycle as its clearing
write (which the ports cannot place). Scan is checked on the netlists (see
Scan shift and four-state simulation).

Peak picker unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level cases hold few equal profile words, so the picker's tie rules
are checked on their own by ``tb/peak_picker_tb.v``, which drives the module
alone (``make picker-unit``, the first step of ``make test``). Its 40 jobs come
from ``tests/cases/picker_cases.py`` with a fixed seed, and the expected words
from a plain sort by the rule in the specification (Ranking and result words).
Most jobs draw their words from three to six values, 0 and ``2^24 - 1`` among
them, so that equal words meet within a partition, across partitions and at
the eighth rank. Others have all words equal or all distinct, and the
thresholds pass none, some, exactly eight or every word, often with equality.
The bench models the profile banks with the picker's read latency of seven
cycles and returns ``0xFFFFFF`` for every word that no read of the job's bank
asks for, so a read of the wrong bank or cell wins the ranking. Half the jobs
start as soon as ``picker_busy`` falls. The script also checks that the
generator still writes the committed files. The run takes about 4 s.

The check was seen to fail on an altered expected word (``FAIL 1``), on
``>=`` in place of ``>`` in a scanned list's compare (74 mismatches), on ``>``
in place of ``>=`` in the threshold (127), and on three faults of the
two-stage insertion, each made in a scratch copy of the RTL: the insert
stage's steering removed, the tie bit against the held word and the tie bit
against list 0's slots each held at 0. The committed picker before the
two-stage insertion (commit 3fa1445) also passes it.

Partition testbench
~~~~~~~~~~~~~~~~~~~

The top-level runs reach a partition only through the top's picker, which
reads every word of a bank in one sweep and then leaves its pins on beam 1
at delay 0. ``tb/correlator_tb.v`` (top ``correlator_tb``, run
``+test=profile_reads``) drives one partition alone at its own ports. It is
an extra bench of the partition's sign-off, so it counts in the partition's
coverage and mutant checks, but not in the bench check and not at a release.

The run resets the partition, refills the code window with random chips and
runs a job of two dwells on bank 1, then a job of one dwell on bank 0. Both
jobs take random beam samples from -31 to 31, 16 cycles apart, with a chip
shifted in with every second sample, and the second job's first sample comes
ten samples after the first job's last. The testbench keeps its own copy of
the window as the interface describes it and computes every profile word from
the formulas of the specification (Correlation), with window position
``ceil(d / 2)`` for a sample that shifts a chip and ``floor(d / 2)`` for one
that does not.

.. list-table::
   :header-rows: 1

   * - Reads
     - When
   * - All 416 words of bank 1
     - From the second job's sample 16, while its dumps write bank 0
   * - All 416 words of bank 0
     - 48 edges after the second job's last sample
   * - All 416 words of bank 1 again
     - After the reads of bank 0

Each word is compared on ``profile_data`` after the fourth edge from the
read's capture. After the reads of each bank, one read is made on each beam,
and the pins then stay for 12 cycles on the same bank and beam, with
``profile_read`` low and the address of a delay whose word differs.
``profile_data`` must keep the word read. The interface defines the word only
in the cycle after the fourth edge, so this is the testbench's reading where
the interface leaves room: with ``profile_read`` low, ``profile_data`` keeps
the last word read from the bank and beam that the pins name, as long as no
job runs on that bank. The RTL behaves this way because a capture register
changes only when its SRAM reads, and port B of an idle bank reads only for
the read port. The run checks 1,300 cycles of ``profile_data`` over about
18 us of simulated time and takes 0.05 s.

Each check was seen to fail on a wrong input:

.. list-table::
   :header-rows: 1

   * - Wrong input
     - Failure
   * - Window position ``floor(d / 2)`` for every sample, in a scratch copy
       of the testbench
     - ``read of bank 1 beam 0 delay 1: expected 0x00ed7c, seen 0x01074c``
   * - ``read & ~addr[8]`` stuck at 1 in the read enable of bank ``b0_k1``
       (``rtl/profile_reader.v``), in a scratch copy of the RTL
     - ``hold after the read of bank 1 beam 0 delay 104: expected 0x007a1a,
       seen 0x00ed7c``

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both checks run from the sources with the sign-off command of each level,
``signoff run signoff/LEVEL.toml -j 3 --only coverage`` and ``--only
mutants``. The partition's check simulates its mutants in all four partitions
through the top-level testbench, and in the partition testbench. The mutant
figures are from the mutant runs of commit 8b2ee5c (before the partition
testbench) and commit 2184eed (with it), both on 24 December 2026 at ``-j 3``.
The top's coverage is from the coverage run of commit e551310 at ``-j 4``
and the partition's from the coverage run of commit 2184eed on 24 December 2026.

.. list-table::
   :header-rows: 1

   * - Check
     - ``correlator``
     - ``sawyer_ps``
   * - Lines reached (bar 90%)
     - 100%, 141 of 141
     - 100%, 831 of 831
   * - Branches reached (bar 90%)
     - 100%, 43 of 43
     - 100%, 333 of 333
   * - Coverage run time
     - 71 s
     - 62 s
   * - Mutants caught, all modules (bar 26 of 30)
     - 30 of 30 (30 before)
     - 29 of 30 (29 before), one set aside by rule
   * - Mutants caught, control logic (bar 14 of 20)
     - 20 of 20 (19 before, and still 19 by the top-level testbench alone)
     - 19 of 20 (19 before)
   * - Mutant run time
     - 224 s (186 s before)
     - 730 s (764 s before)

The top's RTL, testbench and configuration did not change, and its two runs
give the same verdict for every mutant. The partition's survivor of control logic,
``read & ~addr[8]`` stuck at 1 in the read enable of bank ``b0_k1``
(``rtl/profile_reader.v``), is now caught by the partition testbench. Port B
of ``b0_k1`` then also reads whenever ``profile_bank`` is 1, with or without
``profile_read``, which changes ``profile_data`` in the cycles between reads.
The top's picker never rests on beam 0 of bank 1, so no top-level run can
show it. Because a release counts the partition's own bench alone, the
mutant still survives there, at 19 of 20.

Two survivors of the draw at commit 798f092 were caught by the sparse run. The
partition's ``down[1]`` stuck at 1 in the Q adder of lane 9
(``rtl/lane_adder.v``) shows only once a Q sum falls below -256, and the top's
clock of cell 10 of lane 7 in ``u_correlator2`` stuck at 0
(``rtl/clock_gate.v``) only when that cell is a reported path cell. Both are
still sampled rather than covered. A stuck clock is seen only in the 285
reported path cells. Reaching all 1,664 needs 208 jobs of eight words, and at
two dwells, the fewest that the robustness rule allows, a job takes about 57
samples or 900 cycles. The runs would grow by about 190,000 cycles or 35 s and
exceed the bench's limit of 40 s. An adder fault that needs a sum beyond 256 in
magnitude is seen only in lanes 4, 9 and 22 (see Cases). The full case cannot
take that role, because its eight paths share the antennas and already leave
the 8-bit range with gains 1.4 times their present size.

These mutants of the top's draw survive, and no port of the top can show
them. The first two are the survivors of the mutant runs above (6 and 93),
the third one of the draw at commit c4704ed (R05).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``flush_pending`` reset to 1 (``rtl/lane_sequencer.v``, in
       ``u_correlator3``)
     - The flag is read only at the end of a pass, and ``pass_run`` is reset
       with it. After a reset a pass starts only with a sample that has
       ``job_start``, because ``job_active`` is reset as well, and that sample
       loads the flag with 0. The reset value is never read, in test mode
       too, where only the source of the reset changes.
   * - ``pin_profile_read`` without reset (``rtl/sawyer_ps.v``)
     - The register follows the picker's read for one more edge after a core
       reset begins, and at power-up it takes the picker's reset value at the
       first edge. That gives at most one extra read, which goes to port B of
       the bank that the picker was reading. Port B writes no word, any job
       that runs meanwhile uses the other bank, and the word reaches a picker
       whose read pipeline is already reset, so it is dropped.
   * - ``pin_rst_n`` without reset (``rtl/sawyer_ps.v``)
     - The partitions then see no reset. After power-up or a core reset a
       partition may carry on with a job of its own and write its bank, but
       the next job's first sample restarts the partition's sequencer, the
       writes in flight end a few cycles later, and the job's first dwell
       writes every profile word of its bank without reading it, 16 samples
       after its start. The picker reads a bank only after that job's last
       sample, and the words it reads are the partition's only functional
       output, so none changes.

Area and channel targets
------------------------

``scripts/area_targets.tcl`` measures the hold-buffer share, the utilization
and the plain channels of one level on its database, by default the routed and
filled ``build/LEVEL/final.odb``. It writes one line per figure to
``build/LEVEL/area_targets.txt`` and exits with status 1 on a miss, on a
missing or unreadable database and on a figure it cannot form. ``ODB`` and
``REPORT`` override the two paths, for example to run it on ``place.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Passes when
   * - Hold buffers
     - Area of the cells that hold repair names ``holdN`` and of every
       ``sg13g2_dlygate*`` cell, over the level's standard-cell area
     - Under 10%
   * - Utilization
     - Standard-cell area (tie and antenna cells included, fill, decap and
       macros not) over the core less macros and the SRAMs' 10 um halos,
       clipped to the core with overlaps counted once. The top's partitions
       are macros without a halo, as the floorplan places them.
     - Reported only, beside the starting target (54% partition, 50% top)
   * - Routed utilization
     - Signal nets with two or more pins but no wire, and the router's DRC
       markers in the database
     - Both are zero
   * - Plain channels, top only
     - Each side of a partition faces its nearest partition or the core edge.
       The gap between them is listed with its width and the share of it
       covered by rows, and a gap that holds no row and no cell is a plain
       channel.
     - A plain channel is at most 25 um wide

No utilization ceiling is fixed ahead of routing. A level that is routed with
every net wired and no DRC marker has shown that it routes at its present
utilization, which then stands as its ceiling until a denser trial routes as
well. The line therefore fails on a placed database.

Each check was seen to fail. The faulty databases are written by
``tests/cases/area_faults.tcl`` from the placed ones into ``build/areachk/cases``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure
   * - ``FAULT=channel``: ``u_correlator0`` moved 30 um east, off the west
       core edge where its rows were cut
     - ``channel u_correlator0 to the west core edge: 30.00 um, plain``
   * - ``FAULT=hold``: every ``sg13g2_buf_1`` of the partition turned into a
       delay cell and 2,500 unplaced buffers named ``holdN`` added. Either
       change alone stays under 10%, so counting by name and by cell are both
       needed.
     - ``hold buffers 13.20% of cell area``
   * - The placed database of either level
     - ``not routed clean, no ceiling shown``
   * - A database path that does not exist
     - ``database ... exists``

A row-free strip inside a gap that holds rows is not measured. The spine's rows
stop 2.4 um short of each partition, for example. The hold-buffer share is
given per level, not over both levels together.

Scan shift and four-state simulation
------------------------------------

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` traces every scan chain of a level's netlist and then
shifts patterns through all chains at once in Verilator, with the testbench
``tb/scan_shift_tb.v``. The netlist is ``CORRELATOR_NETLIST`` or
``TOP_NETLIST`` when set, else ``build/LEVEL/final.v``, else one that the
script writes from ``build/LEVEL/place.odb`` into ``build/scansim``. The top's
run takes the partition's netlist for all four copies of ``correlator``, so
its 23 chains hold 44,771 scan flops.

The trace starts at each ``scan_in`` bit and follows the chain element by
element. It passes buffers and delay cells, counts inverters into the chain's
polarity, passes a lockup latch from D to Q without counting it, counts a scan
flop entered at SCD and goes on from its Q, and enters a partition at its
``scan_in`` pin and leaves at the matching ``scan_out`` pin. Exactly one element
must follow each step, the chain must end at the ``scan_out`` bit of its own
number, no flop may come twice, and every scan flop of the level must lie on a
chain. Anything else stops the script before the simulation.

The shift runs with ``scan_en`` and ``test_mode`` at 1, both clocks at 40 ns in
phase, both resets low for two cycles and then high, and the functional inputs
random in every cycle. A chain of length L is given L alternating bits, then 16
zeros, a one, 16 zeros, 16 ones, a zero and 16 ones. ``scan_out`` is sampled at
every falling edge, and each of the L + 66 bits must come out exactly L cycles
after it went in, inverted if the chain inverts. The alternating bits alone
would pass a chain that is two flops longer or shorter, which the walking bits
catch.

Cells are modelled from the kit's typical Liberty, which Yosys turns into
Verilog. The clock gates ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` have only a
state table there, which Yosys skips, so their models are in
``tb/clock_gate_cells.v``. The SRAMs use the kit's models with ``FUNCTIONAL``
defined. Verilator's DFG optimizer is switched off, because it took 100 of the
180 s that the top's conversion needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Build, shift
   * - ``correlator``
     - 0 to 4
     - 2,063, 2,063, 2,063, 2,063 and 2,062
     - 53 s, 0.1 s
   * - ``sawyer_ps``
     - 0 to 19, through the partitions (chain ``5p + k`` is chain ``k`` of
       ``u_correlator<p>``)
     - As in the partition, the top adds only buffers
     - 140 s, 0.1 s
   * - ``sawyer_ps``
     - 20 and 21 on ``clk``, 22 on ``cpu_clk``
     - 1,715, 1,714 and 86
     -

These figures are from the placed databases. No chain inverts or holds a
lockup latch, and every chain shifted its 4,192 cycles bit for bit. Verilator
skips the build when no source has changed, and the trace takes 4 to 9 s.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/four_state.sh`` simulates the top in Icarus Verilog with the
testbench ``tb/four_state_tb.v``, on the RTL and on the synthesized netlists
``build/sawyer_ps/synth.v`` and ``build/correlator/synth.v`` (``TOP_SYNTH`` and
``CORRELATOR_SYNTH`` select others). Both use the kit's SRAM models with
``FUNCTIONAL`` and the kit's cell models, which the RTL needs for its clock
gates. For the netlist, the cell models are a run-time copy in which every
flop and latch output has a delay of 100 ps. Without it a flop behind a clock
gate, whose edge comes a delta cycle later, takes the new value of a flop on
the ungated clock.

The clocks run at 7.272 ns and 20 ns. Both resets are held low for eight
``clk`` cycles and released together, and the inputs then stay idle for 300
cycles (``north_valid`` low, the sample bus at 0, ``report_ready`` high,
``scan_en`` and ``test_mode`` at 0). The register port then clears ``ERROR``,
writes ``SLOT_NEXT`` = 3, pushes a job of one dwell through ``JOB_LOW`` and
``JOB_HIGH``, sets ``CONTROL.RUN`` and reads ``STATUS`` and ``ID``, after which
the inputs are idle for another 300 cycles. From the release on,
``south_valid``, ``south_slot``, ``report_valid`` and ``scan_out`` are sampled
at every falling ``clk`` edge and ``reg_ack`` at every falling ``cpu_clk``
edge, and none may be X or Z. An access whose ``reg_ack`` does not rise or
fall within 16 ``cpu_clk`` cycles fails too.

.. list-table::
   :header-rows: 1

   * - View
     - Samples without X or Z
     - Run time
   * - RTL
     - 792 ``clk``, 288 ``cpu_clk``
     - About 25 s
   * - Synthesized netlists
     - 792 ``clk``, 288 ``cpu_clk``
     - About 55 s

Bad inputs
~~~~~~~~~~

The netlist copies with a planted fault are written into
``build/scansim/LEVEL_FAULT``. The fault is placed on flop 100 of chain 0 in
the partition and of chain 20 at the top.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Command
     - Failure
   * - SCD of the flop cut
     - ``scripts/scan_shift.py LEVEL --fault cut``
     - ``chain 0 breaks after 99 flops`` (partition), ``chain 20 breaks after
       99 flops`` (top)
   * - SCE of the flop tied low
     - ``scripts/scan_shift.py LEVEL --fault sce``
     - ``chain 0: 886 of 2129 bits differ`` (partition), ``chain 20: 890 of
       1781 bits differ`` (top)
   * - The lengths of chains 0 to 3 in the partition's chain file one
       higher, by hand
     - The built simulator with ``+chains=FILE``
     - Chains 0 to 3 fail at their first bit
   * - ``report_valid`` forced to X for one ``clk`` cycle, 150 cycles after
       the release
     - ``scripts/four_state.sh --fault rtl``
     - ``clk cycle 156 ... report_valid x``

Limits of these checks
~~~~~~~~~~~~~~~~~~~~~~

* The shift is simulated without delays, so the timing of the shift paths is
  left to the shift mode of sign-off's timing. Capture with ``test_mode`` at 1
  and ``scan_en`` at 0, and test coverage, are not checked.
* Until ``final.v`` exists, the netlists are those of placement, without the
  clock tree, hold buffers or fill.
* The four-state run sends no samples and checks no data output
  (``south_sample``, ``report_data``, ``reg_rdata``).
* The RTL and the synthesized netlists tie ``scan_out`` low. On the placed
  netlists, with the chains stitched, ``scan_out[19:0]`` stay X through the
  whole four-state run, because every partition chain ends on a datapath
  register without reset (for example ``u_rmw0.square_i[3]``) that idle inputs
  never load. ``TOP_SYNTH=build/scansim/sawyer_ps_place.v
  CORRELATOR_SYNTH=build/scansim/correlator_place.v scripts/four_state.sh
  netlist`` shows it.

Flat timing and clock targets
-----------------------------

Sign-off times each level on its own, and the top sees the partition only
through its Liberty view. ``scripts/flat_timing.tcl`` and
``scripts/clock_targets.tcl`` time both levels together in OpenSTA. Both load
the design with ``scripts/flat_load.tcl``: the top's netlist with the
partition's netlist linked under ``u_correlator0`` to ``u_correlator3``, the
top's SPEF, and the partition's SPEF read once for each instance with
``read_spef -path``. A session reads the standard-cell and SRAM libraries of
one corner and the top's SDC of one mode. The inputs are set by environment
variables, whose defaults are the files that a full sign-off run of each level
leaves behind.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TOP_NETLIST``
     - ``build/signoff/sawyer_ps/layout/final.v``
   * - ``PARTITION_NETLIST``
     - ``build/signoff/correlator/layout/final.v``
   * - ``TOP_SPEF``
     - ``build/signoff/sawyer_ps/parasitics/CORNER.spef``
   * - ``PARTITION_SPEF``
     - ``build/signoff/correlator/parasitics/CORNER.spef``
   * - ``MODE``
     - ``func`` (or ``shift``)
   * - ``CORNER``
     - ``slow`` (or ``fast``)
   * - ``FLAT_OUT``
     - ``build/flat``, where the summaries and reports go

The loader stops with an error when an input is missing or empty, when the
top does not hold exactly the four partition instances, each linked to the
partition's netlist, and when reading the SDC on the flat design gives any
message. It then records three verdicts that head both summaries:

* Parasitics read. Empty ``TOP_SPEF`` and ``PARTITION_SPEF`` time the
  netlists without wires, which serves development only and fails here.
* Clock trees built. A level has its tree when its ``clk`` input drives at
  most eight cells, the kit's fanout limit. The clocks are then propagated,
  and ``clock_tree_built`` is set before the SDC is read, so that the port
  budgets count from the propagated mean arrival as in sign-off. Without the
  trees the clocks stay ideal and the line fails.
* Parasitic annotation. ``report_parasitic_annotation`` must find no partly
  annotated driver and no driver with a load but without parasitics.

Each SPEF is read exactly once, before the SDC. In development a second read
of the top's SPEF dropped the parasitics of the 341 nets that cross into the
partitions, and a second read of the partition's SPEF changed its delays.

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` writes ``timing_MODE_CORNER.txt`` with one line per
figure and ``timing_MODE_CORNER_paths.rpt`` with the 20 worst endpoints and
the worst path of every group, for setup and for hold. The groups show each
partition in its own placement.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - ``overall``
     - All
   * - ``u_correlatorN into``
     - Through an input pin of the partition other than ``clk``
   * - ``u_correlatorN out of``
     - Through an output pin of the partition
   * - ``u_correlatorN inside``
     - From and to cells of the partition

Every group gives its worst slack and its total negative slack, for setup
(with recovery) and for hold (with removal). The total counts each endpoint
once, at its worst path in the group. A figure passes at zero or above, and a
group without paths fails, as does an empty section of the paths report.
Setup and hold are judged at both corners, and the four sessions are run
one after another:

.. code-block:: sh

   for mode in func shift; do
     for corner in slow fast; do
       MODE=$mode CORNER=$corner sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl
     done
   done

With three threads a session took about 5 minutes on placed netlists with
clock trees and 2 minutes on placed netlists without them.

The port budgets of the flat run count from the mean arrival over the ``clk``
registers of both levels and the SRAMs, because the helper that the SDC
sources leaves out only macros of an OpenROAD database. The top's sign-off
takes its own registers only, so the top's sign-off stays the reference for
the port paths.

Clock targets
~~~~~~~~~~~~~

``clock_targets.tcl`` measures the clock targets of the specification at one
corner and writes ``clock_MODE_CORNER.txt``, with ``MODE`` at ``func`` unless
set. An arrival is the late arrival of the rising ``clk`` edge at a pin,
counted from the ``clk`` port with the SDC's derates. The sinks are the clock
pins of every flop and SRAM on ``clk`` at both levels. Clock gates are no
sinks, and ``cpu_clk`` registers are not in the core domain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit (variable)
   * - Tap arrival spread
     - Latest minus earliest of the four taps. A tap is the earliest arrival
       at the cells that a partition's ``clk`` pin drives.
     - 0.100 ns (``TAP_SPREAD_LIMIT``)
   * - Insertion delay
     - Latest arrival at a sink, with its pin
     - 5.1 ns (``INSERTION_LIMIT``)
   * - Core domain skew
     - Latest minus earliest arrival over all sinks
     - 0.6 ns (``SKEW_LIMIT``)
   * - Boundary skew, per partition
     - Latest minus earliest arrival over the top's registers one hop from
       the partition's ports and the partition's registers one hop from the
       same ports
     - 0.15 ns (``BOUNDARY_SKEW_LIMIT``)

One hop means through buffers and inverters only. A port counts only when a
top register drives or captures it, so the scan and test ports, which come
straight from the top's pins and reach every flop of a partition, drop out.
The summary lists, per partition, the ports without a register one hop away
on either side. A port whose register sits behind logic counts on the other
side only. In the placed partition this is the case for ``beam_sample``,
whose registers load through their enable logic.

On a netlist without a tree the script still measures the arrivals along the
bare clock net and fails at the tree line. A corner took about 2 minutes:

.. code-block:: sh

   CORNER=slow sta -no_init -no_splash -threads 3 -exit scripts/clock_targets.tcl

Bad inputs
~~~~~~~~~~

``python3 tests/cases/flat_bad_inputs.py`` writes two bad inputs into
``build/flat/cases`` from the files that ``TOP_NETLIST`` and
``PARTITION_SPEF`` name: the top's netlist without ``u_correlator3``, and the
partition's SPEF without its first net that has a driver and a load. They
were made from netlists and placement-estimated SPEF that OpenROAD wrote from
the partition's clock tree stage and from the placed top with a plain
``clock_tree_synthesis`` tree. Each script was seen to fail with exit
status 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Script
     - Failure
   * - Top netlist without ``u_correlator3``
     - Both
     - ``the top holds correlator instances {u_correlator0 u_correlator1
       u_correlator2}, not {...}``
   * - ``TOP_SPEF`` naming a file that does not exist
     - Both
     - ``missing or empty input``
   * - Partition SPEF without one net
     - ``flat_timing.tcl``
     - ``FAIL parasitic annotation``, with one loaded driver without
       parasitics in each of the four partitions
   * - The placed netlists, which have no clock tree
     - Both
     - ``FAIL clock trees built, none in sawyer_ps, u_correlator0, ...``
   * - ``INSERTION_LIMIT=12.0``, below the 12.057 ns measured, with the other
       limits at 10 ns
     - ``clock_targets.tcl``
     - ``FAIL insertion delay``. With ``INSERTION_LIMIT=20`` the same run
       passed with exit status 0.

Not covered: the rule that SRAM clock pins are never later than their capture
registers, and the ``cpu_clk`` tree.
