# Fulmar-EM build: ORFS synthesis, then each level's own OpenROAD stages.
# A stage is redone only when the hash of its inputs changes (build/LEVEL/*.md5).

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
THREADS := 4
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON := python3

LEVELS := fulmar_shard fulmar_em

# stages after synthesis, in order; stage S of level L runs flow/L/S.tcl
STAGES_fulmar_shard := floorplan scan pdn place detail cts stitch
STAGES_fulmar_em := floorplan scan pdn place detail cts stitch

.PHONY: all
all: $(foreach level,$(LEVELS),synth-$(level) $(if $(STAGES_$(level)),$(lastword $(STAGES_$(level)))-$(level)))

FORCE:

# sources of a level
rtl = $(shell $(PYTHON) flow/common/design_files.py designs/$(1).json)
sdc = $(wildcard constraints/$(1).*.sdc)

# synthesis
# Worst-case libraries; DFFHQx4 has no scan twin, and SLVT waits for the critical paths after placement.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
SYNTH_SETTINGS := CORNER=WC NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs $(SYNTH_SETTINGS)
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

define synthesis
$(BUILD)/$(1)/1_synth.md5: FORCE
	@flow/common/stamp.sh $$@ '$(SYNTH_SETTINGS)' flow/common/synth.tcl flow/$(1)/config.mk $(call rtl,$(1)) $(call sdc,$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/1_synth.md5
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(BUILD)/$(1)/logs
	$(call orfs,$(1)) $(call orfs_results,$(1))/1_2_yosys.v > $(BUILD)/$(1)/logs/1_synth.log 2>&1
	cp $(call orfs_results,$(1))/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt

# The netlist is rewritten only with a new stamp, so its date stands for its content here.
$(BUILD)/$(1)/1_synth.odb: $(BUILD)/$(1)/synth.v
	$(call orfs,$(1)) synth >> $(BUILD)/$(1)/logs/1_synth.log 2>&1
	cp $(call orfs_results,$(1))/1_synth.odb $$@

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# files that a stage reads besides its own script: the level's shared files
# and whatever the script sources from other folders
helpers = $(filter-out $(addprefix flow/$(1)/,$(addsuffix .tcl,$(STAGES_$(1)))),$(wildcard flow/$(1)/*.tcl))
sourced = $(shell sed -n 's/^source \(flow\/[^ ]*\|scripts\/[^ ]*\).*/\1/p' flow/$(1)/$(2).tcl)

# OpenROAD stages: level, number, stage, previous database's name
define stage
$(BUILD)/$(1)/$(2)_$(3).md5: $(BUILD)/$(1)/$(4:.odb=.md5) FORCE
	@flow/common/stamp.sh $$@ 'threads=$(THREADS)' $$< \
	  $(sort flow/common/libraries.tcl $(call helpers,$(1)) $(call sourced,$(1),$(3))) flow/$(1)/$(3).tcl $(call sdc,$(1))

$(BUILD)/$(1)/$(2)_$(3).odb: $(BUILD)/$(1)/$(2)_$(3).md5 | $(BUILD)/$(1)/$(4)
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	FLOW_LEVEL=$(1) FLOW_INPUT=$(BUILD)/$(1)/$(4) FLOW_OUTPUT=$$@ FLOW_REPORTS=$(BUILD)/$(1)/reports \
	  $(OPENROAD) flow/$(1)/$(3).tcl > $(BUILD)/$(1)/logs/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2)_$(3).log; exit 1; }

.PHONY: $(3)-$(1)
$(3)-$(1): $(BUILD)/$(1)/$(2)_$(3).odb
endef
stage_name = $(word $(2),$(STAGES_$(1)))
stage_file = $(if $(filter 1,$(2)),1_synth.odb,$(2)_$(call stage_name,$(1),$(shell expr $(2) - 1)).odb)
$(foreach level,$(LEVELS),$(foreach n,$(shell seq 1 $(words $(STAGES_$(level)))),\
  $(eval $(call stage,$(level),$(shell expr $(n) + 1),$(call stage_name,$(level),$(n)),$(call stage_file,$(level),$(n))))))

# Partition views for the top: the abstract and one timing model per corner,
# each corner in a session of its own, from the partition's last database
SHARD_SOURCE := $(BUILD)/fulmar_shard/$(shell expr $(words $(STAGES_fulmar_shard)) + 1)_$(lastword $(STAGES_fulmar_shard)).odb
SHARD_VIEWS := $(addprefix $(BUILD)/fulmar_shard/views/fulmar_shard,.lef _slow.lib _fast.lib _typical.lib)

$(BUILD)/fulmar_shard/views.md5: $(SHARD_SOURCE:.odb=.md5) FORCE
	@flow/common/stamp.sh $@ 'threads=$(THREADS)' $< flow/common/views.tcl $(call sdc,fulmar_shard)

$(SHARD_VIEWS) &: $(BUILD)/fulmar_shard/views.md5 | $(SHARD_SOURCE)
	mkdir -p $(BUILD)/fulmar_shard/views $(BUILD)/fulmar_shard/logs
	for corner in slow fast typical; do \
	  FLOW_LEVEL=fulmar_shard FLOW_INPUT=$(SHARD_SOURCE) FLOW_OUTPUT=$(BUILD)/fulmar_shard/views FLOW_CORNER=$$corner \
	    $(OPENROAD) flow/common/views.tcl > $(BUILD)/fulmar_shard/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/fulmar_shard/logs/views_$$corner.log; exit 1; }; \
	done

.PHONY: views-fulmar_shard
views-fulmar_shard: $(SHARD_VIEWS)

# The top's database and floorplan read the partitions by their abstract.
$(BUILD)/fulmar_em/1_synth.odb $(BUILD)/fulmar_em/2_floorplan.odb: $(SHARD_VIEWS)

# checks on the partition's placed database
SHARD_PLACED := $(BUILD)/fulmar_shard/6_detail.odb

.PHONY: check-floorplan-fulmar_shard vt-share-fulmar_shard early-fulmar_shard early-fulmar_em
check-floorplan-fulmar_shard: $(SHARD_PLACED)
	$(OPENROAD) -db $(SHARD_PLACED) scripts/check_floorplan.tcl

vt-share-fulmar_shard: $(SHARD_PLACED)
	$(OPENROAD) -db $(SHARD_PLACED) scripts/vt_share.tcl

early-fulmar_shard: $(SHARD_PLACED)
	signoff run signoff/fulmar_shard.toml --early $(SHARD_PLACED) -j $(THREADS)

early-fulmar_em: $(BUILD)/fulmar_em/synth.v
	signoff run signoff/fulmar_em.toml --early $(BUILD)/fulmar_em/synth.v -j $(THREADS)

# CI: the partition through global placement, held to its constraints and
# floorplan, and both levels' constraints held to the limits
SHARD_GLOBAL := $(BUILD)/fulmar_shard/5_place.odb

.PHONY: ci-flow ci-early
ci-flow: $(SHARD_GLOBAL)
	$(OPENROAD) -db $< scripts/check_floorplan.tcl
	for mode in func shift; do \
	  FLOW_INPUT=$< FLOW_LEVEL=fulmar_shard FLOW_MODE=$$mode $(OPENROAD) flow/common/check_setup.tcl; \
	done

ci-early: $(SHARD_GLOBAL) $(BUILD)/fulmar_em/synth.v
	signoff run signoff/fulmar_shard.toml --early $(SHARD_GLOBAL) -j $(THREADS)
	signoff run signoff/fulmar_em.toml --early $(BUILD)/fulmar_em/synth.v -j $(THREADS)

# function checks of each level: lock, design, bench and mutants
.PHONY: ci
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_function_$* -j $(THREADS)

# Four-state reset simulation in Icarus. Plain Icarus rejects some of the
# RTL's constructs, so Yosys elaborates it first.
.PHONY: four-state
four-state:
	FRONT_END=slang OUT_DIR=$(BUILD)/four_state sh tb/four_state/run.sh

# Scan shift simulation of the stitched partition netlist
.PHONY: scan-sim-fulmar_shard
scan-sim-fulmar_shard: $(BUILD)/fulmar_shard/7_stitch.odb
	OUT_DIR=$(BUILD)/scan_sim bash scripts/scan_shift_sim.sh

# the README's test command
ci:
	$(MAKE) --no-print-directory -j 3 ci-function-fulmar_shard ci-function-fulmar_em ci-flow
	$(MAKE) --no-print-directory ci-early four-state

# layout pictures, drawn from a level's last database
PICTURE_fulmar_shard := $(SHARD_PLACED)
PICTURE_LEFS_fulmar_em := $(BUILD)/fulmar_shard/views/fulmar_shard.lef
picture-%:
	mkdir -p $(BUILD)/pictures
	PICTURE_DB=$(or $(PICTURE_$*),$(BUILD)/$*/$(shell expr $(words $(STAGES_$*)) + 1)_$(lastword $(STAGES_$*)).odb) \
	  PICTURE_DEF=$(BUILD)/pictures/$*.def $(OPENROAD) scripts/write_def.tcl > $(BUILD)/pictures/$*.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd input=$(BUILD)/pictures/$*.def -rd output=$(BUILD)/pictures/$*.png \
	  -rd lefs=$(PICTURE_LEFS_$*) -rd width=700 >> $(BUILD)/pictures/$*.log 2>&1

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
