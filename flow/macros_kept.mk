# =====================================================================
# macros_kept.mk  Macro placement of each ECO against the frozen layout
# =====================================================================

MACROS_KEPT_OUT ?= $(BUILD)/checks/macros_kept

# Frozen and ECO layout of each level
MACROS_KEPT_ADM_BANK_FROZEN  ?= $(BUILD)/adm_bank/final.def
MACROS_KEPT_ADM_BANK_ECO     ?= $(BUILD)/adm_bank_eco/final.def
MACROS_KEPT_LIHIR_ADM_FROZEN ?= $(BUILD)/lihir_adm/final.def
MACROS_KEPT_LIHIR_ADM_ECO    ?= $(BUILD)/lihir_adm_eco/final.def

# LEF classes tell macros (CLASS BLOCK) from standard cells
MACROS_KEPT_CELL_LEFS      ?= $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS_KEPT_ADM_BANK_LEFS  ?= $(MACROS_KEPT_CELL_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef \
                              $(PLATFORM)/lef/fakeram7_256x32.lef
MACROS_KEPT_LIHIR_ADM_LEFS ?= $(MACROS_KEPT_CELL_LEFS) $(PLATFORM)/lef/fakeram7_64x256.lef \
                              $(BUILD)/adm_bank/views/adm_bank.lef

.PHONY: check-macros-kept-adm_bank check-macros-kept-lihir_adm check-macros-kept-selftest

# ---------------------------------------------------------------------
# Check of each level
# ---------------------------------------------------------------------
# The layouts are inputs, not prerequisites, so that the check never
# starts a layout run. A missing file stops the target with its name.
define macros_kept_inputs
	@for file in $(1); do \
	  test -f $$file || { echo "FAIL  macros kept: $$file is missing (the check does not build it)"; exit 1; }; \
	done
endef

# macros_kept_check: level, prefix of its MACROS_KEPT_ variables
define macros_kept_check
	$(call macros_kept_inputs,$(MACROS_KEPT_$(2)_FROZEN) $(MACROS_KEPT_$(2)_ECO) $(MACROS_KEPT_$(2)_LEFS))
	@mkdir -p $(MACROS_KEPT_OUT)
	@status=0; \
	 $(PYTHON) scripts/check_macros_kept.py --level $(1) --frozen $(MACROS_KEPT_$(2)_FROZEN) \
	   --eco $(MACROS_KEPT_$(2)_ECO) --lef $(MACROS_KEPT_$(2)_LEFS) > $(MACROS_KEPT_OUT)/$(1).log 2>&1 || status=$$?; \
	 cat $(MACROS_KEPT_OUT)/$(1).log; exit $$status
endef

check-macros-kept-adm_bank: scripts/check_macros_kept.py
	$(call macros_kept_check,adm_bank,ADM_BANK)

check-macros-kept-lihir_adm: scripts/check_macros_kept.py
	$(call macros_kept_check,lihir_adm,LIHIR_ADM)

# ---------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------
# Copies of the partition's ECO layout with one macro moved by a site,
# turned, renamed or otherwise altered must fail, the layout itself pass
check-macros-kept-selftest: scripts/check_macros_kept.py tests/cases/macros_kept_bad.py
	$(call macros_kept_inputs,$(MACROS_KEPT_ADM_BANK_ECO) $(MACROS_KEPT_ADM_BANK_LEFS))
	@$(PYTHON) tests/cases/macros_kept_bad.py --def $(MACROS_KEPT_ADM_BANK_ECO) --level adm_bank \
	  --lef $(MACROS_KEPT_ADM_BANK_LEFS) --out $(MACROS_KEPT_OUT)/selftest
