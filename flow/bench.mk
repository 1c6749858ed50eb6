# =====================================================================
# bench.mk  Self-test of the top bench's core-reset run
# =====================================================================
# The top bench's core_reset run ends with eight cases of a core reset
# that meets a pending instruction write. The sign-off's bench check runs
# it on the RTL; this target shows that it fails on the RTL before the
# mend of the instruction copies (tests/cases/instr_reset_old_rtl.patch).

BENCH_OUT        := $(BUILD)/bench
TOP_BENCH        := tb/lihir_adm_tb.sv
TOP_BENCH_TOP    := lihir_adm_tb
CORE_RESET_ARGS  := +test=core_reset +seed=8
TOP_BENCH_LIBS   := $(wildcard tb/macros/*.v) tb/cells/ICGx2_ASAP7_75t_R.v model/lihir_adm_model.sv
OLD_RTL_PATCH    := tests/cases/instr_reset_old_rtl.patch

.PHONY: bench-instr-reset-selftest

# The core_reset run on the RTL before the mend must fail on index 5
bench-instr-reset-selftest: $(LIHIR_ADM_RTL) $(TOP_BENCH) $(TOP_BENCH_LIBS) $(BENCH_RUN) $(OLD_RTL_PATCH)
	@rm -rf $(BENCH_OUT)/instr_reset_old && mkdir -p $(BENCH_OUT)/instr_reset_old
	@cp -r rtl $(BENCH_OUT)/instr_reset_old/rtl
	@cd $(BENCH_OUT)/instr_reset_old && patch -s -p1 < $(abspath $(OLD_RTL_PATCH))
	@printf '%s\n' $(addprefix $(abspath $(BENCH_OUT)/instr_reset_old)/,$(LIHIR_ADM_RTL)) \
	  $(abspath $(TOP_BENCH_LIBS) $(TOP_BENCH)) > $(BENCH_OUT)/instr_reset_old/files.f
	@if $(BENCH_RUN) $(BENCH_OUT)/instr_reset_old/files.f $(TOP_BENCH_TOP) $(BENCH_OUT)/instr_reset_old/run.log \
	      $(CORE_RESET_ARGS); then \
	    echo "bench-instr-reset-selftest: the RTL before the mend passed"; exit 1; \
	  fi
	@grep -m1 "index 5 returned" $(BENCH_OUT)/instr_reset_old/run.log || \
	  { echo "bench-instr-reset-selftest: the old RTL failed, but not on the instruction word"; exit 1; }
	@echo "bench-instr-reset-selftest: the RTL before the mend fails as expected"
