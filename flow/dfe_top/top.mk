# The top reads the tile's abstract views. TILE_VIEWS can name another folder with the same files, for example
# views written from the tile's floorplan, so that the top starts before the tile is placed.
TILE_VIEWS ?= build/dfe_tile/views
export TILE_VIEWS

dfe_top_tile_lef := $(TILE_VIEWS)/dfe_tile.lef
dfe_top_tile_ss := $(TILE_VIEWS)/dfe_tile_ss.lib

dfe_top_synth_inputs := $(dfe_top_tile_ss)
dfe_top_floorplan_inputs := flow/dfe_top/views.tcl flow/dfe_top/pdn.tcl $(dfe_top_tile_lef) $(dfe_top_tile_ss)
dfe_top_global_place_inputs := flow/dfe_top/views.tcl flow/dfe_top/scan.tcl $(dfe_top_tile_ss)
dfe_top_place_inputs := flow/dfe_top/views.tcl $(dfe_top_tile_ss)

$(eval $(call synth_stage,dfe_top))
$(eval $(call openroad_stage,dfe_top,floorplan,build/dfe_top/synth.v))
$(eval $(call openroad_stage,dfe_top,global_place,build/dfe_top/floorplan.odb))
$(eval $(call openroad_stage,dfe_top,place,build/dfe_top/global_place.odb))

# overflow estimate from global routing of the placed top, before the clock tree
.PHONY: congestion-top
congestion-top: build/dfe_top/place.odb
	$(call run_tool,dfe_top,congestion,$(openroad_command) flow/dfe_top/congestion.tcl)
