# Bodkin-XPIC flow settings

export BODKIN_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
BODKIN_VIEWS ?= $(BODKIN_ROOT)/build/views
BODKIN_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
BODKIN_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = bodkin_xpic
export PLATFORM = sky130hd

# Sources
BODKIN_RTL ?= $(sort $(wildcard $(BODKIN_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(BODKIN_RTL)
export SDC_FILE = $(BODKIN_ROOT)/flow/bodkin_xpic.flow.sdc
# ORFS unsets SDC_FILE after synthesis; the SDC is read again after the tree under this name
export BODKIN_SDC = $(SDC_FILE)

# SRAM views, made at run time by scripts/sram_views.tcl
export ADDITIONAL_LEFS = $(BODKIN_VIEWS)/$(BODKIN_SRAM).lef
export ADDITIONAL_LIBS = $(BODKIN_VIEWS)/$(BODKIN_SRAM)_tt_025C_1v80.lib

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(BODKIN_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(BODKIN_VIEWS)/$(BODKIN_SRAM)_ss_100C_1v60.lib
export FAST_LIB_FILES = $(BODKIN_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(BODKIN_VIEWS)/$(BODKIN_SRAM)_ff_n40C_1v95.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(BODKIN_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Floorplan: the outline comes from the synthesized area (flow/outline.tcl)
BODKIN_OUTLINE ?= $(WORK_HOME)/outline.mk
-include $(BODKIN_OUTLINE)
export POST_FLOORPLAN_TCL = $(BODKIN_ROOT)/flow/scan_replace.tcl
export IO_CONSTRAINTS = $(BODKIN_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(BODKIN_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(BODKIN_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(BODKIN_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export REMOVE_ABC_BUFFERS = 0

# Placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BODKIN_ROOT)/flow/sync_pairs.tcl
export PRE_RESIZE_TCL = $(BODKIN_ROOT)/flow/pre_resize.tcl
export POST_RESIZE_TCL = $(BODKIN_ROOT)/flow/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(BODKIN_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(BODKIN_ROOT)/flow/connect_supplies.tcl
export TNS_END_PERCENT = 100

# Repair
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
-include $(BODKIN_ROOT)/flow/backend.mk
