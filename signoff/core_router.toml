# Pleione-ER core router partition
include = "signoff/core_router.limits.toml"
design = "designs/core_router.json"
patience = 2

[files]
synth = "build/core_router/synth/core_router.v"
def = "build/core_router/final/core_router.def"
gds = "build/core_router/final/core_router.gds"

[[mode]]
name = "func"
sdc = ["constraints/core_router_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_router_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
