.PHONY: bank-gate-check bank-gate-check-selftest

# every bank clock pin against its access enable, in every run of the bench
bank-gate-check:
	$(sim_environment) tb/bank_gate/bank_gate_check.sh rtl $(SIM_DIR)/bank_gate_check

# the check must fail in every run on RTL with the read gate of one output bank always open
bank-gate-check-selftest:
	$(sim_environment) tb/bank_gate/bank_gate_selftest.sh $(SIM_DIR)/bank_gate_selftest
