# Bodkin-XPIC build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
FLOW_WORK ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
SIGNOFF ?= signoff

WORK := $(abspath $(FLOW_WORK))
RESULTS := $(WORK)/results/sky130hd/bodkin_xpic/base
STAMPS := $(WORK)/stamps
VIEWS := build/views
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK) NUM_CORES=$(THREADS) \
	BODKIN_RTL="$(abspath $(RTL))" BODKIN_VIEWS=$(abspath $(VIEWS)) BODKIN_OUTLINE=$(WORK)/outline.mk
OPENROAD_RUN := $(OPENROAD) -no_init -exit -threads $(THREADS)

.PHONY: all views synth floorplan gplace place early check-floorplan check-flow ci-flow clean-flow FORCE
all: place

# Stage inputs, hashed by content
VIEW_OUTPUTS := $(VIEWS)/$(SRAM).lef $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(VIEWS)/$(SRAM)_$(corner).lib)
VIEW_INPUTS := scripts/sram_views.tcl $(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib $(KIT_SRAM)/lef/$(SRAM).lef
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.tcl flow/bodkin_xpic.flow.sdc constraints/func.sdc $(VIEW_OUTPUTS)
OUTLINE_INPUTS := $(RESULTS)/1_synth.odb flow/outline.tcl flow/geometry.tcl
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(WORK)/outline.mk flow/config.mk \
	flow/geometry.tcl flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl $(VIEW_OUTPUTS)
GPLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/sync_pairs.tcl flow/connect_supplies.tcl
PLACE_INPUTS := $(RESULTS)/3_3_place_gp.odb flow/config.mk flow/pre_resize.tcl flow/pre_detail_place.tcl \
	flow/connect_supplies.tcl

# Rewrite a stamp only when the hash of its inputs changes, so that make redoes
# a stage on a change of content and never on a date alone
define hash_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sed 's|$(CURDIR)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(STAMPS)/views.hash: FORCE
	$(call hash_stamp,$(VIEW_INPUTS))
$(STAMPS)/synth.hash: $(VIEW_OUTPUTS) FORCE
	$(call hash_stamp,$(SYNTH_INPUTS))
$(STAMPS)/outline.hash: $(RESULTS)/1_synth.odb FORCE
	$(call hash_stamp,$(OUTLINE_INPUTS))
$(STAMPS)/floorplan.hash: $(WORK)/outline.mk FORCE
	$(call hash_stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/gplace.hash: $(RESULTS)/2_floorplan.odb FORCE
	$(call hash_stamp,$(GPLACE_INPUTS))
$(STAMPS)/place.hash: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call hash_stamp,$(PLACE_INPUTS))

# SRAM run-time views
views: $(VIEW_OUTPUTS)
$(VIEW_OUTPUTS) &: $(STAMPS)/views.hash
	tclsh scripts/sram_views.tcl $(VIEWS)
	touch $(VIEW_OUTPUTS)

# Synthesis
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc &: $(STAMPS)/synth.hash
	@test -n "$(RTL)" || { echo "No RTL under rtl/"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

# Outline: 4:3 at the starting utilization, from the synthesized area
$(WORK)/outline.mk: $(STAMPS)/outline.hash
	BODKIN_ROOT=$(CURDIR) SYNTH_ODB=$(RESULTS)/1_synth.odb OUTLINE=$@ $(OPENROAD_RUN) flow/outline.tcl

# Floorplan: scan flops, pins, SRAMs, taps and grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc &: $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	touch $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc

# Global placement
gplace: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Resizing and detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Constraints and taps before routing
EARLY_ODB ?= $(RESULTS)/3_place.odb
early: $(EARLY_ODB)
	$(SIGNOFF) run signoff/bodkin_xpic.toml --early $(patsubst $(CURDIR)/%,%,$(EARLY_ODB))

# Floorplan and scan targets on the placed design
CHECK_ODB ?= $(RESULTS)/3_place.odb
check-floorplan: $(RESULTS)/2_floorplan.odb $(CHECK_ODB)
	BODKIN_ROOT=$(CURDIR) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(CHECK_ODB) \
		$(OPENROAD_RUN) tests/check_floorplan.tcl

# Constraints, macros and supplies after global placement
FLOW_CHECK_SDCS := flow/bodkin_xpic.flow.sdc constraints/func.sdc constraints/shift.sdc
SLOW_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(VIEWS)/$(SRAM)_ss_100C_1v60.lib
check-flow: $(RESULTS)/3_3_place_gp.odb
	@for sdc in $(FLOW_CHECK_SDCS); do \
		BODKIN_ROOT=$(CURDIR) PLACED_ODB=$(RESULTS)/3_3_place_gp.odb SDC_FILE=$$sdc SLOW_LIBS="$(SLOW_LIBS)" \
			$(OPENROAD_RUN) tests/check_flow.tcl || exit 1; \
	done

ci-flow: gplace
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory early EARLY_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

clean-flow:
	rm -rf $(WORK)

FORCE:

# Sign-off checks that need only the sources
check-sources:
	$(SIGNOFF) run signoff/bodkin_xpic.toml --only lock,design,bench,coverage,mutants --out build/signoff/sources -j $(THREADS)

# The test command of the README, run by CI
# Reset assertions that reach another domain's registers
check-resets:
	BUILD=build/reset_domains tests/reset_domains/run.sh

# Verdicts of the ECO stage's timing comparison on its fault cases
check-eco:
	tests/cases/eco/run.sh

test: check-sources check-resets check-eco ci-flow
.PHONY: check-sources check-resets check-eco test

# Back end: scan chains and clock tree, routing, fill and GDS
CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/backend.mk \
	flow/pre_cts.tcl flow/scan_stitch.tcl flow/gate_split.tcl flow/clock_tree.tcl flow/scan_ports.tcl flow/cts.tcl flow/sram_clocks.tcl flow/clock_report.tcl flow/skew_schedule.tcl flow/skew_schedule.csv flow/sram_pins.tcl flow/geometry.tcl \
	flow/bodkin_xpic.flow.sdc constraints/func.sdc
ROUTE_INPUTS := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/backend.mk \
	flow/pre_global_route.tcl flow/bus_repeaters.tcl flow/post_global_route.tcl flow/sram_pins.tcl flow/geometry.tcl
GDS_INPUTS := $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc flow/config.mk flow/backend.mk

$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	$(call hash_stamp,$(CTS_INPUTS))
$(STAMPS)/route.hash: $(RESULTS)/4_cts.odb FORCE
	$(call hash_stamp,$(ROUTE_INPUTS))
$(STAMPS)/gds.hash: $(RESULTS)/6_1_fill.odb FORCE
	$(call hash_stamp,$(GDS_INPUTS))

# Scan stitching, clock tree, padding and repair
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc &: $(STAMPS)/cts.hash
	$(ORFS) do-4_1_cts do-4_cts
	touch $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc

# Global and detailed routing, antennas and filler cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc &: $(STAMPS)/route.hash
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc

# ECO on the routed database
include flow/eco.mk

# Final database, reports and stream
gds: $(RESULTS)/6_final.gds
# The stream merges the kit's SRAM layout into the macros' places
$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds &: $(STAMPS)/gds.hash
	$(ORFS) ADDITIONAL_GDS=$(KIT_SRAM)/gds/$(SRAM).gds do-6_final.sdc do-6_report do-gds
	touch $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
.PHONY: cts route gds

# Clock, hold-buffer and utilization targets that sign-off does not measure.
# CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST take extracted parasitics; without them
# the parasitics are estimated from CLOCK_PARASITICS (placement or global_routing).
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
CLOCK_PARASITICS ?= placement
CLOCK_THREADS ?= 2
SKEW_SCHEDULE ?= flow/skew_schedule.csv
CLOCK_CHECK := BODKIN_ROOT=$(CURDIR) VIEWS=$(abspath $(VIEWS)) CLOCK_ODB=$(abspath $(CLOCK_ODB)) \
	PARASITICS=$(CLOCK_PARASITICS) SKEW_SCHEDULE=$(abspath $(SKEW_SCHEDULE))
CLOCK_RUN := $(OPENROAD) -no_init -exit -threads $(CLOCK_THREADS)
check-clocks:
	@status=0; \
	$(CLOCK_CHECK) CORNER=ss_100C_1v60 SPEF=$(CLOCK_SPEF_SLOW) $(CLOCK_RUN) signoff/scripts/clock_skew.tcl || status=1; \
	$(CLOCK_CHECK) CORNER=ff_n40C_1v95 SPEF=$(CLOCK_SPEF_FAST) $(CLOCK_RUN) signoff/scripts/clock_skew.tcl || status=1; \
	$(CLOCK_CHECK) $(CLOCK_RUN) signoff/scripts/hold_area.tcl || status=1; \
	UTILIZATION_ODB=$(abspath $(FLOORPLAN_ODB)) UTILIZATION_TARGET=46 $(CLOCK_RUN) signoff/scripts/utilization.tcl || status=1; \
	UTILIZATION_ODB=$(abspath $(CLOCK_ODB)) $(CLOCK_RUN) signoff/scripts/utilization.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "check-clocks: FAIL"; else echo "check-clocks: PASS"; fi; \
	exit $$status
.PHONY: check-clocks

# Full rebuild to GDS, the sign-off command in both modes, and the project's own checks.
# Every step runs, and the target fails when any of them failed. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv from this run.
signoff: gds
	@status=0; \
	$(SIGNOFF) run signoff/bodkin_xpic.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	tests/fourstate/run.sh || status=1; \
	BUILD=build/reset_domains tests/reset_domains/run.sh || status=1; \
	tests/scan_shift/run.sh $(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-clocks CLOCK_ODB=$(RESULTS)/6_final.odb \
		CLOCK_SPEF_SLOW=$(CURDIR)/build/signoff/bodkin_xpic/parasitics/ss_100C_1v60.spef \
		CLOCK_SPEF_FAST=$(CURDIR)/build/signoff/bodkin_xpic/parasitics/ff_n40C_1v95.spef || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; else echo "signoff: PASS"; fi; \
	exit $$status
.PHONY: signoff

# Hand-off views for chip integration
-include flow/handoff.mk

# Layout picture for the README, from the final database as it stands
PICTURE_ODB ?= $(RESULTS)/6_final.odb
picture:
	@test -s $(PICTURE_ODB) || { echo "picture: $(PICTURE_ODB) is missing"; exit 1; }
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=build/routed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init -exit scripts/layout_picture.tcl
	convert build/routed.png -resize 640x -colors 64 PNG8:runs/routed.png
.PHONY: picture
