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
# that the clock tree stage gave them.
FINAL_NETLIST := $(BUILD)/final/dnr.v
check-final: $(BUILD)/final/dnr.gds
	scripts/xcheck.sh $(FINAL_NETLIST)
	python3 scripts/check_vt.py $(BUILD)/final/dnr.def
	scripts/scan_shift.sh $(FINAL_NETLIST) $(BUILD)/cts/scan_chains.txt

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
	grep -q "^SCAN SHIFT FAIL: 1 of 16 chains" $(OWN_BAD)/scan_shift.log
	@echo "check-own-bad: every check failed on its bad input"
