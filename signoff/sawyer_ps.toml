# Sign-off of the Sawyer-PS top level; the limits are the specification's.
include = "signoff/sawyer_ps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sawyer_ps/synth.v"
odb = "build/sawyer_ps/final.odb"
gds = "build/sawyer_ps/final.gds"

# The kit's extra DRC rules stay out at the top, as at a release of over
# 10,000 cells. With them, a drc run on R32 held 27 GB in four processes
# after 20 minutes and was stopped; the main rules alone are given about 20
# minutes on a 3 x 3 mm die. The partition's own run keeps the extra rules.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# hardened partition, four copies
[[macro]]
name = "correlator"
lef = "build/correlator/views/correlator.lef"
gds = "build/correlator/final.gds"
lib = { slow = "build/correlator/views/correlator_slow.lib", typical = "build/correlator/views/correlator_typ.lib", fast = "build/correlator/views/correlator_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sawyer_ps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sawyer_ps_shift.sdc"]

# scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for a scan flop and stitches its three chains by location after placement"

# Scan ports in the functional mode: held by scan_en = 0, but still timed at
# half the period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.636]
output_ns = [0.0, 3.636]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and test controls: driven like the data ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift at 40 ns: every port keeps at least the tightest functional
# budget, 2.9 ns each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.ack_core", "u_register_port.pending"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-stage synchroniser in the other domain"

[[crossing]]
scheme = "reset"
from = ["cpu_rst_n"]
modes = ["func"]
reason = "processor reset, asserted asynchronously and released through two-stage synchronisers in both domains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through two-stage synchronisers in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_addr", "u_register_port.hold_wdata"]
reason = "access held in the front end from the request's start; the core loads it on access_load, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
reason = "read data held in the core from access_valid until the request falls; the front end loads it on the synchronised acknowledge"
