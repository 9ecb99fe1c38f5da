PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

export DESIGN_NAME = omegna_acq
export DESIGN_NICKNAME = omegna_acq
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# SOURCES
# The RTL file list is design.json's. FLOW_RTL and FLOW_INCLUDE may be given on
# the command line to run the flow on another netlist source.
DESIGN_JSON = $(PROJECT_DIR)/design.json
ifeq ($(origin FLOW_RTL),undefined)
FLOW_RTL := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
FLOW_INCLUDE := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)))
endif
export VERILOG_FILES = $(FLOW_RTL)
export VERILOG_INCLUDE_DIRS = $(FLOW_INCLUDE)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES
# Setup is judged at the slow corner, so synthesis maps against it too.
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Flat, with the kit's area script. Input pads must never be picked as buffers.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export DONT_USE_CELLS = sg13g2_IOPad*

# FLOORPLAN
# The core is sized for 53% utilization on the routed design. Each side of the
# die adds 70 um of bond pad, 70 um of seal-ring offset, the 180 um pad cell and
# 50 um for the core ring and the pad-to-core channel, 370 um in all.
CORE_SIDE = 1850
CORE_MARGIN = 370
DIE_SIDE := $(shell echo $$(($(CORE_SIDE) + 2 * $(CORE_MARGIN))))
CORE_TOP := $(shell echo $$(($(CORE_SIDE) + $(CORE_MARGIN))))
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(CORE_TOP) $(CORE_TOP)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export DONT_BUFFER_PORTS = 1

# SCAN
# Flops become scan flops right after the floorplan, ahead of the power grid.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl

# The psum channel region is released (flow/channel_release.tcl) and the
# chains are stitched by location on the global placement, so that
# repair_design buffers the scan enable and detailed placement legalizes the
# lockup latches.
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/resize_pre.tcl

# MACROS AND POWER
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/macro_place_post.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pad_straps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# With the clock gates of release 1.1 the psum channel's region diverged near
# the end of global placement (GPL-0307) at the stock step bound of 1.05.
export MAX_PLACE_STEP_COEF = 1.02
# The placer's timing-driven buffers join no region, and on the revision 2
# RTL one of them drove psum pins from outside the channel (and 1.02 then
# diverged). They are dropped again at each timing pass, so that the buffers
# of the repair step, after the region is released, are the only ones. The
# base of release 1.2 keeps the stock setting in its own commit.
export GPL_KEEP_OVERFLOW = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock tree too. Levels are balanced
# across the engine clock gate, whose tree is far larger than the ungated
# one. The SRAM clock pins and the test inputs of the clock muxes are taken
# off before the tree and hung on their own early branches after it. Timing
# repair follows in the same hook, once the SDC has been read again against
# the built tree. Left to choose, the tree builder drove every level and leaf
# cluster with sg13g2_buf_16, which made the tree a third of the search power,
# so the buffers are named: sg13g2_buf_2 for a cluster of eight flops and
# sg13g2_buf_8 above it. A named root buffer is also used at every fourth
# level, so none is named.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 8 -sink_clustering_max_diameter 80 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.12
# Placement and global-route parasitics read low against extraction, where the
# SRAM read data and write data wires were over their pins' limits, so repair
# aims below the limits.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# ROUTING
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/trunk_guides.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route.tcl

# FINISHING
# Decap cells break the kit's Metal1 rules, so only plain fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# STAGE DEPENDENCIES
# ORFS tracks the hook scripts it names itself. These are the project's other
# inputs, so that a change reruns the flow from the stage that reads them.
FLOW_RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(FLOW_RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(PROJECT_DIR)/flow/synth_keep.tcl
$(FLOW_RESULTS_DIR)/1_synth.odb: $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
$(FLOW_RESULTS_DIR)/2_1_floorplan.odb: $(addprefix $(PROJECT_DIR)/flow/,config.mk setup.tcl scan.tcl tracks.tcl fastroute.tcl)
$(FLOW_RESULTS_DIR)/2_2_floorplan_macro.odb: $(addprefix $(PROJECT_DIR)/flow/,setup.tcl macros.tcl macro_place_post.tcl clock_cells.tcl tie_cells.tcl)
$(FLOW_RESULTS_DIR)/2_4_floorplan_pdn.odb: $(addprefix $(PROJECT_DIR)/flow/,setup.tcl pdn.tcl pad_straps.tcl)
$(FLOW_RESULTS_DIR)/3_4_place_resized.odb: $(addprefix $(PROJECT_DIR)/flow/,setup.tcl channel_release.tcl scan_stitch.tcl spares.tcl spare_sites.py)
$(FLOW_RESULTS_DIR)/4_1_cts.odb: $(addprefix $(PROJECT_DIR)/flow/,setup.tcl clock_detach.tcl clock.tcl layer_rc.tcl)
$(FLOW_RESULTS_DIR)/5_1_grt.odb: $(addprefix $(PROJECT_DIR)/flow/,route.tcl route_pre.tcl macro_diodes.tcl trunk_guides.tcl layer_rc.tcl)
$(FLOW_RESULTS_DIR)/5_2_route.odb: $(PROJECT_DIR)/flow/detail_route.tcl
