.PHONY: spef-check-selftest

# The broken copies are cut from the final tile as it stands, which this target never rebuilds.
# SPEF_SELFTEST_FROM can name another database and SPEF of the tile, without their extensions.
SPEF_SELFTEST_FROM ?= build/dfe_tile/final/dfe_tile
SPEF_SELFTEST_DIR ?= build/checks/spef
spef_check_on = env BLOCK=dfe_tile BUILD_DIR=$(SPEF_SELFTEST_DIR) SPEF_DB=$(SPEF_SELFTEST_FROM).odb SPEF_FILE=$(1) \
	nice $(openroad_command) tools/spef_check_run.tcl

# $(call spef_rejects,copy,message,other messages): passes only when the check fails on the copy with the
# message and without the others
define spef_rejects
	@if $(call spef_check_on,$(SPEF_SELFTEST_DIR)/$(1).spef) > $(SPEF_SELFTEST_DIR)/$(1).log 2>&1; then \
		echo "spef-check-selftest: FAIL, the check passed $(1).spef"; exit 1; fi
	@grep -q "$(2)" $(SPEF_SELFTEST_DIR)/$(1).log $(if $(3),&& ! grep -q "$(3)" $(SPEF_SELFTEST_DIR)/$(1).log) || \
		{ tail -n 5 $(SPEF_SELFTEST_DIR)/$(1).log; \
		echo "spef-check-selftest: FAIL, $(1).spef was rejected for another reason"; exit 1; }
	@grep "FAIL" $(SPEF_SELFTEST_DIR)/$(1).log
	@echo "spef-check-selftest: pass, the check rejected $(1).spef"
endef

spef_dropped_message = : $$(cat $(SPEF_SELFTEST_DIR)/dropped.count) of [0-9]* routed signal nets have no \*D_NET

spef-check-selftest: $(SPEF_SELFTEST_FROM).spef
	@rm -rf $(SPEF_SELFTEST_DIR)
	@mkdir -p $(SPEF_SELFTEST_DIR)

# the whole file
	@$(call spef_check_on,$<) > $(SPEF_SELFTEST_DIR)/whole.log 2>&1 || \
		{ tail -n 5 $(SPEF_SELFTEST_DIR)/whole.log; \
		echo "spef-check-selftest: FAIL, the check rejected the whole SPEF"; exit 1; }
	@grep "each closed by \*END, with all" $(SPEF_SELFTEST_DIR)/whole.log || \
		{ tail -n 5 $(SPEF_SELFTEST_DIR)/whole.log; echo "spef-check-selftest: FAIL, the check gave no counts"; exit 1; }

# cut in the middle of a line, as a full disk leaves it
	@head -c $$(( $$(wc -c < $<) / 2 )) $< > $(SPEF_SELFTEST_DIR)/cut.spef
	$(call spef_rejects,cut,cut.spef is cut: it ends at line)

# every tenth *D_NET left out, the file otherwise whole
	@awk '/^\*D_NET/ { count++; drop = (count % 10 == 0) } !drop { print } /^\*END/ { drop = 0 }' $< \
		> $(SPEF_SELFTEST_DIR)/dropped.spef
	@echo $$(( $$(grep -c '^\*D_NET' $<) - $$(grep -c '^\*D_NET' $(SPEF_SELFTEST_DIR)/dropped.spef) )) \
		> $(SPEF_SELFTEST_DIR)/dropped.count
	$(call spef_rejects,dropped,$(spef_dropped_message),is cut\|not closed)

	@echo "spef-check-selftest: PASS"
