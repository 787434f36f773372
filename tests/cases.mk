.PHONY: collision-cases

# a read and a write of one bank word in one clock must stop on the wrapper's assertion, and of two words must not
collision-cases:
	$(sim_environment) tests/cases/bank_collision.sh $(SIM_DIR)/collision_cases
