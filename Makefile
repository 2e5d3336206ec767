# dnr: the block's build, from RTL to GDS and its hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Build: GRADE=1125, core_clk at 889 ps on the standard outline and the
# default, GRADE=1250, core_clk at 800 ps on the same outline, or
# GRADE=compact, the derivative at 889 ps on the compact outline. All three
# build from the same RTL, constraints and layout scripts; each has a build
# folder and a sign-off configuration of its own. The period reaches the
# constraints as DNR_PERIOD_PS, and the outline the layout scripts as
# DNR_OUTLINE.
GRADE ?= 1125
ifeq ($(GRADE),1125)
PERIOD_PS := 889
OUTLINE := standard
GRADE_BUILD := build
SIGNOFF_CONFIG := signoff/dnr.toml
LIMITS := signoff/dnr.limits.toml
else ifeq ($(GRADE),1250)
PERIOD_PS := 800
OUTLINE := standard
GRADE_BUILD := build/g1250
SIGNOFF_CONFIG := signoff/dnr-1250.toml
LIMITS := signoff/dnr.limits.toml
else ifeq ($(GRADE),compact)
PERIOD_PS := 889
OUTLINE := compact
GRADE_BUILD := build/compact
SIGNOFF_CONFIG := signoff/dnr-compact.toml
LIMITS := signoff/dnr-compact.limits.toml
else
$(error GRADE is 1125, 1250 or compact, not '$(GRADE)')
endif
export DNR_PERIOD_PS := $(PERIOD_PS)
export DNR_OUTLINE := $(OUTLINE)
# A stage's stamp holds the build when it is not the default one
GRADE_STAMP := $(if $(filter-out 1125,$(GRADE)), grade $(GRADE))

BUILD := $(GRADE_BUILD)
FINAL := $(BUILD)/final
RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
RTL_INCLUDES := $(wildcard rtl/*.vh rtl/*.svh)
SDC_FUNC := constraints/dnr_func.sdc
SDC_SHIFT := constraints/dnr_shift.sdc
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/save.tcl $(SDC_FUNC) scripts/scale_rules.py

include tools/tools.mk

# Content stamps
# Each stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when that hash changes, so a stage is redone when the
# content of an input changes, and not when only its date does.
# $(call stamp,stage,input files,settings text)
define stamp
$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)$(GRADE_STAMP)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE synth synth-units unit-breakdown power-breakdown clock-tree ir-hotspots vt-by-unit ram-use floorplan scan gplace stitch place cts route eco final handoff check-handoff check-handoff-bad signoff check check-bad check-layout equiv check-floorplan early picture picture-final report-paths slack-classes slack-classes-placed compare-scan-en ci-flow ci clean-layout spares extraction-compare

# Synthesis
synth: $(BUILD)/synth/dnr.v
$(eval $(call stamp,synth,$(RTL) $(RTL_INCLUDES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(TOOL_FILES),$(SYNTH_VT)))
$(BUILD)/synth/dnr.v: $(BUILD)/synth/inputs.sha
	$(call synth_run,$(@D))

# The same synthesis with every module kept, and the table of cells, area,
# registers and their causes by unit
UNIT_LIBERTY = $(foreach vt,$(SYNTH_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*))
synth-units: $(BUILD)/synth_units/dnr.v
$(eval $(call stamp,synth_units,$(RTL) $(RTL_INCLUDES) $(SDC_FUNC) $(SYNTH_UNITS_SCRIPT) $(TOOL_FILES),$(SYNTH_VT)))
$(BUILD)/synth_units/dnr.v: $(BUILD)/synth_units/inputs.sha
	$(call synth_units_run,$(@D))
unit-breakdown: $(BUILD)/synth_units/dnr.v
	python3 scripts/unit_breakdown.py $< $(UNIT_LIBERTY) | tee $(BUILD)/synth_units/breakdown.txt

# Power of a sign-off run by part and unit, from its instance table
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN)/power/instances.tsv --netlist $(FINAL)/dnr.v \
		--limits $(LIMITS)

# Clock tree of a sign-off run's layout (SIGNOFF_RUN) by buffer, level, layer
# and load, with its power split the same way, from the run's own copy of the
# DEF, typical parasitics and power table
CLOCK_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
clock-tree:
	@mkdir -p $(BUILD)/check
	python3 scripts/clock_tree.py $(SIGNOFF_RUN)/layout/final.def --spef $(SIGNOFF_RUN)/parasitics/TT.spef \
		--power $(SIGNOFF_RUN)/power --liberty $(CLOCK_LIBERTY) --period-ps $(PERIOD_PS) \
		--json $(BUILD)/check/clock_tree_$(notdir $(SIGNOFF_RUN)).json

# Worst IR drop nodes of a sign-off run with the cells and rails around
# them, and the threshold voltage share and leakage by unit
ir-hotspots:
	for net in VDD VSS; do \
		python3 scripts/ir_hotspot.py $(SIGNOFF_RUN)/ir/$$net.voltage.csv $(FINAL)/dnr.def \
			--power $(SIGNOFF_RUN)/power/instances.tsv || exit 1; \
	done
vt-by-unit:
	python3 scripts/vt_by_unit.py $(FINAL)/dnr.def --power $(SIGNOFF_RUN)/power/instances.tsv

# RAM accesses against capture loads in the workload run
ram-use:
	scripts/ram_use.sh +case=workload

# Floorplan: outline, SRAMs, taps, power grid, pins
floorplan: $(BUILD)/floorplan/dnr.odb
$(eval $(call stamp,floorplan,$(BUILD)/synth/dnr.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/pin_places.txt flow/pin_places_compact.txt $(TOOL_FILES)))
$(BUILD)/floorplan/dnr.odb: $(BUILD)/floorplan/inputs.sha
	$(call layout_run,$(BUILD)/synth/dnr.v,$(@D),flow/floorplan.tcl)

# Scan flops in place of plain ones
scan: $(BUILD)/scan/dnr.odb
$(eval $(call stamp,scan,$(BUILD)/floorplan/dnr.odb $(LAYOUT_COMMON) flow/scan_swap.tcl $(TOOL_FILES)))
$(BUILD)/scan/dnr.odb: $(BUILD)/scan/inputs.sha
	$(call layout_run,$(BUILD)/floorplan/dnr.odb,$(@D),flow/scan_swap.tcl)

# First global placement
gplace: $(BUILD)/gplace/dnr.odb
$(eval $(call stamp,gplace,$(BUILD)/scan/dnr.odb $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl flow/pocket.tcl $(TOOL_FILES)))
$(BUILD)/gplace/dnr.odb: $(BUILD)/gplace/inputs.sha
	$(call layout_run,$(BUILD)/scan/dnr.odb,$(@D),flow/place.tcl)

# Scan chains by place
stitch: $(BUILD)/stitch/dnr.odb
$(eval $(call stamp,stitch,$(BUILD)/gplace/dnr.odb $(LAYOUT_COMMON) flow/stitch.tcl flow/pins.tcl flow/pin_places.txt flow/pin_places_compact.txt $(TOOL_FILES)))
$(BUILD)/stitch/dnr.odb: $(BUILD)/stitch/inputs.sha
	$(call layout_run,$(BUILD)/gplace/dnr.odb,$(@D),flow/stitch.tcl)

# Timing-driven placement and repair
place: $(BUILD)/place/dnr.odb
$(eval $(call stamp,place,$(BUILD)/stitch/dnr.odb $(LAYOUT_COMMON) flow/place_timing.tcl flow/pocket.tcl $(TOOL_FILES)))
$(BUILD)/place/dnr.odb: $(BUILD)/place/inputs.sha
	$(call layout_run,$(BUILD)/stitch/dnr.odb,$(@D),flow/place_timing.tcl)

# Clock tree, setup and hold repair
cts: $(BUILD)/cts/dnr.odb
$(eval $(call stamp,cts,$(BUILD)/place/dnr.odb $(LAYOUT_COMMON) flow/cts.tcl flow/scan_order.tcl $(TOOL_FILES)))
$(BUILD)/cts/dnr.odb: $(BUILD)/cts/inputs.sha
	$(call layout_run,$(BUILD)/place/dnr.odb,$(@D),flow/cts.tcl)

# Global and detailed routing, fill
route: $(BUILD)/route/dnr.odb
$(eval $(call stamp,route,$(BUILD)/cts/dnr.odb $(LAYOUT_COMMON) flow/route.tcl $(TOOL_FILES)))
$(BUILD)/route/dnr.odb: $(BUILD)/route/inputs.sha
	$(call layout_run,$(BUILD)/cts/dnr.odb,$(@D),flow/route.tcl)

# Timing ECO on the routed design
eco: $(BUILD)/eco/dnr.odb
$(eval $(call stamp,eco,$(BUILD)/route/dnr.odb $(LAYOUT_COMMON) flow/eco.tcl flow/vt_recovery.tcl $(TOOL_FILES)))
$(BUILD)/eco/dnr.odb: $(BUILD)/eco/inputs.sha
	$(call layout_run,$(BUILD)/route/dnr.odb,$(@D),flow/eco.tcl)

# Extraction, final reports and files, GDS
final: $(BUILD)/final/dnr.gds
$(eval $(call stamp,final,$(BUILD)/eco/dnr.odb $(LAYOUT_COMMON) flow/final.tcl flow/gds.py $(TOOL_FILES)))
$(BUILD)/final/dnr.odb: $(BUILD)/final/inputs.sha
	$(call layout_run,$(BUILD)/eco/dnr.odb,$(@D),flow/final.tcl)
$(BUILD)/final/dnr.gds: $(BUILD)/final/dnr.odb
	DEF=$(BUILD)/final/dnr.def GDS=$@ klayout -zz -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/final/gds.log; exit 1; }

# Spare cells of the final layout, each with its place and use, and each
# found in the GDS; the same check on a listing with one spare moved 6 um
# must fail
spares: $(FINAL)/dnr.gds
	python3 scripts/list_spares.py $(FINAL)/dnr.def > $(FINAL)/spares.txt
	tail -1 $(FINAL)/spares.txt
	python3 scripts/check_spares_gds.py $(FINAL)/spares.txt $(FINAL)/dnr.gds
	@mkdir -p $(BAD)
	awk '/^spare_/ && !moved { $$3 = $$3 + 6.0; moved = 1 } { print }' $(FINAL)/spares.txt > $(BAD)/spares_moved.txt
	! python3 scripts/check_spares_gds.py $(BAD)/spares_moved.txt $(FINAL)/dnr.gds > $(BAD)/spares_moved.log
	grep -q "^SPARES GDS FAIL: 1 of " $(BAD)/spares_moved.log

# Checks on the last stage of the CI flow, which ends at the stitched global
# placement; CHECK_STAGE=place takes the timing-driven placement instead
CHECK_STAGE ?= stitch
CHECKED := $(BUILD)/$(CHECK_STAGE)
check: $(CHECKED)/dnr.odb
	@mkdir -p $(BUILD)/check
	$(call layout_run,$<,$(BUILD)/check,flow/check.tcl)

# Each bad case must fail the checks for its own reason
BAD := $(BUILD)/check/bad
check-bad: $(CHECKED)/dnr.odb
	! $(call layout_try,$<,$(BAD)/open_output,flow/check.tcl,STAGE_SDC=tests/cases/check_open_output.sdc)
	grep -q "check failed: constraints" $(BAD)/open_output/check.log
	! $(call layout_try,$<,$(BAD)/unmatched,flow/check.tcl,STAGE_SDC=tests/cases/check_unmatched.sdc)
	grep -q "constraint matches nothing" $(BAD)/unmatched/check.log
	! $(call layout_try,$<,$(BAD)/ram_overlap,flow/check.tcl,CHECK_EDIT=tests/cases/check_ram_overlap.tcl)
	grep -q "check failed: macro: .* overlaps" $(BAD)/ram_overlap/check.log
	! $(call layout_try,$<,$(BAD)/ram_off_grid,flow/check.tcl,CHECK_EDIT=tests/cases/check_ram_off_grid.tcl)
	grep -q "check failed: macro: .* off the M4 tracks" $(BAD)/ram_off_grid/check.log
	! $(call layout_try,$<,$(BAD)/ram_turned,flow/check.tcl,CHECK_EDIT=tests/cases/check_ram_turned.tcl)
	grep -q "check failed: macro: .* is turned" $(BAD)/ram_turned/check.log
	! $(call layout_try,$<,$(BAD)/ram_outside,flow/check.tcl,CHECK_EDIT=tests/cases/check_ram_outside.tcl)
	grep -q "check failed: macro: .* outside the core" $(BAD)/ram_outside/check.log
	! $(call layout_try,$<,$(BAD)/open_supply,flow/check.tcl,CHECK_EDIT=tests/cases/check_open_supply.tcl)
	grep -q "check failed: supply: 2 supply pins" $(BAD)/open_supply/check.log

equiv: $(CHECKED)/dnr.odb $(EQUIV_FILES)
	$(call equiv_run,$(CHECKED)/dnr.v,$(BUILD)/equiv,$(BUILD)/synth/stages)

# The floorplan and scan targets, with the misses that the pending list gives
# as open. The utilization check must fail without the list, and with a
# plan that its row does not give; a row under which nothing fails must go.
check-floorplan: $(CHECKED)/dnr.odb $(BUILD)/floorplan/dnr.odb
	python3 scripts/check_floorplan.py $(BUILD)/floorplan/dnr.def $(CHECKED)/dnr.def --pending signoff/pending
	@mkdir -p $(BUILD)/check
	! python3 scripts/check_floorplan.py $(BUILD)/floorplan/dnr.def $(CHECKED)/dnr.def > $(BUILD)/check/floorplan_unlisted.log
	grep -q "^FAIL utilization at the floorplan is [0-9.]*%, planned [0-9]*% within 2 points$$" $(BUILD)/check/floorplan_unlisted.log
	! python3 scripts/check_floorplan.py tests/cases/floorplan_turned_ram.def tests/cases/floorplan_turned_ram.def > $(BUILD)/check/floorplan_bad.log
	grep -q "u_agg1.u_ram1.u_macro is turned" $(BUILD)/check/floorplan_bad.log
	! python3 scripts/check_floorplan.py tests/cases/floorplan_pairs_swapped.def tests/cases/floorplan_pairs_swapped.def > $(BUILD)/check/floorplan_order.log
	grep -q "not in the order line buffer, pass 1, pass 2 from west to east" $(BUILD)/check/floorplan_order.log
	sed 's/^\(\s*\)set utilization .*/\1set utilization 0.30/' flow/settings.tcl > $(BUILD)/check/settings_small_plan.tcl
	! python3 scripts/check_floorplan.py $(BUILD)/floorplan/dnr.def $(CHECKED)/dnr.def $(BUILD)/check/settings_small_plan.tcl \
		--pending signoff/pending > $(BUILD)/check/floorplan_small_plan.log
	grep -q "^FAIL utilization at the floorplan is [0-9.]*%, planned 30% within 2 points$$" $(BUILD)/check/floorplan_small_plan.log
	share=$$(sed -n 's/^utilization at the floorplan: \([0-9.]*\)%.*/\1/p' $(BUILD)/check/floorplan_unlisted.log); \
		sed "s/^\(\s*\)set utilization .*/\1set utilization [expr {$$share \/ 100.0}]/" flow/settings.tcl > $(BUILD)/check/settings_met_plan.tcl
	! python3 scripts/check_floorplan.py $(BUILD)/floorplan/dnr.def $(CHECKED)/dnr.def $(BUILD)/check/settings_met_plan.tcl \
		--pending signoff/pending > $(BUILD)/check/floorplan_stale_row.log
	grep -q "^FAIL the pending list has a row floorplan-utilization, under which nothing failed" $(BUILD)/check/floorplan_stale_row.log

early: $(CHECKED)/dnr.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(CHECKED)/dnr.def --out $(BUILD)/signoff/early

# Pictures of the placement and its routing congestion, drawn by OpenROAD
# from the DEF
picture: $(BUILD)/place/dnr.odb
	@mkdir -p $(BUILD)/pictures
	DEF=$(BUILD)/place/dnr.def PICTURES=$(BUILD)/pictures RESOLUTION=0.25 THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/picture.log 2>&1

# The same units picture of the final layout, for the README
picture-final: $(FINAL)/dnr.gds
	@mkdir -p $(BUILD)/pictures/final
	DEF=$(FINAL)/dnr.def PICTURES=$(BUILD)/pictures/final ROUTED=1 RESOLUTION=0.5 THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/final/picture.log 2>&1

# Own checks of the final layout, for what sign-off does not measure:
# floorplan and scan targets again, and clock skew and insertion delay over
# registers and RAMs together
check-layout: $(FINAL)/dnr.gds spares
	python3 scripts/check_floorplan.py $(BUILD)/floorplan/dnr.def $(FINAL)/dnr.def --pending signoff/pending
	@mkdir -p $(BUILD)/check/final
	SPEF=$(FINAL)/dnr.spef $(call layout_run,$(FINAL)/dnr.odb,$(BUILD)/check/final,scripts/check_clock.tcl)
	! $(call layout_try,$(FINAL)/dnr.odb,$(BAD)/clock_ram_on_root,scripts/check_clock.tcl,SPEF=$(FINAL)/dnr.spef CHECK_EDIT=tests/cases/clock_ram_on_root.tcl)
	grep -q "check failed: clock skew" $(BAD)/clock_ram_on_root/check_clock.log
	! python3 scripts/check_floorplan.py tests/cases/floorplan_square.def tests/cases/floorplan_square.def > $(BUILD)/check/floorplan_square.log
	grep -q "is not 2:1" $(BUILD)/check/floorplan_square.log
	grep -q "pin out_valid on the west edge, planned east" $(BUILD)/check/floorplan_square.log
	grep -q "scan chains are unequal" $(BUILD)/check/floorplan_square.log

# Worst paths, port paths and clock tree at SS and FF, on the parasitics and
# Liberty copies of a sign-off run, for its record. The report stops if its
# worst slack differs from the sign-off's own figure.
SIGNOFF_RUN ?= $(BUILD)/signoff/full
report-paths: $(FINAL)/dnr.gds
	for corner in SS FF; do \
		mkdir -p $(BUILD)/paths/$$corner; \
		REPORT_CORNER=$$corner SIGNOFF_DIR=$(SIGNOFF_RUN) $(call layout_run,$(FINAL)/dnr.odb,$(BUILD)/paths/$$corner,scripts/report_paths.tcl); \
	done
	rm -rf $(BAD)/paths_signoff && mkdir -p $(BAD)/paths_signoff
	ln -s $(abspath $(SIGNOFF_RUN))/liberty $(abspath $(SIGNOFF_RUN))/parasitics $(BAD)/paths_signoff/
	sed 's/"setup_slack_func_SS_ns": [-0-9.e]*/"setup_slack_func_SS_ns": 0.0406/' $(SIGNOFF_RUN)/report.json > $(BAD)/paths_signoff/report.json
	! $(call layout_try,$(FINAL)/dnr.odb,$(BAD)/paths,scripts/report_paths.tcl,REPORT_CORNER=SS SIGNOFF_DIR=$(BAD)/paths_signoff)
	grep -q "report differs from the sign-off" $(BAD)/paths/report_paths.log
	for corner in SS FF; do \
		REPORT_CORNER=$$corner SIGNOFF_DIR=$(SIGNOFF_RUN) STAGE_SDC=constraints/dnr_shift.sdc \
			$(call layout_run,$(FINAL)/dnr.odb,$(BUILD)/paths/$$corner,scripts/report_scan_enable.tcl); \
	done
	{ cat constraints/dnr_shift.sdc; echo '# scan_en held high, as a bad input'; \
		echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(BAD)/shift_held.sdc
	! $(call layout_try,$(FINAL)/dnr.odb,$(BAD)/scan_enable,scripts/report_scan_enable.tcl,REPORT_CORNER=FF SIGNOFF_DIR=$(SIGNOFF_RUN) STAGE_SDC=$(BAD)/shift_held.sdc)
	grep -q "pin checks have no timed path from scan_en in mode shift" $(BAD)/scan_enable/report_scan_enable.log

# Endpoint slack by unit and the worst setup paths by class at SS, on the
# parasitics of a sign-off run (SIGNOFF_RUN), for a grade's limits
slack-classes: $(FINAL)/dnr.gds
	@mkdir -p $(BUILD)/paths/classes
	REPORT_CORNER=SS SIGNOFF_DIR=$(SIGNOFF_RUN) $(call layout_run,$(FINAL)/dnr.odb,$(BUILD)/paths/classes,scripts/slack_classes.tcl)

# The same on the timing-driven placement, with the ideal clock and the
# wires of its global route
slack-classes-placed: $(BUILD)/place/dnr.odb
	@mkdir -p $(BUILD)/paths/placed
	REPORT_CORNER=SS SIGNOFF_DIR=placement $(call layout_run,$(BUILD)/place/dnr.odb,$(BUILD)/paths/placed,scripts/slack_classes.tcl)

# Arrivals with scan_en free and with it held low, timed as the layout stages
# time and as the sign-off's timer does, on the flow's final extraction at
# SS, for the run records (the design review, row L3); it checks nothing
compare-scan-en: $(FINAL)/dnr.gds
	for timing in layout signoff; do \
		mkdir -p $(BUILD)/paths/scan_en_$$timing; \
		COMPARE_TIMING=$$timing COMPARE_SPEF=$(FINAL)/dnr.spef \
			$(call layout_run,$(FINAL)/dnr.odb,$(BUILD)/paths/scan_en_$$timing,scripts/compare_scan_en_timing.tcl); \
		sed -n '/^scan_en timing compare/,$$p' $(BUILD)/paths/scan_en_$$timing/compare_scan_en_timing.log; \
	done

# Hand-off views: GDS, abstract LEF, a Liberty view for each corner, each
# written in a session of its own, netlist, parasitics and the constraints
# of each mode with their budgets as numbers. The views and the delivered
# parasitics come from the sign-off's own extraction (SIGNOFF_RUN), so that
# flat timing at the top reads what the sign-off read.
HANDOFF := $(BUILD)/handoff
MODES := func shift
HANDOFF_SCRIPTS := flow/abstract.tcl flow/timing_view.tcl flow/handoff_netlist.tcl flow/handoff_sdc.tcl
SIGNOFF_SPEF = $(SIGNOFF_RUN)/parasitics/$(if $(filter fast,$(1)),FF,SS).spef
$(eval $(call stamp,handoff,$(FINAL)/dnr.gds $(call SIGNOFF_SPEF,slow) $(call SIGNOFF_SPEF,fast) $(LAYOUT_COMMON) $(SDC_SHIFT) $(HANDOFF_SCRIPTS) $(TOOL_FILES)))
handoff: $(HANDOFF)/dnr.lef $(HANDOFF)/dnr_slow.lib $(HANDOFF)/dnr_fast.lib $(HANDOFF)/dnr.v \
		$(foreach mode,$(MODES),$(HANDOFF)/dnr_$(mode).sdc)
	cp $(FINAL)/dnr.gds $(FINAL)/dnr.def $(HANDOFF)/
	cp $(call SIGNOFF_SPEF,slow) $(HANDOFF)/dnr.spef
$(HANDOFF)/dnr.lef: $(HANDOFF)/inputs.sha
	@mkdir -p $(@D)/abstract
	$(call layout_run,$(FINAL)/dnr.odb,$(@D)/abstract,flow/abstract.tcl)
	mv $(@D)/abstract/dnr.lef $@
$(HANDOFF)/dnr_%.lib: $(HANDOFF)/inputs.sha
	@mkdir -p $(@D)/$*
	VIEW_CORNER=$* SPEF=$(call SIGNOFF_SPEF,$*) $(call layout_run,$(FINAL)/dnr.odb,$(@D)/$*,flow/timing_view.tcl)
	mv $(@D)/$*/dnr_$*.lib $@
$(HANDOFF)/dnr.v: $(HANDOFF)/inputs.sha
	@mkdir -p $(@D)/netlist
	$(call layout_run,$(FINAL)/dnr.odb,$(@D)/netlist,flow/handoff_netlist.tcl)
	mv $(@D)/netlist/dnr.v $@
$(HANDOFF)/dnr_%.sdc: $(HANDOFF)/inputs.sha
	@mkdir -p $(@D)/$*
	MODE_SDC=constraints/dnr_$*.sdc SPEF=$(call SIGNOFF_SPEF,slow) \
		$(call layout_run,$(FINAL)/dnr.odb,$(@D)/$*,flow/handoff_sdc.tcl)
	mv $(@D)/$*/dnr_$*.sdc $@

# Read-back of the hand-off views in plain tools, against the floorplan, the
# GDS and the sign-off run of the same layout (SIGNOFF_RUN)
HANDOFF_CHECK := $(BUILD)/check/handoff
HANDOFF_READS := abstract netlist parasitics $(addprefix sdc-,$(MODES)) view-slow view-fast
check-handoff: $(addprefix check-handoff-,$(HANDOFF_READS))
check-handoff-abstract: handoff
	python3 scripts/check_abstract.py $(HANDOFF)/dnr.lef $(BUILD)/floorplan/dnr.def $(HANDOFF)/dnr.gds
check-handoff-netlist: handoff
	python3 scripts/check_netlist.py $(HANDOFF)/dnr.v $(SIGNOFF_RUN) $(HANDOFF)/dnr.def
check-handoff-parasitics: handoff
	python3 scripts/check_parasitics.py $(HANDOFF)/dnr.spef $(HANDOFF)/dnr.def $(SIGNOFF_RUN)/parasitics/SS.spef
	python3 scripts/check_parasitics.py $(FINAL)/dnr.spef $(HANDOFF)/dnr.def $(SIGNOFF_RUN)/parasitics/SS.spef
check-handoff-sdc-%: handoff
	python3 scripts/check_handoff_sdc.py constraints/dnr_$*.sdc $(HANDOFF)/dnr_$*.sdc $(HANDOFF)/dnr.v \
		$(HANDOFF)/dnr.spef $(HANDOFF_CHECK)/$* $(if $(filter shift,$*),--timed scan_en)
check-handoff-view-%: handoff
	python3 scripts/check_timing_view.py $(HANDOFF)/dnr_$*.lib $* $(SIGNOFF_RUN) $(HANDOFF_CHECK)/$* \
		--netlist $(HANDOFF)/dnr.v --spef $(HANDOFF)/dnr.spef

# The layout flow's extraction against the sign-off's, in total, by net
# length and by layer
extraction-compare: $(FINAL)/dnr.gds
	@mkdir -p $(BUILD)/check
	python3 scripts/compare_extraction.py $(FINAL)/dnr.def $(FINAL)/dnr.spef $(SIGNOFF_RUN)/parasitics/SS.spef \
		--json $(BUILD)/check/extraction.json | tee $(BUILD)/check/extraction.txt

# Each read-back must fail on a broken copy of its view, for its own reason.
# The abstract's in_ctrl moves to the east edge at the LEF's own width, and
# then one M4 track north along its own edge.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
check-handoff-bad: handoff
	@mkdir -p $(HANDOFF_BAD)
	awk '$$1 == "SIZE" { width = $$2 } $$1 == "PIN" && $$2 == "in_ctrl" { pin = 1 } \
		pin && $$1 == "RECT" && $$2 == 0 { $$2 = width - $$4; $$4 = width } $$1 == "END" && $$2 == "in_ctrl" { pin = 0 } { print }' \
		$(HANDOFF)/dnr.lef > $(HANDOFF_BAD)/moved_pin.lef
	! python3 scripts/check_abstract.py $(HANDOFF_BAD)/moved_pin.lef $(BUILD)/floorplan/dnr.def $(HANDOFF)/dnr.gds \
		> $(HANDOFF_BAD)/abstract.log
	grep -q "pin in_ctrl on the east edge in the LEF, west in the floorplan" $(HANDOFF_BAD)/abstract.log
	awk '$$1 == "PIN" && $$2 == "in_ctrl" { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048 } \
		$$1 == "END" && $$2 == "in_ctrl" { pin = 0 } { print }' $(HANDOFF)/dnr.lef > $(HANDOFF_BAD)/shifted_pin.lef
	! python3 scripts/check_abstract.py $(HANDOFF_BAD)/shifted_pin.lef $(BUILD)/floorplan/dnr.def $(HANDOFF)/dnr.gds \
		> $(HANDOFF_BAD)/abstract_shifted.log
	grep -q "^FAIL pin in_ctrl on M4 at .* in the LEF, .* in the floorplan$$" $(HANDOFF_BAD)/abstract_shifted.log
	sed 's/clkbuf_0_core_clk (.A(core_clk)/clkbuf_0_core_clk (.A(rst_n)/' $(HANDOFF)/dnr.v > $(HANDOFF_BAD)/rewired.v
	! python3 scripts/check_netlist.py $(HANDOFF_BAD)/rewired.v $(SIGNOFF_RUN) $(HANDOFF)/dnr.def > $(HANDOFF_BAD)/netlist.log
	grep -q "clkbuf_0_core_clk pin A: rst_n, signed off core_clk" $(HANDOFF_BAD)/netlist.log
	sed '0,/^\*I \(\*[0-9]*\):A I/s//*I \1:B I/' $(HANDOFF)/dnr.spef > $(HANDOFF_BAD)/renamed_pin.spef
	! python3 scripts/check_parasitics.py $(HANDOFF_BAD)/renamed_pin.spef $(HANDOFF)/dnr.def \
		$(SIGNOFF_RUN)/parasitics/SS.spef > $(HANDOFF_BAD)/parasitics.log
	grep -q "^FAIL net .*: pins .*:B.* in the SPEF" $(HANDOFF_BAD)/parasitics.log
	awk '/^\*D_NET/ { $$3 = $$3 * 1.10 } { print }' $(FINAL)/dnr.spef > $(HANDOFF_BAD)/heavy.spef
	! python3 scripts/check_parasitics.py $(HANDOFF_BAD)/heavy.spef $(HANDOFF)/dnr.def \
		$(SIGNOFF_RUN)/parasitics/SS.spef > $(HANDOFF_BAD)/parasitics_heavy.log
	grep -q "^FAIL total capacitance" $(HANDOFF_BAD)/parasitics_heavy.log
	! python3 scripts/check_handoff_sdc.py constraints/dnr_func.sdc constraints/dnr_func.sdc $(HANDOFF)/dnr.v \
		$(HANDOFF)/dnr.spef $(HANDOFF_BAD)/sdc > $(HANDOFF_BAD)/sdc.log
	grep -q "runs source" $(HANDOFF_BAD)/sdc.log
	{ cat constraints/dnr_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(HANDOFF_BAD)/shift_held.sdc
	{ echo '# Written from $(HANDOFF_BAD)/shift_held.sdc'; tail -n +2 $(HANDOFF)/dnr_shift.sdc; \
		echo 'set_case_analysis 1 [get_ports {scan_en}]'; } > $(HANDOFF_BAD)/shift_held_delivered.sdc
	! python3 scripts/check_handoff_sdc.py $(HANDOFF_BAD)/shift_held.sdc $(HANDOFF_BAD)/shift_held_delivered.sdc \
		$(HANDOFF)/dnr.v $(HANDOFF)/dnr.spef $(HANDOFF_BAD)/sdc_held --timed scan_en > $(HANDOFF_BAD)/sdc_held.log
	grep -q "^FAIL scan_en is held by case analysis in the delivered constraints" $(HANDOFF_BAD)/sdc_held.log
	! python3 scripts/check_timing_view.py $(HANDOFF)/slow/model.lib slow $(SIGNOFF_RUN) $(HANDOFF_BAD)/slow \
		--netlist $(HANDOFF)/dnr.v --spef $(HANDOFF)/dnr.spef > $(HANDOFF_BAD)/timing_view.log
	grep -q "^FAIL setup slack at out_" $(HANDOFF_BAD)/timing_view.log
	@echo "check-handoff-bad: every read-back failed on its bad input"

# Sign-off: a clean rebuild to GDS in the grade's build folder, whose paths
# the grade's sign-off configuration names, then the sign-off command, the own
# checks, the read-back of the hand-off views and the path report. Memory
# bounds the sign-off's parallel jobs at this size.
SIGNOFF_JOBS ?= 2
# SIGNOFF_FLAGS=--release holds the run to the release bars as well
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(addprefix $(GRADE_BUILD)/,synth floorplan scan gplace stitch place cts route eco final check equiv handoff)
	$(MAKE) BUILD=$(GRADE_BUILD) final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_BUILD)/signoff/full
	$(MAKE) BUILD=$(GRADE_BUILD) handoff check-layout check-own check-final
	$(MAKE) BUILD=$(GRADE_BUILD) check-handoff check-handoff-bad check-pins check-pins-bad report-paths extraction-compare

# CI: the flow through global placement and its checks
ci-flow: check check-bad equiv check-floorplan early

# Function: the testbench, its coverage and mutants, the model's cases and the schedule
# table, with each own check seen to fail on its bad input
include checks.mk

.PHONY: function cases schedule
function:
	signoff run signoff/dnr.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

cases:
	python3 model/make_cases.py
	git diff --exit-code tests/cases
	test -z "$$(git ls-files --others --exclude-standard 'tests/cases/*.in' 'tests/cases/*.out')"

schedule:
	python3 scripts/check_schedule.py
	python3 scripts/check_schedule.py --expect-failure tests/cases/schedule_broken.vh

ci: cases schedule function ci-flow ci-compact check-own check-mutants

# The compact derivative's flow through global placement and its checks
.PHONY: ci-compact
ci-compact:
	$(MAKE) GRADE=compact ci-flow

clean-layout:
	rm -rf $(addprefix $(BUILD)/,floorplan scan gplace stitch place cts route eco final check equiv handoff pictures)
