DESIGN := gatehouse_crx
THREADS ?= 8
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON_EXE ?= python3

# the routed design, its GDS and the chain and group lists
.DEFAULT_GOAL := all

include tools/tools.mk

# a stage that fails, its log checks included, leaves no database behind
.DELETE_ON_ERROR:

export DESIGN THREADS FUNC_SDC SHIFT_SDC RTL_FILES PDK_ROOT FLOW_HOME
export REPORT_DIR := $(REPORTS)
export SYNTH_DIR := $(BUILD)/synth

SETTINGS := flow/settings.tcl flow/common.tcl

include tools/scan.mk
include tools/checks.mk
include tools/bist.mk
include tools/equiv.mk
include tools/ir.mk

.PHONY: all synth floorplan scan pdn place picture cts route eco spare gds views routed-picture check-spacing \
	check-hold-buffers signoff clean FORCE

all: $(BUILD)/final.def gds $(SCAN_DIR)/scan_chains.txt $(SCAN_DIR)/scan_groups.txt

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.def
picture: runs/placed.png
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb $(BUILD)/7_route.def
eco: $(BUILD)/8_eco.odb
spare: $(BUILD)/9_2_route.odb $(BUILD)/final.def
gds: $(BUILD)/$(DESIGN).gds
routed-picture: runs/routed.png

$(BUILD) $(REPORTS) $(SYNTH_DIR):
	mkdir -p $@

# each stage runs again when the content of its inputs changes, whatever their dates
$(BUILD)/synth.stamp: FORCE | $(BUILD)
	@scripts/stamp $@ $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/settings.tcl -- $(TOOL_VERSIONS)

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp | $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR))
	cp $(SYNTH_DIR)/$(DESIGN).v $@

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@scripts/stamp $@ $< flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp | $(REPORTS)
	STAGE_INPUT=$(BUILD)/1_synth.v STAGE_OUTPUT=$@ $(call run_layout,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

$(BUILD)/scan.stamp: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp $@ $< flow/scan_insert.tcl $(SETTINGS) $(FUNC_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/3_scan.odb: $(BUILD)/scan.stamp
	STAGE_INPUT=$(BUILD)/2_floorplan.odb STAGE_OUTPUT=$@ $(call run_layout,flow/scan_insert.tcl,$(BUILD)/3_scan.log)

$(BUILD)/pdn.stamp: $(BUILD)/3_scan.odb FORCE
	@scripts/stamp $@ $< flow/pdn.tcl $(SETTINGS) $(FUNC_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/4_pdn.odb: $(BUILD)/pdn.stamp
	STAGE_INPUT=$(BUILD)/3_scan.odb STAGE_OUTPUT=$@ $(call run_layout,flow/pdn.tcl,$(BUILD)/4_pdn.log)

$(BUILD)/place.stamp: $(BUILD)/4_pdn.odb FORCE
	@scripts/stamp $@ $< flow/place.tcl flow/free_sites.tcl $(SETTINGS) $(FUNC_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/5_place.odb $(BUILD)/5_place.def &: $(BUILD)/place.stamp
	STAGE_INPUT=$(BUILD)/4_pdn.odb STAGE_OUTPUT=$(BUILD)/5_place.odb $(call run_layout,flow/place.tcl,$(BUILD)/5_place.log)

$(BUILD)/picture.stamp: $(BUILD)/5_place.def FORCE
	@scripts/stamp $@ $< flow/picture.tcl flow/settings.tcl

runs/placed.png: $(BUILD)/picture.stamp
	PICTURE_DEF=$(BUILD)/5_place.def PICTURE_FILE=$@ $(VIEWER) flow/picture.tcl >$(BUILD)/picture.log 2>&1

# clock tree: the trees in func, the group trees evened out in shift, then repair at both corners
CTS_INPUT := $(SCAN_DIR)/5_stitch.odb
CTS_SCRIPTS := flow/cts.tcl flow/cts_balance.tcl flow/cts_repair.tcl flow/corners.tcl

$(BUILD)/cts.stamp: $(CTS_INPUT) FORCE
	@scripts/stamp $@ $< $(CTS_SCRIPTS) $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/6_cts.odb $(BUILD)/6_cts.def &: $(BUILD)/cts.stamp
	CORNERS=slow STAGE_INPUT=$(CTS_INPUT) STAGE_OUTPUT=$(BUILD)/6_1_tree.odb \
		$(call run_layout,flow/cts.tcl,$(BUILD)/6_1_tree.log)
	CORNERS=slow STAGE_INPUT=$(BUILD)/6_1_tree.odb STAGE_OUTPUT=$(BUILD)/6_2_balance.odb \
		$(call run_layout,flow/cts_balance.tcl,$(BUILD)/6_2_balance.log)
	CORNERS="slow fast" STAGE_INPUT=$(BUILD)/6_2_balance.odb STAGE_OUTPUT=$(BUILD)/6_cts.odb \
		$(call run_layout,flow/cts_repair.tcl,$(BUILD)/6_cts.log)

$(BUILD)/route.stamp: $(BUILD)/6_cts.odb FORCE
	@scripts/stamp $@ $< flow/route.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/7_route.odb $(BUILD)/7_route.def &: $(BUILD)/route.stamp
	CORNERS="slow fast" STAGE_INPUT=$(BUILD)/6_cts.odb STAGE_OUTPUT=$(BUILD)/7_route.odb \
		$(call run_layout,flow/route.tcl,$(BUILD)/7_route.log)

# setup and hold repair on the routed design, with only the touched nets routed again
$(BUILD)/eco.stamp: $(BUILD)/7_route.odb FORCE
	@scripts/stamp $@ $< flow/eco.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/8_eco.odb $(BUILD)/8_eco.def &: $(BUILD)/eco.stamp
	CORNERS="slow fast" STAGE_INPUT=$(BUILD)/7_route.odb STAGE_OUTPUT=$(BUILD)/8_eco.odb \
		$(call run_layout,flow/eco.tcl,$(BUILD)/8_eco.log)

# spare islands, decap and fill on the repaired design, with global routes for the islands' tie nets
$(BUILD)/spare.stamp: $(BUILD)/8_eco.odb FORCE
	@scripts/stamp $@ $< flow/spare.tcl flow/free_sites.tcl $(SETTINGS) $(FUNC_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/9_1_spare.odb: $(BUILD)/spare.stamp
	STAGE_INPUT=$(BUILD)/8_eco.odb STAGE_OUTPUT=$@ $(call run_layout,flow/spare.tcl,$(BUILD)/9_1_spare.log)

# detailed route of the new nets, and timing on the extracted design
$(BUILD)/spare_route.stamp: $(BUILD)/9_1_spare.odb FORCE
	@scripts/stamp $@ $< flow/spare_route.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) -- $(TOOL_VERSIONS)

$(BUILD)/9_2_route.odb $(BUILD)/9_2_route.def &: $(BUILD)/spare_route.stamp
	CORNERS="slow fast" STAGE_INPUT=$(BUILD)/9_1_spare.odb STAGE_OUTPUT=$(BUILD)/9_2_route.odb \
		$(call run_layout,flow/spare_route.tcl,$(BUILD)/9_2_route.log)

# the sign-off configuration reads the routed design under this name
$(BUILD)/final.def: $(BUILD)/9_2_route.def
	cp $< $@

$(BUILD)/gds.stamp: $(BUILD)/9_2_route.def FORCE
	@scripts/stamp $@ $< flow/gds.py design.json

$(BUILD)/$(DESIGN).gds: $(BUILD)/gds.stamp
	$(PYTHON_EXE) flow/gds.py $(BUILD)/9_2_route.def $@ >$(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -1 $(BUILD)/gds.log

# hand-off views
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_INPUT ?= $(BUILD)/9_2_route.odb
VIEW_DEF ?= $(BUILD)/final.def
VIEW_GDS ?= $(BUILD)/$(DESIGN).gds
VIEW_MODES := func shift
VIEW_CORNERS := slow typ fast
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_FILES := $(VIEW_SPEF) $(VIEW_LIBS) $(VIEW_SDC) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
	$(VIEWS)/$(DESIGN).pg.v $(VIEWS)/$(DESIGN).cdl
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
TAP_CONFIG := signoff/$(DESIGN).toml

# the power view takes the activity that the sign-off command records from its workload run
POWER_ACTIVITY ?= $(IR_ACTIVITY)
POWER_LOADS := receive shift
POWER_RUNS := $(foreach load,$(POWER_LOADS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/power_$(load)_$(corner).txt))
POWER_VIEW := $(VIEWS)/$(DESIGN)_power.txt

# the six power runs are independent sessions of about one core each, and run side by side
VIEW_JOBS ?= 6

.PHONY: check-views

views: $(VIEW_FILES) $(POWER_VIEW)

$(VIEW_WORK)/views.stamp: $(VIEW_INPUT) $(VIEW_DEF) FORCE
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	@scripts/stamp $@ $(VIEW_INPUT) $(VIEW_DEF) flow/parasitics.tcl flow/views.tcl flow/views_sdc.tcl \
		flow/routed_design.tcl flow/abstract.tcl flow/supply_taps.tcl flow/corners.tcl $(SETTINGS) $(FUNC_SDC) \
		$(SHIFT_SDC) $(TAP_CONFIG) -- $(TOOL_VERSIONS)

# one extraction serves every corner, with the rules that the layout flow reads
$(VIEW_SPEF) &: $(VIEW_WORK)/views.stamp
	CORNERS="$(VIEW_CORNERS)" VIEW_DIR=$(VIEWS) STAGE_INPUT=$(VIEW_INPUT) \
		$(call run_layout,flow/parasitics.tcl,$(VIEW_WORK)/parasitics.log)

# one session for each mode and corner, since a fast model written with the slow corner loaded can
# take the slow delays
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_SPEF)
	CORNERS=$(lastword $(subst _, ,$*)) VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_DIR=$(VIEWS) \
		VIEW_WORK=$(VIEW_WORK) STAGE_INPUT=$(VIEW_INPUT) $(call run_layout,flow/views.tcl,$(VIEW_WORK)/$*.log)

# the constraints are written where sign-off times them, so that each port budget names the same
# reference register
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_SPEF)
	CORNERS="$(VIEW_CORNERS)" VIEW_MODE=$* VIEW_DIR=$(VIEWS) VIEW_DEF=$(VIEW_DEF) \
		$(OPENROAD) flow/views_sdc.tcl >$(VIEW_WORK)/$*_sdc.log 2>&1 || { tail -20 $(VIEW_WORK)/$*_sdc.log; exit 1; }

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v &: $(VIEW_WORK)/views.stamp
	TAP_CONFIG=$(TAP_CONFIG) VIEW_DIR=$(VIEWS) STAGE_INPUT=$(VIEW_INPUT) \
		$(call run_layout,flow/abstract.tcl,$(VIEW_WORK)/abstract.log)

$(VIEWS)/$(DESIGN).cdl: $(VIEWS)/$(DESIGN).pg.v scripts/write_cdl.py
	$(PYTHON_EXE) scripts/write_cdl.py $< $@ >$(VIEW_WORK)/cdl.log 2>&1 || { cat $(VIEW_WORK)/cdl.log; exit 1; }
	@head -1 $(VIEW_WORK)/cdl.log

$(POWER_ACTIVITY):
	@echo "FAIL  no workload activity at $@: run make signoff first, or name the activity in POWER_ACTIVITY"
	@exit 1

# power and the tap currents of each load and corner
POWER_VIEW_SCRIPT ?= flow/power_view.tcl
$(VIEW_WORK)/power_%.txt: $(VIEW_SPEF) $(POWER_ACTIVITY) $(POWER_VIEW_SCRIPT)
	CORNERS=$(lastword $(subst _, ,$*)) POWER_LOAD=$(firstword $(subst _, ,$*)) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		TAP_CONFIG=$(TAP_CONFIG) VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_DEF=$(VIEW_DEF) SPARE_CELLS='$(SPARE_CELLS)' \
		$(OPENROAD) $(POWER_VIEW_SCRIPT) >$(VIEW_WORK)/power_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/power_$*.log; exit 1; }

$(POWER_VIEW): $(POWER_RUNS) scripts/power_table.py
	$(PYTHON_EXE) scripts/power_table.py --layout $(VIEW_DEF) --activity $(POWER_ACTIVITY) --output $@ $(POWER_RUNS)

# the views read back as the chip reads them: each mode's constraints and timing models at the slow
# and fast corners in the timer, against the flat netlist with its parasitics, the abstract in the
# layout tool and in KLayout against the GDS, and the LVS netlist in netgen
STA = sta -no_init -no_splash -threads $(THREADS) -exit
VIEW_CHECKS := $(VIEW_WORK)/check
VIEW_TOLERANCE ?= 0.02

check-views: $(VIEW_FILES) $(VIEW_GDS)
	mkdir -p $(VIEW_CHECKS)
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
		for form in flat:as_written flat:ports model:ports; do \
			name=$${form%%:*}_$${form##*:}_$${mode}_$$corner; \
			VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_CHECKS) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
				VIEW_FORM=$${form%%:*} VIEW_SDC=$${form##*:} VIEW_REPORT=$(VIEW_CHECKS)/$$name.txt \
				VIEW_FLAT_REPORT=$(VIEW_CHECKS)/flat_ports_$${mode}_$$corner.txt VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
				$(STA) scripts/view_timing.tcl >$(VIEW_CHECKS)/$$name.log 2>&1 || { tail -5 $(VIEW_CHECKS)/$$name.log; exit 1; }; \
			grep -h -E '^(PASS|FAIL|worst)' $(VIEW_CHECKS)/$$name.log | sed "s/^worst/$$name: worst/"; \
		done; \
	done; done
	ABSTRACT_LEF=$(VIEWS)/$(DESIGN).lef TAP_CONFIG=$(TAP_CONFIG) STAGE_INPUT=$(VIEW_INPUT) \
		$(call run_layout,scripts/read_abstract.tcl,$(VIEW_CHECKS)/read_abstract.log)
	@grep -h -E '^(PASS|FAIL)' $(VIEW_CHECKS)/read_abstract.log
	$(PYTHON_EXE) scripts/check_abstract.py $(VIEWS)/$(DESIGN).lef $(VIEW_GDS) >$(VIEW_CHECKS)/check_abstract.log 2>&1 || \
		{ cat $(VIEW_CHECKS)/check_abstract.log; exit 1; }
	@grep -h -E '^(PASS|FAIL)' $(VIEW_CHECKS)/check_abstract.log
	$(PYTHON_EXE) scripts/check_cdl.py $(VIEWS)/$(DESIGN).cdl --def $(VIEW_DEF) --log $(VIEW_CHECKS)/netgen.log \
		>$(VIEW_CHECKS)/check_cdl.log 2>&1 || { cat $(VIEW_CHECKS)/check_cdl.log; exit 1; }
	@grep -h -E '^(PASS|FAIL)' $(VIEW_CHECKS)/check_cdl.log

# the checks of the routed design read these
# spare flip-flops sit on no chain and in no group until a metal change takes them
SPARE_CELLS := spare_x*
FINAL_ODB ?= $(BUILD)/9_2_route.odb
CHECK_LOGS ?= $(BUILD)

# group edge spacing in shift at every corner, on the routed design and its parasitics
check-spacing: $(VIEW_SPEF)
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef STAGE_INPUT=$(FINAL_ODB) SPARE_CELLS='$(SPARE_CELLS)' \
			$(call run_layout,scripts/group_spacing.tcl,$(CHECK_LOGS)/spacing_$$corner.log); \
	done
	@grep -h -E '^(PASS|FAIL)' $(foreach corner,$(VIEW_CORNERS),$(CHECK_LOGS)/spacing_$(corner).log)

check-hold-buffers: $(FINAL_ODB)
	CORNERS=slow STAGE_INPUT=$< $(call run_layout,scripts/hold_buffers.tcl,$(CHECK_LOGS)/hold_buffers.log)
	@grep -h -E '^(PASS|FAIL)' $(CHECK_LOGS)/hold_buffers.log

$(BUILD)/routed_picture.stamp: $(BUILD)/9_2_route.def FORCE
	@scripts/stamp $@ $< flow/picture.tcl flow/settings.tcl

runs/routed.png: $(BUILD)/routed_picture.stamp
	PICTURE_DEF=$(BUILD)/9_2_route.def PICTURE_FILE=$@ $(VIEWER) flow/picture.tcl >$(BUILD)/routed_picture.log 2>&1

# continuous integration
# the function step runs from the RTL beside the flow and the steps on its stitched layout, since
# on its own it takes about 18 minutes of CI's 20; a step on the stitched layout is counted as
# failed, without running, when the flow stops short of it
CI_BUILD := build/ci
CI_GROUPS ?= lock,design,bench,mutants,coverage
CI_LAYOUT_STEPS := flow equivalence early layout chains
CI_STEPS := function $(CI_LAYOUT_STEPS)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_BUILD); passed=0; failed=0; placed=yes; \
	begin=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function >$(CI_BUILD)/function.log 2>&1 & function=$$!; \
	for step in $(CI_LAYOUT_STEPS); do \
		echo "== $$step"; \
		start=$$(date +%s); \
		if [ $$placed = no ]; then \
			verdict="FAIL  $$step: no stitched layout"; \
		elif $(MAKE) --no-print-directory ci-$$step; then \
			verdict="PASS  $$step"; \
		else \
			verdict="FAIL  $$step"; \
			[ $$step = flow ] && placed=no; \
		fi; \
		case $$verdict in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
		echo "$$verdict ($$(($$(date +%s) - start)) s)"; \
	done; \
	echo "== function"; \
	if wait $$function; then verdict="PASS  function"; else verdict="FAIL  function"; fi; \
	cat $(CI_BUILD)/function.log; \
	case $$verdict in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	echo "$$verdict ($$(($$(date +%s) - begin)) s from the start)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(CI_GROUPS) --out $(CI_BUILD)/function

ci-flow: stitch

ci-equivalence: EQUIV_DIR := $(CI_BUILD)/equiv
ci-equivalence: equiv

ci-early: $(SCAN_DIR)/5_stitch.def
	signoff run signoff/$(DESIGN).toml --early $(SCAN_DIR)/5_stitch.def --out $(CI_BUILD)/early

ci-layout: $(SCAN_DIR)/5_stitch.def
	mkdir -p $(CI_BUILD)
	LAYOUT_DEF=$(SCAN_DIR)/5_stitch.def $(call run_layout,scripts/check_layout.tcl,$(CI_BUILD)/check_layout.log)
	@grep -h -E '^(PASS|FAIL)' $(CI_BUILD)/check_layout.log

ci-chains: check-chains

# sign-off: the command's own run, then the project's checks of the targets that it does not measure
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff.log
FINAL_NETLIST := $(BUILD)/views/$(DESIGN).v
PROJECT_CHECKS := chains shift bist reset latency context spacing hold-buffers ir-shift layout views reach

# the plan's reach for every kind of spare
SPARE_KINDS := sdfrbpq mux2 nand2 nor2 inv a22oi a21oi o21ai xnor2 buf tielo
SPARE_REACH_UM := 150

.PHONY: signoff-command $(addprefix signoff-,$(PROJECT_CHECKS))

# every project check runs, whatever the command or another check gives
signoff:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-command >$(BUILD)/signoff_build.log 2>&1 || \
		{ echo "FAIL  build or sign-off command (see $(BUILD)/signoff_build.log)"; exit 1; }
	@passed=0; failed=0; \
	grep -E '^(PASS|OPEN|FAIL|N/A) ' $(SIGNOFF_LOG); \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOG) | tail -1); \
	for check in $(PROJECT_CHECKS); do \
		if $(MAKE) --no-print-directory signoff-$$check >$(BUILD)/signoff-$$check.log 2>&1; then \
			echo "PASS  $$check"; passed=$$((passed + 1)); \
		else \
			echo "FAIL  $$check (see $(BUILD)/signoff-$$check.log)"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "sign-off command: $$verdict"; \
	echo "$$passed passed, $$failed failed"; \
	case "$$verdict" in "SIGNOFF PASS"*) [ $$failed -eq 0 ];; *) false;; esac

signoff-command: $(BUILD)/final.def $(BUILD)/$(DESIGN).gds $(VIEW_FILES)
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOG) 2>&1 || true

signoff-chains: $(SCAN_CHAINS) $(BUILD)/final.def
	python3 scripts/check_chains.py --chains $(SCAN_CHAINS) --def $(BUILD)/final.def --spares '$(SPARE_CELLS)' \
		>$(BUILD)/check_chains_final.log 2>&1 || { cat $(BUILD)/check_chains_final.log; exit 1; }
	@tail -1 $(BUILD)/check_chains_final.log
signoff-shift:
	$(MAKE) check-shift SCAN_NETLIST=$(FINAL_NETLIST) SHIFT_DIR=build/netsim
signoff-bist:
	$(MAKE) check-bist BIST_NETLIST=$(FINAL_NETLIST)
signoff-reset:
	$(MAKE) check-reset CHECK_DESIGN_FILES=$(FINAL_NETLIST) CHECK_BUILD=build/netsim/reset
signoff-latency: check-latency
signoff-context: check-context
signoff-spacing: check-spacing
signoff-hold-buffers: check-hold-buffers
signoff-ir-shift:
	SPARE_CELLS='$(SPARE_CELLS)' $(MAKE) check-ir-shift
signoff-layout:
	SPARE_CELLS='$(SPARE_CELLS)' LAYOUT_DEF=$(BUILD)/final.def \
		$(call run_layout,scripts/check_layout.tcl,$(BUILD)/check_layout_final.log)
	@grep -h -E '^(PASS|FAIL|note)' $(BUILD)/check_layout_final.log
signoff-reach:
	python3 scripts/spare_reach.py --def $(BUILD)/final.def --kinds $(SPARE_KINDS) --limit $(SPARE_REACH_UM) \
		--report $(BUILD)/spare_reach.txt

# the power view takes the workload activity of the sign-off run above, so the views are
# finished and read back here
signoff-views:
	$(MAKE) -j $(VIEW_JOBS) views
	$(MAKE) check-views

clean:
	rm -rf $(BUILD)

FORCE:

# power and clock trees of the routed design, on the sign-off's activity and extraction
# these run in OpenROAD on the DEF, each clock corner in a session of its own
ANALYSIS_DIR ?= $(BUILD)/analysis
ANALYSIS_DEF ?= $(BUILD)/final.def
ANALYSIS_SIGNOFF ?= $(SIGNOFF_OUT)
ANALYSIS_ACTIVITY ?= $(ANALYSIS_SIGNOFF)/activity/activity.tcl
POWER_SPEF ?= $(ANALYSIS_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(wildcard $(ANALYSIS_SIGNOFF)/power/macro*.lib)
CLOCK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SCAN_GROUPS ?= $(SCAN_DIR)/scan_groups.txt
CLOCK_PICTURE ?= $(ANALYSIS_DIR)/clock_tree.png

.PHONY: power-report clock-report clock-picture

power-report: $(ANALYSIS_DEF) $(POWER_SPEF) $(ANALYSIS_ACTIVITY) $(SCAN_GROUPS)
	mkdir -p $(ANALYSIS_DIR)
	POWER_DEF=$(ANALYSIS_DEF) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(ANALYSIS_ACTIVITY) POWER_LIBS="$(POWER_LIBS)" \
		SCAN_GROUPS=$(SCAN_GROUPS) POWER_REPORT=$(ANALYSIS_DIR)/power_breakdown.txt \
		ENABLE_FLOPS=$(ANALYSIS_DIR)/enable_flops.tsv \
		$(OPENROAD) scripts/power_breakdown.tcl >$(ANALYSIS_DIR)/power_breakdown.log 2>&1 || \
		{ tail -20 $(ANALYSIS_DIR)/power_breakdown.log; exit 1; }
	@sed -n '/^total_mw/,/^macro_mw/p' $(ANALYSIS_DIR)/power_breakdown.txt
	@tail -1 $(ANALYSIS_DIR)/power_breakdown.log

clock-report: $(ANALYSIS_DEF) $(SCAN_GROUPS) $(foreach corner,$(CLOCK_CORNERS),$(ANALYSIS_SIGNOFF)/parasitics/$(corner).spef)
	mkdir -p $(ANALYSIS_DIR)
	for corner in $(CLOCK_CORNERS); do \
		name=$${corner%%_*}; \
		CLOCK_CORNER=$$name CLOCK_DEF=$(ANALYSIS_DEF) CLOCK_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/$$corner.spef \
			SCAN_GROUPS=$(SCAN_GROUPS) CLOCK_REPORT=$(ANALYSIS_DIR)/clock_tree_$$name.txt \
			$(OPENROAD) scripts/clock_tree_report.tcl >$(ANALYSIS_DIR)/clock_tree_$$name.log 2>&1 || \
			{ tail -20 $(ANALYSIS_DIR)/clock_tree_$$name.log; exit 1; }; \
		sed -n '/^multiplexer/,$$p' $(ANALYSIS_DIR)/clock_tree_$$name.txt; \
	done

clock-picture: $(ANALYSIS_DEF)
	mkdir -p $(ANALYSIS_DIR) $(dir $(CLOCK_PICTURE))
	PICTURE_DEF=$(ANALYSIS_DEF) PICTURE_FILE=$(CLOCK_PICTURE) $(VIEWER) flow/clock_picture.tcl \
		>$(ANALYSIS_DIR)/clock_picture.log 2>&1 || { tail -20 $(ANALYSIS_DIR)/clock_picture.log; exit 1; }

