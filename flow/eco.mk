# Bodkin-XPIC ECO stage

ECO_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk flow/backend.mk flow/eco.mk \
	flow/eco.tcl flow/clock_eco.tcl flow/clock_report.tcl flow/skew_schedule.tcl flow/skew_schedule.csv \
	flow/sram_pins.tcl flow/geometry.tcl flow/extract.tcl flow/eco_timing.tcl flow/eco_compare.py \
	signoff/scripts/clock_skew.tcl constraints/func.sdc constraints/shift.sdc
ECO_DIR := $(WORK)/eco
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl)
ECO_ATTEMPTS ?= 3
ECO_THREADS ?= 4
ECO_OPENROAD := $(OPENROAD) -no_init -exit -threads $(ECO_THREADS)

$(STAMPS)/eco.hash: $(RESULTS)/5_route.odb FORCE
	$(call hash_stamp,$(ECO_INPUTS))

# Extract a database at both corners: $(call eco_extract,ODB,PREFIX)
define eco_extract
	EXTRACT_ODB=$(1) EXTRACT_CORNER=slow EXTRACT_SPEF=$(2).slow.spef $(ECO_OPENROAD) flow/extract.tcl > $(2).slow.log 2>&1 & slow=$$!; \
	EXTRACT_ODB=$(1) EXTRACT_CORNER=fast EXTRACT_SPEF=$(2).fast.spef $(ECO_OPENROAD) flow/extract.tcl > $(2).fast.log 2>&1 & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	test $$status -eq 0 || { tail -5 $(2).slow.log $(2).fast.log; exit 1; }
endef

# Time both sign-off modes at both corners: $(call eco_timing,ODB,PREFIX,FOLDER)
define eco_timing
	status=0; \
	for mode in func shift; do \
		TIMING_ODB=$(1) TIMING_SPEF=$(2).slow.spef TIMING_CORNER=ss_100C_1v60 TIMING_MODE=$$mode BODKIN_ROOT=$(CURDIR) \
			TIMING_OUT=$(3)/$$mode.ss_100C_1v60.txt $(ECO_OPENROAD) flow/eco_timing.tcl > $(3).$$mode.ss.log 2>&1 & slow=$$!; \
		TIMING_ODB=$(1) TIMING_SPEF=$(2).fast.spef TIMING_CORNER=ff_n40C_1v95 TIMING_MODE=$$mode BODKIN_ROOT=$(CURDIR) \
			TIMING_OUT=$(3)/$$mode.ff_n40C_1v95.txt $(ECO_OPENROAD) flow/eco_timing.tcl > $(3).$$mode.ff.log 2>&1 & fast=$$!; \
		wait $$slow || status=1; wait $$fast || status=1; \
	done; \
	test $$status -eq 0 || { echo "eco: timing of $(1) failed, logs in $(3).*.log"; exit 1; }
endef

# One round on the database in $(1), written as $(2): clock ECO at the leaves,
# repair, routing of what changed and fill. A round that stops on a pin of a
# kept net (DRT-1231) lists that net, and the next attempt takes it off as well.
define eco_round
	rm -f $(RESULTS)/6_1_eco_unroute.txt $(RESULTS)/6_1_eco_retry
	@for attempt in $$(seq $(ECO_ATTEMPTS)); do \
		$(ECO_RUN) ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_SPEF_SLOW=$(3).slow.spef ECO_SPEF_FAST=$(3).fast.spef \
			ECO_FIGURES_BEFORE=$(ECO_DIR)/before RUN_LOG_NAME_STEM=6_1_eco_$(4) && exit 0; \
		test -e $(RESULTS)/6_1_eco_retry || exit 1; \
		echo "eco: attempt $$attempt stopped on pins of kept nets, which the next attempt unroutes"; \
	done; exit 1
endef

# Extract the routed database as sign-off does, run two rounds, each judged on
# its own extraction, and compare both sign-off modes before and after. The
# stage fails when a round cannot bring the clock sets inside their limits on
# its estimate, or when any WNS went down. The clock check of the result is
# printed, and make signoff judges it again on sign-off's parasitics.
eco: $(RESULTS)/6_1_fill.odb
$(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc &: $(STAMPS)/eco.hash
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/before $(ECO_DIR)/after
	$(call eco_extract,$(RESULTS)/5_route.odb,$(ECO_DIR)/round0)
	$(call eco_timing,$(RESULTS)/5_route.odb,$(ECO_DIR)/round0,$(ECO_DIR)/before)
	$(call eco_round,5_route.odb,6_1_eco_round1.odb,$(ECO_DIR)/round0,round1)
	$(call eco_extract,$(RESULTS)/6_1_eco_round1.odb,$(ECO_DIR)/round1)
	$(call eco_round,6_1_eco_round1.odb,6_1_eco_round2.odb,$(ECO_DIR)/round1,round2)
	$(call eco_extract,$(RESULTS)/6_1_eco_round2.odb,$(ECO_DIR)/round2)
	$(call eco_timing,$(RESULTS)/6_1_eco_round2.odb,$(ECO_DIR)/round2,$(ECO_DIR)/after)
	@python3 flow/eco_compare.py $(ECO_DIR)/before $(ECO_DIR)/after > $(ECO_DIR)/timing.rpt; status=$$?; \
		cat $(ECO_DIR)/timing.rpt; exit $$status
	@status=0; \
	$(CLOCK_CHECK) CLOCK_ODB=$(RESULTS)/6_1_eco_round2.odb CORNER=ss_100C_1v60 SPEF=$(ECO_DIR)/round2.slow.spef \
		$(ECO_OPENROAD) signoff/scripts/clock_skew.tcl > $(ECO_DIR)/clocks_ss.rpt 2>&1 || status=1; \
	$(CLOCK_CHECK) CLOCK_ODB=$(RESULTS)/6_1_eco_round2.odb CORNER=ff_n40C_1v95 SPEF=$(ECO_DIR)/round2.fast.spef \
		$(ECO_OPENROAD) signoff/scripts/clock_skew.tcl > $(ECO_DIR)/clocks_ff.rpt 2>&1 || status=1; \
	grep -h "^FAIL\|^clock_skew" $(ECO_DIR)/clocks_ss.rpt $(ECO_DIR)/clocks_ff.rpt; \
	test $$status -eq 0 || echo "eco: the clock check fails on the result, which make check-clocks judges again at sign-off"
	cp $(RESULTS)/6_1_eco_round2.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
.PHONY: eco
