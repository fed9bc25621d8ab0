# IHP SG13G2 flow settings

# Platform
# The run-time copy carries the kit's memory views and lacks the withdrawn 1024x64 shape.
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(BUILD_ROOT)/platform/ihp-sg13g2
export LOAD_ADDITIONAL_FILES = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/$(memory)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/$(memory)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/$(memory)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_GDS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/gds/$(memory).gds)

# Cells
# The platform bars sg13g2_slgcp_1, which is the clock gate with a test enable that the RTL instantiates.
# The override keeps the platform's later append from adding it back.
override export DONT_USE_CELLS = $(shell cat $(FLOW_ROOT)/flow/common/dont_use.txt)
# Decap cells next to some cells break rule M1.b, so fill uses plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Floorplan
export MAKE_TRACKS = $(FLOW_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Timing-driven global placement is left off because the scan swap and stitch hooks edit the netlist around it.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The Liberty fanout limit of 8 binds the tree's leaves too. CTS_BUF_DISTANCE stays unset because the router's
# tree builder spaces its own buffers. At 100 um it raised the distance to 151 um anyway, and built a tree of 22
# levels where 10 serve.
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1
# Repair keeps 0.3 ns of setup margin. At 8 ns the flow's estimates after the tree and after global routing read
# up to 0.6 ns better than sign-off's extraction on long nets of weak gates (a nand4_1 on 111 fF in the
# partition's event queue read, -0.185 ns at sign-off where global routing saw no violation).
export SETUP_SLACK_MARGIN = 0.3
