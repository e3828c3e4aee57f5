# Sign-off of the correlator partition; the limits are the specification's.
include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"

[files]
synth = "build/correlator/synth.v"
odb = "build/correlator/final.odb"
gds = "build/correlator/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_shift.sdc"]

# scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after placement"

# Partition port budgets, our own. Every port is registered on both sides
# beside the pins, so the top's launch and the channel get 60% of the cycle and
# the partition keeps the rest; the minimum delays hold in all four placements.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 4.363]
output_ns = [-0.1, 4.363]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 24.0]
output_ns = [-0.1, 24.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Partition testbench at its own ports: profile words against the
# specification, and the word held between reads
[[extra_bench]]
top = "correlator_tb"
files = ["tb/correlator_tb.v"]
inc = ["rtl"]
plusargs = ["+test=profile_reads"]

# The top's SRAMs, simulated where the partition is tested through the
# top-level testbench
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition's reset arrives synchronized from the top, whose own bypass
# serves test mode, so nothing inside reads test_mode. The port stays so that
# every level carries the same scan interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset arrives synchronized from the top, whose bypass serves test mode; the port keeps the scan interface uniform"
