# Hand-off views of dfe_top with its tiles, from the recovered databases of both levels. HANDOFF_TOP and
# HANDOFF_TILE can name other folders laid out like build/BLOCK/vt/, for example saved copies of a run, and
# HANDOFF_RUN names the run in the manifest.
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= build/dfe_top/vt
HANDOFF_TILE ?= build/dfe_tile/vt
HANDOFF_RUN ?=
# The Vt reports judge the RVT share of the recovery. A hand-off from a database that was not recovered
# sets 0 here, and its reports still give the figures.
HANDOFF_RVT_MIN_PCT ?= 35

.PHONY: handoff handoff-selftest

handoff_work := $(HANDOFF_DIR)/work
handoff_top := $(HANDOFF_TOP)/final/dfe_top
handoff_tile := $(HANDOFF_TILE)/final/dfe_tile
handoff_tile_libs := $(foreach corner,ss tt ff,$(HANDOFF_TILE)/views/dfe_tile_$(corner).lib)

# $(call handoff_tool,step,command)
define handoff_tool
	@mkdir -p $(handoff_work)/logs
	@echo "handoff: $(1)"
	@BLOCK=dfe_top BUILD_DIR=$(handoff_work) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(HANDOFF_TOP) TILE_VIEWS=$(HANDOFF_TILE)/views \
		nice $(2) > $(handoff_work)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(handoff_work)/logs/$(1).log; echo "handoff: $(1) failed, see $(handoff_work)/logs/$(1).log"; exit 1; }
endef

# constraints of each mode with the files they source written in, and the port delays counted from a register
# of the routed top
$(handoff_work)/sdc.hash: $(FLOW_LIB) flow/dfe_top/setup.tcl flow/dfe_top/views.tcl flow/dfe_top/handoff_sdc.tcl \
		$(wildcard constraints/dfe_top.*.sdc) $(handoff_top).odb $(handoff_top).spef $(handoff_tile_libs) FORCE
	$(write_hash)

$(HANDOFF_DIR)/dfe_top.func.sdc $(HANDOFF_DIR)/dfe_top.shift.sdc: $(HANDOFF_DIR)/dfe_top.%.sdc: $(handoff_work)/sdc.hash
	$(call handoff_tool,sdc_$*,env MODE=$* $(openroad_command) flow/dfe_top/handoff_sdc.tcl)

# abstract of the top, each timing corner from a session of its own
$(handoff_work)/abstract.hash: $(FLOW_LIB) flow/dfe_top/setup.tcl flow/dfe_top/views.tcl flow/dfe_top/abstract.tcl \
		$(HANDOFF_DIR)/dfe_top.func.sdc $(handoff_top).odb $(handoff_top).spef $(handoff_tile_libs) FORCE
	$(write_hash)

$(HANDOFF_DIR)/dfe_top_ss.lib $(HANDOFF_DIR)/dfe_top.lef &: $(handoff_work)/abstract.hash
	$(call handoff_tool,abstract_ss,env CORNER=SS $(openroad_command) flow/dfe_top/abstract.tcl)

$(HANDOFF_DIR)/dfe_top_tt.lib: $(handoff_work)/abstract.hash
	$(call handoff_tool,abstract_tt,env CORNER=TT $(openroad_command) flow/dfe_top/abstract.tcl)

$(HANDOFF_DIR)/dfe_top_ff.lib: $(handoff_work)/abstract.hash
	$(call handoff_tool,abstract_ff,env CORNER=FF $(openroad_command) flow/dfe_top/abstract.tcl)

# the top's GDS as streamed, once the tile in it is found to be the recovered tile
$(HANDOFF_DIR)/dfe_top.gds: flow/dfe_top/gds_tiles.py $(handoff_top).gds $(handoff_tile).gds
	$(call handoff_tool,gds_tiles,$(PYTHON_EXE) flow/dfe_top/gds_tiles.py --top $(handoff_top).gds --tile $(handoff_tile).gds --copies 8)
	cp $(handoff_top).gds $@

# netlists and parasitics. The platform has one set of extraction rules, so one SPEF of each level serves
# every corner.
$(HANDOFF_DIR)/dfe_top.v $(HANDOFF_DIR)/dfe_top.spef: $(HANDOFF_DIR)/%: $(HANDOFF_TOP)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dfe_tile.v $(HANDOFF_DIR)/dfe_tile.spef: $(HANDOFF_DIR)/%: $(HANDOFF_TILE)/final/%
	@mkdir -p $(@D)
	cp $< $@

# Vt mix of each partition
$(HANDOFF_DIR)/vt_mix_dfe_top.txt $(HANDOFF_DIR)/vt_mix_dfe_tile.txt: $(HANDOFF_DIR)/vt_mix_%.txt: tools/vt_mix.tcl
	$(call handoff_tool,vt_mix_$*,env LEVEL=$* VT_DB=$(if $(filter dfe_top,$*),$(handoff_top),$(handoff_tile)).odb \
		CHECK_DIR=$(HANDOFF_DIR) RVT_MIN_PCT=$(HANDOFF_RVT_MIN_PCT) $(openroad_command) tools/vt_mix.tcl)

$(HANDOFF_DIR)/vt_mix_dfe_top.txt: $(handoff_top).odb
$(HANDOFF_DIR)/vt_mix_dfe_tile.txt: $(handoff_tile).odb

# every view with the files it is made from, for the manifest
handoff_entries := \
	dfe_top.gds=$(handoff_top).gds,$(handoff_tile).gds \
	dfe_top.lef=$(handoff_top).odb \
	$(foreach corner,ss tt ff,dfe_top_$(corner).lib=$(handoff_top).odb,$(handoff_top).spef,$(HANDOFF_TILE)/views/dfe_tile_$(corner).lib) \
	dfe_top.v=$(handoff_top).v \
	dfe_tile.v=$(handoff_tile).v \
	dfe_top.spef=$(handoff_top).spef \
	dfe_tile.spef=$(handoff_tile).spef \
	$(foreach mode,func shift,dfe_top.$(mode).sdc=constraints/dfe_top.$(mode).sdc,constraints/dfe_top.ports.sdc,$(handoff_top).odb) \
	vt_mix_dfe_top.txt=$(handoff_top).odb \
	vt_mix_dfe_tile.txt=$(handoff_tile).odb
handoff_views := $(foreach entry,$(handoff_entries),$(firstword $(subst =, ,$(entry))))

# The manifest is written again on every run, with the commit and the state of the checkout, and not at all
# while a view is missing or empty.
$(HANDOFF_DIR)/MANIFEST.txt: flow/handoff_manifest.tcl $(addprefix $(HANDOFF_DIR)/,$(handoff_views)) FORCE
	@tclsh flow/handoff_manifest.tcl $(HANDOFF_DIR) '$(HANDOFF_RUN)' $(handoff_entries)

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# the manifest must refuse a hand-off with an empty view and a missing one
handoff_selftest_dir := $(handoff_work)/selftest

handoff-selftest:
	@rm -rf $(handoff_selftest_dir)
	@mkdir -p $(handoff_selftest_dir)
	@for view in $(handoff_views); do echo $$view > $(handoff_selftest_dir)/$$view; done
	@: > $(handoff_selftest_dir)/dfe_top.lef
	@rm $(handoff_selftest_dir)/dfe_tile.spef
	@if tclsh flow/handoff_manifest.tcl $(handoff_selftest_dir) selftest $(handoff_entries) > $(handoff_selftest_dir)/manifest.log 2>&1; then \
		echo "handoff-selftest: FAIL, the manifest accepted an empty and a missing view"; exit 1; fi
	@cat $(handoff_selftest_dir)/manifest.log
	@grep -q "dfe_top.lef is empty" $(handoff_selftest_dir)/manifest.log && grep -q "dfe_tile.spef is missing" $(handoff_selftest_dir)/manifest.log && \
		test ! -e $(handoff_selftest_dir)/MANIFEST.txt || { echo "handoff-selftest: FAIL, the manifest did not name both views"; exit 1; }
	@echo "handoff-selftest: PASS"
