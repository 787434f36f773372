BLOCK ?= dfe_tile
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

export FLOW_HOME THREADS

FLOW_LIB := $(wildcard flow/lib/*.tcl)
rtl_files = $(shell echo 'source flow/lib/platform.tcl; source flow/$(1)/setup.tcl; puts [join $$rtl_files]' | tclsh)

.DELETE_ON_ERROR:
.PHONY: FORCE help synth floorplan global_place place views picture check-floorplan \
	check-floorplan-selftest ci-flow clean-block

help:
	@echo "make synth|floorplan|global_place|place|views|picture BLOCK=dfe_tile|dfe_top [THREADS=4]"
	@echo "make check-floorplan BLOCK=... [STAGE=place], make check-floorplan-selftest, make ci-flow"

# A stage is redone when the content of its inputs changes, not their dates. Each stage keeps
# a hash file of its inputs, which is rewritten only when the hash differs.
define write_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_tool,block,stage,command)
define run_tool
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2)"
	@BLOCK=$(1) BUILD_DIR=build/$(1) nice $(3) > build/$(1)/logs/$(2).log 2>&1 || \
		{ tail -n 30 build/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; }
endef

openroad_command = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# $(call synth_stage,block): netlist from the RTL named in the block's setup file
define synth_stage
build/$(1)/synth.hash: flow/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl $(call rtl_files,$(1)) $$($(1)_synth_inputs) FORCE
	$$(write_hash)

build/$(1)/synth.v: build/$(1)/synth.hash
	$$(call run_tool,$(1),synth,$(YOSYS) -c flow/synth.tcl)
endef

# $(call openroad_stage,block,stage,previous database or netlist)
define openroad_stage
build/$(1)/$(2).hash: $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(wildcard constraints/$(1).*.sdc) $(3) $$($(1)_$(2)_inputs) FORCE
	$$(call write_hash,threads $(THREADS))

build/$(1)/$(2).odb: build/$(1)/$(2).hash
	$$(call run_tool,$(1),$(2),$(openroad_command) flow/$(1)/$(2).tcl)
endef

# tile
$(eval $(call synth_stage,dfe_tile))
$(eval $(call openroad_stage,dfe_tile,floorplan,build/dfe_tile/synth.v))
$(eval $(call openroad_stage,dfe_tile,global_place,build/dfe_tile/floorplan.odb))
$(eval $(call openroad_stage,dfe_tile,place,build/dfe_tile/global_place.odb))

# The tile's abstract for the top, each timing corner from a session of its own.
tile_views := build/dfe_tile/views/dfe_tile.lef build/dfe_tile/views/dfe_tile_ss.lib build/dfe_tile/views/dfe_tile_ff.lib

build/dfe_tile/views.hash: $(FLOW_LIB) flow/dfe_tile/setup.tcl flow/dfe_tile/views.tcl constraints/dfe_tile.ports.sdc \
		constraints/dfe_tile.func.sdc build/dfe_tile/place.odb FORCE
	$(call write_hash,threads $(THREADS))

build/dfe_tile/views/dfe_tile_ss.lib build/dfe_tile/views/dfe_tile.lef &: build/dfe_tile/views.hash
	$(call run_tool,dfe_tile,views_ss,env CORNER=SS $(openroad_command) flow/dfe_tile/views.tcl)

build/dfe_tile/views/dfe_tile_ff.lib: build/dfe_tile/views.hash
	$(call run_tool,dfe_tile,views_ff,env CORNER=FF $(openroad_command) flow/dfe_tile/views.tcl)

# top
-include flow/dfe_top/top.mk

# targets by block
synth: build/$(BLOCK)/synth.v
floorplan: build/$(BLOCK)/floorplan.odb
global_place: build/$(BLOCK)/global_place.odb
place: build/$(BLOCK)/place.odb
views: $(tile_views)

# layout picture from the placed database
STAGE ?= place

picture: build/$(BLOCK)/$(STAGE).odb
	$(call run_tool,$(BLOCK),picture,env STAGE=$(STAGE) PYTHON_EXE=$(PYTHON_EXE) $(openroad_command) flow/$(BLOCK)/picture.tcl)

# floorplan and settings check, on a placed database
check-floorplan: build/$(BLOCK)/$(STAGE).odb
	$(call run_tool,$(BLOCK),check_floorplan,env STAGE=$(STAGE) $(openroad_command) tools/check_floorplan.tcl)
	@tail -n 12 build/$(BLOCK)/logs/check_floorplan.log

# the check must fail on a copy of the tile with one pin moved to the wrong edge
check-floorplan-selftest: build/dfe_tile/global_place.odb
	$(call run_tool,dfe_tile,check_floorplan_selftest,$(openroad_command) tools/check_floorplan_selftest.tcl)
	@tail -n 4 build/dfe_tile/logs/check_floorplan_selftest.log

# CI: the tile through global placement, with the flow's own checks and the floorplan check
ci-flow:
	$(MAKE) global_place BLOCK=dfe_tile
	$(MAKE) check-floorplan BLOCK=dfe_tile STAGE=global_place
	$(MAKE) check-floorplan-selftest

clean-block:
	rm -rf build/$(BLOCK)
