# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each level, and the project's own checks.
# It takes hours and runs outside CI. Each step runs even when an earlier one failed, since every failure is
# the next work; the target fails if any step did. Revision B0 is patched on A0's final database and routed
# as an ECO (mk/top_b0.mk).
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS := 8

define signoff_step
	@echo "== $(1)"; if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then echo "   passed"; \
	  else echo "   FAILED, see $(SIGNOFF_OUT)/$(1).log"; echo $(1) >> $(SIGNOFF_OUT)/failed; fi
endef

# The command exits 0 on SIGNOFF OPEN, so a level passes only when its report reads SIGNOFF PASS.
define signoff_level
	@echo "== $(1)"; signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	  if python3 scripts/signoff_verdict.py $(SIGNOFF_OUT)/$(1)/report.json > $(SIGNOFF_OUT)/$(1).verdict 2>&1; \
	  then echo "   passed"; else sed 's/^/   /' $(SIGNOFF_OUT)/$(1).verdict; \
	  echo "   FAILED, see $(SIGNOFF_OUT)/$(1).log"; echo $(1) >> $(SIGNOFF_OUT)/failed; fi
endef

signoff:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_step,bank_build,$(MAKE) bank-final bank-views)
	$(call signoff_step,top_build,$(MAKE) top-gds TOP_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_level,capbuf_bank)
	$(call signoff_level,capbuf)
	$(call signoff_step,b0_build,$(MAKE) b0-gds b0-frozen TOP_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_level,capbuf_b0)
	$(call signoff_step,fourstate,bash scripts/fourstate.sh)
	$(call signoff_step,scan_shift_bank,$(MAKE) scan-shift-bank)
	$(call signoff_step,scan_shift_top,$(MAKE) scan-shift-top)
	$(call signoff_step,gate_traces_a0,$(MAKE) gate-traces-a0)
	$(call signoff_step,gate_traces_b0,$(MAKE) gate-traces-b0)
	$(call signoff_step,flat_timing_bank,$(MAKE) flat-timing-bank)
	$(call signoff_step,flat_timing,$(MAKE) flat-timing)
	$(call signoff_step,top_clock_report,$(MAKE) top-clock-report)
	$(call signoff_step,ir_split,$(MAKE) ir-split)
	$(call signoff_step,final_layout_bank,$(MAKE) check-final-bank)
	$(call signoff_step,final_layout_top,$(MAKE) check-final-top)
	@if [ -s $(SIGNOFF_OUT)/failed ]; then echo "signoff: failed steps: $$(tr '\n' ' ' < $(SIGNOFF_OUT)/failed)"; exit 1; fi
	@echo "signoff: every step passed"

# VERDICT CHECK
# The verdict script must pass a report that reads PASS and fail one that reads OPEN.
.PHONY: check-signoff-verdict
check-signoff-verdict:
	python3 scripts/signoff_verdict.py tests/cases/signoff_verdict/pass.json
	@if python3 scripts/signoff_verdict.py tests/cases/signoff_verdict/open.json; then \
	  echo "SIGNOFF VERDICT CHECK FAIL: a report that reads OPEN was passed"; exit 1; fi
	@echo "report that reads OPEN caught"
