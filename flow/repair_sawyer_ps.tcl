# The top's repair settings at global routing and in the repair stage
# (flow/grt.tcl and flow/eco.tcl; the partition keeps their defaults)

# Gate cloning
# The top repaired without cloning from R38 on, against a clock gate copy
# whose clock pin was left unconnected. A probe on R42's tree stage found
# that copy right after clock_tree_synthesis, so the tree builder made it,
# not the resizer; the tree stage now splits such gates itself
# (flow/cts_sawyer_ps.tcl) and fails on a gate without a clock. The top's
# repairs clone gates again.
set repair_flags {}

# Long wires
# Weak buffers from the placement stage's repair drive wires across the
# band: in R47 a buf_1 drove 950 um to one load (308.4 fF against the
# 300 fF limit), and a buf_2 drove 900 um on the picker's worst path
# (0.94 ns). A trial that split wires over 800 um at global routing
# (repair_design -max_wire_length 800, trial T49) put in 614 buffers on 545
# nets; the legalizer moved cells up to 542 um to fit them, and setup after
# the repair fell from +0.066 to -0.353 ns on legalization (without the
# split, trial T49 ended its global routing stage at -0.114 ns, with cells
# moved up to 128.5 um). So the top splits no wires by length: the
# picker's inputs now sit at their loads (flow/global_place_sawyer_ps.tcl),
# and the second closing round below repairs capacitance on the routed
# wires once more.
set design_flags {}

# Closing rounds
# The repair stage's closing round met setup on its own extraction in R45
# and R47, and routing what it changed took it back (R47: -0.195 ns before
# the round, +0.056 ns after it, -0.418 ns on the routed result). A second
# round extracts the routed result again and repairs what is left.
set closing_rounds 2

# Clock nets on Metal3 and up
# In R53 the top's clock nets had 62.7 mm of their 203.5 mm of wire on
# Metal2, while the tree stage and the balance estimate them on Metal4; the
# stock tree's clknet_2_1_2_clk_core_regs had 926 um there. Global routing
# here lays the clock nets on Metal3 to TopMetal1 (the signal nets keep
# Metal2 up); the pins below are reached by via stacks.
set_routing_layers -signal [join $signal_layers($level) -] -clock Metal3-TopMetal1

# Tree failures
# repair_design builds a net's buffer tree on its global route, and on some
# short nets the route it finds reaches 1 of 2 pins in one gcell:
# "[ERROR RSZ-0074] Failed to build tree from global routes for pin
# '_21034_/Y' and net '_03088_' at grid (1335600, 1306800): found route to
# 1 pins, expected 2". It stopped the closing round after the hold buffers
# on _03088_ in R55, T56, R58, R61 and R62, with or without a fresh global
# route, and on _13440_ (the gcell west of it) in trial T85, whose layout
# differs. We take it for a fault of the tree builder, since the detailed
# router connects these nets and they pass every electrical check. Passing
# the one net by name did not hold once the layout changed, so the repair
# stage runs that repair again on estimates (flow/eco.tcl).
