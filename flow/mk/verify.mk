# Four-state check and its self-test

.PHONY: check-fourstate check-fourstate-selftest

FOURSTATE_BAD := $(BUILD)/verif/fourstate_bad

check-fourstate:
	bash flow/scripts/fourstate.sh

# Self-test faults
# Each copy of the RTL loses the reset of one control register and must
# fail with an unknown bit at an output. The output tag line drives
# dec_valid, which the bench itself tests; the dropped-update counter
# reaches rp_rdata on the LMS read after the reset, which the bench's
# compare and the probe both test.
# $(call fourstate_fault,NAME,FILE,SED,EXPECTED)
define fourstate_fault
	@echo "check-fourstate-selftest: $(1): $(2) without its reset"
	@rm -rf $(FOURSTATE_BAD)/$(1) && mkdir -p $(FOURSTATE_BAD)/$(1)/rtl
	@cp rtl/*.sv $(FOURSTATE_BAD)/$(1)/rtl/
	@sed -i -e '$(3)' $(FOURSTATE_BAD)/$(1)/rtl/$(2)
	@if cmp -s rtl/$(2) $(FOURSTATE_BAD)/$(1)/rtl/$(2); then \
	  echo "check-fourstate-selftest: FAIL: $(1): the edit changed nothing in $(2)"; exit 1; \
	fi
	@if RTL_DIR=$(FOURSTATE_BAD)/$(1)/rtl OUT_DIR=$(FOURSTATE_BAD)/$(1)/run \
	   bash flow/scripts/fourstate.sh; then \
	  echo "check-fourstate-selftest: FAIL: $(1): the check passed"; exit 1; \
	fi
	@if ! grep -q '$(4)' $(FOURSTATE_BAD)/$(1)/run/run.log; then \
	  echo "check-fourstate-selftest: FAIL: $(1): no '$(4)' in the run's log"; exit 1; \
	fi
	@echo "check-fourstate-selftest: $(1) failed as expected"
endef

check-fourstate-selftest:
	$(call fourstate_fault,valid_line,out_delay.sv,/valid_line <= .0;/d,dec_valid or dec_burst_start unknown)
	$(call fourstate_fault,lms_dropped,lms.sv,/lms_dropped *<= .0;/d,unknown bit on the register port)
	@echo "check-fourstate-selftest: PASS: both faults failed"

# Flat timing of the lane
# It reads the final netlists and parasitics that each level's sign-off run
# writes, for each mode and corner in a session of its own.
.PHONY: flat-timing
FLAT_PART_OUT ?= $(BUILD)/signoff/mlse_part
FLAT_LANE_OUT ?= $(BUILD)/signoff/mlse_lane
FLAT_REPORTS  ?= $(BUILD)/flat/reports

flat-timing:
	@for mode in func shift; do for corner in SS TT FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PART_OUT=$(FLAT_PART_OUT) \
	  FLAT_LANE_OUT=$(FLAT_LANE_OUT) FLAT_REPORTS=$(FLAT_REPORTS) PLATFORM=$(PLATFORM) \
	    sta -no_init -exit flow/scripts/flat_timing.tcl || exit 1; \
	done; done
	@cat $(FLAT_REPORTS)/flat_*.summary.txt

# Shift-mode case analysis of flat timing
# On a test netlist with a flop behind a clock gate: the scan_en port's
# own case analysis must leave that flop's SI untimed and fail the
# coverage guard; shift_case::apply must time it and pass.
.PHONY: check-flat-shift-selftest
FLAT_SHIFT_TEST = PLATFORM=$(PLATFORM) sta -no_init -exit tests/flat_shift/selftest.tcl

check-flat-shift-selftest: | $(PLATFORM)/MANIFEST
	@mkdir -p $(BUILD)/flat_shift
	@if SHIFT_CASE=port $(FLAT_SHIFT_TEST) > $(BUILD)/flat_shift/port.log 2>&1; then \
	  echo "check-flat-shift-selftest: FAIL: the guard passed the port's case analysis"; exit 1; fi
	@grep -q 'FAIL: 1 scan data pins without a hold check: u_ff_gated/SI' $(BUILD)/flat_shift/port.log \
	  || { echo "check-flat-shift-selftest: FAIL: the guard did not name u_ff_gated/SI"; exit 1; }
	@SHIFT_CASE=pins $(FLAT_SHIFT_TEST) > $(BUILD)/flat_shift/pins.log 2>&1 \
	  || { grep shift_case $(BUILD)/flat_shift/pins.log; echo "check-flat-shift-selftest: FAIL"; exit 1; }
	@grep '^shift_case' $(BUILD)/flat_shift/port.log $(BUILD)/flat_shift/pins.log
	@echo "check-flat-shift-selftest: PASS (the port's case failed, the leaf pins' passed)"

# Partition unit bench
# Windows, target sets and decision slots straight at the partition's
# ports, against the model's decisions and errors.
.PHONY: check-part-unit
check-part-unit:
	THREADS=$(THREADS) bash tb/unit/run_part_tb.sh
