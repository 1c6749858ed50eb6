# =====================================================================
# gate_edge.mk  Gated clock edge check on the top bench
# =====================================================================

GATE_EDGE_OUT    := $(CHECKS_OUT)/gate_edge
GATE_EDGE_CHECK  := tests/cases/gate_edge_check.sv
GATE_EDGE_BENCH  := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/lihir_adm.json)

# Runs of the sign-off bench (test:seed) and the period it adds last
GATE_EDGE_RUNS   := staging:6 workload:1
GATE_EDGE_PERIOD := 0.909

.PHONY: gate-edge-check gate-edge-check-selftest

# ---------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------
# $(call gate_edge_build,FOLDER,RTL) builds FOLDER/obj/bench
gate_edge_build = verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module lihir_adm_tb --Mdir $(1)/obj -o bench \
  $(MACRO_MODELS) $(ICG_MODEL) $(2) $(GATE_EDGE_BENCH) $(GATE_EDGE_CHECK) > $(1)/build.log 2>&1

# $(call gate_edge_run,FOLDER,TEST,SEED) writes FOLDER/TEST.log and sets
# status, last (the last line before the simulator's report) and gates
# (the top's and the partitions' gate counts)
gate_edge_run = status=0; \
  timeout 120 $(1)/obj/bench +test=$(2) +seed=$(3) +period_ns=$(GATE_EDGE_PERIOD) > $(1)/$(2).log 2>&1 || status=$$?; \
  last=$$(grep -v '^- ' $(1)/$(2).log | tail -n 1); \
  gates=$$(sed -n 's/^gate edge check: \([0-9]*\) clock gates at the top, \([0-9]*\) in partitions$$/\1 \2/p' $(1)/$(2).log)

# ---------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------
gate-edge-check: $(LIHIR_ADM_RTL) $(GATE_EDGE_BENCH) $(GATE_EDGE_CHECK) $(MACRO_MODELS) $(ICG_MODEL)
	@rm -rf $(GATE_EDGE_OUT)/bench && mkdir -p $(GATE_EDGE_OUT)/bench
	@$(call gate_edge_build,$(GATE_EDGE_OUT)/bench,$(LIHIR_ADM_RTL)) \
	  || { echo "gate-edge-check: the bench did not build"; tail -n 20 $(GATE_EDGE_OUT)/bench/build.log; exit 1; }
	@set -e; for run in $(GATE_EDGE_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(GATE_EDGE_OUT)/bench/$$test.log; \
	  $(call gate_edge_run,$(GATE_EDGE_OUT)/bench,$$test,$$seed); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "^%Error" $$log; then \
	    echo "gate-edge-check: $$test run FAIL (exit $$status, last line '$$last')"; grep -m 5 "^ERROR" $$log || true; exit 1; fi; \
	  if [ -z "$$gates" ] || [ "$$gates" = "0 0" ]; then \
	    echo "gate-edge-check: $$test run reached no clock gate"; exit 1; fi; \
	  echo "gate-edge-check: $$test run BENCH PASS, gates checked: $${gates% *} at the top, $${gates#* } in partitions"; \
	done

# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------
# Each RTL copy must fail the staging run on the check's own message,
# and every gated clock error must come from the gates it breaks
GATE_EDGE_BAD := $(GATE_EDGE_OUT)/bad

checks-selftest: gate-edge-check-selftest

gate-edge-check-selftest: gate-edge-check tests/cases/gate_edge_bad_rtl.py
	@$(PYTHON) tests/cases/gate_edge_bad_rtl.py --design designs/lihir_adm.json --out $(GATE_EDGE_BAD) > /dev/null
	@set -e; for case in $(GATE_EDGE_BAD)/*.case; do \
	  . $$case; \
	  folder=$(GATE_EDGE_BAD)/$$NAME; log=$$folder/staging.log; \
	  $(call gate_edge_build,$$folder,$(addprefix $$ROOT/,$(LIHIR_ADM_RTL))) \
	    || { echo "selftest: $$NAME did not build"; tail -n 20 $$folder/build.log; exit 1; }; \
	  $(call gate_edge_run,$$folder,staging,6); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    echo "selftest: $$NAME passed the staging run, expected a failure"; exit 1; fi; \
	  if ! grep -q "^ERROR .*$$MESSAGE" $$log; then \
	    echo "selftest: $$NAME failed (exit $$status), but not on '$$MESSAGE'"; grep -m 3 "^ERROR" $$log || true; exit 1; fi; \
	  others=$$(grep "gated clock rose" $$log | grep -Ecv "$$GATES" || true); \
	  if [ $$others -ne 0 ]; then \
	    echo "selftest: $$NAME has $$others gated clock errors from other gates"; exit 1; fi; \
	  echo "selftest: $$NAME fails the staging run on '$$MESSAGE' as expected ($$(grep -c "^ERROR" $$log) errors printed)"; \
	done
