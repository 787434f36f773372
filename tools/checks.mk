STA ?= sta
SIGNOFF ?= signoff

check_dir := build/checks
verdict_dir := $(check_dir)/verdicts
selftest_dir := $(check_dir)/selftest
sta_command = $(STA) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: own-checks own-checks-selftest flat-timing level-report vt-mix flat-timing-selftest level-report-selftest \
	vt-mix-selftest signoff

# $(call own_step,name,command): the command's output goes to a log of its own and its verdict to a file, and make
# goes on, so that every check runs and the verdicts are judged together at the end
define own_step
	@mkdir -p $(verdict_dir)
	@echo "$(1): running, log in $(verdict_dir)/$(1).log"
	@if ( $(2) ) > $(verdict_dir)/$(1).log 2>&1; then echo passed > $(verdict_dir)/$(1).verdict; \
		else echo FAILED > $(verdict_dir)/$(1).verdict; fi
	@echo "$(1): $$(cat $(verdict_dir)/$(1).verdict)"
endef

# $(call own_verdicts,names): a line for each step with the last line of its log, and a failure if any step failed
define own_verdicts
	@failed=0; \
	for name in $(1); do \
		verdict=$$(cat $(verdict_dir)/$$name.verdict 2>/dev/null || echo FAILED); \
		last=$$(tail -n 1 $(verdict_dir)/$$name.log 2>/dev/null || echo "not run"); \
		printf '%-24s %-7s %s\n' "$$name" "$$verdict" "$$last"; \
		[ "$$verdict" = passed ] || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(1)) steps, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# flat timing of the top with every tile, setup at SS and hold at FF, one session each
flat_steps := $(foreach mode,func shift,$(foreach corner,SS FF,flat-$(mode)-$(corner)))
.PHONY: $(flat_steps)
$(flat_steps): flat-%:
	$(call own_step,flat-$*,env MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) nice $(sta_command) tools/flat_timing.tcl)

flat-timing: $(flat_steps)
	$(call own_verdicts,$(flat_steps))

# utilization, clock latency and skew of each level at both corners
level_steps := $(foreach level,dfe_tile dfe_top,$(foreach corner,SS FF,level-$(level)-$(corner)))
.PHONY: $(level_steps)
level_command = env BLOCK=$(1) BUILD_DIR=$(check_dir)/levels/$(1) CORNER=$(2) nice $(openroad_command) tools/level_report.tcl
$(level_steps): level-%:
	$(call own_step,level-$*,$(call level_command,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))))

level-report: $(level_steps)
	$(call own_verdicts,$(level_steps))

# Vt mix of each partition; RVT_MIN_PCT adds the lower bound on RVT that the Vt ECO must reach
vt_steps := vt-dfe_tile vt-dfe_top
.PHONY: $(vt_steps)
$(vt_steps): vt-%:
	$(call own_step,vt-$*,env LEVEL=$* $(if $(RVT_MIN_PCT),RVT_MIN_PCT=$(RVT_MIN_PCT)) nice $(openroad_command) tools/vt_mix.tcl)

vt-mix: $(vt_steps)
	$(call own_verdicts,$(vt_steps))

own-checks: $(flat_steps) $(level_steps) $(vt_steps)
	$(call own_verdicts,$(flat_steps) $(level_steps) $(vt_steps))

# $(call expect_failure,name,command,message): passes only when the command fails and prints the message
define expect_failure
	@mkdir -p $(selftest_dir)
	@if ( $(2) ) > $(selftest_dir)/$(1).log 2>&1; then echo "$(1): FAIL, the check passed a broken input"; exit 1; fi
	@grep -q "$(3)" $(selftest_dir)/$(1).log || \
		{ tail -n 5 $(selftest_dir)/$(1).log; echo "$(1): FAIL, the check failed for another reason"; exit 1; }
	@grep -m 1 "$(3)" $(selftest_dir)/$(1).log
	@echo "$(1): pass, the check rejected the broken input"
endef

# The broken copies are made from the final tile as it stands, which these targets never rebuild. The first is
# the tile's SPEF with every tenth net left out.
$(selftest_dir)/truncated/dfe_tile.spef: build/dfe_tile/final/dfe_tile.spef
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { count++; drop = (count % 10 == 0) } !drop { print } /^\*END/ { drop = 0 }' $< > $@
	ln -sf $(abspath build/dfe_tile/final/dfe_tile.v) $(@D)/dfe_tile.v
	ln -sf $(abspath build/dfe_tile/final/dfe_tile.odb) $(@D)/dfe_tile.odb

# the tile's functional constraints with scan_en misspelt
$(selftest_dir)/dfe_tile.func.sdc: constraints/dfe_tile.func.sdc
	@mkdir -p $(@D)
	sed 's/get_ports scan_en\]/get_ports scan_enable]/' $< > $@

# the flat timing of the tile alone, mode func at FF, which takes about half a minute
flat_selftest = env MODE=func CORNER=FF FLAT_TOP=dfe_tile FLAT_BLOCKS= CHECK_DIR=$(selftest_dir)/flat nice $(sta_command) tools/flat_timing.tcl
level_selftest = env BLOCK=dfe_tile BUILD_DIR=$(selftest_dir)/level CORNER=SS nice $(openroad_command) tools/level_report.tcl

flat-timing-selftest: $(selftest_dir)/truncated/dfe_tile.spef $(selftest_dir)/dfe_tile.func.sdc
	$(call expect_failure,flat_truncated_spef,FLAT_DIR_dfe_tile=$(selftest_dir)/truncated $(flat_selftest),drivers lack extracted parasitics)
	$(call expect_failure,flat_misspelt_port,FLAT_SDC=$(selftest_dir)/dfe_tile.func.sdc $(flat_selftest),a name matched nothing)

level-report-selftest: $(selftest_dir)/truncated/dfe_tile.spef
	$(call expect_failure,level_truncated_spef,LEVEL_DIR=$(selftest_dir)/truncated $(level_selftest),drivers lack extracted parasitics)

vt-mix-selftest:
	@mkdir -p $(selftest_dir)
	nice $(openroad_command) tools/vt_mix_selftest.tcl > $(selftest_dir)/vt_slvt.log 2>&1 || { tail -n 5 $(selftest_dir)/vt_slvt.log; exit 1; }
	@grep "FAIL: SLVT\|selftest:" $(selftest_dir)/vt_slvt.log

own-checks-selftest: flat-timing-selftest level-report-selftest vt-mix-selftest

# Sign-off of every level from the sources: the builds, the sign-off command at each level, the project's own checks
# and the simulations. Every step runs, and the target fails at the end if any step failed. A build step after a
# failed build is not run, because it would rebuild the failed stage again. The builds run one after another at
# their pinned thread counts; then the sign-off runs run two side by side at SIGNOFF_JOBS jobs each, since one
# after another they take about six hours (the top's closed and recovered runs about two hours each at 8 to 13
# jobs, runs S9, R2 and R4), which with the builds is more than a working session of eight hours. The tile's two
# runs come first and the top's two after them, because a top's run reads the passing run of its tile: its
# levels check needs it, and its power and drop count each tile at that run's power. Run S10, with no run of the
# tile in its build folder, failed levels and counted no power for the tiles.
# The testbench's long run (about 70 minutes) runs beside the tile's runs, built at two jobs and run on one thread.
SIGNOFF_JOBS ?= 6
# --record after a change that moves the levels' figures, with runs/signoff.csv committed from the run
SIGNOFF_FLAGS ?=
tile_signoff_levels := dfe_tile dfe_tile_rvt
top_signoff_levels := dfe_top dfe_top_rvt
signoff_levels := $(tile_signoff_levels) $(top_signoff_levels)
after_builds = { ! grep -qs FAILED $(verdict_dir)/build-*.verdict || { echo "not run, because an earlier build failed"; false; }; } &&
signoff_level = $(SIGNOFF) run signoff/$(1).toml --out build/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(verdict_dir)/signoff-$(1).out 2>&1; \
	cat $(verdict_dir)/signoff-$(1).out; grep -q '^SIGNOFF PASS' $(verdict_dir)/signoff-$(1).out
signoff_steps := build-tile build-views build-top build-vt-tile build-vt-top floorplan-dfe_tile floorplan-dfe_top \
	selftest-floorplan-dfe_tile selftest-floorplan-dfe_top $(addprefix signoff-,$(signoff_levels)) \
	$(flat_steps) $(level_steps) $(vt_steps) saturation \
	selftest-flat selftest-level selftest-vt selftest-spef scan-sim-dfe_tile scan-sim-dfe_top fourstate gate-check bank-gate-check


signoff:
	@rm -rf $(verdict_dir)
	$(call own_step,build-tile,$(MAKE) --no-print-directory final BLOCK=dfe_tile)
	$(call own_step,build-views,$(after_builds) $(MAKE) --no-print-directory views BLOCK=dfe_tile)
	$(call own_step,build-top,$(after_builds) $(MAKE) --no-print-directory final BLOCK=dfe_top)
	$(call own_step,build-vt-tile,$(after_builds) $(MAKE) --no-print-directory vt-tile)
	$(call own_step,build-vt-top,$(after_builds) $(MAKE) --no-print-directory vt-top)
	$(call own_step,floorplan-dfe_tile,$(after_builds) $(MAKE) --no-print-directory check-floorplan BLOCK=dfe_tile STAGE=place)
	$(call own_step,floorplan-dfe_top,$(after_builds) $(MAKE) --no-print-directory check-floorplan BLOCK=dfe_top STAGE=place)
	$(call own_step,selftest-floorplan-dfe_tile,$(after_builds) $(MAKE) --no-print-directory check-floorplan-selftest BLOCK=dfe_tile STAGE=place)
	$(call own_step,selftest-floorplan-dfe_top,$(after_builds) $(MAKE) --no-print-directory check-floorplan-selftest BLOCK=dfe_top STAGE=place)
	@$(foreach level,$(tile_signoff_levels),tools/own_step.sh signoff-$(level) $(verdict_dir) sh -c "$(call signoff_level,$(level))" &) \
		tools/own_step.sh saturation $(verdict_dir) $(MAKE) --no-print-directory saturation SIM_THREADS=2 & wait
	@$(foreach level,$(top_signoff_levels),tools/own_step.sh signoff-$(level) $(verdict_dir) sh -c "$(call signoff_level,$(level))" &) wait
	@$(MAKE) --no-print-directory -j1 $(flat_steps) $(level_steps) $(vt_steps) || true
	$(call own_step,selftest-flat,$(MAKE) --no-print-directory flat-timing-selftest)
	$(call own_step,selftest-level,$(MAKE) --no-print-directory level-report-selftest)
	$(call own_step,selftest-vt,$(MAKE) --no-print-directory vt-mix-selftest)
	$(call own_step,selftest-spef,$(MAKE) --no-print-directory spef-check-selftest)
	$(call own_step,scan-sim-dfe_tile,$(MAKE) --no-print-directory scan-sim BLOCK=dfe_tile)
	$(call own_step,scan-sim-dfe_top,$(MAKE) --no-print-directory scan-sim BLOCK=dfe_top)
	$(call own_step,fourstate,$(MAKE) --no-print-directory fourstate)
	$(call own_step,gate-check,$(MAKE) --no-print-directory gate-check)
	$(call own_step,bank-gate-check,$(MAKE) --no-print-directory bank-gate-check)
	$(call own_verdicts,$(signoff_steps))
