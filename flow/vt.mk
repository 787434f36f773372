# Vt recovery. LVT cells of a closed level are swapped to their RVT twins on its routed database, and
# the result is extracted, timed in both modes, streamed and abstracted like the final level. The
# recovered level has a folder of its own, build/BLOCK/vt/, laid out like a build folder (final/,
# views/, reports/, logs/), so that extract.tcl and views.tcl serve it unchanged.

.PHONY: vt-tile vt-top

# $(call vt_tool,block,folder,step,command): run_tool for a build folder other than build/BLOCK
define vt_tool
	@mkdir -p $(2)/logs
	@echo "$(1): $(3)"
	@BLOCK=$(1) BUILD_DIR=$(2) nice $(4) > $(2)/logs/$(3).log 2>&1 || \
		{ tail -n 30 $(2)/logs/$(3).log; echo "$(1): $(3) failed, see $(2)/logs/$(3).log"; exit 1; }
endef

# tile
vt_tile_build := build/dfe_tile
vt_tile_start := $(vt_tile_build)/final/dfe_tile.odb
vt_tile_dir := $(vt_tile_build)/vt
vt_tile_final := $(vt_tile_dir)/final

# swaps, from the closed database and its SPEF
$(vt_tile_build)/vt.hash: $(FLOW_LIB) flow/dfe_tile/setup.tcl flow/dfe_tile/vt_setup.tcl flow/dfe_tile/vt.tcl \
		$(wildcard constraints/dfe_tile.*.sdc) $(vt_tile_start) $(basename $(vt_tile_start)).spef FORCE
	$(call write_hash,threads $(dfe_tile_threads))

$(vt_tile_final)/dfe_tile.odb: $(vt_tile_build)/vt.hash
	$(call vt_tool,dfe_tile,$(vt_tile_build),vt,env VT_START=$(vt_tile_start) $(call block_openroad,dfe_tile) flow/dfe_tile/vt.tcl)

# parasitics of the recovered database, from a session of their own
$(vt_tile_dir)/parasitics.hash: $(FLOW_LIB) flow/dfe_tile/extract.tcl tools/spef_check.tcl tools/spef_check.py $(vt_tile_final)/dfe_tile.odb FORCE
	$(write_hash)

$(vt_tile_final)/dfe_tile.spef: $(vt_tile_dir)/parasitics.hash
	$(call vt_tool,dfe_tile,$(vt_tile_dir),parasitics,env STAGE=final/dfe_tile $(call block_openroad,dfe_tile) flow/dfe_tile/extract.tcl)

# setup at SS and hold at FF of each mode with those parasitics
vt_tile_timing := $(foreach mode,func shift,$(vt_tile_dir)/reports/vt_$(mode)_corners.txt)

$(vt_tile_dir)/timing.hash: $(FLOW_LIB) flow/dfe_tile/setup.tcl flow/dfe_tile/vt_setup.tcl flow/dfe_tile/vt_timing.tcl \
		$(wildcard constraints/dfe_tile.*.sdc) $(vt_tile_final)/dfe_tile.odb $(vt_tile_final)/dfe_tile.spef FORCE
	$(call write_hash,threads $(dfe_tile_threads))

$(vt_tile_timing): $(vt_tile_dir)/reports/vt_%_corners.txt: $(vt_tile_dir)/timing.hash
	$(call vt_tool,dfe_tile,$(vt_tile_dir),timing_$*,env MODE=$* $(call block_openroad,dfe_tile) flow/dfe_tile/vt_timing.tcl)

# Vt mix with the lower bound on RVT
$(vt_tile_dir)/reports/vt_mix_dfe_tile.txt: tools/vt_mix.tcl $(vt_tile_final)/dfe_tile.odb
	$(call vt_tool,dfe_tile,$(vt_tile_dir),vt_mix,env LEVEL=dfe_tile VT_DB=$(vt_tile_final)/dfe_tile.odb \
		CHECK_DIR=$(vt_tile_dir)/reports RVT_MIN_PCT=35 $(call block_openroad,dfe_tile) tools/vt_mix.tcl)

# GDS, streamed as gds_stage does
$(vt_tile_dir)/gds.hash: flow/lib/stream_gds.py $(vt_tile_final)/dfe_tile.odb FORCE
	$(write_hash)

$(vt_tile_final)/dfe_tile.gds: $(vt_tile_dir)/gds.hash
	$(call vt_tool,dfe_tile,$(vt_tile_dir),gds,$(PYTHON_EXE) flow/lib/stream_gds.py --design dfe_tile \
		--def $(vt_tile_final)/dfe_tile.def --technology $(platform_dir)/KLayout/asap7.lyt \
		--lef $(platform_dir)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(cell_lefs)) $(addprefix --gds ,$(cell_gds)) \
		--output $@)

# views for the top, each corner from a session of its own
vt_tile_views := $(foreach view,dfe_tile.lef dfe_tile_ss.lib dfe_tile_tt.lib dfe_tile_ff.lib dfe_tile.v dfe_tile.spef,$(vt_tile_dir)/views/$(view))

$(vt_tile_dir)/views.hash: $(FLOW_LIB) flow/dfe_tile/setup.tcl flow/dfe_tile/views.tcl constraints/dfe_tile.ports.sdc \
		constraints/dfe_tile.func.sdc $(vt_tile_final)/dfe_tile.odb $(vt_tile_final)/dfe_tile.spef FORCE
	$(call write_hash,threads $(dfe_tile_threads) stage final)

$(vt_tile_dir)/views/dfe_tile_ss.lib $(vt_tile_dir)/views/dfe_tile.lef &: $(vt_tile_dir)/views.hash
	$(call vt_tool,dfe_tile,$(vt_tile_dir),views_ss,env CORNER=SS STAGE=final $(call block_openroad,dfe_tile) flow/dfe_tile/views.tcl)

$(vt_tile_dir)/views/dfe_tile_tt.lib: $(vt_tile_dir)/views.hash
	$(call vt_tool,dfe_tile,$(vt_tile_dir),views_tt,env CORNER=TT STAGE=final $(call block_openroad,dfe_tile) flow/dfe_tile/views.tcl)

$(vt_tile_dir)/views/dfe_tile_ff.lib: $(vt_tile_dir)/views.hash
	$(call vt_tool,dfe_tile,$(vt_tile_dir),views_ff,env CORNER=FF STAGE=final $(call block_openroad,dfe_tile) flow/dfe_tile/views.tcl)

$(vt_tile_dir)/views/dfe_tile.v $(vt_tile_dir)/views/dfe_tile.spef: $(vt_tile_dir)/views/%: $(vt_tile_final)/%
	@mkdir -p $(@D)
	cp $< $@

$(vt_tile_final)/dfe_tile.def $(vt_tile_final)/dfe_tile.v: $(vt_tile_final)/dfe_tile.odb ;

vt-tile: $(vt_tile_final)/dfe_tile.gds $(vt_tile_timing) $(vt_tile_dir)/reports/vt_mix_dfe_tile.txt $(vt_tile_views)

# top
# The closed top is timed and streamed with the recovered tile's views and GDS.
vt_top_build := build/dfe_top
vt_top_start := $(vt_top_build)/final/dfe_top.odb
vt_top_dir := $(vt_top_build)/vt
vt_top_final := $(vt_top_dir)/final
vt_top_tile_views := $(vt_tile_dir)/views
vt_top_tile_gds := $(vt_tile_final)/dfe_tile.gds
vt_top_tile_timing := $(vt_top_tile_views)/dfe_tile_ss.lib $(vt_top_tile_views)/dfe_tile_ff.lib
vt_top_openroad = env TILE_VIEWS=$(vt_top_tile_views) VT_START=$(vt_top_start) $(call block_openroad,dfe_top)

# swaps, from the closed database and its SPEF
$(vt_top_build)/vt.hash: $(FLOW_LIB) flow/dfe_top/setup.tcl flow/dfe_top/views.tcl flow/dfe_top/vt_setup.tcl flow/dfe_top/vt.tcl \
		$(wildcard constraints/dfe_top.*.sdc) $(vt_top_tile_timing) $(vt_top_start) $(basename $(vt_top_start)).spef FORCE
	$(call write_hash,threads $(dfe_top_threads))

$(vt_top_final)/dfe_top.odb: $(vt_top_build)/vt.hash
	$(call vt_tool,dfe_top,$(vt_top_build),vt,$(vt_top_openroad) flow/dfe_top/vt.tcl)

# parasitics of the recovered database, from a session of their own
$(vt_top_dir)/parasitics.hash: $(FLOW_LIB) flow/dfe_tile/extract.tcl tools/spef_check.tcl tools/spef_check.py $(vt_top_final)/dfe_top.odb FORCE
	$(call write_hash,threads $(dfe_top_threads))

$(vt_top_final)/dfe_top.spef: $(vt_top_dir)/parasitics.hash
	$(call vt_tool,dfe_top,$(vt_top_dir),parasitics,env STAGE=final/dfe_top $(call block_openroad,dfe_top) flow/dfe_tile/extract.tcl)

# setup at SS and hold at FF of each mode with those parasitics, against the closed masters on the same wires
vt_top_timing := $(foreach mode,func shift,$(vt_top_dir)/reports/vt_$(mode)_corners.txt)

$(vt_top_dir)/timing.hash: $(FLOW_LIB) flow/dfe_top/setup.tcl flow/dfe_top/views.tcl flow/dfe_top/vt_setup.tcl \
		flow/dfe_top/vt_timing.tcl $(wildcard constraints/dfe_top.*.sdc) $(vt_top_tile_timing) $(basename $(vt_top_start)).v \
		$(vt_top_final)/dfe_top.odb $(vt_top_final)/dfe_top.spef FORCE
	$(call write_hash,threads $(dfe_top_threads))

$(vt_top_timing): $(vt_top_dir)/reports/vt_%_corners.txt: $(vt_top_dir)/timing.hash
	$(call vt_tool,dfe_top,$(vt_top_dir),timing_$*,env MODE=$* $(vt_top_openroad) flow/dfe_top/vt_timing.tcl)

# Vt mix with the lower bound on RVT
$(vt_top_dir)/reports/vt_mix_dfe_top.txt: tools/vt_mix.tcl $(vt_top_final)/dfe_top.odb
	$(call vt_tool,dfe_top,$(vt_top_dir),vt_mix,env LEVEL=dfe_top VT_DB=$(vt_top_final)/dfe_top.odb \
		CHECK_DIR=$(vt_top_dir)/reports RVT_MIN_PCT=35 $(call block_openroad,dfe_top) tools/vt_mix.tcl)

# GDS, streamed as the top's gds stage does, with the recovered tile's
vt_top_gds_inputs := $(abspath $(vt_top_tile_views)/dfe_tile.lef) $(vt_top_tile_gds) \
	$(platform_dir)/lef/fakeregfile_64x64.lef $(platform_dir)/lef/fakeregfile_32x46.lef

$(vt_top_dir)/gds.hash: flow/lib/stream_gds.py $(vt_top_final)/dfe_top.odb $(vt_top_gds_inputs) FORCE
	$(write_hash)

$(vt_top_final)/dfe_top.gds: $(vt_top_dir)/gds.hash
	$(call vt_tool,dfe_top,$(vt_top_dir),gds,$(PYTHON_EXE) flow/lib/stream_gds.py --design dfe_top \
		--def $(vt_top_final)/dfe_top.def --technology $(platform_dir)/KLayout/asap7.lyt \
		--lef $(platform_dir)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(cell_lefs) $(filter %.lef,$(vt_top_gds_inputs))) \
		$(addprefix --gds ,$(cell_gds) $(filter %.gds,$(vt_top_gds_inputs))) --allow-empty '$(dfe_top_gds_allow_empty)' --output $@)

$(vt_top_final)/dfe_top.def $(vt_top_final)/dfe_top.v: $(vt_top_final)/dfe_top.odb ;

vt-top: $(vt_top_final)/dfe_top.gds $(vt_top_timing) $(vt_top_dir)/reports/vt_mix_dfe_top.txt $(vt_top_final)/dfe_top.v
