# Floorplan, scan and layer settings of both levels

# Die outlines, fixed at RTL freeze (1.25:1 at the top)
set die_size(correlator) {1650.24 1262.52}
set die_size(sawyer_ps) {3420.48 2736.72}
set band_height_min 150.0
set spine_width_min 70.0

# Utilization at the start, most: cell area from synthesis over the core less
# macros and their halos. The floorplan stops when a netlist outgrows its
# outline.
set utilization(correlator) 0.54
set utilization(sawyer_ps) 0.50

# Core margins (x, y), a whole number of sites and rows
set core_margin(correlator) {4.80 7.56}
set core_margin(sawyer_ps) {9.60 11.34}

# SRAM keep-out around each macro, for rows and placement
set sram_halo 10.0

# Partition SRAM block: channel between the outer and inner rows
set sram_channel 100.0

# Partition pins: one group in the middle of the edge facing the band, ending
# at the clock pin, which lies this far from the edge's centre, away from the
# spine. That leaves the top's job queue SRAM room between u_correlator0's pin
# group and the band's centre.
set partition_pin_layer Metal4
set partition_pin_pitch 0.96
set partition_clock_offset 60.0

# Top pins: neighbours alternate between the two layers
set top_pin_layers {Metal2 Metal4}
set top_pin_pitch 0.48

# Clock H-tree reservations: trunk and stub width on TopMetal1, bar width on
# Metal5, and the buffer sites kept free along them
set tree_trunk_width 9.12
set tree_bar_width 6.72
set tree_site_size {20.16 7.56}

# Routing layers
set signal_layers(correlator) {Metal2 Metal4}
set signal_layers(sawyer_ps) {Metal2 TopMetal1}

# Scan chains
set scan_chain_max 3000
set scan_chains(correlator) {clk 5}
set scan_chains(sawyer_ps) {clk 2 cpu_clk 1}
# scan_in[19:0] pass through the top to the partitions' chains
set scan_first_chain(correlator) 0
set scan_first_chain(sawyer_ps) 20
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
set place_density(correlator) 0.70
set setup_margin 0.05
set hold_margin 0.03

# Top SRAMs: room kept free for the band's centre logic west of the centre
# line, clearance from each partition's pin group for its beam and profile
# registers, and from the east edge for the report port's wires
set sram_centre_gap 60.0
set pin_group_clearance 20.0
set sram_edge_clearance 40.0
