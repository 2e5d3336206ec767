# Own checks: reset in four states, threshold voltage mix, scan shift

BUILD ?= build
CHECK_STAGE ?= stitch
CHECK_WORK ?= $(BUILD)/checks
export CHECK_WORK

SYNTH_NETLIST := $(BUILD)/synth/dnr.v
STITCH_NETLIST := $(BUILD)/stitch/dnr.v
SCAN_CHAINS := $(BUILD)/stitch/scan_chains.txt
OWN_BAD := $(CHECK_WORK)/bad

.PHONY: check-reset check-vt check-scan check-own check-own-bad check-final

check-reset: $(SYNTH_NETLIST)
	scripts/xcheck.sh rtl
	scripts/xcheck.sh $(SYNTH_NETLIST)

check-vt: $(SYNTH_NETLIST) $(BUILD)/$(CHECK_STAGE)/dnr.odb
	python3 scripts/check_vt.py $(SYNTH_NETLIST)
	python3 scripts/check_vt.py $(BUILD)/$(CHECK_STAGE)/dnr.def

check-scan: $(BUILD)/stitch/dnr.odb
	scripts/scan_shift.sh $(STITCH_NETLIST) $(SCAN_CHAINS)

check-own: check-reset check-vt check-scan check-own-bad

# The same checks on the routed netlist and DEF. The chains keep the order
# that the clock tree stage gave them. The scan shift check must also fail
# there on the netlist with one clock gate's test enable tied low. The
# registers behind that gate lie on one chain in the standard outline and on
# two in the compact one.
FINAL_NETLIST := $(BUILD)/final/dnr.v
check-final: $(BUILD)/final/dnr.gds
	scripts/xcheck.sh $(FINAL_NETLIST)
	python3 scripts/check_vt.py $(BUILD)/final/dnr.def
	scripts/scan_shift.sh $(FINAL_NETLIST) $(BUILD)/cts/scan_chains.txt
	@mkdir -p $(OWN_BAD)/test_enable_final
	python3 scripts/tie_test_enable.py $(FINAL_NETLIST) $(OWN_BAD)/test_enable_final/dnr.v
	! scripts/scan_shift.sh $(OWN_BAD)/test_enable_final/dnr.v $(BUILD)/cts/scan_chains.txt > $(OWN_BAD)/test_enable_final.log 2>&1
	grep -q "^chain [0-9]*: scan_out stays unknown through all" $(OWN_BAD)/test_enable_final.log
	grep -q "^SCAN SHIFT FAIL: [0-9]* of 16 chains" $(OWN_BAD)/test_enable_final.log

# Each check must fail on its bad input, and for the expected reason, so
# that a check which cannot start does not count as a seen failure.
check-own-bad: $(BUILD)/stitch/dnr.odb
	@mkdir -p $(OWN_BAD)
	! scripts/xcheck.sh rtl tests/faults/unreset_valid.patch > $(OWN_BAD)/xcheck.log 2>&1
	grep -q "out_valid unknown" $(OWN_BAD)/xcheck.log
	! python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.v > $(OWN_BAD)/vt.log 2>&1
	grep -q "^VT FAIL: SLVT 40.0% of 10 cells" $(OWN_BAD)/vt.log
	python3 scripts/break_chain.py $(STITCH_NETLIST) $(SCAN_CHAINS) $(OWN_BAD)/dnr.v
	! scripts/scan_shift.sh $(OWN_BAD)/dnr.v $(SCAN_CHAINS) > $(OWN_BAD)/scan_shift.log 2>&1
	grep -q "^chain 5: full after [0-9]* edges, but the stitch lists" $(OWN_BAD)/scan_shift.log
	grep -q "^SCAN SHIFT FAIL: 1 of 16 chains" $(OWN_BAD)/scan_shift.log
	@mkdir -p $(OWN_BAD)/test_enable
	python3 scripts/tie_test_enable.py $(STITCH_NETLIST) $(OWN_BAD)/test_enable/dnr.v
	! scripts/scan_shift.sh $(OWN_BAD)/test_enable/dnr.v $(SCAN_CHAINS) > $(OWN_BAD)/test_enable.log 2>&1
	grep -q "^chain [0-9]*: scan_out stays unknown through all" $(OWN_BAD)/test_enable.log
	grep -q "^SCAN SHIFT FAIL: [0-9]* of 16 chains" $(OWN_BAD)/test_enable.log
	@echo "check-own-bad: every check failed on its bad input"

# Design invariants on every bench run of the RTL, the proofs of the mutants
# that no bench run can show, and the proof that no window half adds in the
# cycle of a step. Each bad input must fail for its reason.
.PHONY: check-mutants check-invariants check-invariants-bad check-proofs check-proofs-bad

check-mutants: check-invariants check-invariants-bad check-abort-bad check-bench-bad check-proofs check-proofs-bad

check-invariants:
	scripts/invariants.sh

check-invariants-bad:
	@mkdir -p $(OWN_BAD)
	! scripts/invariants.sh tests/faults/early_sweep.patch > $(OWN_BAD)/early_sweep.log 2>&1
	grep -q "INVARIANT pass 2: window step before both staging columns landed" $(OWN_BAD)/early_sweep.log
	! scripts/invariants.sh tests/faults/wiener_job.patch > $(OWN_BAD)/wiener_job.log 2>&1
	grep -q "INVARIANT gain: gained columns .* read after a write slot without a job" $(OWN_BAD)/wiener_job.log
	! scripts/invariants.sh tests/faults/unreset_jobs.patch > $(OWN_BAD)/unreset_jobs.log 2>&1
	grep -q "INVARIANT pass [12]: estimate [0-9]* cycles after reset" $(OWN_BAD)/unreset_jobs.log
	! scripts/invariants.sh tests/faults/file_write_any.patch > $(OWN_BAD)/file_write_any.log 2>&1
	grep -q "INVARIANT gain: lane result of an issue without a job kept" $(OWN_BAD)/file_write_any.log
	! scripts/invariants.sh tests/faults/half_hit_apart.patch > $(OWN_BAD)/half_hit_apart.log 2>&1
	grep -q "INVARIANT pass 1: window row 1, column 2 hit apart from its half's gate" $(OWN_BAD)/half_hit_apart.log
	! scripts/invariants.sh tests/faults/early_step.patch > $(OWN_BAD)/early_step.log 2>&1
	grep -q "INVARIANT pass [12]: window hit in the cycle of a step" $(OWN_BAD)/early_step.log
	! scripts/invariants.sh tests/faults/noise_bit_stuck.patch > $(OWN_BAD)/noise_bit_stuck.log 2>&1
	grep -q "INVARIANT tables: noise entry 16 holds 6744, last written 7000" $(OWN_BAD)/noise_bit_stuck.log
	@echo "check-invariants-bad: every invariant failed on its bad input"

# The abort run against the model, and its record of frame closes and of
# steps under the staging invariant's exception, each on a bad input: the
# abort run alone must fail
.PHONY: check-abort-bad
check-abort-bad:
	@mkdir -p $(OWN_BAD)
	! scripts/invariants.sh tests/faults/skid_frame_header.patch > $(OWN_BAD)/skid_frame_header.log 2>&1
	grep -q "^+case=abort: the bench did not pass" $(OWN_BAD)/skid_frame_header.log
	grep -q "^INVARIANTS FAIL: 1 of 12 runs" $(OWN_BAD)/skid_frame_header.log
	! scripts/invariants.sh tests/faults/no_late_step.patch > $(OWN_BAD)/no_late_step.log 2>&1
	grep -q "^+case=abort: no window step came under the exception" $(OWN_BAD)/no_late_step.log
	grep -q "^INVARIANTS FAIL: 1 of 12 runs" $(OWN_BAD)/no_late_step.log
	! scripts/invariants.sh tests/faults/cover_half_phases.patch > $(OWN_BAD)/cover_half_phases.log 2>&1
	grep -q "^+case=abort: the frame closes do not reach every phase" $(OWN_BAD)/cover_half_phases.log
	grep -q "^INVARIANTS FAIL: 1 of 12 runs" $(OWN_BAD)/cover_half_phases.log
	@echo "check-abort-bad: the abort run failed on each bad input, and no other run did"

# A run of two cases compares the second one too: one output word of the
# tables case is changed in a copy of the case files
.PHONY: check-bench-bad
check-bench-bad:
	rm -rf $(OWN_BAD)/cases && mkdir -p $(OWN_BAD)/cases
	cp tests/cases/early.in tests/cases/early.out tests/cases/tables.in tests/cases/tables.out $(OWN_BAD)/cases/
	awk '!done && $$2 == 1 && $$3 == 0 { $$4 = ($$4 + 1) % 1024; done = 1 } { print }' tests/cases/tables.out > $(OWN_BAD)/cases/tables.out
	! INVARIANT_RUNS="+case=early,tables +case_dir=$(OWN_BAD)/cases" scripts/invariants.sh > $(OWN_BAD)/two_cases.log 2>&1
	grep -q "^+case=early,tables .*: the bench did not pass" $(OWN_BAD)/two_cases.log
	grep -q "^1 mismatches (1 in out_data alone)" $(OWN_BAD)/two_cases.log
	grep -q "^MISMATCH case tables cycle 7908 (pixel 0, 0)" $(CHECK_WORK)/invariants/rtl-runs/case_early,tables_*.log
	@echo "check-bench-bad: the changed word of the second case was found"

check-proofs:
	scripts/prove.sh job_decision
	scripts/prove.sh estimate_discard
	scripts/prove.sh wiener_staging
	scripts/prove.sh pass2_jobs
	scripts/prove.sh pass2_estimates
	scripts/prove.sh staging_reads
	scripts/prove.sh step_hits
	scripts/prove.sh lane_range
	scripts/prove.sh inverse_range

check-proofs-bad:
	@mkdir -p $(OWN_BAD)
	! scripts/prove.sh job_decision tests/proofs/decide_phase_29.patch > $(OWN_BAD)/decide_phase_29.log 2>&1
	grep -q "failed assertion job_decision" $(OWN_BAD)/decide_phase_29.log
	! scripts/prove.sh estimate_discard tests/proofs/discard_reset_128.patch > $(OWN_BAD)/discard_reset_128.log 2>&1
	grep -q "failed assertion estimate_discard" $(OWN_BAD)/discard_reset_128.log
	! scripts/prove.sh wiener_staging tests/faults/wiener_job.patch > $(OWN_BAD)/wiener_job_proof.log 2>&1
	grep -q "failed assertion wiener_staging" $(OWN_BAD)/wiener_job_proof.log
	! scripts/prove.sh wiener_staging tests/faults/file_write_any.patch > $(OWN_BAD)/file_write_any_proof.log 2>&1
	grep -q "failed assertion wiener_staging" $(OWN_BAD)/file_write_any_proof.log
	! scripts/prove.sh pass2_jobs tests/proofs/pass2_rows_any.patch > $(OWN_BAD)/pass2_rows_any.log 2>&1
	grep -q "failed assertion pass2_jobs" $(OWN_BAD)/pass2_rows_any.log
	! scripts/prove.sh pass2_estimates tests/faults/unreset_jobs.patch > $(OWN_BAD)/unreset_jobs_proof.log 2>&1
	grep -q "failed assertion pass2_estimates" $(OWN_BAD)/unreset_jobs_proof.log
	! scripts/prove.sh staging_reads tests/faults/early_sweep.patch > $(OWN_BAD)/early_sweep_proof.log 2>&1
	grep -q "failed assertion staging_reads" $(OWN_BAD)/early_sweep_proof.log
	! scripts/prove.sh step_hits tests/faults/early_step.patch > $(OWN_BAD)/early_step_proof.log 2>&1
	grep -q "failed assertion step_hits" $(OWN_BAD)/early_step_proof.log
	! scripts/prove.sh lane_range tests/proofs/c4_1456.patch > $(OWN_BAD)/c4_1456_proof.log 2>&1
	grep -q "failed assertion lane_range" $(OWN_BAD)/c4_1456_proof.log
	rm -rf $(OWN_BAD)/c4_1456 && mkdir -p $(OWN_BAD)/c4_1456
	cp -r rtl $(OWN_BAD)/c4_1456/
	patch -s -p1 -d $(OWN_BAD)/c4_1456 < tests/proofs/c4_1456.patch
	! python3 scripts/lane_range.py --rtl $(OWN_BAD)/c4_1456/rtl > $(OWN_BAD)/c4_1456_range.log 2>&1
	grep -q "^LANE RANGE FAIL: coefficient 4 of column 4 reaches -4138 .. 4138, outside -4096 .. 4095" $(OWN_BAD)/c4_1456_range.log
	! scripts/prove.sh inverse_range tests/proofs/c6_792.patch > $(OWN_BAD)/c6_792_proof.log 2>&1
	grep -q "failed assertion inverse_range.*\.unsaturated" $(OWN_BAD)/c6_792_proof.log
	! scripts/prove.sh inverse_range tests/proofs/saturate_low_only.patch > $(OWN_BAD)/saturate_low_only_proof.log 2>&1
	grep -q "failed assertion inverse_range.*\.saturated" $(OWN_BAD)/saturate_low_only_proof.log
	rm -rf $(OWN_BAD)/c6_792 && mkdir -p $(OWN_BAD)/c6_792
	cp -r rtl $(OWN_BAD)/c6_792/
	patch -s -p1 -d $(OWN_BAD)/c6_792 < tests/proofs/c6_792.patch
	! python3 scripts/inverse_range.py --rtl $(OWN_BAD)/c6_792/rtl > $(OWN_BAD)/c6_792_range.log 2>&1
	grep -q "^INVERSE RANGE FAIL: output 0 takes operand 6 times 792, the model C(6, 0) = 784" $(OWN_BAD)/c6_792_range.log
	rm -rf $(OWN_BAD)/saturate_low_only && mkdir -p $(OWN_BAD)/saturate_low_only
	cp -r rtl $(OWN_BAD)/saturate_low_only/
	patch -s -p1 -d $(OWN_BAD)/saturate_low_only < tests/proofs/saturate_low_only.patch
	! python3 scripts/inverse_range.py --rtl $(OWN_BAD)/saturate_low_only/rtl > $(OWN_BAD)/saturate_low_only_range.log 2>&1
	grep -q "^INVERSE RANGE FAIL: the saturation takes 8192 to -8192, the model's clamp to 8191" $(OWN_BAD)/saturate_low_only_range.log
	@echo "check-proofs-bad: every proof and both range scripts failed on their bad inputs"

# The pin table of the integration notes against the final DEF: section
# Derivative for the compact build, Outline and pins for the others. The
# target reads the DEF as it stands and does not start the layout flow, so a
# build without a final stage stops here with no rule for the DEF.
.PHONY: check-pins check-pins-bad
PIN_NOTES := doc/integration.rst
PIN_SECTION := $(if $(filter compact,$(GRADE)),Derivative,Outline and pins)
OTHER_PIN_SECTION := $(if $(filter compact,$(GRADE)),Outline and pins,Derivative)
FINAL_DEF := $(BUILD)/final/dnr.def
PINS_BAD := $(OWN_BAD)/pins

check-pins: $(FINAL_DEF)
	python3 scripts/check_pin_table.py $(PIN_NOTES) $(FINAL_DEF) "$(PIN_SECTION)"

# A signal pin's place in um in the final DEF, moved by an offset in DEF units
# $(call def_pin,name,x or y[,offset])
def_pin = $(shell awk -v name='$(1)' -v axis='$(2)' -v offset='$(or $(3),0)' \
	'/^UNITS DISTANCE MICRONS / { units = $$4 } /^PINS / { pins = 1 } /^END PINS/ { exit } \
	pins && $$1 == "-" { pin = ($$2 == name) } \
	pin && ($$2 == "PLACED" || $$2 == "FIXED") { printf "%.3f", ($$(axis == "x" ? 4 : 5) + offset) / units; exit }' $(FINAL_DEF))

# rst_n one M5 track east in a copy of the DEF, and notes with scan_en one
# track off, the first two out_data bits swapped, a position in words or
# out_err left out, each at the build's own places, and the other outline's
# table. The DEF copy is removed once its check has failed as expected.
check-pins-bad: $(FINAL_DEF)
	@mkdir -p $(PINS_BAD)
	awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && $$2 == "rst_n" { pin = 1 } pin && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 += 48; pin = 0 } { print }' \
		$(FINAL_DEF) > $(PINS_BAD)/rst_n_moved.def
	! python3 scripts/check_pin_table.py $(PIN_NOTES) $(PINS_BAD)/rst_n_moved.def "$(PIN_SECTION)" > $(PINS_BAD)/rst_n_moved.log 2>&1
	grep -q "^FAIL rst_n: x = $(call def_pin,rst_n,x,48) in the DEF, $(call def_pin,rst_n,x) in the notes$$" $(PINS_BAD)/rst_n_moved.log
	grep -q "^PIN TABLE FAIL: 1 of [0-9]* rows$$" $(PINS_BAD)/rst_n_moved.log
	rm $(PINS_BAD)/rst_n_moved.def
	sed 's/x = $(call def_pin,scan_en,x)$$/x = $(call def_pin,scan_en,x,48)/' $(PIN_NOTES) > $(PINS_BAD)/scan_en.rst
	! python3 scripts/check_pin_table.py $(PINS_BAD)/scan_en.rst $(FINAL_DEF) "$(PIN_SECTION)" > $(PINS_BAD)/scan_en.log 2>&1
	grep -q "^FAIL scan_en: x = $(call def_pin,scan_en,x) in the DEF, $(call def_pin,scan_en,x,48) in the notes$$" $(PINS_BAD)/scan_en.log
	grep -q "^PIN TABLE FAIL: 1 of [0-9]* rows$$" $(PINS_BAD)/scan_en.log
	sed 's/in the order \([0-9]*\), \([0-9]*\),/in the order \2, \1,/' $(PIN_NOTES) > $(PINS_BAD)/out_order.rst
	! python3 scripts/check_pin_table.py $(PINS_BAD)/out_order.rst $(FINAL_DEF) "$(PIN_SECTION)" > $(PINS_BAD)/out_order.log 2>&1
	grep -q "^FAIL out_data\[9:0\]: order from the south \([0-9]*\), \([0-9]*\), .* in the DEF, \2, \1, .* in the notes$$" $(PINS_BAD)/out_order.log
	grep -q "^PIN TABLE FAIL: 1 of [0-9]* rows$$" $(PINS_BAD)/out_order.log
	sed 's/x = $(call def_pin,core_clk,x)$$/x = about $(call def_pin,core_clk,x)/' $(PIN_NOTES) > $(PINS_BAD)/core_clk_words.rst
	! python3 scripts/check_pin_table.py $(PINS_BAD)/core_clk_words.rst $(FINAL_DEF) "$(PIN_SECTION)" > $(PINS_BAD)/core_clk_words.log 2>&1
	grep -q '^FAIL core_clk: cannot read the position "x = about $(call def_pin,core_clk,x)"$$' $(PINS_BAD)/core_clk_words.log
	grep -q "^PIN TABLE FAIL: 1 of [0-9]* rows$$" $(PINS_BAD)/core_clk_words.log
	sed -e 's/, ``out_err``$$//' \
		-e 's/y = $(call def_pin,out_valid,y), $(call def_pin,out_ctrl,y) and $(call def_pin,out_err,y)/y = $(call def_pin,out_valid,y) and $(call def_pin,out_ctrl,y)/' \
		$(PIN_NOTES) > $(PINS_BAD)/no_out_err.rst
	! python3 scripts/check_pin_table.py $(PINS_BAD)/no_out_err.rst $(FINAL_DEF) "$(PIN_SECTION)" > $(PINS_BAD)/no_out_err.log 2>&1
	grep -q "^FAIL pins in no row: out_err$$" $(PINS_BAD)/no_out_err.log
	grep -q "^PIN TABLE FAIL: 0 of [0-9]* rows, 1 DEF pin in no row$$" $(PINS_BAD)/no_out_err.log
	! python3 scripts/check_pin_table.py $(PIN_NOTES) $(FINAL_DEF) "$(OTHER_PIN_SECTION)" > $(PINS_BAD)/other_table.log 2>&1
	grep -q "^FAIL in_valid, in_ctrl, in_data\[9:0\]: y from [0-9.]* to [0-9.]* in the DEF, [0-9.]* to [0-9.]* in the notes$$" $(PINS_BAD)/other_table.log
	@echo "check-pins-bad: the pin table check failed on each bad input for its reason"
