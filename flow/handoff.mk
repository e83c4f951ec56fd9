# Bodkin-XPIC hand-off views

# The views are made from the database as it stands, and make never runs the
# flow for them, so build it first with make gds. HANDOFF_ODB can name an
# earlier stage for a trial. The stream is then left out, and an unrouted
# database gets placement estimates in place of extracted parasitics.
HANDOFF ?= build/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(if $(filter $(RESULTS)/6_final.odb,$(abspath $(HANDOFF_ODB))),$(RESULTS)/6_final.gds)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

HANDOFF_STEM := $(HANDOFF)/bodkin_xpic
HANDOFF_STAMP := $(HANDOFF).hash
HANDOFF_INPUTS := $(HANDOFF_ODB) $(HANDOFF_GDS) flow/handoff.mk $(sort $(wildcard flow/handoff/*.tcl)) \
	constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl $(VIEW_OUTPUTS)
HANDOFF_PHYSICAL := $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM).pwr.v $(HANDOFF_STEM).spef
HANDOFF_VIEWS := $(if $(HANDOFF_GDS),$(HANDOFF_STEM).gds) $(HANDOFF_PHYSICAL) \
	$(HANDOFF_STEM).func.sdc $(HANDOFF_STEM).shift.sdc $(HANDOFF_CORNERS:%=$(HANDOFF_STEM)_%.lib)
HANDOFF_RUN := BODKIN_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEWS=$(abspath $(VIEWS)) \
	HANDOFF=$(abspath $(HANDOFF)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	$(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS)

handoff: $(HANDOFF_VIEWS)
	$(if $(HANDOFF_GDS),,@echo "handoff: no GDS, $(HANDOFF_ODB) is not the final database")
	@echo "handoff: views in $(HANDOFF)"
.PHONY: handoff

# Check and hash the inputs
$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "handoff: input $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)
	$(call hash_stamp,$(HANDOFF_INPUTS))

# Stream
$(HANDOFF_STEM).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_GDS) $@
	@echo "handoff: $(notdir $@) $$(stat -c %s $@) bytes, copied from $(HANDOFF_GDS)"

# Abstract, netlists and parasitics
$(HANDOFF_PHYSICAL) &: $(HANDOFF_STAMP)
	$(HANDOFF_RUN) flow/handoff/physical.tcl || { rm -f $(HANDOFF_PHYSICAL); exit 1; }

# Constraints by mode, read back in a fresh session before they are kept
$(HANDOFF_STEM).%.sdc: $(HANDOFF_STAMP) $(HANDOFF_STEM).spef $(HANDOFF_STEM).v
	MODE=$* SDC_OUTPUT=$(abspath $@) $(HANDOFF_RUN) flow/handoff/constraints.tcl || { rm -f $@; exit 1; }
	SDC_FILE=$(abspath $@) $(HANDOFF_RUN) flow/handoff/check_sdc.tcl || { rm -f $@; exit 1; }

# Timing models, one corner a session
$(HANDOFF_STEM)_%.lib: $(HANDOFF_STAMP) $(HANDOFF_STEM).spef $(HANDOFF_STEM).func.sdc
	CORNER=$* LIB_OUTPUT=$(abspath $@) $(HANDOFF_RUN) flow/handoff/timing_model.tcl || { rm -f $@; exit 1; }
