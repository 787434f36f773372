BLOCK ?= dfe_tile
THREADS ?= 4
# Each level is built at its own pinned thread count, because the router's result depends on it.
TILE_THREADS ?= 4
TOP_THREADS ?= 12
dfe_tile_threads = $(TILE_THREADS)
dfe_top_threads = $(TOP_THREADS)
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

export FLOW_HOME THREADS

FLOW_LIB := $(wildcard flow/lib/*.tcl)
rtl_files = $(shell echo 'source flow/lib/platform.tcl; source flow/$(1)/setup.tcl; puts [join $$rtl_files]' | tclsh)

.DELETE_ON_ERROR:
.PHONY: FORCE help synth floorplan global_place place clock global_route route eco eco_repair eco2_repair eco2 eco_vt final views picture routed-picture check-floorplan \
	check-floorplan-selftest ci-flow ci-floorplan-top ci-views ci clean-block

help:
	@echo "make synth|floorplan|global_place|place|clock|global_route|route|final|views|picture BLOCK=dfe_tile|dfe_top [THREADS=4]"
	@echo "make check-floorplan|check-floorplan-selftest BLOCK=... [STAGE=place], make ci-flow|ci-floorplan-top"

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
block_openroad = $(OPENROAD) -no_init -no_splash -threads $($(1)_threads) -exit

# $(call synth_stage,block): netlist from the RTL named in the block's setup file
define synth_stage
build/$(1)/synth.hash: flow/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl $(call rtl_files,$(1)) $$($(1)_synth_inputs) FORCE
	$$(write_hash)

build/$(1)/synth.v: build/$(1)/synth.hash
	$$(call run_tool,$(1),synth,$(YOSYS) -c flow/synth.tcl)

# the synthesized netlist where sign-off reads it
build/$(1)/synth/$(1).v: build/$(1)/synth.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call openroad_stage,block,stage,previous database or netlist)
define openroad_stage
build/$(1)/$(2).hash: $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(wildcard constraints/$(1).*.sdc) $(3) $$($(1)_$(2)_inputs) FORCE
	$$(call write_hash,threads $($(1)_threads))

build/$(1)/$(2).odb: build/$(1)/$(2).hash
	$$(call run_tool,$(1),$(2),$(call block_openroad,$(1)) flow/$(1)/$(2).tcl)
endef

# $(call gds_stage,block): the final DEF streamed to GDS with the cells' own GDS. The block may add
# macro views through BLOCK_gds_inputs (LEF and GDS files) and BLOCK_gds_allow_empty.
platform_dir = $(FLOW_HOME)/platforms/asap7
cell_lefs = $(foreach flavour,L SL R,$(platform_dir)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
cell_gds = $(foreach flavour,L SL R,$(platform_dir)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

define gds_stage
build/$(1)/gds.hash: flow/lib/stream_gds.py build/$(1)/final/$(1).odb $$($(1)_gds_inputs) FORCE
	$$(write_hash)

build/$(1)/final/$(1).gds: build/$(1)/gds.hash
	$$(call run_tool,$(1),gds,$(PYTHON_EXE) flow/lib/stream_gds.py --design $(1) --def build/$(1)/final/$(1).def \
		--technology $(platform_dir)/KLayout/asap7.lyt --lef $(platform_dir)/lef/asap7_tech_1x_201209.lef \
		$$(addprefix --lef ,$(cell_lefs) $$(filter %.lef,$$($(1)_gds_inputs))) \
		$$(addprefix --gds ,$(cell_gds) $$(filter %.gds,$$($(1)_gds_inputs))) \
		$$(if $$($(1)_gds_allow_empty),--allow-empty '$$($(1)_gds_allow_empty)') --output $$@)
endef

# tile
$(eval $(call synth_stage,dfe_tile))
$(eval $(call openroad_stage,dfe_tile,floorplan,build/dfe_tile/synth.v))
$(eval $(call openroad_stage,dfe_tile,global_place,build/dfe_tile/floorplan.odb))
$(eval $(call openroad_stage,dfe_tile,place,build/dfe_tile/global_place.odb))
$(eval $(call openroad_stage,dfe_tile,clock,build/dfe_tile/place.odb))
$(eval $(call openroad_stage,dfe_tile,global_route,build/dfe_tile/clock.odb))
$(eval $(call openroad_stage,dfe_tile,route,build/dfe_tile/global_route.odb))

# setup and hold repair on the routed database against extracted parasitics, then routing again
$(eval $(call openroad_stage,dfe_tile,eco,build/dfe_tile/route.odb))

# the routed database's parasitics for the ECO, from a session of their own
build/dfe_tile/route_parasitics.hash: $(FLOW_LIB) flow/dfe_tile/extract.tcl tools/spef_check.tcl tools/spef_check.py build/dfe_tile/route.odb FORCE
	$(write_hash)

build/dfe_tile/route.spef: build/dfe_tile/route_parasitics.hash
	$(call run_tool,dfe_tile,route_parasitics,env STAGE=route $(call block_openroad,dfe_tile) flow/dfe_tile/extract.tcl)

build/dfe_tile/eco.odb: build/dfe_tile/route.spef

# fill, the final database, DEF, netlist and SPEF, and the timing with extracted parasitics
build/dfe_tile/final.hash: $(FLOW_LIB) flow/dfe_tile/setup.tcl flow/dfe_tile/final.tcl $(wildcard constraints/dfe_tile.*.sdc) \
		tools/spef_check.tcl tools/spef_check.py build/dfe_tile/eco.odb FORCE
	$(call write_hash,threads $(dfe_tile_threads))

build/dfe_tile/final/dfe_tile.odb: build/dfe_tile/final.hash
	$(call run_tool,dfe_tile,final,$(call block_openroad,dfe_tile) flow/dfe_tile/final.tcl)

$(eval $(call gds_stage,dfe_tile))

# The tile's views for the top, each timing corner from a session of its own. They come from the
# final database, or from another stage's (TILE_VIEW_STAGE=place) where the top starts early.
TILE_VIEW_STAGE ?= final
tile_view_database := $(if $(filter final,$(TILE_VIEW_STAGE)),build/dfe_tile/final/dfe_tile.odb,build/dfe_tile/$(TILE_VIEW_STAGE).odb)
tile_views := build/dfe_tile/views/dfe_tile.lef build/dfe_tile/views/dfe_tile_ss.lib build/dfe_tile/views/dfe_tile_tt.lib \
	build/dfe_tile/views/dfe_tile_ff.lib $(if $(filter final,$(TILE_VIEW_STAGE)),build/dfe_tile/views/dfe_tile.v build/dfe_tile/views/dfe_tile.spef)

build/dfe_tile/views.hash: $(FLOW_LIB) flow/dfe_tile/setup.tcl flow/dfe_tile/views.tcl constraints/dfe_tile.ports.sdc \
		constraints/dfe_tile.func.sdc $(tile_view_database) FORCE
	$(call write_hash,threads $(dfe_tile_threads) stage $(TILE_VIEW_STAGE))

build/dfe_tile/views/dfe_tile_ss.lib build/dfe_tile/views/dfe_tile.lef &: build/dfe_tile/views.hash
	$(call run_tool,dfe_tile,views_ss,env CORNER=SS STAGE=$(TILE_VIEW_STAGE) $(call block_openroad,dfe_tile) flow/dfe_tile/views.tcl)

build/dfe_tile/views/dfe_tile_ff.lib: build/dfe_tile/views.hash
	$(call run_tool,dfe_tile,views_ff,env CORNER=FF STAGE=$(TILE_VIEW_STAGE) $(call block_openroad,dfe_tile) flow/dfe_tile/views.tcl)

build/dfe_tile/views/dfe_tile_tt.lib: build/dfe_tile/views.hash
	$(call run_tool,dfe_tile,views_tt,env CORNER=TT STAGE=$(TILE_VIEW_STAGE) $(call block_openroad,dfe_tile) flow/dfe_tile/views.tcl)

build/dfe_tile/views/dfe_tile.v build/dfe_tile/views/dfe_tile.spef: build/dfe_tile/views/%: build/dfe_tile/final/dfe_tile.odb
	@mkdir -p $(@D)
	cp build/dfe_tile/final/$* $@

# top
-include flow/dfe_top/top.mk

# the Vt recovery of the closed levels
-include flow/vt.mk

# hand-off views of the recovered block
-include flow/handoff.mk

# the project's own checks of the built levels, and the simulations of netlists
-include tools/checks.mk
-include tb/sim.mk
include tb/bank_gate/bank_gate.mk tests/cases.mk tools/spef.mk

# targets by block
synth: build/$(BLOCK)/synth.v
floorplan: build/$(BLOCK)/floorplan.odb
global_place: build/$(BLOCK)/global_place.odb
place: build/$(BLOCK)/place.odb
clock: build/$(BLOCK)/clock.odb
global_route: build/$(BLOCK)/global_route.odb
route: build/$(BLOCK)/route.odb
eco: build/$(BLOCK)/eco.odb
eco_repair: build/dfe_top/eco_repair.odb
eco2_repair: build/dfe_top/eco2_repair.odb
eco2: build/dfe_top/eco2.odb
eco_vt: build/$(BLOCK)/eco_vt.odb
final: build/$(BLOCK)/final/$(BLOCK).gds build/$(BLOCK)/synth/$(BLOCK).v
views: $(tile_views)

# layout picture from the placed database
STAGE ?= place

picture: build/$(BLOCK)/$(STAGE).odb
	$(call run_tool,$(BLOCK),picture,env STAGE=$(STAGE) PYTHON_EXE=$(PYTHON_EXE) $(openroad_command) flow/$(BLOCK)/picture.tcl)

# the routed layout from the final GDS
build/$(BLOCK)/reports/final.png: build/$(BLOCK)/final/$(BLOCK).gds flow/lib/gds_picture.py
	$(call run_tool,$(BLOCK),final_picture,$(PYTHON_EXE) flow/lib/gds_picture.py $< $@)

routed-picture: build/$(BLOCK)/reports/final.png

# floorplan and settings check, on a placed database
check-floorplan: build/$(BLOCK)/$(STAGE).odb
	$(call run_tool,$(BLOCK),check_floorplan,env STAGE=$(STAGE) $(openroad_command) tools/check_floorplan.tcl)
	@tail -n 12 build/$(BLOCK)/logs/check_floorplan.log

# the check must pass the database and fail on copies with a pin or a macro out of its target
check-floorplan-selftest: build/$(BLOCK)/$(STAGE).odb
	$(call run_tool,$(BLOCK),check_floorplan_selftest,env STAGE=$(STAGE) $(openroad_command) tools/check_floorplan_selftest.tcl)
	@grep '^selftest:' build/$(BLOCK)/logs/check_floorplan_selftest.log

# CI: the tile through global placement, with the flow's own checks and the floorplan check
ci-flow:
	$(MAKE) global_place BLOCK=dfe_tile
	$(MAKE) check-floorplan BLOCK=dfe_tile STAGE=global_place
	$(MAKE) check-floorplan-selftest BLOCK=dfe_tile STAGE=global_place

# CI: the top's floorplan on the tile's placed views, with the floorplan check, which judges pins, macros, keep-outs
# and layers there, and its self-test
ci-floorplan-top:
	$(MAKE) floorplan BLOCK=dfe_top TILE_VIEW_STAGE=place
	$(MAKE) check-floorplan BLOCK=dfe_top STAGE=floorplan TILE_VIEW_STAGE=place
	$(MAKE) check-floorplan-selftest BLOCK=dfe_top STAGE=floorplan TILE_VIEW_STAGE=place

clean-block:
	rm -rf build/$(BLOCK)

# the tile's views from its placed database, which the top's early check reads
ci-views:
	$(MAKE) views BLOCK=dfe_tile TILE_VIEW_STAGE=place

# the checks of every landing (the test command of the README)
ci:
	THREADS=$(THREADS) tools/ci.sh
