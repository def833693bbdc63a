# Fulmar-EM build: ORFS synthesis, then each level's own OpenROAD stages.
# A stage is redone only when the hash of its inputs changes (build/LEVEL/*.md5).

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
# Thread counts are pinned for each stage: the placer's, resizer's and
# router's results follow the count, so a stage's count is part of its stamp
# and no command-line THREADS changes it. THREADS serves the checks only.
THREADS := 4
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
THREADS_synth := 4
THREADS_views := 4
THREADS_floorplan := 4
THREADS_scan := 4
THREADS_pdn := 4
THREADS_place := 4
THREADS_detail := 4
THREADS_cts := 4
THREADS_stitch := 4
THREADS_groute := 4
# Detailed routing takes most of a level's run time. The top's gets 12 of
# the 15 cores, and the rest serve checks beside it.
THREADS_droute := 8
THREADS_eco := 8
THREADS_finish := 4
THREADS_fulmar_em_droute := 12
THREADS_fulmar_em_eco := 12
threads = $(or $(THREADS_$(2)_$(1)),$(THREADS_$(1)),$(error no thread count for stage $(1)))
PYTHON := python3

LEVELS := fulmar_shard fulmar_em

# stages after synthesis, in order; stage S of level L runs flow/L/S.tcl
STAGES_fulmar_shard := floorplan scan pdn place detail cts stitch groute droute eco finish
STAGES_fulmar_em := floorplan scan pdn place detail cts stitch groute droute eco finish

.PHONY: all
all: $(foreach level,$(LEVELS),synth-$(level) $(if $(STAGES_$(level)),$(lastword $(STAGES_$(level)))-$(level)))

FORCE:

# sources of a level
rtl = $(shell $(PYTHON) flow/common/design_files.py designs/$(1).json)
sdc = $(wildcard constraints/$(1).*.sdc)
# Synthesis and the OpenROAD stages read the functional constraints only, so
# only those count in their hashes; the shift mode's SDC is sign-off's.
flow_sdc = constraints/$(1).func.sdc

# The partition's views, which the top reads: its abstract in the synthesized
# database, and every view in its own stages, by content
SHARD_SOURCE := $(BUILD)/fulmar_shard/$(shell expr $(words $(STAGES_fulmar_shard)) + 1)_$(lastword $(STAGES_fulmar_shard)).odb
SHARD_VIEWS := $(addprefix $(BUILD)/fulmar_shard/views/fulmar_shard,.lef .v .func.sdc .shift.sdc _slow.lib _fast.lib _typical.lib _slow.spef _fast.spef _typical.spef \
  _slow.latency _fast.latency _typical.latency)
SYNTH_INPUTS_fulmar_em := $(BUILD)/fulmar_shard/views/fulmar_shard.lef

# synthesis
# Worst-case libraries; DFFHQx4 has no scan twin, and SLVT waits for the critical paths after placement.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
SYNTH_SETTINGS := CORNER=WC NUM_CORES=$(THREADS_synth) DONT_USE_CELLS="$(DONT_USE)"
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs $(SYNTH_SETTINGS)
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

define synthesis
$(BUILD)/$(1)/1_synth.md5: FORCE
	@flow/common/stamp.sh $$@ '$(SYNTH_SETTINGS)' flow/common/synth.tcl flow/$(1)/config.mk $(call rtl,$(1)) $(call flow_sdc,$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/1_synth.md5
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(BUILD)/$(1)/logs
	$(call orfs,$(1)) $(call orfs_results,$(1))/1_2_yosys.v > $(BUILD)/$(1)/logs/1_synth.log 2>&1
	cp $(call orfs_results,$(1))/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt

# The netlist is rewritten only with a new stamp, so its date stands for its
# content here. The database reads the abstracts of the level's blocks too:
# a rewritten abstract redoes it, and the next stage hashes its content.
$(BUILD)/$(1)/1_synth.odb: $(BUILD)/$(1)/synth.v $(SYNTH_INPUTS_$(1))
	mkdir -p $(BUILD)/$(1)/logs
	$(call orfs,$(1)) synth >> $(BUILD)/$(1)/logs/1_synth.log 2>&1
	cp $(call orfs_results,$(1))/1_synth.odb $$@

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# files that a stage reads besides its own script and the previous stage's
# database: the level's shared files
helpers = $(filter-out $(addprefix flow/$(1)/,$(addsuffix .tcl,$(STAGES_$(1)))),$(wildcard flow/$(1)/*.tcl))
# and whatever the script sources from other folders. The reports come
# after the database is written, so report.tcl and the check scripts it and
# the global-route stage source are not inputs: a change to them redoes no
# stage.
sourced = $(filter-out flow/common/report.tcl,$(shell sed -n 's/^source \(flow\/[^ ]*\).*/\1/p' flow/$(1)/$(2).tcl))

# The top's stages read the partition's views as well.
STAGE_INPUTS_fulmar_em := $(SHARD_VIEWS)

# OpenROAD stages: level, number, stage, previous database's name
define stage
# A stage's stamp hashes the previous stage's database itself, so a stage
# that is redone with the same result redoes none after it.
$(BUILD)/$(1)/$(2)_$(3).md5: $(BUILD)/$(1)/$(4) $(STAGE_INPUTS_$(1)) FORCE
	@flow/common/stamp.sh $$@ 'threads=$(call threads,$(3),$(1))' $(BUILD)/$(1)/$(4) $(STAGE_INPUTS_$(1)) \
	  $(sort flow/common/libraries.tcl $(call helpers,$(1)) $(call sourced,$(1),$(3))) flow/$(1)/$(3).tcl $(call flow_sdc,$(1))

$(BUILD)/$(1)/$(2)_$(3).odb: $(BUILD)/$(1)/$(2)_$(3).md5
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	FLOW_LEVEL=$(1) FLOW_INPUT=$(BUILD)/$(1)/$(4) FLOW_OUTPUT=$$@ FLOW_REPORTS=$(BUILD)/$(1)/reports \
	  openroad -no_init -no_splash -threads $(call threads,$(3),$(1)) -exit flow/$(1)/$(3).tcl > $(BUILD)/$(1)/logs/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2)_$(3).log; exit 1; }

.PHONY: $(3)-$(1)
$(3)-$(1): $(BUILD)/$(1)/$(2)_$(3).odb
endef
stage_name = $(word $(2),$(STAGES_$(1)))
stage_file = $(if $(filter 1,$(2)),1_synth.odb,$(2)_$(call stage_name,$(1),$(shell expr $(2) - 1)).odb)
$(foreach level,$(LEVELS),$(foreach n,$(shell seq 1 $(words $(STAGES_$(level)))),\
  $(eval $(call stage,$(level),$(shell expr $(n) + 1),$(call stage_name,$(level),$(n)),$(call stage_file,$(level),$(n))))))

# Final database, DEF and GDS of each level, from its last stage. The GDS
# merges the kit's cell layouts (and at the top the partition's GDS) into the
# DEF; the memories have no layout of their own.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
last_stage = $(BUILD)/$(1)/$(shell expr $(words $(STAGES_$(1))) + 1)_$(lastword $(STAGES_$(1)))
LEFS_common := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_common := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_fulmar_em := $(BUILD)/fulmar_shard/views/fulmar_shard.lef
GDS_fulmar_em := $(BUILD)/fulmar_shard/final.gds

define final
$(BUILD)/$(1)/final.odb: $(call last_stage,$(1)).odb
	cp $$< $$@

$(BUILD)/$(1)/final.gds: $(call last_stage,$(1)).odb $(GDS_$(1))
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --lef-files $(LEFS_common) $(LEFS_$(1)) --reference-dir $(BUILD)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(call last_stage,$(1)).def \
	  -rd in_files="$(GDS_common) $(GDS_$(1))" -rd seal_file="" -rd out_file=$(BUILD)/$(1)/final_part.gds \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	mv $(BUILD)/$(1)/final_part.gds $$@

.PHONY: final-$(1)
final-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call final,$(level))))

# Partition views for the top: the abstract and one timing model per corner,
# each corner in a session of its own, from the partition's last database
$(BUILD)/fulmar_shard/views.md5: $(SHARD_SOURCE) FORCE
	@flow/common/stamp.sh $@ 'threads=$(THREADS_views)' $< flow/common/views.tcl $(call sdc,fulmar_shard)

$(SHARD_VIEWS) &: $(BUILD)/fulmar_shard/views.md5
	mkdir -p $(BUILD)/fulmar_shard/views $(BUILD)/fulmar_shard/logs
	for corner in slow fast typical; do \
	  FLOW_LEVEL=fulmar_shard FLOW_INPUT=$(SHARD_SOURCE) FLOW_OUTPUT=$(BUILD)/fulmar_shard/views FLOW_CORNER=$$corner \
	    openroad -no_init -no_splash -threads $(THREADS_views) -exit flow/common/views.tcl > $(BUILD)/fulmar_shard/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/fulmar_shard/logs/views_$$corner.log; exit 1; }; \
	done
	# the SDC copies keep their sources' dates
	touch $(SHARD_VIEWS)

.PHONY: views-fulmar_shard
views-fulmar_shard: $(SHARD_VIEWS)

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
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function_$* -j $(THREADS)

# Four-state reset simulation in Icarus. Plain Icarus rejects some of the
# RTL's constructs, so Yosys elaborates it first.
.PHONY: four-state
four-state:
	FRONT_END=slang OUT_DIR=$(BUILD)/four_state sh tb/four_state/run.sh

# The same check on each level's final netlist in plain Icarus, with the kit's
# cell models. The finish stage writes the netlists, so they follow the final
# databases by order only.
.PHONY: four-state-gates-fulmar_shard four-state-gates-fulmar_em
$(BUILD)/fulmar_shard/12_finish.v: | $(BUILD)/fulmar_shard/final.odb ;
$(BUILD)/fulmar_em/12_finish.v: | $(BUILD)/fulmar_em/final.odb ;

four-state-gates-fulmar_shard: $(BUILD)/fulmar_shard/12_finish.v | $(BUILD)/fulmar_shard/final.odb
	OUT_DIR=$(BUILD)/four_state_gates SHARD_NETLIST=$< bash tb/four_state/run_gates.sh fulmar_shard

four-state-gates-fulmar_em: $(BUILD)/fulmar_em/12_finish.v $(BUILD)/fulmar_shard/12_finish.v | $(BUILD)/fulmar_em/final.odb
	OUT_DIR=$(BUILD)/four_state_gates TOP_NETLIST=$< SHARD_NETLIST=$(word 2,$^) bash tb/four_state/run_gates.sh fulmar_em

# Scan shift simulation of each level's final netlist, with the chain order
# that its stitch stage reported
.PHONY: scan-sim-fulmar_shard scan-sim-fulmar_em
scan_sim = OUT_DIR=$(BUILD)/scan_sim SHARD_DB=$(BUILD)/fulmar_shard/final.odb \
  SHARD_CHAINS=$(BUILD)/fulmar_shard/reports/8_stitch_chains.rpt TOP_DB=$(BUILD)/fulmar_em/final.odb \
  TOP_CHAINS=$(BUILD)/fulmar_em/reports/8_stitch_chains.rpt bash scripts/scan_shift_sim.sh
scan-sim-fulmar_shard: $(BUILD)/fulmar_shard/final.odb
	$(scan_sim) fulmar_shard

scan-sim-fulmar_em: $(BUILD)/fulmar_shard/final.odb $(BUILD)/fulmar_em/final.odb
	$(scan_sim) fulmar_em

# the README's test command
ci:
	$(MAKE) --no-print-directory -j 3 ci-function-fulmar_shard ci-function-fulmar_em ci-flow
	$(MAKE) --no-print-directory ci-early four-state

# Sign-off of both levels from their final databases, the partition first,
# since the top's check of levels reads the partition's run. The project's
# own checks follow. Every step runs; the target fails if any of them did.
OWN_CHECKS := check-floorplan-fulmar_shard check-floorplan-fulmar_em vt-share-final-fulmar_shard vt-share-final-fulmar_em \
  scan-sim-fulmar_shard scan-sim-fulmar_em four-state \
  four-state-gates-fulmar_shard four-state-gates-fulmar_em flat-timing

# Each level's rule is written out: make skips pattern rules for targets
# named .PHONY, and a pattern here left `make signoff-LEVEL` doing nothing.
.PHONY: signoff own-checks
# SIGNOFF_ARGS passes options to every full sign-off run: --record renews
# runs/signoff.csv from the same runs, --release applies the release bars.
SIGNOFF_ARGS ?=
define signoff_level
.PHONY: signoff-$(1)
signoff-$(1): final-$(1)
	signoff run signoff/$(1).toml -j 8 $(SIGNOFF_ARGS)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

# The partition's sign-off and its kit-update ECO run while the top is built
# on its views. The top's sign-off runs beside the top's ECO, and the own
# checks beside the partition's ECO sign-off, since flat timing reads both
# signed-off runs' parasitics. The top's ECO sign-off comes last of the
# checks, since its check of levels reads the partition's ECO run. The
# hand-off views of both builds close the run. No two jobs of one step hold
# the router at once, so the peak stays near one top router's 27 GB.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-fulmar_shard final-fulmar_em kit-eco-fulmar_shard || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-fulmar_em kit-eco-fulmar_em || status=1; \
	$(MAKE) --no-print-directory -k -j2 own-checks signoff-eco-fulmar_shard || status=1; \
	$(MAKE) --no-print-directory signoff-eco-fulmar_em || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(BUILD)/eco HANDOFF_KIT=$(KIT_UPDATE) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

vt-share-final-%: $(BUILD)/%/final.odb
	$(OPENROAD) -db $< scripts/vt_share.tcl

check-floorplan-fulmar_em: $(BUILD)/fulmar_em/final.odb
	$(OPENROAD) -db $< scripts/check_floorplan.tcl

# Flat timing of both levels' final netlists and parasitics from their
# sign-off runs, at every corner and in both modes
.PHONY: flat-timing
flat-timing:
	bash scripts/flat_timing.sh

# Global-route congestion picture of the top, from one routing pass with
# congestion allowed on its stitched database
congestion-picture-fulmar_em: $(BUILD)/fulmar_em/8_stitch.odb
	mkdir -p $(BUILD)/pictures
	FLOW_LEVEL=fulmar_em FLOW_INPUT=$< CONGESTION_MAP=$(BUILD)/pictures/fulmar_em_congestion.map \
	  $(OPENROAD) scripts/congestion_probe.tcl > $(BUILD)/pictures/fulmar_em_congestion.log 2>&1
	klayout -zz -r scripts/congestion_picture.py -rd input=$(BUILD)/pictures/fulmar_em_congestion.map \
	  -rd output=$(BUILD)/pictures/fulmar_em_congestion.png -rd caption=$(BUILD)/pictures/fulmar_em_congestion.txt -rd measure=worst

# layout pictures, drawn from a level's last database
PICTURE_fulmar_shard := $(BUILD)/fulmar_shard/final.odb
# klayout reads a LEF path from the DEF's folder: the path is absolute
PICTURE_LEFS_fulmar_em := $(abspath $(BUILD)/fulmar_shard/views/fulmar_shard.lef)
# the top's picture draws the partition's own cells into each copy
PICTURE_PARTS_fulmar_em := $(BUILD)/pictures/fulmar_shard.def
picture-fulmar_em: picture-fulmar_shard
picture-%:
	mkdir -p $(BUILD)/pictures
	PICTURE_DB=$(or $(PICTURE_$*),$(BUILD)/$*/$(shell expr $(words $(STAGES_$*)) + 1)_$(lastword $(STAGES_$*)).odb) \
	  PICTURE_DEF=$(BUILD)/pictures/$*.def $(OPENROAD) scripts/write_def.tcl > $(BUILD)/pictures/$*.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd input=$(BUILD)/pictures/$*.def -rd output=$(BUILD)/pictures/$*.png \
	  -rd lefs=$(PICTURE_LEFS_$*) -rd parts=$(PICTURE_PARTS_$*) -rd width=700 >> $(BUILD)/pictures/$*.log 2>&1

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Late kit update: the changed kit as a copy under build/, and each level's
# count of instances of the masters that it bans
KIT_UPDATE ?= $(BUILD)/kit_update
KIT_LIBS := $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_UPDATE)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(corner)_nldm_211120.lib.gz INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz OA_$(vt)_$(corner)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(corner)_nldm_220123.lib SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz)))
KIT_FILES := $(addprefix $(KIT_UPDATE)/,dont_use.txt setRC.tcl rcx_patterns.rules summary.txt) $(KIT_LIBS)

$(KIT_FILES) &: $(wildcard eco/make_kit.*)
	FLOW_HOME=$(FLOW_HOME) KIT_UPDATE=$(KIT_UPDATE) tclsh eco/make_kit.tcl

.PHONY: kit-update
kit-update: $(KIT_FILES)

define banned_level
.PHONY: banned-$(1)
banned-$(1): $(BUILD)/$(1)/final.odb $(KIT_UPDATE)/dont_use.txt
	BANNED_DB=$$< BANNED_LIST=$(KIT_UPDATE)/dont_use.txt openroad -exit -no_init -no_splash eco/count_banned.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call banned_level,$(level))))

# Hand-off views of both levels (mk/handoff.mk)
include mk/handoff.mk

# The late kit update's ECO build (mk/eco.mk), which reads the kit files above
include mk/eco.mk
