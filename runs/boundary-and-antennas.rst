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
