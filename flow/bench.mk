# =====================================================================
# bench.mk  Runs of the extra top bench outside the sign-off bench
# =====================================================================

BENCH_OUT        := $(BUILD)/bench
RESET_BENCH      := tests/cases/lihir_adm_reset_tb.sv
RESET_BENCH_TOP  := lihir_adm_reset_tb
RESET_BENCH_ARGS := +test=instr_reset +seed=13
RESET_BENCH_LIBS := $(wildcard tb/macros/*.v) tb/cells/ICGx2_ASAP7_75t_R.v model/lihir_adm_model.sv
OLD_RTL_PATCH    := tests/cases/instr_reset_old_rtl.patch

.PHONY: bench-instr-reset bench-instr-reset-selftest

# Core reset meeting a pending instruction write, on the RTL
bench-instr-reset: $(LIHIR_ADM_RTL) $(RESET_BENCH) $(RESET_BENCH_LIBS) $(BENCH_RUN)
	@mkdir -p $(BENCH_OUT)/instr_reset
	@printf '%s\n' $(abspath $(LIHIR_ADM_RTL) $(RESET_BENCH_LIBS) $(RESET_BENCH)) > $(BENCH_OUT)/instr_reset/files.f
	@$(BENCH_RUN) $(BENCH_OUT)/instr_reset/files.f $(RESET_BENCH_TOP) $(BENCH_OUT)/instr_reset/run.log \
	  $(RESET_BENCH_ARGS) && grep "busy clients" $(BENCH_OUT)/instr_reset/run.log && \
	  echo "bench-instr-reset: BENCH PASS"

# The same run on the RTL before the mend must fail in the bench
bench-instr-reset-selftest: $(LIHIR_ADM_RTL) $(RESET_BENCH) $(RESET_BENCH_LIBS) $(BENCH_RUN) $(OLD_RTL_PATCH)
	@rm -rf $(BENCH_OUT)/instr_reset_old && mkdir -p $(BENCH_OUT)/instr_reset_old
	@cp -r rtl $(BENCH_OUT)/instr_reset_old/rtl
	@cd $(BENCH_OUT)/instr_reset_old && patch -s -p1 < $(abspath $(OLD_RTL_PATCH))
	@printf '%s\n' $(addprefix $(abspath $(BENCH_OUT)/instr_reset_old)/,$(LIHIR_ADM_RTL)) \
	  $(abspath $(RESET_BENCH_LIBS) $(RESET_BENCH)) > $(BENCH_OUT)/instr_reset_old/files.f
	@if $(BENCH_RUN) $(BENCH_OUT)/instr_reset_old/files.f $(RESET_BENCH_TOP) $(BENCH_OUT)/instr_reset_old/run.log \
	      $(RESET_BENCH_ARGS); then \
	    echo "bench-instr-reset-selftest: the RTL before the mend passed"; exit 1; \
	  fi
	@grep -m1 "index 5 returned" $(BENCH_OUT)/instr_reset_old/run.log || \
	  { echo "bench-instr-reset-selftest: the old RTL failed, but not on the instruction word"; exit 1; }
	@echo "bench-instr-reset-selftest: the RTL before the mend fails as expected"
