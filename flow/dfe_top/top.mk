# The top reads the tile's abstract views. TILE_VIEWS can name another folder with the same files, for example
# views written from the tile's floorplan, so that the top starts before the tile is routed.
TILE_VIEWS ?= build/dfe_tile/views
export TILE_VIEWS

dfe_top_tile_lef := $(TILE_VIEWS)/dfe_tile.lef
dfe_top_tile_ss := $(TILE_VIEWS)/dfe_tile_ss.lib
dfe_top_tile_ff := $(TILE_VIEWS)/dfe_tile_ff.lib

dfe_top_synth_inputs := $(dfe_top_tile_ss)
dfe_top_floorplan_inputs := flow/dfe_top/views.tcl flow/dfe_top/pdn.tcl $(dfe_top_tile_lef) $(dfe_top_tile_ss)
dfe_top_global_place_inputs := flow/dfe_top/views.tcl flow/dfe_top/scan.tcl $(dfe_top_tile_ss)
dfe_top_place_inputs := flow/dfe_top/backend.tcl flow/dfe_top/views.tcl $(dfe_top_tile_ss)
dfe_top_route_inputs := flow/dfe_top/backend.tcl
dfe_top_clock_repair_inputs := flow/dfe_top/backend.tcl flow/dfe_top/views.tcl flow/dfe_top/clock_taps.tcl flow/dfe_top/scan_leaves.tcl $(dfe_top_tile_ss) $(dfe_top_tile_ff)
dfe_top_clock_inputs := flow/dfe_top/backend.tcl flow/dfe_top/views.tcl flow/dfe_top/clock_taps.tcl $(dfe_top_tile_ss) $(dfe_top_tile_ff)
dfe_top_global_route_inputs := flow/dfe_top/backend.tcl flow/dfe_top/views.tcl $(dfe_top_tile_ss) $(dfe_top_tile_ff)
dfe_top_eco_repair_inputs := flow/dfe_top/backend.tcl flow/dfe_top/views.tcl flow/dfe_top/eco_lib.tcl build/dfe_top/route_clock_slew.txt $(dfe_top_tile_ss) $(dfe_top_tile_ff)

$(eval $(call synth_stage,dfe_top))
$(eval $(call openroad_stage,dfe_top,floorplan,build/dfe_top/synth.v))
$(eval $(call openroad_stage,dfe_top,global_place,build/dfe_top/floorplan.odb))
$(eval $(call openroad_stage,dfe_top,place,build/dfe_top/global_place.odb))
$(eval $(call openroad_stage,dfe_top,clock_repair,build/dfe_top/place.odb))
$(eval $(call openroad_stage,dfe_top,clock,build/dfe_top/clock_repair.odb))
$(eval $(call openroad_stage,dfe_top,global_route,build/dfe_top/clock.odb))
$(eval $(call openroad_stage,dfe_top,route,build/dfe_top/global_route.odb))

# slew and hold repair on the routed database against extracted parasitics, with the changed nets' global routes
$(eval $(call openroad_stage,dfe_top,eco_repair,build/dfe_top/route.odb))

# The detailed route of an ECO pass's repaired database. The stage exits with code 3 when a pin has no access point
# (DRT-1231), having added the pin's net to build/dfe_top/$(1)_reroute_nets.txt, and runs again from the repaired
# database with that net's wires removed, at most four times (see flow/dfe_top/eco.tcl). Each run has its own log,
# and the last is copied to logs/$(1).log.
define eco_route_stage
build/dfe_top/$(1).hash: $(FLOW_LIB) flow/dfe_top/setup.tcl flow/dfe_top/eco.tcl flow/dfe_top/backend.tcl flow/dfe_top/views.tcl \
		$(wildcard constraints/dfe_top.*.sdc) $(dfe_top_tile_ss) $(dfe_top_tile_ff) build/dfe_top/$(1)_repair.odb FORCE
	$$(call write_hash,threads $(dfe_top_threads))

build/dfe_top/$(1).odb: build/dfe_top/$(1).hash
	@mkdir -p build/dfe_top/logs build/dfe_top/reports
	@rm -f build/dfe_top/$(1)_reroute_nets.txt
	@for run in 1 2 3 4; do \
		echo "dfe_top: $(1), run $$$$run"; \
		ECO_STAGE=$(1) BLOCK=dfe_top BUILD_DIR=build/dfe_top nice $(call block_openroad,dfe_top) flow/dfe_top/eco.tcl \
			> build/dfe_top/logs/$(1)_run$$$$run.log 2>&1; status=$$$$?; \
		cp build/dfe_top/logs/$(1)_run$$$$run.log build/dfe_top/logs/$(1).log; \
		if [ $$$$status -eq 0 ]; then exit 0; fi; \
		if [ $$$$status -ne 3 ]; then tail -n 30 build/dfe_top/logs/$(1).log; \
			echo "dfe_top: $(1) failed, see build/dfe_top/logs/$(1).log"; exit 1; fi; \
	done; \
	tail -n 30 build/dfe_top/logs/$(1).log; echo "dfe_top: $(1) stopped on DRT-1231 in four runs"; exit 1
endef

$(eval $(call eco_route_stage,eco))

# clock pins over the ECO's clock slew limit at TT on a routed stage's extraction
define clock_slew_stage
build/dfe_top/$(1)_clock_slew.hash: $(FLOW_LIB) flow/dfe_top/setup.tcl flow/dfe_top/views.tcl flow/dfe_top/clock_slew.tcl \
		$(wildcard constraints/dfe_top.*.sdc) $(TILE_VIEWS)/dfe_tile_tt.lib build/dfe_top/$(1).odb build/dfe_top/$(1).spef FORCE
	$$(write_hash)

build/dfe_top/$(1)_clock_slew.txt: build/dfe_top/$(1)_clock_slew.hash
	$$(call run_tool,dfe_top,$(1)_clock_slew,env STAGE=$(1) $(call block_openroad,dfe_top) flow/dfe_top/clock_slew.tcl)
endef

$(eval $(call clock_slew_stage,route))
$(eval $(call clock_slew_stage,eco))

# the routed database's parasitics for the ECO, from a session of their own; the tile's extraction script
# serves any level
build/dfe_top/route_parasitics.hash: $(FLOW_LIB) flow/dfe_tile/extract.tcl tools/spef_check.tcl tools/spef_check.py build/dfe_top/route.odb FORCE
	$(write_hash)

build/dfe_top/route.spef: build/dfe_top/route_parasitics.hash
	$(call run_tool,dfe_top,route_parasitics,env STAGE=route $(call block_openroad,dfe_top) flow/dfe_tile/extract.tcl)

build/dfe_top/eco_repair.odb: build/dfe_top/route.spef

# the ECO's parasitics, from a session of their own
build/dfe_top/eco_parasitics.hash: $(FLOW_LIB) flow/dfe_tile/extract.tcl tools/spef_check.tcl tools/spef_check.py build/dfe_top/eco.odb FORCE
	$(write_hash)

build/dfe_top/eco.spef: build/dfe_top/eco_parasitics.hash
	$(call run_tool,dfe_top,eco_parasitics,env STAGE=eco $(call block_openroad,dfe_top) flow/dfe_tile/extract.tcl)

# second pass for slew on the first pass's extraction, its route and its parasitics
dfe_top_eco2_repair_inputs := flow/dfe_top/backend.tcl flow/dfe_top/views.tcl flow/dfe_top/eco_lib.tcl build/dfe_top/eco_clock_slew.txt $(dfe_top_tile_ss) $(dfe_top_tile_ff)
$(eval $(call openroad_stage,dfe_top,eco2_repair,build/dfe_top/eco.odb))
build/dfe_top/eco2_repair.odb: build/dfe_top/eco.spef
$(eval $(call eco_route_stage,eco2))

build/dfe_top/eco2_parasitics.hash: $(FLOW_LIB) flow/dfe_tile/extract.tcl tools/spef_check.tcl tools/spef_check.py build/dfe_top/eco2.odb FORCE
	$(write_hash)

build/dfe_top/eco2.spef: build/dfe_top/eco2_parasitics.hash
	$(call run_tool,dfe_top,eco2_parasitics,env STAGE=eco2 $(call block_openroad,dfe_top) flow/dfe_tile/extract.tcl)

# setup repair by Vt alone on the ECO's routed wires
dfe_top_eco_vt_inputs := flow/dfe_top/backend.tcl flow/dfe_top/views.tcl $(dfe_top_tile_ss) $(dfe_top_tile_ff)
$(eval $(call openroad_stage,dfe_top,eco_vt,build/dfe_top/eco2.odb))
build/dfe_top/eco_vt.odb: build/dfe_top/eco2.spef

# The final stage takes the database of the ECO's Vt stage, or another stage's with TOP_FINAL_STAGE (route, eco).
TOP_FINAL_STAGE ?= eco_vt

build/dfe_top/final.hash: $(FLOW_LIB) flow/dfe_top/setup.tcl flow/dfe_top/backend.tcl flow/dfe_top/final.tcl flow/dfe_top/views.tcl \
		flow/dfe_top/clock_taps.tcl $(wildcard constraints/dfe_top.*.sdc) $(dfe_top_tile_ss) $(dfe_top_tile_ff) \
		tools/spef_check.tcl tools/spef_check.py build/dfe_top/$(TOP_FINAL_STAGE).odb FORCE
	$(call write_hash,threads $(dfe_top_threads) stage $(TOP_FINAL_STAGE))

build/dfe_top/final/dfe_top.odb: build/dfe_top/final.hash
	$(call run_tool,dfe_top,final,env FINAL_STAGE=$(TOP_FINAL_STAGE) $(call block_openroad,dfe_top) flow/dfe_top/final.tcl)

# the tile's GDS and abstract, and the banks' abstracts, whose GDS is an empty stub. KLayout looks for a relative
# LEF path from the DEF's folder and places a tile of unknown size wrongly, so the tile's LEF goes by its whole path.
dfe_top_gds_inputs := $(abspath $(dfe_top_tile_lef)) build/dfe_tile/final/dfe_tile.gds \
	$(platform_dir)/lef/fakeregfile_64x64.lef $(platform_dir)/lef/fakeregfile_32x46.lef
dfe_top_gds_allow_empty := fakeregfile_.*

$(eval $(call gds_stage,dfe_top))

# overflow estimate from global routing of the placed top, before the clock tree
.PHONY: congestion-top
congestion-top: build/dfe_top/place.odb
	$(call run_tool,dfe_top,congestion,$(call block_openroad,dfe_top) flow/dfe_top/congestion.tcl)
