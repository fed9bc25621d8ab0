# Pleione-ER core router partition, 125 MHz speed grade: the same layout and netlist as the 100 MHz
# configuration, with clk at 8 ns
include = "signoff/core_router_125.limits.toml"
design = "designs/core_router_125.json"
patience = 2

[files]
synth = "build/core_router/synth/core_router.v"
def = "build/core_router/r50/final/core_router.def"
gds = "build/core_router/r50/final/core_router.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_125.sdc", "constraints/core_router_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_router_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The ingress table lies outside the partition; the cluster bench that tests it needs its model
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Partition port budgets, derived from the cluster's in the specification
[[timing.port]]
name = ["array_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Release 5.0: a new layout of the partition in release 4.0's outline and pins
[frozen]
start = "eco/release_4.0/core_router_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 5.0 lays the partition out anew from rtl/, and chip integration sees no change but timing"
