Boundary skew and the partition's antennas (R67, T89)
=====================================================

R65, the last signed-off top (at 4f42de5, with R64's partition), left two
targets that our own scripts measure unmet (runs/flat_timing_R65.txt and
make antenna-top on R65's merged GDS):

- boundary skew at the slow corner, 0.186 to 0.247 ns against 0.15 in the
  four placements (the fast corner passed at 0.047 to 0.095 ns);
- two gates inside the partition over the antenna ratio under our strict
  deck (the kit's deck, changed to count a diode or driver only where it
  joins the gate at the metal checked): hold25078 on ``u_rmw0.energy_valid``
  at 202.6 and a clock gate's GATE net at 200.7, against 200.

Causes
------

Antennas. The partition's repair stage ends with antenna rounds on
OpenROAD's check, whose model leaves out the gate cell's own Metal1: it read
the two gates at 198.77 and 199.50, under the limit, so no round touched
them. Neither net had a diode, and each driver joins its net only above
Metal2.

Boundary skew. The top's clock balance (flow/htree_balance.tcl) set the
top's registers to the taps' mean arrival plus the partition's mean register
latency from its views, 2.4888 ns at the slow corner. Two things made the
partition's port registers later than that:

- The views are timed with an ideal edge at the partition's clock pin
  (flow/views.tcl drops ``set_driving_cell``, which ``write_timing_model``
  would count into every arc). The H-tree stub brings a transition of about
  0.12 ns (the top's tree stage, T89). On T89's partition, in an sta session
  of our own on its final database and slow extraction, the mean latency of
  all registers is 2.4896 ns with an ideal edge, 2.5424 ns at 0.1 ns of
  transition and 2.5819 ns at 0.2 ns.
- The port registers, the 50 registers one hop from a signal port, lie
  later than the mean: 2.5280 ns against 2.4896 ns with an ideal edge.

With the transition, the port registers lie 2.70 to 2.80 ns late behind the
clock pin, which is where R65's flat timing found them (2.71 to 2.82 ns),
while the top had balanced its pin-group registers to about 0.1 ns earlier.

Changes (commits c98324e to 52248b2)
------------------------------------

- flow/eco_procs.tcl: at the partition, an antenna round counts a gate pin
  within 5% of a required ratio as over it (from ``check_antennas
  -verbose``). The top's rounds are as before.
- flow/views.tcl: at the slow corner the views add a table of the mean
  latency of all registers and of the port registers against the transition
  at the clock pin (0, 0.05, 0.1, 0.2 and 0.4 ns), written after
  ``write_timing_model``, which it leaves as it was.
- flow/htree_balance.tcl: the balance reads the transition at each
  partition's clock pin and takes the partition's latency there from the
  table; a pin-group register counts as early by the port registers' latency
  less that of all registers, so that its branch is balanced to the port
  registers. flow/boundary_registers.tcl finds both kinds of register.
- flow/eco_procs.tcl: a pin name with bare brackets is looked up with them
  escaped, as the database holds them (R65's clock ECO had missed
  ``u_peak_picker.list[2].ins_energy[17]``'s Q within 3% of its limit so).
- tb/sawyer_ps_tb.v: ``first_load_edge`` is declared before its first use,
  so that Icarus 13 compiles the top's bench (Verilator, which sign-off
  uses, took it as it was).
- flow/eco.tcl (T90, commit 773e4d6): at the partition, the repair stage's
  last electrical rounds run up to five checks, and a pin within 3% of its
  slew or capacitance limit after sizing has its driver buffered. T89's
  partition, whose antenna rounds put diodes on more nets, ended its third
  and last check with B_ADDR[3] of u_profile_b1_k1 at 0.6054 ns against the
  SRAM's 0.5952 ns, and sign-off failed on it; each of its checks had found
  other pins of the SRAMs' read addresses over.

Runs
----

R67, ``make signoff`` at fb33af1 in a clean clone on an empty build folder,
on a new machine (runs/make_signoff_R67.txt). The partition's layout took
3,039 s and its sign-off passed with R64's figures to the last digit
(setup +0.052422 ns, hold +0.048941 ns, 57.608 mW;
runs/signoff_correlator_R67.txt). The top's layout was stopped by hand in
its repair stage to give its cores to T89.

T89, the partition (stages up to routing copied from R67's build folder,
whose keys they share; repair stage at 8395aee, views at b7d11ff):

- repair stage: the first antenna round found 61 gate pins over or within
  5% of a ratio (46 nets over, as the check reads them) and put 214 diodes
  on 54 nets; the partition ended with 261 repair-stage diodes and 8 antenna
  buffers. The three last checks read 2, 5 and 1 pins over a slew or
  capacitance limit; the second read setup -0.602 ns at
  ``group[0].u_broadcast.cell_select[10]`` after the first round's changes,
  and its repair took that to +0.039 ns.
- strict antenna deck on its GDS alone: no gate over the ratio (31 rules
  read, 14 minutes).
- sign-off: SIGNOFF FAIL on electrical alone, the pin above; setup
  +0.039 ns, hold +0.050 ns, 57.62 mW (runs/signoff_correlator_T89.txt).
- views: the port registers' latency with an ideal edge 2.5280 ns against
  2.4896 ns for all registers (50 port registers at 2.511 to 2.612 ns).

T89, the top on T89's partition (``make signoff`` in the worktree of branch
t89 at b7d11ff; its synthesis copied from R67, floorplan onwards its own):

- tree stage: the balance read 0.12 ns of transition at the partitions'
  clock pins on its Metal4 estimate, and so a latency of 2.5619 ns for all
  registers and 2.6062 ns for the port registers; the partitions' target
  rose from 3.334 ns (R67's tree stage at fb33af1, on R67's partition) to
  3.407 ns. 296 pin-group registers, 136 of them on leaves shared with
  other registers.
- repair stage (6,636 s): after its second round the balance left the
  leaves at 3.444 to 3.636 ns and the pin-group registers at 3.496 to
  3.680 ns midway, against a target of 3.562 ns. Its last check read setup
  +0.010 ns, hold +0.049 ns and no slew or capacitance miss, but the
  routing kept 4 violations through the stage.
- final stage: the clock ECO's change left hold at -0.028 ns and was not
  kept, so the final stage went on from the repair stage's database, with
  3 SRAM pins within 3% of a slew limit and 3 partition input pins within
  100 of an antenna limit unbuffered. area-top fails on the 4 routing
  violations (hold buffers 2.87% of cell area).
- clock targets on the flow's own extraction of the top (final_slow.spef
  and final_fast.spef) and T89's partition sign-off extraction, run by
  hand (scripts/clock_targets.tcl with TOP_NETLIST and TOP_SPEF set), not
  on a top sign-off: boundary skew at the slow corner 0.193, 0.182, 0.194
  and 0.181 ns at u_correlator0 to 3 (R65: 0.186 to 0.247 ns); the fast
  corner passes (0.059 to 0.071 ns); core skew 0.440 ns slow and 0.223 ns
  fast; tap spread 49 ps slow, 35 ps fast; insertion delay 3.927 ns.
  The two sides now meet on average, but at u_correlator0 and 2 the top's
  pin-group registers alone spread 0.176 and 0.188 ns (3.704 to 3.880 and
  3.705 to 3.893 ns late), and at u_correlator1 and 3 they sit 0.08 ns
  before the port registers (3.669 to 3.758 against 3.745 to 3.851 ns),
  whose partitions' taps come about 0.05 ns before the west ones on this
  extraction.
- make signoff's top steps on both sign-off runs (runs/signoff_sawyer_ps_T89.txt):
  the top's sign-off passed 29 checks (routing and DRC among them: the 4
  router markers are not errors there) and failed levels, since T89's
  partition failed its sign-off, and record (1,574 excepted endpoints
  against 1,590); setup +0.010 ns, hold +0.050 ns, 261.63 mW. Flat timing
  passes in both modes at both corners. The clock targets on the sign-off
  extraction give the boundary skew figures above to the picosecond. The
  strict antenna deck on the merged GDS finds no partition gate over the
  ratio, but 4 top gates at 200.8 and 203.7 against 200: the final stage
  kept the repair stage's database, whose partition input pins near an
  antenna limit had no buffer yet.

What is left: a target for each partition's pin-group registers from its
own tap, not the four taps' mean; and the pin-group registers that the
routed balance leaves late, which the balance, adding delay only, does not
move.

T90, the partition with the last electrical checks (branch t90 at
773e4d6; its stages up to routing copied from T89's build folder):

- repair stage: the last checks read 2, 2 and 0 pins over a slew or
  capacitance limit; the second again read a setup miss after the first
  round's changes (-0.636 ns), and the third +0.051 ns and hold +0.049 ns.
  Each sizing buffered the drivers of pins within 3% of a limit (4 drivers
  for 6 pins, then 6 with the setup misses' slow drivers).
- sign-off: SIGNOFF PASS, 30 checks, lock among them; setup +0.051 ns,
  hold +0.050 ns, IR 0.052% VDD and 0.038% VSS, 57.62 mW, 20,622 cells
  (runs/signoff_correlator_T90.txt).
- strict antenna deck on its GDS alone: no gate over the ratio; area check:
  hold buffers 0.54% of cell area (runs/antenna_area_T90.txt).
- views: latency 2.4882 ns for all registers and 2.5246 ns for the port
  registers with an ideal edge, 2.5410 and 2.5817 ns at 0.1 ns of
  transition.

The top has not been built on T90's partition.
