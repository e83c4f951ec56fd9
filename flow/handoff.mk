# Bodkin-XPIC hand-off views

# The views are made from the final database and from the parasitics that
# sign-off extracted from it, as they stand. make never runs the flow or
# sign-off for them, so run make signoff first.
HANDOFF ?= build/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_PARASITICS ?= build/signoff/bodkin_xpic/parasitics
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift

HANDOFF_STEM := $(HANDOFF)/bodkin_xpic
HANDOFF_STAMP := $(HANDOFF).hash
HANDOFF_SIGNOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_PARASITICS)/%.spef)
HANDOFF_INPUTS := $(HANDOFF_ODB) $(HANDOFF_GDS) flow/handoff.mk $(sort $(wildcard flow/handoff/*.tcl)) \
	constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl $(VIEW_OUTPUTS)
HANDOFF_PHYSICAL := $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM).pwr.v
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_STEM)_%.spef)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_STEM)_$(mode)_%.lib))
HANDOFF_VIEWS := $(HANDOFF_STEM).gds $(HANDOFF_PHYSICAL) $(HANDOFF_SPEFS) \
	$(HANDOFF_MODES:%=$(HANDOFF_STEM).%.sdc) $(HANDOFF_MODELS)
HANDOFF_RUN := BODKIN_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEWS=$(abspath $(VIEWS)) \
	HANDOFF=$(abspath $(HANDOFF)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	$(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS)

# Remove views that an earlier version of this file wrote under other names
handoff: $(HANDOFF_VIEWS)
	@for file in $(filter-out $(HANDOFF_VIEWS),$(wildcard $(HANDOFF_STEM)*)); do \
		echo "handoff: removing $$file, which is no view of this version"; rm -f $$file; \
	done
	@echo "handoff: views in $(HANDOFF)"
.PHONY: handoff

# Check and hash the inputs
# Sign-off's parasitics must be newer than the database, or they belong to an
# earlier layout.
$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "handoff: input $$file is missing or empty"; exit 1; }; \
	done
	@for spef in $(HANDOFF_SIGNOFF_SPEFS); do \
		test -s $$spef || { echo "handoff: $$spef is missing, run the full sign-off (make signoff) on this database first"; exit 1; }; \
		test $$spef -nt $(HANDOFF_ODB) || { echo "handoff: $$spef is older than $(HANDOFF_ODB), run the full sign-off (make signoff) again"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)
	$(call hash_stamp,$(HANDOFF_INPUTS) $(HANDOFF_SIGNOFF_SPEFS))

# Stream
$(HANDOFF_STEM).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_GDS) $@
	@echo "handoff: $(notdir $@) $$(stat -c %s $@) bytes, copied from $(HANDOFF_GDS)"

# Abstract and netlists, each netlist read against the abstract
$(HANDOFF_PHYSICAL) &: $(HANDOFF_STAMP)
	$(HANDOFF_RUN) flow/handoff/physical.tcl || { rm -f $(HANDOFF_PHYSICAL); exit 1; }
	NETLIST=$(abspath $(HANDOFF_STEM).v) WITH_SUPPLIES=0 $(HANDOFF_RUN) flow/handoff/check_pins.tcl \
		|| { rm -f $(HANDOFF_PHYSICAL); exit 1; }
	NETLIST=$(abspath $(HANDOFF_STEM).pwr.v) WITH_SUPPLIES=1 $(HANDOFF_RUN) flow/handoff/check_pins.tcl \
		|| { rm -f $(HANDOFF_PHYSICAL); exit 1; }

# Parasitics by corner
# The platform's OpenRCX rules hold one corner. Sign-off extracts each corner
# with the kit's rules for it and its own via resistances, so the views take
# sign-off's files rather than a second extraction that would differ from them.
$(HANDOFF_SPEFS) &: $(HANDOFF_STAMP)
	@for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_STEM)_$$corner.spef || exit 1; \
	done
	$(HANDOFF_RUN) flow/handoff/check_parasitics.tcl || { rm -f $(HANDOFF_SPEFS); exit 1; }

# Constraints by mode, read back in a fresh session before they are kept
$(HANDOFF_STEM).%.sdc: $(HANDOFF_STAMP) $(HANDOFF_SPEFS) $(HANDOFF_STEM).v
	MODE=$* SDC_OUTPUT=$(abspath $@) $(HANDOFF_RUN) flow/handoff/constraints.tcl || { rm -f $@; exit 1; }
	SDC_FILE=$(abspath $@) $(HANDOFF_RUN) flow/handoff/check_sdc.tcl || { rm -f $@; exit 1; }

# Timing models, one mode and corner a session, each checked against the tree
define handoff_model
$(HANDOFF_STEM)_$(1)_%.lib: $(HANDOFF_STAMP) $(HANDOFF_STEM)_%.spef $(HANDOFF_STEM).$(1).sdc
	MODE=$(1) CORNER=$$* LIB_OUTPUT=$$(abspath $$@) $$(HANDOFF_RUN) flow/handoff/timing_model.tcl || { rm -f $$@; exit 1; }
	MODE=$(1) CORNER=$$* LIB_FILE=$$(abspath $$@) $$(HANDOFF_RUN) flow/handoff/check_timing_model.tcl || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model,$(mode))))
