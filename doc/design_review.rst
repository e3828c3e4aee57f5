Sawyer-PS design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan against the
requirements added three cases (rows 10 to 12). Each row gives the failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. Test names are testbench runs (``+test=NAME``, see the
verification document); run names are records under runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A job started at the first slot strobe loaded its generator at chip
       0, so any job that began in a slot other than the frame's first
       correlated against an unrelated part of the code, and a 16-bit window
       start could not reach across the 76,800-sample frame.
     - high
     - Frame timebase (slot set by the processor, sample within slot), window
       start as a 17-bit frame offset, and a generator brought to the job's
       phase at 32 chips a cycle.
     - ``real_rate`` (windows in different slots and frames, one wrapping
       past the frame end)
   * - 2
     - A slot-strobe wait and a 256-sample window fill gave 1.2 to 9 updates a
       cycle for 8-dwell jobs, while a figure counted over integrating cycles
       alone would have shown 32.
     - medium
     - Two generators used in turn, the next prepared during the running
       job, a refill at one chip a cycle, and the figure counted over the
       whole back-to-back run.
     - ``workload`` (FIGURE updates_per_cycle against the goal of 24): 24.98
       in the bench of every CI run and in the full sign-off runs of the
       partition (R39, R46, R48, R52, R55, R57, R59, R61, R62, R63, R64)
       and the top (R38, R47, R49, R53, R54, R58, R61, R62, R64, R65)
   * - 3
     - On even samples delays 0 to 255 span 129 chips, so a 128-chip window
       lost the chip that delay 255 needs and that cell lost 6 dB.
     - medium
     - 129 chip stages and a stated tap rule for odd delays.
     - ``real_rate`` (paths at delay 0 and at the last covered delay, energy
       equal to the model's)
   * - 4
     - Beam, delay and a 24-bit energy need 35 bits, and a job with fewer
       than eight cells above threshold had no end marker.
     - low
     - The word holds beam, delay, the energy divided by 32 and a last flag,
       and the threshold is compared with the profile as ``H * 512``.
     - ``sparse``
   * - 5
     - A register port reset 8 ns after a request cleared address and data
       while the core still saw the request, and a core reset after the
       acknowledge let the processor complete a read with cleared data.
     - high
     - Address, data and direction in front-end registers without reset,
       loaded only at a request's start; read data without reset; each reset
       synchronized into the other domain; the core ignores requests while the
       front end is in reset and the front end masks the acknowledge while the
       core is in reset.
     - ``core_reset_traffic``, ``core_reset_handshake``, ``cpu_reset``
   * - 6
     - Dwells of 0 either hung the sequencer or swapped in a bank written two
       jobs earlier, and with 24 lanes delays 192 to 255 were never written
       but still ranked.
     - medium
     - A push with dwells of 0 is refused and flagged. The picker scans only
       the ``8 * LANES`` delays that the lanes cover.
     - ``sparse`` (refused push), every checked run (no reported delay at or
       beyond ``8 * LANES``)
   * - 7
     - Measured from the clock pin, station 3 with 3.4 ns of latency missed
       the 3.3 ns south budget and the inputs failed hold.
     - none under the specification's convention
     - Port budgets count from the mean clock arrival at the port registers,
       and each interface's registers sit on one branch within 2% of the
       period of their mean.
     - sign-off timing of the top (sdc, clocks, slack) in both modes. The
       partition's full runs pass sdc and slack (R39, R46, R48, R52, R55,
       R57, R59, R61, R62, R63, R64). The top's full runs on R47, R49, R53,
       R54, R58, R61, R62, R64 and R65 pass sdc
       and every
       item of clocks,
       port-register skew among them (R32: 0.813 ns against 0.5 ns; R44:
       0.786 ns before the new clock balance), and every port budget; R49's
       slack failed at 3 endpoints, one of them the scan input ``scan_in[2]``
       behind a weak hold buffer; R53's fails at 4 beamformer endpoints
       (-0.156 ns), and ``scan_in[2]`` meets setup; R54's, on the top's
       own clock groups, fails at 4 beamformer endpoints (-0.199 ns); R58's,
       after the clock ECO of its final stage, at 1 peak picker endpoint
       (-0.175 ns), and R61's and R62's, on the same layout, at the same
       endpoint. R65's passes slack at +0.063 ns, on the partitions' new
       tree and the top's closing round of R63
   * - 8
     - 32 lanes give about 22,000 cells and 1.0 mm2, so the first outline
       started near 58% rather than 54%.
     - medium
     - The estimate is restated, the lane count is set from the first
       synthesis, and the outline is derived from it.
     - First synthesis count and the utilization check on the placed
       partition (runs/)
   * - 9
     - Top registers on a tree from the clock tree centre and partition port
       registers differed by up to 0.27 ns at the fast corner, and with 5% OCV
       a beam bus bit missed hold by about 0.2 ns.
     - low
     - Boundary skew within 0.15 ns, and partition budgets with minimum delays
       as well as maximum.
     - Flat timing at the fast corner in all four placements and the
       hold-buffer share script. On R47 with R46's partition
       (runs/flat_timing_R47.txt) hold was met everywhere at the fast
       corner (+0.038 ns at worst) and the boundary skew was 0.055 to
       0.098 ns there, but 0.185 to 0.356 ns at the slow corner. On R49 with
       R48's partition (runs/flat_timing_R49.txt) hold misses by 0.027 ns at
       the fast corner (35 endpoints, into u_correlator1 and u_correlator3
       and in the top), and the boundary skew is 0.135 to 0.283 ns fast and
       0.200 to 0.497 ns slow, with the west taps 0.24 ns after the east
       ones. On R53 with R52's partition (runs/flat_timing_R53.txt) hold is
       met everywhere at the fast corner (+0.016 ns at worst), the taps are
       within 14 ps, and the boundary skew is 0.082 to 0.114 ns fast but
       0.121 to 0.320 ns slow (three of four placements over 0.15 ns), from
       the top's own tree. On R54, with the top's registers in clock groups
       of our own (runs/flat_timing_R54.txt), hold is met everywhere at the
       fast corner (+0.047 ns at worst), the taps are within 7 ps, and the
       boundary skew is 0.086 to 0.114 ns fast but 0.209 to 0.255 ns slow in
       all four placements: the top's pin-group registers arrive at 3.706 to
       3.965 ns against 3.710 to 3.771 ns at the partitions' port registers.
       On R58 with R59's partition (runs/flat_timing_R58.txt), after the
       top's clock ECO, hold is met everywhere at the fast corner
       (+0.044 ns at worst), the taps are within 19 ps, and the boundary
       skew passes in all four placements: 0.067 to 0.142 ns slow and
       0.026 to 0.060 ns fast. Hold buffers are 1.07% of the partition's
       cell area and 2.66% of the top's (R59, R58; R53: 5.96%). The release
       run R62 rebuilt the same layouts and its flat timing and clock
       targets give the same figures (runs/flat_timing_R62.txt). On R65
       with R64's partition, whose tree puts the clock channel on the
       registers' trunk (runs/flat_timing_R65.txt), hold is met everywhere
       (+0.055 ns fast), the taps are within 7 ps and core skew is
       0.416 ns slow, but boundary skew fails at the slow corner in all four
       placements, 0.186 to 0.247 ns (0.047 to 0.095 ns fast): the top's
       pin-group registers are balanced to the partitions' mean latency and
       their port registers lie at its late end (signoff/pending). That
       latency was taken with an ideal edge at the partition's clock pin,
       where the H-tree stub brings about 0.12 ns of transition. The balance
       now takes the latency at the stub's transition and sets the pin-group
       registers to the port registers (runs/boundary-and-antennas.rst); the
       top has not yet been rebuilt and measured with it
   * - 10
     - A job with no cell above threshold wrote no word, so the finger
       manager took the next job's words as this job's, and every later job
       was off by one.
     - high
     - Such a job writes one word with the last and empty flags set, so every
       job gives exactly one last flag.
     - ``sparse`` (an empty job followed by a normal one)
   * - 11
     - A core reset while the processor still held ``reg_req`` high after an
       acknowledged push made the core push the job a second time after the
       reset.
     - high
     - The front end withdraws the request from the core once the acknowledge
       arrives and keeps ``reg_ack`` high until ``reg_req`` falls. A request
       not yet acknowledged stays pending through a core reset.
     - ``core_reset_handshake``
   * - 12
     - A slot load while the next job's generator was already prepared and
       stepping with the samples left that job 2,560 chips from its phase,
       so it missed every path.
     - high
     - The waiting generator follows the timebase and restarts its approach
       when the timebase jumps. In the cycle in which a jump reaches the
       waiting job's preparation, the generator makes no move and the
       preparation keeps its state, since its gap to the target is
       registered and still holds the old target. The running job keeps the
       phase it started with.
     - ``slot_load``; ``slot_prepare`` (slot loads swept over the cycles in
       which the waiting job's refill begins or its generator passes the new
       refill chip), in the bench of the sign-off runs R64 (partition) and R65
       (top), both SIGNOFF PASS
