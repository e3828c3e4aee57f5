# Sign-off of the Sawyer-PS top level; the limits are the specification's.
include = "signoff/sawyer_ps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sawyer_ps/synth.v"
odb = "build/sawyer_ps/final.odb"
gds = "build/sawyer_ps/final.gds"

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
