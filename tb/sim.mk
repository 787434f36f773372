# simulations of the RTL from an unknown state, with the engine gate check and in the long run,
# and scan shift through the final netlists
SIM_DIR := build/sims
SIM_THREADS ?= 3
SCAN_NETLIST ?= build/$(BLOCK)/final/$(BLOCK).v
TILE_NETLIST ?= build/dfe_tile/final/dfe_tile.v
scan_netlists = $(SCAN_NETLIST) $(if $(filter dfe_top,$(BLOCK)),$(TILE_NETLIST))
sim_environment = env PYTHON_EXE=$(PYTHON_EXE) SIM_THREADS=$(SIM_THREADS)

.PHONY: fourstate fourstate-selftest gate-check gate-check-selftest saturation saturation-selftest \
	scan-sim scan-sim-selftest

# no control output unknown after reset, on the top and on the tile alone
fourstate:
	$(sim_environment) tb/fourstate/fourstate_sim.sh dfe_top $(SIM_DIR)/fourstate/dfe_top
	$(sim_environment) tb/fourstate/fourstate_sim.sh dfe_tile $(SIM_DIR)/fourstate/dfe_tile

# the check must fail on RTL with the reset taken from one register
fourstate-selftest:
	$(sim_environment) tb/fourstate/fourstate_selftest.sh dfe_top $(SIM_DIR)/fourstate_selftest/dfe_top
	$(sim_environment) tb/fourstate/fourstate_selftest.sh dfe_tile $(SIM_DIR)/fourstate_selftest/dfe_tile

# every engine's clock gate enable against its window, in every run of the bench
gate-check:
	$(sim_environment) tb/gate_check/gate_check.sh rtl $(SIM_DIR)/gate_check

# the check must fail in every run on RTL with the engines' gate enable stuck at 1
gate-check-selftest:
	$(sim_environment) tb/gate_check/gate_check_selftest.sh $(SIM_DIR)/gate_check_selftest

# the LMS counters into both limits and the frame count past its wrap, 5.4 million clocks
saturation:
	$(sim_environment) tb/long/saturation.sh rtl $(SIM_DIR)/saturation

# the long run must fail on a counter read with the counters' clamp taken out of a copy of the RTL
saturation-selftest:
	$(sim_environment) tb/long/saturation_selftest.sh $(SIM_DIR)/saturation_selftest

# every chain of the final netlist shifts a pattern through in exactly its traced length
scan-sim:
	$(sim_environment) tb/scan/scan_sim.sh $(BLOCK) $(SIM_DIR)/scan/$(BLOCK) $(scan_netlists)

# the trace and the simulation must both fail on a copy of the netlist with two chains crossed
scan-sim-selftest:
	$(sim_environment) tb/scan/scan_selftest.sh $(BLOCK) $(SIM_DIR)/scan_selftest/$(BLOCK) $(scan_netlists)
