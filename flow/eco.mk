# Bodkin-XPIC ECO stage

ECO_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk flow/backend.mk flow/eco.mk \
	flow/eco.tcl flow/sram_pins.tcl flow/scan_ports.tcl flow/geometry.tcl

$(STAMPS)/eco.hash: $(RESULTS)/5_route.odb FORCE
	$(call hash_stamp,$(ECO_INPUTS))

# Repair, port buffers, antennas, rerouting and filler cells on the routed database
eco: $(RESULTS)/6_1_fill.odb
$(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc &: $(STAMPS)/eco.hash
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_1_eco
	touch $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc
.PHONY: eco
