# revision 0x43525802: the capture mask, as an ECO on release 1.1's routed design
# the release's own stages above stay as they are; this builds on their routed database
MASK_NAME := gatehouse_crx_mask
MASK := build/$(MASK_NAME)
MASK_SRC := $(MASK)/src
MASK_REPORTS := $(MASK)/reports
MASK_PATCHES := eco/mask_rtl.patch eco/mask_checks.patch $(wildcard eco/mask_bench.patch)
MASK_SOURCES = $(shell git ls-files rtl tb model tests design.json)
MASK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MASK)/design.json"))["files"]))')
MASK_UNITS := u_capture_framer u_register_ring
MASK_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: mask mask-views

mask: $(MASK)/final.def $(MASK)/$(DESIGN).gds

# the patched copy of the sources, and its design description for the sign-off command
$(MASK)/src.stamp: FORCE
	@mkdir -p $(MASK)
	@scripts/stamp $@ $(MASK_SOURCES) $(MASK_PATCHES) eco/design_json.py

$(MASK)/design.json: $(MASK)/src.stamp
	rm -rf $(MASK_SRC)
	mkdir -p $(MASK_SRC)
	@echo "copying $(words $(MASK_SOURCES)) files to $(MASK_SRC)"
	@cp -r --parents $(MASK_SOURCES) $(MASK_SRC)
	for patch in $(MASK_PATCHES); do patch -p1 -s -d $(MASK_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(MASK_SRC) $@

# synthesis of the patched rtl with the release's script and settings
$(MASK)/synth.stamp: $(MASK)/design.json FORCE
	@scripts/stamp $@ $(MASK_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/settings.tcl -- $(TOOL_VERSIONS)

$(MASK)/1_synth.v: $(MASK)/synth.stamp
	mkdir -p $(MASK)/synth
	SYNTH_DIR=$(MASK)/synth RTL_FILES="$(MASK_RTL)" $(call run_synthesis,$(MASK)/synth)
	cp $(MASK)/synth/$(DESIGN).v $@

# the change list: fan-in cones of the registers that the patch changes
$(MASK)/cones.stamp: $(MASK)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/final.def $(BUILD)/views/$(DESIGN).v FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) eco/cones.py

$(MASK)/cones.tcl: $(MASK)/cones.stamp
	python3 eco/cones.py --liberty $(MASK_LIBERTY) --base $(BUILD)/1_synth.v --patched $(MASK)/1_synth.v \
		--layout $(BUILD)/final.def --layout-netlist $(BUILD)/views/$(DESIGN).v --patched-units $(MASK_UNITS) --output $@ --report $(MASK)/cones.txt

# the ECO on the routed and repaired database: new logic, clock, chains and repair placed and routed
# globally, then routed in detail
$(MASK)/place.stamp: $(MASK)/cones.tcl $(BUILD)/8_eco.odb $(SCAN_DIR)/scan_chains.txt $(SCAN_DIR)/scan_groups.txt FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) eco/mask_place.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(MASK)/9_1_place.odb $(MASK)/scan_chains.txt $(MASK)/scan_groups.txt &: $(MASK)/place.stamp
	mkdir -p $(MASK_REPORTS)
	CORNERS="slow fast" STAGE_INPUT=$(BUILD)/8_eco.odb STAGE_OUTPUT=$(MASK)/9_1_place.odb \
		ECO_CHANGES=$(MASK)/cones.tcl SCAN_CHAINS_IN=$(SCAN_DIR)/scan_chains.txt \
		SCAN_CHAINS_OUT=$(MASK)/scan_chains.txt SCAN_GROUPS_IN=$(SCAN_DIR)/scan_groups.txt \
		SCAN_GROUPS_OUT=$(MASK)/scan_groups.txt REPORT_DIR=$(MASK_REPORTS) \
		$(call run_layout,eco/mask_place.tcl,$(MASK)/9_1_place.log)

$(MASK)/route.stamp: $(MASK)/9_1_place.odb FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) eco/mask_route.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(MASK)/9_2_route.odb $(MASK)/9_2_route.def &: $(MASK)/route.stamp
	CORNERS="slow fast" STAGE_INPUT=$(MASK)/9_1_place.odb STAGE_OUTPUT=$(MASK)/9_2_route.odb \
		REPORT_DIR=$(MASK_REPORTS) $(call run_layout,eco/mask_route.tcl,$(MASK)/9_2_route.log)

$(MASK)/final.def: $(MASK)/9_2_route.def
	cp $< $@

$(MASK)/gds.stamp: $(MASK)/9_2_route.def FORCE
	@scripts/stamp $@ $< flow/gds.py design.json

$(MASK)/$(DESIGN).gds: $(MASK)/gds.stamp
	$(PYTHON_EXE) flow/gds.py $(MASK)/9_2_route.def $@ >$(MASK)/gds.log 2>&1 || { tail -20 $(MASK)/gds.log; exit 1; }
	@tail -1 $(MASK)/gds.log

# hand-off views of the ECO design, by the release's rules
MASK_VIEWS := VIEW_INPUT=$(MASK)/9_2_route.odb VIEW_DEF=$(MASK)/final.def VIEW_GDS=$(MASK)/$(DESIGN).gds \
	VIEWS=$(MASK)/views VIEW_WORK=$(MASK)/views_work FINAL_ODB=$(MASK)/9_2_route.odb \
	POWER_ACTIVITY=build/signoff/$(MASK_NAME)/activity/activity.tcl

mask-views: $(MASK)/final.def $(MASK)/$(DESIGN).gds
	$(MAKE) --no-print-directory $(MASK_VIEWS) $(MASK)/views/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(MASK)/views/$(DESIGN)_$(corner).spef)

# sign-off of the ECO: the command's run on its own configuration, then the project's checks on the ECO
# design and the patched rtl
MASK_SIGNOFF_OUT := build/signoff/$(MASK_NAME)
MASK_NETLIST := $(MASK)/views/$(DESIGN).v
MASK_CHECK_HOSTS := $(MASK_SRC)/tests/checks/ring_host.sv $(MASK_SRC)/tests/checks/adc_source.sv \
	$(MASK_SRC)/tests/checks/receiver_harness.sv

MASK_CHECKS := except $(PROJECT_CHECKS)

.PHONY: signoff-mask signoff-mask-command signoff-mask-checks $(addprefix signoff-mask-,$(MASK_CHECKS))

signoff-mask: signoff-mask-command
	@$(MAKE) --no-print-directory signoff-mask-checks

signoff-mask-command: $(MASK)/final.def $(MASK)/$(DESIGN).gds mask-views
	$(call signoff_command,$(MASK_NAME),$(MASK),$(MASK_SIGNOFF_OUT))

signoff-mask-checks:
	$(call signoff_checks,$(MASK),signoff-mask,$(MASK_CHECKS))

# the frozen check's list of removed cells is committed; it must be the one that this ECO gives
signoff-mask-except:
	python3 eco/frozen_except.py $(MASK_REPORTS)/mask_cells.rpt $(MASK)/except.toml
	@cmp -s $(MASK)/except.toml signoff/$(MASK_NAME).except.toml && echo "PASS except list" || \
		{ echo "FAIL except list: signoff/$(MASK_NAME).except.toml differs from this ECO's removed cells"; \
		diff signoff/$(MASK_NAME).except.toml $(MASK)/except.toml | head; exit 1; }
signoff-mask-chains:
	python3 scripts/check_chains.py --chains $(MASK)/scan_chains.txt --def $(MASK)/final.def \
		> $(MASK)/check_chains.log 2>&1 || { cat $(MASK)/check_chains.log; exit 1; }
	@tail -1 $(MASK)/check_chains.log
signoff-mask-shift:
	$(MAKE) check-shift SCAN_NETLIST=$(MASK_NETLIST) SCAN_CHAINS=$(MASK)/scan_chains.txt SHIFT_DIR=$(MASK)/netsim
signoff-mask-bist:
	$(MAKE) check-bist BIST_NETLIST=$(MASK_NETLIST) NETSIM_DIR=$(MASK)/netsim \
		BIST_BENCH="$(MASK_CHECK_HOSTS) $(MASK_SRC)/tests/bist/bist_netlist_tb.sv"
signoff-mask-reset:
	$(MAKE) check-reset CHECK_DESIGN_FILES=$(MASK_NETLIST) CHECK_BUILD=$(MASK)/netsim/reset \
		CHECK_HOSTS="$(MASK_CHECK_HOSTS)"
signoff-mask-latency:
	$(MAKE) check-latency RTL_FILES="$(MASK_RTL)" CHECK_BUILD=$(MASK)/checks CHECK_HOSTS="$(MASK_CHECK_HOSTS)"
signoff-mask-context:
	$(MAKE) check-context RTL_FILES="$(MASK_RTL)" CHECK_BUILD=$(MASK)/checks CHECK_HOSTS="$(MASK_CHECK_HOSTS)"
signoff-mask-spacing:
	$(MAKE) check-spacing $(MASK_VIEWS) CHECK_LOGS=$(MASK)
signoff-mask-hold-buffers:
	$(MAKE) check-hold-buffers FINAL_ODB=$(MASK)/9_2_route.odb CHECK_LOGS=$(MASK)
signoff-mask-ir-shift:
	$(MAKE) check-ir-shift IR_DIR=$(MASK)/ir IR_DEF=$(MASK)/final.def IR_SPEF=$(MASK)/views/$(DESIGN)_typ.spef \
		IR_ACTIVITY=$(MASK_SIGNOFF_OUT)/activity/activity.tcl
signoff-mask-layout:
	LAYOUT_DEF=$(MASK)/final.def $(call run_layout,scripts/check_layout.tcl,$(MASK)/check_layout_final.log)
	@grep -h -E '^(PASS|FAIL)' $(MASK)/check_layout_final.log
signoff-mask-views:
	$(MAKE) -j $(VIEW_JOBS) views $(MASK_VIEWS)
	$(MAKE) check-views $(MASK_VIEWS)

# the ECO's cells on the routed layout
.PHONY: mask-picture

mask-picture: runs/eco_mask.png

runs/eco_mask.png: $(MASK)/final.def $(MASK)/9_1_place.odb eco/mask_picture.tcl
	PICTURE_DEF=$(MASK)/final.def ECO_CELLS=$(MASK_REPORTS)/mask_cells.rpt PICTURE_FILE=$@ \
		$(VIEWER) eco/mask_picture.tcl >$(MASK)/picture.log 2>&1 || { tail -20 $(MASK)/picture.log; exit 1; }
