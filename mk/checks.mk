# OWN SIGN-OFF CHECKS
CHECKS := build/checks

.PHONY: flat-timing flat-timing-bank top-clock-report check-final-bank check-final-top

# FLAT TIMING
# The top's final netlist with each bank as the bank's own final netlist, both levels' parasitics and the
# top's constraints, in every mode at SS, TT and FF. Each mode and corner is a session of its own, and the
# three modes of a corner run at once.
# flat-timing-bank times the bank alone with its own constraints and compares it with its own sign-off.
# A run with FLAT_TIMING_PERIOD_SCALE=0.5 halves every clock period and must end in FLAT TIMING FAIL.
FLAT_TIMING_DIR := $(CHECKS)/flat_timing

define flat_timing
$(1):
	@rm -rf $(FLAT_TIMING_DIR)/$(2)
	@mkdir -p $(FLAT_TIMING_DIR)/$(2)
	@for corner in SS TT FF; do \
	  for mode in func capture shift; do \
	    FLAT_TIMING_LEVEL=$(2) FLAT_TIMING_MODE=$$$$mode FLAT_TIMING_CORNER=$$$$corner FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) \
	      sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$(2)/$$$${mode}_$$$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@failed=0; \
	for corner in SS TT FF; do \
	  for mode in func capture shift; do \
	    run=$(FLAT_TIMING_DIR)/$(2)/$$$${mode}_$$$$corner; \
	    if [ -s $$$$run.summary ]; then cat $$$$run.summary; \
	    else grep -h "FLAT TIMING FAIL" $$$$run.log || echo "FLAT TIMING FAIL: $$$$mode $$$$corner ended early, see $$$$run.log"; failed=1; fi; \
	  done; \
	done; \
	cat $(FLAT_TIMING_DIR)/$(2)/*.summary > $(FLAT_TIMING_DIR)/$(2)/summary.txt 2>/dev/null; \
	if [ $$$$failed = 1 ] || grep -q "FLAT TIMING FAIL" $(FLAT_TIMING_DIR)/$(2)/summary.txt; then echo "FLAT TIMING FAIL"; exit 1; fi; \
	echo "FLAT TIMING PASS"
endef

$(eval $(call flat_timing,flat-timing,capbuf))
$(eval $(call flat_timing,flat-timing-bank,capbuf_bank))

# TOP CLOCK REPORT
# Slew at every pin of the top's tree against the constraints' clock-path limit, and the port registers'
# arrival against the mean that the port budgets count from, in every mode at SS, TT and FF, one mode and
# corner a session. TOP_CLOCK_DB and TOP_CLOCK_SPEF=placement report on a database before routing.
TOP_CLOCK_DIR := $(CHECKS)/top_clock

top-clock-report:
	@rm -rf $(TOP_CLOCK_DIR)
	@mkdir -p $(TOP_CLOCK_DIR)
	@for corner in SS TT FF; do \
	  for mode in func capture shift; do \
	    TOP_CLOCK_MODE=$$mode TOP_CLOCK_CORNER=$$corner TOP_CLOCK_DIR=$(TOP_CLOCK_DIR) \
	      openroad -no_init -no_splash -threads 1 -exit scripts/top_clock_report.tcl > $(TOP_CLOCK_DIR)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@failed=0; \
	for corner in SS TT FF; do \
	  for mode in func capture shift; do \
	    run=$(TOP_CLOCK_DIR)/$${mode}_$$corner; \
	    if [ -s $$run.summary ]; then cat $$run.summary; \
	    else grep -h "TOP CLOCK FAIL" $$run.log || echo "TOP CLOCK FAIL: $$mode $$corner ended early, see $$run.log"; failed=1; fi; \
	  done; \
	done; \
	cat $(TOP_CLOCK_DIR)/*.summary > $(TOP_CLOCK_DIR)/summary.txt 2>/dev/null; \
	if [ $$failed = 1 ] || grep -q "TOP CLOCK FAIL" $(TOP_CLOCK_DIR)/summary.txt; then echo "TOP CLOCK FAIL"; exit 1; fi; \
	echo "TOP CLOCK PASS"

# FINAL LAYOUT
# SLVT share, the bank's utilization, and the top's channels, keep-out and outline on the final databases.
# Each level's run is followed by one on a copy with a planted fault (tests/cases), which must fail.
FINAL_LAYOUT_DIR := $(CHECKS)/final_layout
FINAL_LAYOUT_CHECK = openroad -no_init -no_splash -threads 1 -exit scripts/check_final_layout.tcl

define final_layout
$(1):
	@mkdir -p $(FINAL_LAYOUT_DIR)
	CHECK_LEVEL=$(2) CHECK_DB=$(3) $(FINAL_LAYOUT_CHECK) > $(FINAL_LAYOUT_DIR)/$(2).log 2>&1 \
	  || { grep -E "^(PASS|FAIL)" $(FINAL_LAYOUT_DIR)/$(2).log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FINAL_LAYOUT_DIR)/$(2).log
	FAULT_DB=$(3) FAULT_OUT=$(FINAL_LAYOUT_DIR)/$(2)_$(4).odb openroad -no_init -no_splash -threads 1 -exit \
	  tests/cases/final_layout_$(4).tcl > $(FINAL_LAYOUT_DIR)/$(2)_$(4).log 2>&1
	@if CHECK_LEVEL=$(2) CHECK_DB=$(FINAL_LAYOUT_DIR)/$(2)_$(4).odb $(FINAL_LAYOUT_CHECK) >> $(FINAL_LAYOUT_DIR)/$(2)_$(4).log 2>&1; then \
	  echo "final layout check: passed the copy with $(4) planted"; exit 1; fi
	@grep -E "^FAIL $(5)" $(FINAL_LAYOUT_DIR)/$(2)_$(4).log
	@rm -f $(FINAL_LAYOUT_DIR)/$(2)_$(4).odb
endef

$(eval $(call final_layout,check-final-bank,bank,build/bank/6_final.odb,slvt,SLVT share))
$(eval $(call final_layout,check-final-top,top,build/top/final.odb,keepout,keep-out))

# IR SPLIT
# Each level's static drop from its own sign-off run against its share of the budget, then a bank report
# over its share, which must fail.
.PHONY: ir-split
ir-split:
	python3 scripts/ir_split.py
	@if python3 scripts/ir_split.py --bank tests/cases/ir_split_bad/capbuf_bank.json --top tests/cases/ir_split_bad/capbuf.json; then \
	  echo "IR SPLIT FAIL: the bank report over its share was not caught"; exit 1; fi
	@echo "bad report caught"

# GRANT RESERVE
# Setup slack at SS of the grant loop and of every path into the readers' beat, next-beat and eligibility
# registers, and into the judgement bound, on a placed top level against the B0 reserve.
CHECK_DB ?= build/top/place.odb

.PHONY: grant-reserve
grant-reserve:
	@mkdir -p $(CHECKS)
	@CHECK_DB=$(CHECK_DB) TOP_BANK_LIB=$(TOP_BANK_LIB) openroad -no_init -no_splash -threads 1 -exit \
	  scripts/grant_reserve.tcl > $(CHECKS)/grant_reserve.log 2>&1; status=$$?; \
	  if grep -q "^GRANT RESERVE at" $(CHECKS)/grant_reserve.log; then sed -n '/^GRANT RESERVE at/,$$p' $(CHECKS)/grant_reserve.log; \
	  else tail -n 20 $(CHECKS)/grant_reserve.log; echo "GRANT RESERVE FAIL: the check ended early"; fi; \
	  exit $$status
