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
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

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

# MACROS AND POWER
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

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
$(FLOW_RESULTS_DIR)/2_2_floorplan_macro.odb: $(PROJECT_DIR)/flow/setup.tcl
$(FLOW_RESULTS_DIR)/2_4_floorplan_pdn.odb: $(PROJECT_DIR)/flow/setup.tcl
