NETSIM_DIR ?= build/netsim
BIST_NETLIST ?= $(BUILD)/views/$(DESIGN).v
BIST_SIMULATOR = poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads 4 --seed 1
BIST_BENCH := $(CHECK_HOSTS) tests/bist/bist_netlist_tb.sv

# the second run gives one macro a cell stuck at one: macro, core kind, address and data bit
BIST_FAULT_MACRO ?= octx2
BIST_FAULT_KIND ?= two-port
BIST_FAULT_ADDRESS ?= 200
BIST_FAULT_BIT ?= 21
BIST_FAULT_FOLDER := $(NETSIM_DIR)/fault_$(BIST_FAULT_MACRO)
BIST_FAULT_CORE := $(if $(filter one-port,$(BIST_FAULT_KIND)),RM_IHPSG13_1P_core_behavioral_bm_bist.v,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BIST_FAULT_MODELS = $(filter-out %/$(BIST_FAULT_CORE),$(CHECK_MODELS)) $(BIST_FAULT_FOLDER)/$(BIST_FAULT_CORE)

# the third run gives every macro a stuck cell, so that each wrapper's comparator gate must open
BIST_EVERY_FOLDER := $(NETSIM_DIR)/fault_every
BIST_TWO_PORT_CORE := RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BIST_ONE_PORT_CORE := RM_IHPSG13_1P_core_behavioral_bm_bist.v
BIST_EVERY_MODELS = $(filter-out %/$(BIST_TWO_PORT_CORE) %/$(BIST_ONE_PORT_CORE),$(CHECK_MODELS)) \
	$(BIST_EVERY_FOLDER)/$(BIST_TWO_PORT_CORE) $(BIST_EVERY_FOLDER)/$(BIST_ONE_PORT_CORE)
BIST_EVERY_NAMES := hist0 hist1 hist2 coef0 coef1 gctx0 gctx1 gctx2 octx0 octx1 octx2 cap0 cap1

.PHONY: check-bist

# run 2 must fail with exactly the faulty macro's bit, which shows that the check can fail
check-bist: $(BIST_NETLIST)
	mkdir -p $(NETSIM_DIR)
	{ echo "bist run 1: kit memory models, BIST_FAIL must read 0"; echo "netlist $<"; \
		$(BIST_SIMULATOR) --top bist_netlist_tb $(CHECK_MODELS) $< $(BIST_BENCH); } \
		>$(NETSIM_DIR)/bist_good.log 2>&1 || { tail -20 $(NETSIM_DIR)/bist_good.log; exit 1; }
	@head -1 $(NETSIM_DIR)/bist_good.log
	@grep -h -E '^(FIGURE|PASS)' $(NETSIM_DIR)/bist_good.log
	python3 tests/unit/control/inject_fault.py $(BIST_FAULT_FOLDER) $(BIST_FAULT_KIND) u_$(BIST_FAULT_MACRO) \
		$(BIST_FAULT_ADDRESS) $(BIST_FAULT_BIT)
	@{ echo "bist run 2: $(BIST_FAULT_MACRO) stuck at one at address $(BIST_FAULT_ADDRESS) bit $(BIST_FAULT_BIT)," \
		"the bench must fail on BIST_FAIL naming $(BIST_FAULT_MACRO) alone"; echo "netlist $<"; \
		$(BIST_SIMULATOR) --top bist_netlist_tb $(BIST_FAULT_MODELS) $< $(BIST_BENCH); } \
		>$(NETSIM_DIR)/bist_fault.log 2>&1; \
		status=$$?; \
		head -1 $(NETSIM_DIR)/bist_fault.log; \
		grep -h -E '^(FIGURE|PASS|FAIL)' $(NETSIM_DIR)/bist_fault.log; \
		if [ $$status -ne 0 ] && grep -qx 'FIGURE bist_failed_macros $(BIST_FAULT_MACRO)' $(NETSIM_DIR)/bist_fault.log \
			&& grep -qx 'FIGURE bist_errors 1' $(NETSIM_DIR)/bist_fault.log; then \
			echo "PASS bist fault: run 2 failed on $(BIST_FAULT_MACRO) alone, as expected"; \
		else \
			tail -20 $(NETSIM_DIR)/bist_fault.log; \
			echo "FAIL bist fault: run 2 did not report $(BIST_FAULT_MACRO) alone (exit $$status)"; \
			exit 1; \
		fi
	python3 tests/unit/control/inject_fault.py $(BIST_EVERY_FOLDER) two-port \
		u_hist0,u_hist1,u_hist2,u_gctx0,u_gctx1,u_gctx2,u_octx0,u_octx1,u_octx2,u_cap0,u_cap1 37 5
	python3 tests/unit/control/inject_fault.py $(BIST_EVERY_FOLDER) one-port u_coef0,u_coef1 37 60
	@{ echo "bist run 3: every macro stuck at one at address 37 (bit 5, bit 60 in the coefficient macros)," \
		"the bench must fail on BIST_FAIL naming all 13"; echo "netlist $<"; \
		$(BIST_SIMULATOR) --top bist_netlist_tb $(BIST_EVERY_MODELS) $< $(BIST_BENCH); } \
		>$(NETSIM_DIR)/bist_every.log 2>&1; \
		status=$$?; \
		head -1 $(NETSIM_DIR)/bist_every.log; \
		grep -h -E '^(FIGURE|PASS|FAIL)' $(NETSIM_DIR)/bist_every.log; \
		if [ $$status -ne 0 ] && grep -qx 'FIGURE bist_failed_macros $(BIST_EVERY_NAMES)' $(NETSIM_DIR)/bist_every.log \
			&& grep -qx 'FIGURE bist_errors 1' $(NETSIM_DIR)/bist_every.log; then \
			echo "PASS bist every macro: run 3 failed on all 13 macros, as expected"; \
		else \
			tail -20 $(NETSIM_DIR)/bist_every.log; \
			echo "FAIL bist every macro: run 3 did not report all 13 macros (exit $$status)"; \
			exit 1; \
		fi
