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
     - 3
     - Three words, then one empty word, then a job of 64 dwells whose two
       strongest paths sum to exactly ``2^24`` and saturate, with threshold
       bit 63 set
   * - ``full``
     - 33 of 2 dwells
     - One user on all eight beams, windows three half-chips apart, eight
       words per job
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

The cases are written by ``make cases`` (``python3 model/make_cases.py``),
which reads ``LANES`` from ``rtl/sawyer_params.vh``, uses a fixed seed and
takes about 7 s. It prints for every job its start range, the code phase at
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
* Only the designed path cells are compared exactly. A fault in any other
  cell shows only if it lifts that cell into the reported words.
* Jobs that start outside the ranges above, for example a job whose code
  phase is so far away that its preparation outlasts a short previous job,
  are not checked. Every later job in the cases needs less preparation than
  the job before it runs.
