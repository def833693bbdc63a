# Late kit update of both levels: each signed-off database repaired on the
# updated kit, with the GDS and the views of the result, the partition
# first, since the top is repaired on the partition's ECO views. Included at
# the end of the Makefile, whose kit files, layouts and functions it uses.

ECO_SHARD := $(BUILD)/eco/fulmar_shard
ECO_SHARD_START := $(BUILD)/fulmar_shard
ECO_THREADS := 3

# The router's result follows the thread count, so the count is stamped too.
ECO_SHARD_INPUTS := $(ECO_SHARD_START)/final.odb eco/kit_eco.tcl flow/common/keep_wires.tcl flow/fulmar_shard/settings.tcl \
  $(call flow_sdc,fulmar_shard) $(KIT_FILES)

$(ECO_SHARD)/eco.md5: $(ECO_SHARD_INPUTS) FORCE
	@flow/common/stamp.sh $@ 'threads=$(ECO_THREADS)' $(ECO_SHARD_INPUTS)

$(ECO_SHARD)/final.odb: $(ECO_SHARD)/eco.md5
	mkdir -p $(ECO_SHARD)/logs $(ECO_SHARD)/reports
	FLOW_LEVEL=fulmar_shard FLOW_INPUT=$(ECO_SHARD_START)/final.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO_SHARD)/reports \
	  KIT_UPDATE=$(KIT_UPDATE) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/kit_eco.tcl \
	  > $(ECO_SHARD)/logs/eco.log 2>&1 || { tail -20 $(ECO_SHARD)/logs/eco.log; exit 1; }

# the ECO script writes these beside its database
$(ECO_SHARD)/final.def $(ECO_SHARD)/final.v $(ECO_SHARD)/final.spef: | $(ECO_SHARD)/final.odb ;

# The RTL is unchanged, so the ECO build keeps the signed-off netlist.
$(ECO_SHARD)/synth.v: $(ECO_SHARD_START)/synth.v
	mkdir -p $(ECO_SHARD)
	cp $< $@

# GDS, merged as each level's own final GDS is: $(call eco_gds,LEVEL,FOLDER,LEFS,GDS)
define eco_gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(LEFS_common) $(3) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(GDS_common) $(4)" -rd seal_file="" -rd out_file=$(2)/final_part.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; exit 1; }
	mv $(2)/final_part.gds $(2)/final.gds
endef

$(ECO_SHARD)/final.gds: $(ECO_SHARD)/final.odb | $(ECO_SHARD)/final.def
	$(call eco_gds,fulmar_shard,$(ECO_SHARD),,)

# Views for the top, one corner a session, by the level's own views script.
# That script reads the kit from FLOW_HOME, so it runs on a platform folder
# of links: the updated Liberty, layer RC and extraction rules, with the
# installed kit's memories and message settings.
ECO_PLATFORM := $(ECO_SHARD)/flow/platforms/asap7
ECO_SHARD_VIEWS := $(addprefix $(ECO_SHARD)/views/fulmar_shard,.lef .v .func.sdc .shift.sdc _slow.lib _fast.lib _typical.lib \
  _slow.spef _fast.spef _typical.spef _slow.latency _fast.latency _typical.latency)

$(ECO_SHARD)/views.md5: $(ECO_SHARD)/eco.md5 FORCE
	@flow/common/stamp.sh $@ 'threads=$(ECO_THREADS)' $< flow/common/views.tcl $(call sdc,fulmar_shard)

$(ECO_SHARD_VIEWS) &: $(ECO_SHARD)/views.md5 | $(ECO_SHARD)/final.odb
	rm -rf $(ECO_SHARD)/flow
	mkdir -p $(ECO_PLATFORM)/lib/NLDM $(ECO_SHARD)/views $(ECO_SHARD)/logs
	ln -s $(abspath $(KIT_LIBS)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
	  $(ECO_PLATFORM)/lib/NLDM/
	ln -s $(abspath $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules) $(PLATFORM_DIR)/liberty_suppressions.tcl $(ECO_PLATFORM)/
	for corner in slow fast typical; do \
	  FLOW_HOME=$(abspath $(ECO_SHARD)/flow) FLOW_LEVEL=fulmar_shard FLOW_INPUT=$(ECO_SHARD)/final.odb \
	    FLOW_OUTPUT=$(ECO_SHARD)/views FLOW_CORNER=$$corner \
	    openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/common/views.tcl > $(ECO_SHARD)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_SHARD)/logs/views_$$corner.log; exit 1; }; \
	done
	# the SDC copies keep their sources' dates
	touch $(ECO_SHARD_VIEWS)

# The flow's own repair stage already owns the name eco-fulmar_shard.
.PHONY: kit-eco-fulmar_shard signoff-eco-fulmar_shard banned-eco-fulmar_shard
kit-eco-fulmar_shard: $(ECO_SHARD)/final.odb $(ECO_SHARD)/final.gds $(ECO_SHARD)/synth.v $(ECO_SHARD_VIEWS)

signoff-eco-fulmar_shard: kit-eco-fulmar_shard
	signoff run signoff/fulmar_shard_eco.toml -j 4 $(SIGNOFF_ARGS)

# banned instances left in the ECO database
banned-eco-fulmar_shard: $(ECO_SHARD)/final.odb $(KIT_UPDATE)/dont_use.txt
	BANNED_DB=$< BANNED_LIST=$(KIT_UPDATE)/dont_use.txt openroad -exit -no_init -no_splash eco/count_banned.tcl

# The top, on the partition's ECO views. Its router holds every net that a
# round does not change, and runs on the top's routing thread count.
ECO_TOP := $(BUILD)/eco/fulmar_em
ECO_TOP_START := $(BUILD)/fulmar_em
ECO_TOP_THREADS := $(THREADS_fulmar_em_eco)
ECO_TOP_INPUTS := $(ECO_TOP_START)/final.odb eco/kit_eco.tcl flow/common/keep_wires.tcl flow/fulmar_em/settings.tcl \
  $(call flow_sdc,fulmar_em) $(KIT_FILES) $(ECO_SHARD)/views/fulmar_shard_slow.lib $(ECO_SHARD)/views/fulmar_shard_fast.lib

$(ECO_TOP)/eco.md5: $(ECO_TOP_INPUTS) FORCE
	@flow/common/stamp.sh $@ 'threads=$(ECO_TOP_THREADS)' $(ECO_TOP_INPUTS)

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.md5
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	FLOW_LEVEL=fulmar_em FLOW_INPUT=$(ECO_TOP_START)/final.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO_TOP)/reports \
	  KIT_UPDATE=$(KIT_UPDATE) ECO_VIEWS=$(ECO_SHARD)/views ECO_ROUTER=held \
	  openroad -no_init -no_splash -threads $(ECO_TOP_THREADS) -exit eco/kit_eco.tcl \
	  > $(ECO_TOP)/logs/eco.log 2>&1 || { tail -20 $(ECO_TOP)/logs/eco.log; exit 1; }

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: | $(ECO_TOP)/final.odb ;

$(ECO_TOP)/synth.v: $(ECO_TOP_START)/synth.v
	mkdir -p $(ECO_TOP)
	cp $< $@

# GDS with the partition's ECO layout in each copy
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_SHARD)/final.gds | $(ECO_TOP)/final.def $(ECO_SHARD)/views/fulmar_shard.lef
	$(call eco_gds,fulmar_em,$(ECO_TOP),$(ECO_SHARD)/views/fulmar_shard.lef,$(ECO_SHARD)/final.gds)

.PHONY: kit-eco-fulmar_em signoff-eco-fulmar_em banned-eco-fulmar_em
kit-eco-fulmar_em: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v

signoff-eco-fulmar_em: kit-eco-fulmar_em
	signoff run signoff/fulmar_em_eco.toml -j 8 $(SIGNOFF_ARGS)

banned-eco-fulmar_em: $(ECO_TOP)/final.odb $(KIT_UPDATE)/dont_use.txt
	BANNED_DB=$< BANNED_LIST=$(KIT_UPDATE)/dont_use.txt openroad -exit -no_init -no_splash eco/count_banned.tcl

# Flat timing of the ECO build: both levels' ECO netlists and the parasitics
# of their ECO sign-off runs, on the updated kit's cells
.PHONY: flat-timing-eco signoff-eco
flat-timing-eco:
	FLAT_TOP=$(BUILD)/signoff/fulmar_em_eco FLAT_PARTITION=$(BUILD)/signoff/fulmar_shard_eco \
	  FLAT_LIBRARIES=$(KIT_UPDATE)/lib/NLDM FLAT_OUTPUT=$(BUILD)/flat_timing_eco bash scripts/flat_timing.sh

# The ECO build's sign-off: the partition's run first, since the top's check
# of levels reads it; banned instances, flat timing, scan shift and the
# gate-level four-state run follow. The own checks' targets come later in
# this file.
.PHONY: eco-checks
signoff-eco:
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-fulmar_shard || status=1; \
	$(MAKE) --no-print-directory signoff-eco-fulmar_em || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

eco-checks:
	$(MAKE) --no-print-directory -k -j2 banned-eco-fulmar_shard banned-eco-fulmar_em flat-timing-eco \
	  scan-sim-eco-fulmar_shard scan-sim-eco-fulmar_em four-state-gates-eco-fulmar_shard four-state-gates-eco-fulmar_em \
	  vt-share-eco-fulmar_shard vt-share-eco-fulmar_em

# SLVT share of each level's ECO database (the Vt swaps may take SLVT)
vt-share-eco-%: $(BUILD)/eco/%/final.odb
	$(OPENROAD) -db $< scripts/vt_share.tcl

# The project's own checks on the ECO build: scan shift simulation (the
# chains keep the order that each level's stitch stage reported) and the
# gate-level four-state run on the ECO netlists
.PHONY: scan-sim-eco-fulmar_shard scan-sim-eco-fulmar_em four-state-gates-eco-fulmar_shard four-state-gates-eco-fulmar_em
scan_sim_eco = OUT_DIR=$(BUILD)/scan_sim_eco SHARD_DB=$(ECO_SHARD)/final.odb \
  SHARD_CHAINS=$(BUILD)/fulmar_shard/reports/8_stitch_chains.rpt TOP_DB=$(ECO_TOP)/final.odb \
  TOP_CHAINS=$(BUILD)/fulmar_em/reports/8_stitch_chains.rpt bash scripts/scan_shift_sim.sh
scan-sim-eco-fulmar_shard: $(ECO_SHARD)/final.odb
	$(scan_sim_eco) fulmar_shard

scan-sim-eco-fulmar_em: $(ECO_SHARD)/final.odb $(ECO_TOP)/final.odb
	$(scan_sim_eco) fulmar_em

four-state-gates-eco-fulmar_shard: | $(ECO_SHARD)/final.odb
	OUT_DIR=$(BUILD)/four_state_gates_eco SHARD_NETLIST=$(ECO_SHARD)/final.v bash tb/four_state/run_gates.sh fulmar_shard

four-state-gates-eco-fulmar_em: | $(ECO_TOP)/final.odb $(ECO_SHARD)/final.odb
	OUT_DIR=$(BUILD)/four_state_gates_eco TOP_NETLIST=$(ECO_TOP)/final.v SHARD_NETLIST=$(ECO_SHARD)/final.v \
	  bash tb/four_state/run_gates.sh fulmar_em
