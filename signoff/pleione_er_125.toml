# Pleione-ER cluster top, 125 MHz speed grade: the same layout and netlists as the 100 MHz configuration,
# with clk at 8 ns
include = ["signoff/pleione_er_125.limits.toml"]
design = "designs/pleione_er_125.json"
patience = 3

# The top's DEF, which a trial layout can replace
[vars]
top_def = "build/pleione_er/r50/final/pleione_er.def"

[files]
synth = "build/pleione_er/r50/synth/pleione_er.v"
def = "$top_def"
gds = "build/pleione_er/r50/final/pleione_er.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_125.sdc", "constraints/pleione_er_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_125.sdc", "constraints/pleione_er_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "core_router"
lef = "build/core_router/r50/views/core_router.lef"
gds = "build/core_router/r50/final/core_router.gds"
lib = { slow = "build/core_router/r50/views/core_router_slow.lib", typical = "build/core_router/r50/views/core_router_typ.lib", fast = "build/core_router/r50/views/core_router_fast.lib" }
report = "build/signoff/core_router_125/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Register-port crossing: request and acknowledge levels, each through two stages
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_level", "u_reg_port.request_level"]
reason = "four-phase levels of the register port, each read only through a two-stage synchronizer"

# Held request and read data, captured once after the synchronized level
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_read_data", "u_reg_port.held_write_data", "u_reg_port.held_write", "u_reg_port.held_address"]
reason = "held with no reset and stable from before the level that the receiving side synchronizes until after it is captured"

# Resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["reg_rst_n", "rst_n"]
modes = ["func"]
reason = "each domain's reset is released through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["reg_rst_n", "rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so the resets come straight from their ports"

# Release 5.0: a new layout of the top in release 4.0's outline and pins
[frozen]
start = "eco/release_4.0/pleione_er_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 5.0 lays the top out anew on the new partition, and chip integration sees no change but timing"
