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
