# Hand-off views of both levels for chip integration: GDS, abstract, netlist,
# constraints, and a timing model and parasitics at each corner.
#
# The ECO build is handed off by the same rules from its own databases and the
# updated kit: make handoff HANDOFF_BUILD=build/eco HANDOFF_KIT=build/kit_update

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
PYTHON ?= python3
.DELETE_ON_ERROR:

# source databases, output folder and kit
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_KIT ?= $(PLATFORM_DIR)
HANDOFF_LIBS ?= $(HANDOFF_KIT)/lib/NLDM
HANDOFF_RCX ?= $(HANDOFF_KIT)/rcx_patterns.rules
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_LEVELS := fulmar_shard fulmar_em

handoff_views = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .lef .v .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _$(corner).latency))
handoff_log = $(HANDOFF_OUT)/logs/$(1)_$(or $(3),$(2)).log
handoff_session = LEVEL=$(1) DB=$(HANDOFF_BUILD)/$(1)/final.odb CORNER=$(2) OUT=$(HANDOFF_OUT)/$(1) \
  $(if $(3),MODE=$(3) SDC_OUT=$(HANDOFF_OUT)/$(1)/$(1).$(3).sdc) \
  FLOW_HOME=$(FLOW_HOME) KIT_LIBS=$(HANDOFF_LIBS) KIT_RCX=$(HANDOFF_RCX) THREADS=$(HANDOFF_THREADS) \
  PARTITION_VIEWS=$(HANDOFF_OUT)/fulmar_shard \
  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl \
  > $(call handoff_log,$(1),$(2),$(3)) 2>&1 || { tail -20 $(call handoff_log,$(1),$(2),$(3)); exit 1; }

# The top is timed with the partition's model at each corner, from the
# partition's own hand-off.
HANDOFF_INPUTS_fulmar_em = $(HANDOFF_OUT)/fulmar_shard/fulmar_shard_%.lib

define handoff_level
$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_BUILD)/$(1)/final.gds
	mkdir -p $(HANDOFF_OUT)/$(1)
	cp $$< $$@

# abstract and netlist, in a session without a corner
$(addprefix $(HANDOFF_OUT)/$(1)/$(1),.lef .v) &: $(HANDOFF_BUILD)/$(1)/final.odb scripts/handoff_views.tcl
	mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/logs
	$(call handoff_session,$(1),none)

# Each mode's constraints with their reference registers written in, found in
# a session of the mode's own on the slow corner's libraries and parasitics.
$(HANDOFF_OUT)/$(1)/$(1).%.sdc: $(HANDOFF_BUILD)/$(1)/final.odb scripts/handoff_views.tcl constraints/$(1).%.sdc \
    $(HANDOFF_OUT)/$(1)/$(1)_slow.spef $(subst %,slow,$(HANDOFF_INPUTS_$(1)))
	mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/logs
	$(call handoff_session,$(1),slow,$$*)

# One session a corner: with several corners loaded, every model gets the
# slow corner's clock to output, which hides hold misses at the level above.
$(HANDOFF_OUT)/$(1)/$(1)_%.lib $(HANDOFF_OUT)/$(1)/$(1)_%.spef $(HANDOFF_OUT)/$(1)/$(1)_%.latency: \
    $(HANDOFF_BUILD)/$(1)/final.odb scripts/handoff_views.tcl constraints/$(1).func.sdc $(HANDOFF_RCX) $(HANDOFF_INPUTS_$(1))
	mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/logs
	$(call handoff_session,$(1),$$*)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Each level's rule is written out, as make skips pattern rules for phony targets.
.PHONY: handoff handoff-fulmar_shard handoff-fulmar_em
handoff-fulmar_shard: $(call handoff_views,fulmar_shard)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_OUT) fulmar_shard

# the top's netlist instantiates the partition, whose views go beside it
handoff-fulmar_em: $(call handoff_views,fulmar_em) $(call handoff_views,fulmar_shard)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_OUT) fulmar_shard fulmar_em

handoff: handoff-fulmar_em

# The figures of the integration notes' section "Port budgets and their
# reference" on one build's hand-off: each level's reference registers
# against the mean at each corner, and the worst slack at SS of each mode
# under the repository's constraints and under the hand-off's. One session
# each, by scripts/handoff_figures.tcl; the figures go to
# $(HANDOFF_OUT)/figures.txt and the sessions' logs beside the views' logs.
handoff_figure = LEVEL=$(1) DB=$(HANDOFF_BUILD)/$(1)/final.odb OUT=$(HANDOFF_OUT)/$(1) CORNER=$(2) WHAT=$(3) $(if $(4),SDC=$(4)) \
  FLOW_HOME=$(FLOW_HOME) KIT_LIBS=$(HANDOFF_LIBS) PARTITION_VIEWS=$(HANDOFF_OUT)/fulmar_shard \
  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_figures.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }; \
  grep '^figure ' $(5) >> $(HANDOFF_OUT)/figures.part

.PHONY: handoff-figures
handoff-figures: handoff-fulmar_em
	rm -f $(HANDOFF_OUT)/figures.part
	set -e; for level in $(HANDOFF_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_figure,$$level,$$corner,offsets,,$(HANDOFF_OUT)/logs/figures_$${level}_$$corner.log); \
	  done; \
	  for mode in func shift; do \
	    $(call handoff_figure,$$level,slow,slack,constraints/$$level.$$mode.sdc,$(HANDOFF_OUT)/logs/figures_$${level}_$${mode}_repository.log); \
	    $(call handoff_figure,$$level,slow,slack,$(HANDOFF_OUT)/$$level/$$level.$$mode.sdc,$(HANDOFF_OUT)/logs/figures_$${level}_$${mode}_handoff.log); \
	  done; \
	done
	mv $(HANDOFF_OUT)/figures.part $(HANDOFF_OUT)/figures.txt
	cat $(HANDOFF_OUT)/figures.txt
