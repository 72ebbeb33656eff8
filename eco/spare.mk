# release 1.3: spare cells, revision ties and decoupling, as an ECO on release 1.2's routed design
SPARE_NAME := gatehouse_crx_spare
SPARE := build/$(SPARE_NAME)
SPARE_SRC := $(SPARE)/src
SPARE_REPORTS := $(SPARE)/reports
SPARE_PATCHES := $(MASK_PATCHES) eco/spare_rtl.patch
SPARE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARE)/design.json"))["files"]))')
SPARE_UNITS := u_register_ring

.PHONY: spare

spare: $(SPARE)/final.def $(SPARE)/$(DESIGN).gds $(SPARE)/scan_chains.txt $(SPARE)/scan_groups.txt

# the chains and groups are release 1.2's, since no spare joins a chain
$(SPARE)/scan_%.txt: $(MASK)/scan_%.txt
	cp $< $@

# the patched copy: release 1.2's patches, then this release's
$(SPARE)/src.stamp: FORCE
	@mkdir -p $(SPARE)
	@scripts/stamp $@ $(MASK_SOURCES) $(SPARE_PATCHES) eco/design_json.py

$(SPARE)/design.json: $(SPARE)/src.stamp
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)
	@cp -r --parents $(MASK_SOURCES) $(SPARE_SRC)
	for patch in $(SPARE_PATCHES); do patch -p1 -s -d $(SPARE_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(SPARE_SRC) $@

$(SPARE)/synth.stamp: $(SPARE)/design.json FORCE
	@scripts/stamp $@ $(SPARE_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/settings.tcl -- $(TOOL_VERSIONS)

$(SPARE)/1_synth.v: $(SPARE)/synth.stamp
	mkdir -p $(SPARE)/synth
	SYNTH_DIR=$(SPARE)/synth RTL_FILES="$(SPARE_RTL)" $(call run_synthesis,$(SPARE)/synth)
	cp $(SPARE)/synth/$(DESIGN).v $@

# the change list of the patch, with the revision ties as new cells
# release 1.2's layout netlist must be the one of its routed database, so its views are brought up
# to date first
$(SPARE)/cones.stamp: $(SPARE)/1_synth.v $(MASK)/1_synth.v $(MASK)/final.def FORCE
	@$(MAKE) --no-print-directory mask-views >$(SPARE)/mask_views.log 2>&1 || { tail -20 $(SPARE)/mask_views.log; exit 1; }
	@scripts/stamp $@ $(filter-out FORCE,$^) $(MASK)/views/$(DESIGN).v eco/cones.py eco/revision_cones.py

$(SPARE)/cones.tcl: $(SPARE)/cones.stamp
	python3 eco/revision_cones.py --liberty $(MASK_LIBERTY) --base $(MASK)/1_synth.v --patched $(SPARE)/1_synth.v \
		--layout $(MASK)/final.def --layout-netlist $(MASK)/views/$(DESIGN).v --patched-units $(SPARE_UNITS) \
		--output $@ --report $(SPARE)/cones.txt

# the ECO on release 1.2's routed database: new cones, revision ties, spare islands, decap and fill,
# placed and routed globally, then routed in detail
$(SPARE)/place.stamp: $(SPARE)/cones.tcl $(MASK)/9_2_route.odb FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) eco/spare_place.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(SPARE)/10_1_place.odb: $(SPARE)/place.stamp
	mkdir -p $(SPARE_REPORTS)
	CORNERS="slow fast" STAGE_INPUT=$(MASK)/9_2_route.odb STAGE_OUTPUT=$@ ECO_CHANGES=$(SPARE)/cones.tcl \
		REPORT_DIR=$(SPARE_REPORTS) $(call run_layout,eco/spare_place.tcl,$(SPARE)/10_1_place.log)

$(SPARE)/route.stamp: $(SPARE)/10_1_place.odb FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) eco/spare_route.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(SPARE)/10_2_route.odb $(SPARE)/10_2_route.def &: $(SPARE)/route.stamp
	CORNERS="slow fast" STAGE_INPUT=$(SPARE)/10_1_place.odb STAGE_OUTPUT=$(SPARE)/10_2_route.odb \
		REPORT_DIR=$(SPARE_REPORTS) $(call run_layout,eco/spare_route.tcl,$(SPARE)/10_2_route.log)

$(SPARE)/final.def: $(SPARE)/10_2_route.def
	cp $< $@

$(SPARE)/gds.stamp: $(SPARE)/10_2_route.def FORCE
	@scripts/stamp $@ $< flow/gds.py design.json

$(SPARE)/$(DESIGN).gds: $(SPARE)/gds.stamp
	$(PYTHON_EXE) flow/gds.py $(SPARE)/10_2_route.def $@ >$(SPARE)/gds.log 2>&1 || { tail -20 $(SPARE)/gds.log; exit 1; }
	@tail -1 $(SPARE)/gds.log

# hand-off views of the ECO design, by the release's rules
SPARE_VIEWS := VIEW_INPUT=$(SPARE)/10_2_route.odb VIEW_DEF=$(SPARE)/final.def VIEW_GDS=$(SPARE)/$(DESIGN).gds \
	VIEWS=$(SPARE)/views VIEW_WORK=$(SPARE)/views_work FINAL_ODB=$(SPARE)/10_2_route.odb \
	POWER_ACTIVITY=build/signoff/$(SPARE_NAME)/activity/activity.tcl POWER_VIEW_SCRIPT=eco/spare_power_view.tcl

.PHONY: spare-views

spare-views: $(SPARE)/final.def $(SPARE)/$(DESIGN).gds
	$(MAKE) --no-print-directory $(SPARE_VIEWS) $(SPARE)/views/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(SPARE)/views/$(DESIGN)_$(corner).spef)

# sign-off of the ECO: the command's run on its own configuration, then the project's checks on the
# ECO design and the patched rtl
SPARE_SIGNOFF_OUT := build/signoff/$(SPARE_NAME)
SPARE_NETLIST := $(SPARE)/views/$(DESIGN).v
SPARE_CHECK_HOSTS := $(SPARE_SRC)/tests/checks/ring_host.sv $(SPARE_SRC)/tests/checks/adc_source.sv \
	$(SPARE_SRC)/tests/checks/receiver_harness.sv
# spare flip-flops sit on no chain and in no group until a metal change takes them
SPARE_CELLS := spare_x*
# the plan's reach for every kind of spare
SPARE_KINDS := sdfrbpq mux2 nand2 nor2 inv a22oi a21oi o21ai xnor2 buf tielo
SPARE_REACH_UM := 150

SPARE_CHECKS := except reach $(PROJECT_CHECKS)

.PHONY: signoff-spare signoff-spare-command signoff-spare-checks $(addprefix signoff-spare-,$(SPARE_CHECKS))

signoff-spare: signoff-spare-command
	@$(MAKE) --no-print-directory signoff-spare-checks

signoff-spare-command: spare spare-views
	$(call signoff_command,$(SPARE_NAME),$(SPARE),$(SPARE_SIGNOFF_OUT))

signoff-spare-checks:
	$(call signoff_checks,$(SPARE),signoff-spare,$(SPARE_CHECKS))

# the frozen check's list of removed cells is committed; it must be the one that this ECO gives
signoff-spare-except:
	python3 eco/spare_except.py $(SPARE_REPORTS)/spare_cells.rpt $(SPARE)/except.toml
	@cmp -s $(SPARE)/except.toml signoff/$(SPARE_NAME).except.toml && echo "PASS except list" || \
		{ echo "FAIL except list: signoff/$(SPARE_NAME).except.toml differs from this ECO's removed cells"; \
		diff signoff/$(SPARE_NAME).except.toml $(SPARE)/except.toml | head; exit 1; }
signoff-spare-reach:
	python3 scripts/spare_reach.py --def $(SPARE)/final.def --kinds $(SPARE_KINDS) --limit $(SPARE_REACH_UM) \
		--report $(SPARE)/spare_reach.txt
signoff-spare-chains:
	python3 scripts/check_chains.py --chains $(SPARE)/scan_chains.txt --def $(SPARE)/final.def --spares '$(SPARE_CELLS)' \
		> $(SPARE)/check_chains.log 2>&1 || { cat $(SPARE)/check_chains.log; exit 1; }
	@tail -1 $(SPARE)/check_chains.log
signoff-spare-shift:
	$(MAKE) check-shift SCAN_NETLIST=$(SPARE_NETLIST) SCAN_CHAINS=$(SPARE)/scan_chains.txt SHIFT_DIR=$(SPARE)/netsim
signoff-spare-bist:
	$(MAKE) check-bist BIST_NETLIST=$(SPARE_NETLIST) NETSIM_DIR=$(SPARE)/netsim \
		BIST_BENCH="$(SPARE_CHECK_HOSTS) $(SPARE_SRC)/tests/bist/bist_netlist_tb.sv"
signoff-spare-reset:
	$(MAKE) check-reset CHECK_DESIGN_FILES=$(SPARE_NETLIST) CHECK_BUILD=$(SPARE)/netsim/reset \
		CHECK_HOSTS="$(SPARE_CHECK_HOSTS)"
signoff-spare-latency:
	$(MAKE) check-latency RTL_FILES="$(SPARE_RTL)" CHECK_BUILD=$(SPARE)/checks CHECK_HOSTS="$(SPARE_CHECK_HOSTS)"
signoff-spare-context:
	$(MAKE) check-context RTL_FILES="$(SPARE_RTL)" CHECK_BUILD=$(SPARE)/checks CHECK_HOSTS="$(SPARE_CHECK_HOSTS)"
signoff-spare-spacing:
	SPARE_CELLS='$(SPARE_CELLS)' $(MAKE) check-spacing $(SPARE_VIEWS) CHECK_LOGS=$(SPARE)
signoff-spare-hold-buffers:
	$(MAKE) check-hold-buffers FINAL_ODB=$(SPARE)/10_2_route.odb CHECK_LOGS=$(SPARE)
signoff-spare-ir-shift:
	SPARE_CELLS='$(SPARE_CELLS)' $(MAKE) check-ir-shift IR_DIR=$(SPARE)/ir IR_DEF=$(SPARE)/final.def \
		IR_SPEF=$(SPARE)/views/$(DESIGN)_typ.spef IR_ACTIVITY=$(SPARE_SIGNOFF_OUT)/activity/activity.tcl
signoff-spare-layout:
	SPARE_CELLS='$(SPARE_CELLS)' LAYOUT_DEF=$(SPARE)/final.def \
		$(call run_layout,scripts/check_layout.tcl,$(SPARE)/check_layout_final.log)
	@grep -h -E '^(PASS|FAIL|note)' $(SPARE)/check_layout_final.log
signoff-spare-views:
	$(MAKE) -j $(VIEW_JOBS) views $(SPARE_VIEWS)
	$(MAKE) check-views $(SPARE_VIEWS)

# the ECO's cells and every macro's name on the routed layout
.PHONY: spare-picture

spare-picture: runs/eco_spare.png

runs/eco_spare.png: $(SPARE)/final.def $(SPARE)/10_1_place.odb eco/spare_picture.tcl
	PICTURE_DEF=$(SPARE)/final.def ECO_CELLS=$(SPARE_REPORTS)/spare_cells.rpt PICTURE_FILE=$@ \
		$(VIEWER) eco/spare_picture.tcl >$(SPARE)/picture.log 2>&1 || { tail -20 $(SPARE)/picture.log; exit 1; }
