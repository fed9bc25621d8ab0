# Core router partition

export DESIGN_NAME = core_router
PARTITION_BUILD = $(BUILD_ROOT)/core_router
MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include $(FLOW_ROOT)/flow/common/ihp-sg13g2.mk

# Synthesis
export SYNTH_NETLIST_FILES = $(PARTITION_BUILD)/synth/core_router.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# The functional constraints at the layout's grade, 8 ns, joined by the make files from the grade file and the
# level's constraints
export SDC_FILE = $(BUILD_ROOT)/constraints/core_router_func.sdc

# Floorplan
# The outline is frozen: outline.py sizes the core from the routed cell area of the first full pass,
# A = 361,418 um2, for 52% utilization with W = H + 190 um: (361,418 + 393,385) / 0.52 um2 = 1,451,544 um2,
# rounded up to whole rows and sites, 1305.12 x 1115.10 um. The trial outline (1297.92 x 1107.54 um) took A
# from the synthesis with scan flops, plus 8%. outline.txt beside outline.mk records the figures of each run.
include $(PARTITION_BUILD)/outline.mk
export TAG_BAND_SHARE = 0.35
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/core_router/macros.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/core_router/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/core_router/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/core_router/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_replace.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 1000
export SCAN_ENABLE_PORT = scan_en
export SCAN_CLOCK = clk

# Clock tree
# Timing is repaired in the hook, once the constraints have been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/common/post_cts.tcl
export PARTITION_SDC_FILE = $(SDC_FILE)
# The tag banks' reads (6.4 to 6.6 ns at the slow corner) leave about 0.3 ns at 8 ns: the registers that capture
# a bank's output are clocked 0.3 ns after the bank (flow/common/macro_skew.tcl). The source table's read is
# 5.3 ns and needs none.
export MACRO_SKEW_TCL = $(FLOW_ROOT)/flow/common/macro_skew.tcl
export MACRO_SKEW = RM_IHPSG13_1P_512x64_c2_bm_bist 0.3

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/common/port_antennas.tcl
