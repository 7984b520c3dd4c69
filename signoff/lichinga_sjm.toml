# Lichinga-SJM sign-off configuration
include = ["signoff/lichinga_sjm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/lichinga_sjm.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lichinga_sjm.sdc"]
vars = { SJM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lichinga_sjm.sdc"]
vars = { SJM_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

[decks]
extra_rules = false
