# =====================================================================
# checks.mk  Scan flush and four-state reset checks
# =====================================================================

include tools/sim.mk

CHECKS_OUT   := $(BUILD)/checks
CELL_LIBS     = $(call slow_libs,$(ALL_VT))
ICG_MODEL    := tb/cells/ICGx2_ASAP7_75t_R.v
MACRO_MODELS := $(wildcard tb/macros/*.v)
MACRO_NAMES  := $(basename $(notdir $(MACRO_MODELS)))

# Delivered netlists and their chains files. CI, which routes nothing,
# passes the placed partition instead.
ADM_BANK_SCAN_NETLIST  ?= $(BUILD)/adm_bank/final.v
ADM_BANK_SCAN_CHAINS   ?= $(BUILD)/adm_bank/scan_chains.json
LIHIR_ADM_SCAN_NETLIST ?= $(BUILD)/lihir_adm/final.v
LIHIR_ADM_SCAN_CHAINS  ?= $(BUILD)/lihir_adm/scan_chains.json

# The top's netlist for the reset check, banks from their own
LIHIR_ADM_XCHECK_NETLIST ?= $(BUILD)/lihir_adm/final.v

# The ECO keeps every scan flop and its chain order, so its netlists are
# checked against the frozen chains files
ADM_BANK_ECO_NETLIST  ?= $(BUILD)/adm_bank_eco/final.v
LIHIR_ADM_ECO_NETLIST ?= $(BUILD)/lihir_adm_eco/final.v

# Bank chains k sit at top scan bits 12b + k
BANK_SCAN_OFFSETS := 0,12,24,36

.PHONY: checks checks-scan checks-reset checks-selftest \
        scan-flush-adm_bank scan-flush-lihir_adm scan-flush-selftest \
        xcheck-lihir_adm xcheck-lihir_adm-netlist xcheck-adm_bank xcheck-adm_bank-netlist xcheck-selftest

checks:          checks-scan checks-reset checks-selftest vt-share-adm_bank vt-share-lihir_adm cell-checks-selftest
checks-scan:     scan-flush-adm_bank scan-flush-lihir_adm
checks-reset:    xcheck-lihir_adm xcheck-lihir_adm-netlist xcheck-adm_bank xcheck-adm_bank-netlist
checks-selftest: scan-flush-selftest xcheck-selftest

# Scan flush and reset check of both ECO netlists
.PHONY: checks-eco
checks-eco:
	$(MAKE) scan-flush-adm_bank scan-flush-lihir_adm xcheck-adm_bank-netlist xcheck-lihir_adm-netlist \
	  CHECKS_OUT=$(BUILD)/checks_eco ADM_BANK_SCAN_NETLIST=$(ADM_BANK_ECO_NETLIST) \
	  LIHIR_ADM_SCAN_NETLIST=$(LIHIR_ADM_ECO_NETLIST) LIHIR_ADM_XCHECK_NETLIST=$(LIHIR_ADM_ECO_NETLIST)

# ---------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------
# Written from the kit's Liberty files at run time, never checked in
$(CHECKS_OUT)/adm_bank/cells.v: $(ADM_BANK_SCAN_NETLIST) scripts/cell_models.py $(ICG_MODEL)
	@$(PYTHON) scripts/cell_models.py --netlist $(ADM_BANK_SCAN_NETLIST) --lib $(CELL_LIBS) \
	  --icg-model $(ICG_MODEL) --skip $(MACRO_NAMES) --out $@

$(CHECKS_OUT)/lihir_adm/cells.v: $(LIHIR_ADM_SCAN_NETLIST) $(ADM_BANK_SCAN_NETLIST) \
                                 scripts/cell_models.py $(ICG_MODEL)
	@$(PYTHON) scripts/cell_models.py --netlist $(LIHIR_ADM_SCAN_NETLIST) $(ADM_BANK_SCAN_NETLIST) \
	  --lib $(CELL_LIBS) --icg-model $(ICG_MODEL) --skip $(MACRO_NAMES) --out $@

$(CHECKS_OUT)/lihir_adm/xcheck_cells.v: $(LIHIR_ADM_XCHECK_NETLIST) $(ADM_BANK_SCAN_NETLIST) \
                                        scripts/cell_models.py $(ICG_MODEL)
	@$(PYTHON) scripts/cell_models.py --netlist $(LIHIR_ADM_XCHECK_NETLIST) $(ADM_BANK_SCAN_NETLIST) \
	  --lib $(CELL_LIBS) --icg-model $(ICG_MODEL) --skip $(MACRO_NAMES) --out $@

# ---------------------------------------------------------------------
# Scan flush
# ---------------------------------------------------------------------
# Shift mode: scan_en 1, resets held high, both clocks at 100 MHz
scan_flush = $(PYTHON) scripts/scan_flush.py --simulator $(SIM_CHECK) --hold rst_core_n=1

scan-flush-adm_bank: $(ADM_BANK_SCAN_NETLIST) $(ADM_BANK_SCAN_CHAINS) $(CHECKS_OUT)/adm_bank/cells.v \
                     scripts/scan_flush.py
	@$(scan_flush) --top adm_bank --netlist $(ADM_BANK_SCAN_NETLIST) \
	  --models $(CHECKS_OUT)/adm_bank/cells.v $(MACRO_MODELS) --chains $(ADM_BANK_SCAN_CHAINS) \
	  --clock clk_core --work $(CHECKS_OUT)/adm_bank/scan_flush

# The top's netlist and chains have no rule yet, so make stops here on
# their absence until the top's flow stitches its chains
scan-flush-lihir_adm: $(LIHIR_ADM_SCAN_NETLIST) $(LIHIR_ADM_SCAN_CHAINS) $(ADM_BANK_SCAN_NETLIST) \
                      $(ADM_BANK_SCAN_CHAINS) $(CHECKS_OUT)/lihir_adm/cells.v scripts/scan_flush.py
	@$(scan_flush) --top lihir_adm --netlist $(LIHIR_ADM_SCAN_NETLIST) $(ADM_BANK_SCAN_NETLIST) \
	  --models $(CHECKS_OUT)/lihir_adm/cells.v $(MACRO_MODELS) \
	  --chains $(LIHIR_ADM_SCAN_CHAINS) $(ADM_BANK_SCAN_CHAINS)@adm_bank:$(BANK_SCAN_OFFSETS) \
	  --clock clk_core clk_reg --hold rst_reg_n=1 --work $(CHECKS_OUT)/lihir_adm/scan_flush

# Each case must fail on exactly the chains it breaks
SCAN_BAD := $(CHECKS_OUT)/adm_bank/scan_bad

scan-flush-selftest: $(ADM_BANK_SCAN_NETLIST) $(ADM_BANK_SCAN_CHAINS) $(CHECKS_OUT)/adm_bank/cells.v \
                     scripts/scan_flush.py tests/cases/scan_flush_bad_cases.py
	@$(PYTHON) tests/cases/scan_flush_bad_cases.py --netlist $(ADM_BANK_SCAN_NETLIST) \
	  --chains $(ADM_BANK_SCAN_CHAINS) --out $(SCAN_BAD)
	@set -e; for case in $(SCAN_BAD)/*.case; do \
	  . $$case; \
	  status=0; \
	  $(scan_flush) --top adm_bank --netlist $$NETLIST --models $(CHECKS_OUT)/adm_bank/cells.v $(MACRO_MODELS) \
	    --chains $$CHAINS --clock clk_core --work $(SCAN_BAD)/$$NAME > $(SCAN_BAD)/$$NAME.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "selftest: $$NAME gave exit $$status, expected a failure (1)"; tail -n 5 $(SCAN_BAD)/$$NAME.log; exit 1; fi; \
	  for bit in $$FAILING; do \
	    if ! grep -qE -- "-> scan_out\[$$bit\] .*FAIL" $(SCAN_BAD)/$$NAME.log; then \
	      echo "selftest: $$NAME did not fail chain scan_out[$$bit]"; exit 1; fi; \
	  done; \
	  if [ $$(grep -c "  FAIL (" $(SCAN_BAD)/$$NAME.log) -ne $$(echo $$FAILING | wc -w) ]; then \
	    echo "selftest: $$NAME failed other chains than scan_out [$$FAILING]"; exit 1; fi; \
	  echo "selftest: $$NAME fails the flush on scan_out [$$FAILING] as expected"; \
	done

# ---------------------------------------------------------------------
# Reset check
# ---------------------------------------------------------------------
# Every flop and SRAM word starts at X; both resets are held for their
# minimum length, then the testbench idles and reads registers
xcheck = $(PYTHON) scripts/reset_xcheck.py --simulator $(SIM_CHECK)

xcheck-lihir_adm: $(LIHIR_ADM_RTL) designs/lihir_adm.json tests/xcheck/lihir_adm_xcheck_tb.sv scripts/reset_xcheck.py
	@$(xcheck) --label "lihir_adm RTL" --design designs/lihir_adm.json \
	  --bench tests/xcheck/lihir_adm_xcheck_tb.sv --bench-top lihir_adm_xcheck_tb \
	  --models $(MACRO_MODELS) $(ICG_MODEL) --work $(CHECKS_OUT)/lihir_adm/xcheck_rtl

xcheck-lihir_adm-netlist: $(LIHIR_ADM_XCHECK_NETLIST) $(ADM_BANK_SCAN_NETLIST) $(CHECKS_OUT)/lihir_adm/xcheck_cells.v \
                          tests/xcheck/lihir_adm_xcheck_tb.sv scripts/reset_xcheck.py
	@$(xcheck) --label "lihir_adm netlist" --netlist $(LIHIR_ADM_XCHECK_NETLIST) $(ADM_BANK_SCAN_NETLIST) \
	  --bench tests/xcheck/lihir_adm_xcheck_tb.sv --bench-top lihir_adm_xcheck_tb \
	  --models $(CHECKS_OUT)/lihir_adm/xcheck_cells.v $(MACRO_MODELS) --work $(CHECKS_OUT)/lihir_adm/xcheck_netlist

xcheck-adm_bank: $(ADM_BANK_RTL) designs/adm_bank.json tests/xcheck/adm_bank_xcheck_tb.sv scripts/reset_xcheck.py
	@$(xcheck) --label "adm_bank RTL" --design designs/adm_bank.json \
	  --bench tests/xcheck/adm_bank_xcheck_tb.sv --bench-top adm_bank_xcheck_tb \
	  --models $(MACRO_MODELS) $(ICG_MODEL) --work $(CHECKS_OUT)/adm_bank/xcheck_rtl

xcheck-adm_bank-netlist: $(ADM_BANK_SCAN_NETLIST) $(CHECKS_OUT)/adm_bank/cells.v \
                         tests/xcheck/adm_bank_xcheck_tb.sv scripts/reset_xcheck.py
	@$(xcheck) --label "adm_bank netlist" --netlist $(ADM_BANK_SCAN_NETLIST) \
	  --bench tests/xcheck/adm_bank_xcheck_tb.sv --bench-top adm_bank_xcheck_tb \
	  --models $(CHECKS_OUT)/adm_bank/cells.v $(MACRO_MODELS) --work $(CHECKS_OUT)/adm_bank/xcheck_netlist

# Each RTL copy lacks one control flop's reset and must fail on that output
XCHECK_BAD := $(CHECKS_OUT)/xcheck_bad

# case, level, output that must be reported unknown
XCHECK_CASES := slot_no_reset:lihir_adm:c0_slot uncorr_no_reset:adm_bank:rsp_uncorr

xcheck-selftest: $(LIHIR_ADM_RTL) tests/cases/xcheck_bad_rtl.py scripts/reset_xcheck.py \
                 tests/xcheck/lihir_adm_xcheck_tb.sv tests/xcheck/adm_bank_xcheck_tb.sv
	@set -e; for entry in $(XCHECK_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; output=$${rest#*:}; \
	  $(PYTHON) tests/cases/xcheck_bad_rtl.py --design designs/$$level.json --case $$name \
	    --out $(XCHECK_BAD)/$$name/rtl_copy > /dev/null; \
	  status=0; \
	  $(xcheck) --label "$$level $$name" --design designs/$$level.json --root $(XCHECK_BAD)/$$name/rtl_copy \
	    --bench tests/xcheck/$${level}_xcheck_tb.sv --bench-top $${level}_xcheck_tb \
	    --models $(MACRO_MODELS) $(ICG_MODEL) --work $(XCHECK_BAD)/$$name > $(XCHECK_BAD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "selftest: $$name gave exit $$status, expected a failure (1)"; tail -n 5 $(XCHECK_BAD)/$$name.log; exit 1; fi; \
	  if ! grep -q "FAIL $$output unknown" $(XCHECK_BAD)/$$name.log; then \
	    echo "selftest: $$name failed, but not on $$output"; exit 1; fi; \
	  echo "selftest: $$name fails the reset check on $$output as expected"; \
	done

# ---------------------------------------------------------------------
# Configuration bus assertion
# ---------------------------------------------------------------------
# The hub's fields to the partitions are timed over two cycles, which the
# assertion cfg_fields_held in core_hub guards in every bench run. A hub
# that inverts its write data on the edge that raises cfg_valid must fail
# it in a run that writes bank registers (the staging test does).
CFG_BAD      := $(CHECKS_OUT)/cfg_fields_bad
CFG_BAD_RUN  := +test=staging +seed=6 +period_ns=0.909
CFG_BAD_RTL   = $(addprefix $(CFG_BAD)/rtl_copy/,$(LIHIR_ADM_RTL))

.PHONY: cfg-fields-selftest
checks-selftest: cfg-fields-selftest

cfg-fields-selftest: $(LIHIR_ADM_RTL) tests/cases/cfg_fields_bad.py tb/lihir_adm_tb.sv model/lihir_adm_model.sv
	@$(PYTHON) tests/cases/cfg_fields_bad.py --design designs/lihir_adm.json --out $(CFG_BAD)/rtl_copy > /dev/null
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module lihir_adm_tb --Mdir $(CFG_BAD)/obj -o bench \
	  $(MACRO_MODELS) $(ICG_MODEL) $(CFG_BAD_RTL) model/lihir_adm_model.sv tb/lihir_adm_tb.sv > $(CFG_BAD)/build.log 2>&1 \
	  || { echo "selftest: the bench did not build on the faulty hub"; tail -n 20 $(CFG_BAD)/build.log; exit 1; }
	@status=0; timeout 120 $(CFG_BAD)/obj/bench $(CFG_BAD_RUN) > $(CFG_BAD)/run.log 2>&1 || status=$$?; \
	 if ! grep -q "Assertion failed in .*cfg_fields_held" $(CFG_BAD)/run.log; then \
	   echo "selftest: the faulty hub did not fail cfg_fields_held (exit $$status)"; tail -n 5 $(CFG_BAD)/run.log; exit 1; fi; \
	 echo "selftest: a hub that moves a configuration field under cfg_valid fails cfg_fields_held as expected"
