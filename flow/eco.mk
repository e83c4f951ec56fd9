# Bodkin-XPIC ECO stage

ECO_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk flow/backend.mk flow/eco.mk \
	flow/eco.tcl flow/sram_pins.tcl flow/geometry.tcl
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl)
ECO_ATTEMPTS ?= 3

$(STAMPS)/eco.hash: $(RESULTS)/5_route.odb FORCE
	$(call hash_stamp,$(ECO_INPUTS))

# Extract the routed database, then repair, route and fill on it. A round
# that stops on a pin of a kept net (DRT-1231) lists that net, and the next
# round takes it off as well.
eco: $(RESULTS)/6_1_fill.odb
$(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc &: $(STAMPS)/eco.hash
	rm -f $(RESULTS)/6_1_eco_unroute.txt $(RESULTS)/6_1_eco_retry
	$(ECO_RUN) ECO_STEP=parasitics RUN_LOG_NAME_STEM=6_1_eco_parasitics
	@for attempt in $$(seq $(ECO_ATTEMPTS)); do \
		$(ECO_RUN) RUN_LOG_NAME_STEM=6_1_eco && exit 0; \
		test -e $(RESULTS)/6_1_eco_retry || exit 1; \
		echo "eco: round $$attempt stopped on pins of kept nets, which the next round unroutes"; \
	done; exit 1
	touch $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc
.PHONY: eco
