# Pleione-ER cluster top

export DESIGN_NAME = pleione_er
TOP_BUILD_DIR = $(BUILD_ROOT)/pleione_er
MEMORIES = RM_IHPSG13_1P_1024x32_c2_bm_bist

include $(FLOW_ROOT)/flow/common/ihp-sg13g2.mk

# Partition views
# The core routers enter as the routed partition's abstract, one timing model for each corner and its GDS. The
# flow reads each model's tree copy, whose only change is the internal latency that the tree builder balances the
# top's registers against: the mean over the partition's registers outside the memory skew groups, in place of the
# delayed group registers' latest (flow/common/write_views.tcl).
PARTITION_VIEWS = $(BUILD_ROOT)/core_router/views
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/core_router.lef
export SLOW_LIB_FILES += $(PARTITION_VIEWS)/core_router_slow_tree.lib
export FAST_LIB_FILES += $(PARTITION_VIEWS)/core_router_fast_tree.lib
export TYP_LIB_FILES += $(PARTITION_VIEWS)/core_router_typ_tree.lib
export ADDITIONAL_GDS += $(BUILD_ROOT)/core_router/final/core_router.gds

# Synthesis
export SYNTH_NETLIST_FILES = $(TOP_BUILD_DIR)/synth/pleione_er.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# The functional constraints at the layout's grade, 8 ns, joined by the make files from the grade file and the
# level's constraints
export SDC_FILE = $(BUILD_ROOT)/constraints/pleione_er_func.sdc

# Floorplan
# The outline is derived from the partition abstract (see outline.mk beside it).
include $(TOP_BUILD_DIR)/outline.mk
# The macro placer's own keep-outs would fill the 15 um margins, so they are
# left out and the row cuts and keep-outs of the floorplan apply instead.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/pleione_er/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/pleione_er/pins.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/pleione_er/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pleione_er/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/pleione_er/pdn_edges.tcl
export MAX_ROUTING_LAYER = TopMetal1

# Scan swap
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_replace.tcl
export SCAN_ENABLE_PORT = scan_en

# Placement
# The cross is mostly empty, so a moderate density keeps each unit near its
# pins instead of spreading it along the band.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/pleione_er/scan_stitch.tcl
# Repair keeps slew and load 20% inside the limits. The flow times nominal wires, and sign-off's slow corner,
# with its 11% more wire capacitance, found a 460 um net of a weak gate over the slew limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# The partitions' timing models carry their internal latency, which the tree builder takes as the insertion
# delay of their clock pins. Timing is repaired in the hook, once the constraints have been read again on the
# built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/pleione_er/post_cts.tcl
export TOP_SDC_FILE = $(SDC_FILE)
# The ingress table's read (7.25 to 7.4 ns at the slow corner) does not fit 8 ns with balanced clocks: the
# registers that capture its output are clocked 0.7 ns after it (flow/common/macro_skew.tcl).
export MACRO_SKEW_TCL = $(FLOW_ROOT)/flow/common/macro_skew.tcl
export MACRO_SKEW = RM_IHPSG13_1P_1024x32_c2_bm_bist 0.7

# Routing
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/pleione_er/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/pleione_er/antennas.tcl
