# release 1.4: stop on loss, as a metal-only ECO on release 1.3's routed design
METAL_NAME := gatehouse_crx_metal
METAL := build/$(METAL_NAME)
METAL_SRC := $(METAL)/src
METAL_REPORTS := $(METAL)/reports
METAL_PATCHES := $(SPARE_PATCHES) eco/stop_rtl.patch eco/stop_checks.patch eco/stop_bench.patch
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL)/design.json"))["files"]))')
METAL_UNITS := u_capture_framer u_register_ring

.PHONY: metal

metal: $(METAL)/final.def $(METAL)/$(DESIGN).gds $(METAL)/scan_chains.txt $(METAL)/scan_groups.txt

# the patched copy: the patches of releases 1.2 and 1.3, then this release's
$(METAL)/src.stamp: FORCE
	@mkdir -p $(METAL)
	@scripts/stamp $@ $(MASK_SOURCES) $(METAL_PATCHES) eco/design_json.py

$(METAL)/design.json: $(METAL)/src.stamp
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	@cp -r --parents $(MASK_SOURCES) $(METAL_SRC)
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(METAL_SRC) $@

$(METAL)/synth.stamp: $(METAL)/design.json FORCE
	@scripts/stamp $@ $(METAL_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/settings.tcl -- $(TOOL_VERSIONS)

$(METAL)/1_synth.v: $(METAL)/synth.stamp
	mkdir -p $(METAL)/synth
	SYNTH_DIR=$(METAL)/synth RTL_FILES="$(METAL_RTL)" $(call run_synthesis,$(METAL)/synth)
	cp $(METAL)/synth/$(DESIGN).v $@

# the change list: the patched synthesis's changed sinks, rebuilt from spare cells on nets of release
# 1.3's layout that are found by their function, and proved equal before any layout is touched
$(METAL)/changes.stamp: $(METAL)/1_synth.v $(SPARE)/1_synth.v $(SPARE)/final.def FORCE
	@$(MAKE) --no-print-directory spare-views >$(METAL)/spare_views.log 2>&1 || { tail -20 $(METAL)/spare_views.log; exit 1; }
	@scripts/stamp $@ $(filter-out FORCE,$^) $(SPARE)/views/$(DESIGN).v eco/metal_changes.py eco/cones.py eco/revision_cones.py

$(METAL)/changes.tcl: $(METAL)/changes.stamp
	python3 eco/metal_changes.py --liberty $(MASK_LIBERTY) --base $(SPARE)/1_synth.v --patched $(METAL)/1_synth.v \
		--layout-netlist $(SPARE)/views/$(DESIGN).v --output $@ --report $(METAL)/changes.txt

# the metal change on release 1.3's routed database: spares rewired and routed globally, then in detail
$(METAL)/connect.stamp: $(METAL)/changes.tcl $(SPARE)/10_2_route.odb $(SPARE)/scan_chains.txt $(SPARE)/scan_groups.txt FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) eco/metal_connect.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(METAL)/11_1_connect.odb $(METAL)/scan_chains.txt $(METAL)/scan_groups.txt &: $(METAL)/connect.stamp
	mkdir -p $(METAL_REPORTS)
	CORNERS="slow fast" STAGE_INPUT=$(SPARE)/10_2_route.odb STAGE_OUTPUT=$(METAL)/11_1_connect.odb \
		ECO_CHANGES=$(METAL)/changes.tcl SCAN_CHAINS_IN=$(SPARE)/scan_chains.txt \
		SCAN_CHAINS_OUT=$(METAL)/scan_chains.txt SCAN_GROUPS_IN=$(SPARE)/scan_groups.txt \
		SCAN_GROUPS_OUT=$(METAL)/scan_groups.txt REPORT_DIR=$(METAL_REPORTS) \
		$(call run_layout,eco/metal_connect.tcl,$(METAL)/11_1_connect.log)

$(METAL)/route.stamp: $(METAL)/11_1_connect.odb FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) eco/metal_route.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(METAL)/11_2_route.odb $(METAL)/11_2_route.def &: $(METAL)/route.stamp
	CORNERS="slow fast" STAGE_INPUT=$(METAL)/11_1_connect.odb STAGE_OUTPUT=$(METAL)/11_2_route.odb \
		REPORT_DIR=$(METAL_REPORTS) $(call run_layout,eco/metal_route.tcl,$(METAL)/11_2_route.log)

$(METAL)/final.def: $(METAL)/11_2_route.def
	cp $< $@

$(METAL)/gds.stamp: $(METAL)/11_2_route.def FORCE
	@scripts/stamp $@ $< flow/gds.py design.json

$(METAL)/$(DESIGN).gds: $(METAL)/gds.stamp
	$(PYTHON_EXE) flow/gds.py $(METAL)/11_2_route.def $@ >$(METAL)/gds.log 2>&1 || { tail -20 $(METAL)/gds.log; exit 1; }
	@tail -1 $(METAL)/gds.log

# hand-off views of the release 1.4 design, by release 1.3's rules; the spare flip-flop in use is clocked
METAL_TAKEN = $(shell awk '$$1 == "stop_on_loss" {print $$2}' $(METAL_REPORTS)/metal_cells.rpt 2>/dev/null)
METAL_VIEWS = VIEW_INPUT=$(METAL)/11_2_route.odb VIEW_DEF=$(METAL)/final.def VIEW_GDS=$(METAL)/$(DESIGN).gds \
	VIEWS=$(METAL)/views VIEW_WORK=$(METAL)/views_work FINAL_ODB=$(METAL)/11_2_route.odb \
	POWER_ACTIVITY=build/signoff/$(METAL_NAME)/activity/activity.tcl POWER_VIEW_SCRIPT=eco/spare_power_view.tcl

.PHONY: metal-views

metal-views: $(METAL)/final.def $(METAL)/$(DESIGN).gds
	SPARE_TAKEN='$(METAL_TAKEN)' $(MAKE) --no-print-directory $(METAL_VIEWS) $(METAL)/views/$(DESIGN).v \
		$(foreach corner,$(VIEW_CORNERS),$(METAL)/views/$(DESIGN)_$(corner).spef)

# sign-off of release 1.4: the command's run on its own configuration, then the project's checks on the
# changed layout and the patched rtl
METAL_SIGNOFF_OUT := build/signoff/$(METAL_NAME)
METAL_NETLIST := $(METAL)/views/$(DESIGN).v
METAL_CHECK_HOSTS := $(METAL_SRC)/tests/checks/ring_host.sv $(METAL_SRC)/tests/checks/adc_source.sv \
	$(METAL_SRC)/tests/checks/receiver_harness.sv

METAL_CHECKS := except reach stop-mutants $(PROJECT_CHECKS)

.PHONY: signoff-metal signoff-metal-command signoff-metal-checks $(addprefix signoff-metal-,$(METAL_CHECKS))

signoff-metal: signoff-metal-command
	@$(MAKE) --no-print-directory signoff-metal-checks

signoff-metal-command: metal metal-views
	$(call signoff_command,$(METAL_NAME),$(METAL),$(METAL_SIGNOFF_OUT))

signoff-metal-checks:
	$(call signoff_checks,$(METAL),signoff-metal,$(METAL_CHECKS))

# the frozen check's exception is committed; it must name the spare flip-flop that this ECO takes
signoff-metal-except:
	python3 eco/metal_except.py $(METAL_REPORTS)/metal_cells.rpt $(METAL)/except.toml
	@cmp -s $(METAL)/except.toml signoff/$(METAL_NAME).except.toml && echo "PASS except list" || \
		{ echo "FAIL except list: signoff/$(METAL_NAME).except.toml differs from this ECO's spare flip-flop"; \
		diff signoff/$(METAL_NAME).except.toml $(METAL)/except.toml | head; exit 1; }
# the plan's reach still holds for every kind with the spares in use taken out
signoff-metal-reach:
	python3 scripts/spare_reach.py --def $(METAL)/final.def --kinds $(SPARE_KINDS) --limit $(SPARE_REACH_UM) \
		--taken $(shell awk '!/^#/ {print $$2}' $(METAL_REPORTS)/metal_cells.rpt) --report $(METAL)/spare_reach.txt
signoff-metal-stop-mutants:
	$(MAKE) --no-print-directory metal-mutants
signoff-metal-chains:
	python3 scripts/check_chains.py --chains $(METAL)/scan_chains.txt --def $(METAL)/final.def --spares '$(SPARE_CELLS)' \
		--taken $(METAL_TAKEN) > $(METAL)/check_chains.log 2>&1 || { cat $(METAL)/check_chains.log; exit 1; }
	@tail -1 $(METAL)/check_chains.log
signoff-metal-shift:
	$(MAKE) check-shift SCAN_NETLIST=$(METAL_NETLIST) SCAN_CHAINS=$(METAL)/scan_chains.txt SHIFT_DIR=$(METAL)/netsim
signoff-metal-bist:
	$(MAKE) check-bist BIST_NETLIST=$(METAL_NETLIST) NETSIM_DIR=$(METAL)/netsim \
		BIST_BENCH="$(METAL_CHECK_HOSTS) $(METAL_SRC)/tests/bist/bist_netlist_tb.sv"
signoff-metal-reset:
	$(MAKE) check-reset CHECK_DESIGN_FILES=$(METAL_NETLIST) CHECK_BUILD=$(METAL)/netsim/reset \
		CHECK_HOSTS="$(METAL_CHECK_HOSTS)"
signoff-metal-latency:
	$(MAKE) check-latency RTL_FILES="$(METAL_RTL)" CHECK_BUILD=$(METAL)/checks CHECK_HOSTS="$(METAL_CHECK_HOSTS)"
signoff-metal-context:
	$(MAKE) check-context RTL_FILES="$(METAL_RTL)" CHECK_BUILD=$(METAL)/checks CHECK_HOSTS="$(METAL_CHECK_HOSTS)"
signoff-metal-spacing:
	SPARE_CELLS='$(SPARE_CELLS)' SPARE_TAKEN='$(METAL_TAKEN)' $(MAKE) check-spacing $(METAL_VIEWS) CHECK_LOGS=$(METAL)
signoff-metal-hold-buffers:
	$(MAKE) check-hold-buffers FINAL_ODB=$(METAL)/11_2_route.odb CHECK_LOGS=$(METAL)
signoff-metal-ir-shift:
	SPARE_CELLS='$(SPARE_CELLS)' SPARE_TAKEN='$(METAL_TAKEN)' $(MAKE) check-ir-shift IR_DIR=$(METAL)/ir \
		IR_DEF=$(METAL)/final.def IR_SPEF=$(METAL)/views/$(DESIGN)_typ.spef \
		IR_ACTIVITY=$(METAL_SIGNOFF_OUT)/activity/activity.tcl
signoff-metal-layout:
	SPARE_CELLS='$(SPARE_CELLS)' SPARE_TAKEN='$(METAL_TAKEN)' LAYOUT_DEF=$(METAL)/final.def \
		$(call run_layout,scripts/check_layout.tcl,$(METAL)/check_layout_final.log)
	@grep -h -E '^(PASS|FAIL|note)' $(METAL)/check_layout_final.log
signoff-metal-views:
	SPARE_TAKEN='$(METAL_TAKEN)' $(MAKE) -j $(VIEW_JOBS) views $(METAL_VIEWS)
	SPARE_TAKEN='$(METAL_TAKEN)' $(MAKE) check-views $(METAL_VIEWS)

# own mutants of release 1.4's logic: each must fail the bench runs aimed at it, which pass unmutated
METAL_MUTANTS := $(sort $(wildcard eco/stop_mutants/*.patch))
METAL_MUTANT_RUNS := stop config

.PHONY: metal-mutants

metal-mutants: $(METAL)/design.json
	@caught=0; survivors=""; \
	for patch in none $(METAL_MUTANTS); do \
		name=$$(basename $$patch .patch); dir=$(METAL)/mutants/$$name; \
		rm -rf $$dir; mkdir -p $$dir; cp -r $(METAL_SRC) $$dir/src; \
		if [ $$patch != none ]; then patch -p1 -s -d $$dir/src < $$patch || exit 1; fi; \
		python3 eco/design_json.py $$dir/src $$dir/design.json >/dev/null || exit 1; \
		python3 eco/stop_mutant.py signoff/$(METAL_NAME).toml --design $$dir/design.json \
			--runs $(METAL_MUTANT_RUNS) --output $$dir/mutant.toml || exit 1; \
		signoff run $$dir/mutant.toml --only design,bench -j 2 --out $$dir/signoff >$$dir/signoff.log 2>&1; \
		design=$$(grep -E '^(PASS|FAIL) +design ' $$dir/signoff.log | awk '{print $$1}'); \
		bench=$$(grep -E '^(PASS|FAIL) +bench ' $$dir/signoff.log | awk '{print $$1}'); \
		if [ "$$design" != PASS ] || [ -z "$$bench" ]; then echo "FAIL  mutant $$name: the design or bench check did not run (see $$dir/signoff.log)"; exit 1; fi; \
		if [ $$patch = none ]; then \
			if [ $$bench != PASS ]; then echo "FAIL  the runs $(METAL_MUTANT_RUNS) fail with no mutant (see $$dir/signoff.log)"; exit 1; fi; \
			echo "PASS  no mutant: the runs $(METAL_MUTANT_RUNS) pass"; \
		elif [ $$bench = FAIL ]; then \
			caught=$$((caught + 1)); echo "PASS  mutant $$name caught: $$(grep -m1 -E '^ +fail ' $$dir/signoff.log | sed 's/^ *//' | cut -c1-100)"; \
		else \
			survivors="$$survivors $$name"; echo "FAIL  mutant $$name survives"; \
		fi; \
	done; \
	echo "$$caught of $(words $(METAL_MUTANTS)) own mutants caught"; \
	[ -z "$$survivors" ]

# the spares in use, their nets and every macro's name on the routed layout
.PHONY: metal-picture

metal-picture: runs/eco_metal.png

runs/eco_metal.png: $(METAL)/final.def $(METAL_REPORTS)/metal_cells.rpt eco/metal_picture.tcl
	PICTURE_DEF=$(METAL)/final.def METAL_CELLS=$(METAL_REPORTS)/metal_cells.rpt PICTURE_FILE=$@ \
		$(VIEWER) eco/metal_picture.tcl >$(METAL)/picture.log 2>&1 || { tail -20 $(METAL)/picture.log; exit 1; }

# slack of the worst path through each new net, in both modes, on the sign-off's extraction: setup at
# the slow corner and hold at the fast one, each corner in a session of its own
METAL_NEW_NETS = $(shell awk '{for (i = 1; i <= NF; i++) if ($$i ~ /^[A-Z0-9]+=metal_/) {sub(/^[A-Z0-9]+=/, "", $$i); print $$i}}' $(METAL)/changes.txt | sort -u)

.PHONY: metal-paths

metal-paths: $(METAL_REPORTS)/metal_paths_slow.rpt $(METAL_REPORTS)/metal_paths_fast.rpt

$(METAL_REPORTS)/metal_paths_%.rpt: $(METAL)/11_2_route.odb eco/metal_paths.tcl
	CORNERS=$* STAGE_INPUT=$(METAL)/11_2_route.odb PATHS_NETS="$(METAL_NEW_NETS)" PATHS_REPORT=$@ \
		PATHS_SPEF=$(METAL_SIGNOFF_OUT)/parasitics/$(if $(filter slow,$*),slow_1p08V_125C,fast_1p32V_m40C).spef \
		$(call run_layout,eco/metal_paths.tcl,$(METAL)/paths_$*.log)
