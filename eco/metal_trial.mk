# trial of a metal-only change on release 1.3's routed design, held to it by the frozen check
ifndef SPARE
$(error eco/metal_trial.mk reads release 1.3's build from eco/spare.mk, so it is included after it)
endif

METAL_TRIAL := build/metal_trial
METAL_TRIAL_FAULT := build/metal_trial_fault

# the trial's layout, GDS and sign-off configuration in DIR, by NAME, with ADD_CELL 1 for the planted new cell
# metal_trial_build DIR NAME ADD_CELL
define metal_trial_build
$(1)/layout.stamp: $(SPARE)/10_2_route.odb FORCE
	@mkdir -p $(1)/reports
	@scripts/stamp $$@ $(SPARE)/10_2_route.odb eco/metal_trial.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) \
		$(SHIFT_SDC) -- TRIAL_ADD_CELL=$(3) $(TOOL_VERSIONS)

$(1)/trial.odb $(1)/final.def &: $(1)/layout.stamp
	TRIAL_ADD_CELL=$(3) CORNERS="slow fast" STAGE_INPUT=$(SPARE)/10_2_route.odb STAGE_OUTPUT=$(1)/trial.odb \
		STAGE_DEF=$(1)/final.def REPORT_DIR=$(1)/reports $$(call run_layout,eco/metal_trial.tcl,$(1)/trial.log)
	@grep '^trial:' $(1)/trial.log

$(1)/$(DESIGN).gds: $(1)/final.def flow/gds.py design.json
	$(PYTHON_EXE) flow/gds.py $(1)/final.def $$@ >$(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	@tail -1 $(1)/gds.log

# the frozen check starts from release 1.3's DEF, so that is brought up to date with its database
$(1)/trial.toml: signoff/$(SPARE_NAME).toml eco/metal_trial_config.py $(SPARE)/final.def
	@mkdir -p $(1)
	python3 eco/metal_trial_config.py signoff/$(SPARE_NAME).toml --name $(2) --def $(1)/final.def \
		--gds $(1)/$(DESIGN).gds --start $(SPARE)/final.def --output $$@
endef

$(eval $(call metal_trial_build,$(METAL_TRIAL),metal_trial,0))
$(eval $(call metal_trial_build,$(METAL_TRIAL_FAULT),metal_trial_fault,1))

# one check of the sign-off command on a trial: metal_trial_run DIR CHECK OUT
define metal_trial_run
	signoff run $(1)/trial.toml --only $(2) --out $(3) -v >$(3).log 2>&1 || true
	@grep -E '^ *(PASS|FAIL|OPEN|N/A|pass|fail|open) |^SIGNOFF ' $(3).log || { tail -20 $(3).log; exit 1; }
endef

# verdict, the check's status and its failed items, from the run's report
METAL_TRIAL_STATUS = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	check = report["checks"].get(sys.argv[2], {}); \
	print(report["verdict"], check.get("status", "missing"), *[item["name"] for item in check.get("items", []) if item["status"] != "pass"])'

.PHONY: metal-trial metal-trial-fault

metal-trial: $(METAL_TRIAL)/final.def $(METAL_TRIAL)/$(DESIGN).gds $(METAL_TRIAL)/trial.toml
	$(call metal_trial_run,$(METAL_TRIAL),frozen,$(METAL_TRIAL)/signoff)
	@result=$$($(METAL_TRIAL_STATUS) $(METAL_TRIAL)/signoff/report.json frozen); \
	if [ "$$result" = "PARTIAL pass" ]; then echo "PASS  metal trial: frozen passes"; \
	else echo "FAIL  metal trial: frozen gives '$$result', where PARTIAL pass is wanted"; exit 1; fi
	$(call metal_trial_run,$(METAL_TRIAL),routing,$(METAL_TRIAL)/routing)
	@result=$$($(METAL_TRIAL_STATUS) $(METAL_TRIAL)/routing/report.json routing); \
	if [ "$$result" = "PARTIAL pass" ]; then echo "PASS  metal trial: routing passes"; \
	else echo "FAIL  metal trial: routing gives '$$result', where PARTIAL pass is wanted"; exit 1; fi

# the planted cell must fail the frozen check on its base layers
metal-trial-fault: $(METAL_TRIAL_FAULT)/final.def $(METAL_TRIAL_FAULT)/$(DESIGN).gds $(METAL_TRIAL_FAULT)/trial.toml
	$(call metal_trial_run,$(METAL_TRIAL_FAULT),frozen,$(METAL_TRIAL_FAULT)/signoff)
	@result=$$($(METAL_TRIAL_STATUS) $(METAL_TRIAL_FAULT)/signoff/report.json frozen); \
	case "$$result" in \
		"FAIL fail "*base_layers*) echo "PASS  metal trial fault: frozen fails on $${result#FAIL fail }";; \
		*) echo "FAIL  metal trial fault: frozen gives '$$result', where a failed base_layers item is wanted"; exit 1;; \
	esac
