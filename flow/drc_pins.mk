# =====================================================================
# drc_pins.mk  Top DRC markers on the partitions' nested SRAM pins
# =====================================================================

# The inputs are the drc folder and report of the top's whole sign-off
# run, so both targets run after signoff-lihir_adm. Copy the folder away
# first to keep it, because the next whole run empties it. The layouts are
# not prerequisites, so that make never rebuilds them under the markers of
# an earlier run, and the top's DEF is the run's own copy of the layout
# that it checked. The check fails on any input that is missing.
DRC_PINS_OUT       ?= $(BUILD)/drc_pins
DRC_PINS_RUN       ?= $(BUILD)/signoff/lihir_adm
DRC_PINS_MARKERS   ?= $(DRC_PINS_RUN)/drc/violations.txt
DRC_PINS_REPORT    ?= $(DRC_PINS_RUN)/report.json
DRC_PINS_RULES     ?= M4.W.3
DRC_PINS_TOP_DEF   ?= $(DRC_PINS_RUN)/layout/final.def
DRC_PINS_BANK_DEF  ?= $(BUILD)/adm_bank/final.def
DRC_PINS_BANK_LEF  ?= $(BUILD)/adm_bank/views/adm_bank.lef
DRC_PINS_SRAMS     ?= fakeram_256x64 fakeram7_256x32
DRC_PINS_SRAM_LEFS ?= $(foreach sram,$(DRC_PINS_SRAMS),$(PLATFORM)/lef/$(sram).lef)

DRC_PINS_LAYOUT = --top-def $(DRC_PINS_TOP_DEF) --partition-def $(DRC_PINS_BANK_DEF) \
                  --partition-lef $(DRC_PINS_BANK_LEF) --lef $(DRC_PINS_SRAM_LEFS)

.PHONY: check-drc-pins-lihir_adm check-drc-pins-selftest

# ---------------------------------------------------------------------
# Check on the sign-off run
# ---------------------------------------------------------------------
check-drc-pins-lihir_adm: scripts/drc_nested_pins.py
	@mkdir -p $(DRC_PINS_OUT)
	@status=0; \
	 $(PYTHON) scripts/drc_nested_pins.py --markers $(DRC_PINS_MARKERS) --judged $(DRC_PINS_REPORT) \
	   --rules $(DRC_PINS_RULES) $(DRC_PINS_LAYOUT) > $(DRC_PINS_OUT)/lihir_adm.log 2>&1 || status=$$?; \
	 cat $(DRC_PINS_OUT)/lihir_adm.log; exit $$status

# ---------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------
# The run's markers are moved, renamed and cut short in written marker
# databases, and the check must fail on exactly what each case breaks
check-drc-pins-selftest: scripts/drc_nested_pins.py tests/cases/drc_nested_pins_bad.py
	@$(PYTHON) tests/cases/drc_nested_pins_bad.py --markers $(DRC_PINS_MARKERS) \
	  --rule $(firstword $(DRC_PINS_RULES)) --out $(DRC_PINS_OUT)/selftest -- $(DRC_PINS_LAYOUT)

# The same check on the ECO's sign-off run, whose partitions are the
# partition ECO's layout
.PHONY: check-drc-pins-lihir_adm-eco
check-drc-pins-lihir_adm-eco:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-drc-pins-lihir_adm \
	  DRC_PINS_RUN=$(BUILD)/signoff/lihir_adm_eco DRC_PINS_OUT=$(BUILD)/drc_pins_eco \
	  DRC_PINS_BANK_DEF=$(BUILD)/adm_bank_eco/final.def DRC_PINS_BANK_LEF=$(BUILD)/adm_bank_eco/views/adm_bank.lef
