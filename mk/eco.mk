# Late kit update of the partition: its signed-off database repaired on the
# updated kit, with the GDS and the views of the result. Included at the end
# of the Makefile, whose kit files, layouts and functions it uses.

ECO_SHARD := $(BUILD)/eco/fulmar_shard
ECO_SHARD_START := $(BUILD)/fulmar_shard
ECO_THREADS := 3

# The router's result follows the thread count, so the count is stamped too.
ECO_SHARD_INPUTS := $(ECO_SHARD_START)/final.odb eco/fulmar_shard_eco.tcl flow/fulmar_shard/settings.tcl \
  $(call flow_sdc,fulmar_shard) $(KIT_FILES)

$(ECO_SHARD)/eco.md5: $(ECO_SHARD_INPUTS) FORCE
	@flow/common/stamp.sh $@ 'threads=$(ECO_THREADS)' $(ECO_SHARD_INPUTS)

$(ECO_SHARD)/final.odb: $(ECO_SHARD)/eco.md5
	mkdir -p $(ECO_SHARD)/logs $(ECO_SHARD)/reports
	FLOW_LEVEL=fulmar_shard FLOW_INPUT=$(ECO_SHARD_START)/final.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO_SHARD)/reports \
	  KIT_UPDATE=$(KIT_UPDATE) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/fulmar_shard_eco.tcl \
	  > $(ECO_SHARD)/logs/eco.log 2>&1 || { tail -20 $(ECO_SHARD)/logs/eco.log; exit 1; }

# the ECO script writes these beside its database
$(ECO_SHARD)/final.def $(ECO_SHARD)/final.v $(ECO_SHARD)/final.spef: | $(ECO_SHARD)/final.odb ;

# The RTL is unchanged, so the ECO build keeps the signed-off netlist.
$(ECO_SHARD)/synth.v: $(ECO_SHARD_START)/synth.v
	mkdir -p $(ECO_SHARD)
	cp $< $@

# GDS, merged as the level's own final GDS is
$(ECO_SHARD)/final.gds: $(ECO_SHARD)/final.odb | $(ECO_SHARD)/final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_SHARD)/klayout.lyt --lef-files $(LEFS_common) --reference-dir $(ECO_SHARD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fulmar_shard -rd in_def=$(ECO_SHARD)/final.def \
	  -rd in_files="$(GDS_common)" -rd seal_file="" -rd out_file=$(ECO_SHARD)/final_part.gds \
	  -rd tech_file=$(ECO_SHARD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_SHARD)/logs/gds.log 2>&1 || { tail -20 $(ECO_SHARD)/logs/gds.log; exit 1; }
	mv $(ECO_SHARD)/final_part.gds $@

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
	signoff run signoff/fulmar_shard_eco.toml -j 4

# banned instances left in the ECO database
banned-eco-fulmar_shard: $(ECO_SHARD)/final.odb $(KIT_UPDATE)/dont_use.txt
	BANNED_DB=$< BANNED_LIST=$(KIT_UPDATE)/dont_use.txt openroad -exit -no_init -no_splash eco/count_banned.tcl
