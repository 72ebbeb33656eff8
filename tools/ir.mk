IR_DIR ?= build/ir
IR_DEF ?= $(BUILD)/final.def
IR_SPEF ?= $(BUILD)/views/$(DESIGN)_typ.spef
IR_CONFIG ?= signoff/$(DESIGN).toml
IR_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl

.PHONY: check-ir-shift

# the routed design and its parasitics are read as they stand, and never rebuilt from here
# the receive workload is estimated first, for the comparison, where the sign-off's activity exists
check-ir-shift:
	mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/receive.txt
	if [ -f $(IR_ACTIVITY) ]; then \
		IR_LOAD=receive IR_DIR=$(IR_DIR) IR_DEF=$(IR_DEF) IR_SPEF=$(IR_SPEF) IR_CONFIG=$(IR_CONFIG) \
			IR_ACTIVITY=$(IR_ACTIVITY) $(call run_layout,scripts/ir_shift.tcl,$(IR_DIR)/ir_receive.log); \
	fi
	IR_LOAD=shift IR_DIR=$(IR_DIR) IR_DEF=$(IR_DEF) IR_SPEF=$(IR_SPEF) IR_CONFIG=$(IR_CONFIG) \
		$(call run_layout,scripts/ir_shift.tcl,$(IR_DIR)/ir_shift.log)
	@grep -h -E '^(PASS|FAIL|loads)' $(IR_DIR)/ir_shift.log
