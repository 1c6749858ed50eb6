# =====================================================================
# lone_via.mk  The partition's supply vias on the SRAM stripes, alone
# =====================================================================

# The kit's DRC deck is run on each listed via of a partition DEF, drawn
# alone under a strap, as a level that does not draw the nested SRAMs'
# pins judges it. The grid script gives each via on an SRAM supply stripe
# a pad for each cut row; the via names are those that the grid generator
# gives the stripe crossings of this grid, and a name that is missing
# from the DEF fails the check.
LONE_VIA_OUT            ?= $(BUILD)/checks/lone_vias
LONE_VIA_DECK           ?= $(PLATFORM)/drc/asap7.lydrc
LONE_VIA_STRIPE         ?= via4_5_216_96_2_1_250_58_split
LONE_VIA_JOINED         ?= via4_5_216_96_2_1_250_58
LONE_VIA_ADM_BANK_DEF   ?= $(BUILD)/adm_bank/final.def
LONE_VIA_ADM_BANK_ECO_DEF ?= $(BUILD)/adm_bank_eco/final.def

.PHONY: check-lone-vias-adm_bank check-lone-vias-adm_bank-eco check-lone-vias-selftest

# lone_via_run: DEF, log name, via options. The DEF is an input, not a
# prerequisite, so that the check never starts a layout run.
define lone_via_run
	@test -f $(1) || { echo "FAIL  lone vias: $(1) is missing (the check does not build it)"; exit 1; }
	@mkdir -p $(LONE_VIA_OUT)
	@status=0; \
	 $(PYTHON) scripts/lone_via_drc.py --def $(1) --deck $(LONE_VIA_DECK) $(3) \
	   --out $(LONE_VIA_OUT)/$(2) > $(LONE_VIA_OUT)/$(2).log 2>&1 || status=$$?; \
	 cat $(LONE_VIA_OUT)/$(2).log; exit $$status
endef

check-lone-vias-adm_bank: scripts/lone_via_drc.py
	$(call lone_via_run,$(LONE_VIA_ADM_BANK_DEF),adm_bank,--clean $(LONE_VIA_STRIPE))

check-lone-vias-adm_bank-eco: scripts/lone_via_drc.py
	$(call lone_via_run,$(LONE_VIA_ADM_BANK_ECO_DEF),adm_bank_eco,--clean $(LONE_VIA_STRIPE))

# Selftest: the grid generator's own via for the stripe crossings, with
# one 96 nm pad over both cut rows, is still defined in the DEF; alone it
# must break M4.W.3, and the check must fail when told that it is clean
check-lone-vias-selftest: scripts/lone_via_drc.py
	$(call lone_via_run,$(LONE_VIA_ADM_BANK_DEF),selftest_marked,--marked $(LONE_VIA_JOINED) --rule M4.W.3)
	@test -f $(LONE_VIA_ADM_BANK_DEF) || exit 1
	@if $(PYTHON) scripts/lone_via_drc.py --def $(LONE_VIA_ADM_BANK_DEF) --deck $(LONE_VIA_DECK) \
	     --clean $(LONE_VIA_JOINED) --out $(LONE_VIA_OUT)/selftest_clean > $(LONE_VIA_OUT)/selftest_clean.log 2>&1; then \
	   cat $(LONE_VIA_OUT)/selftest_clean.log; echo "FAIL  lone vias selftest: the joined pad passed as clean"; exit 1; \
	 else \
	   grep -q "^FAIL  $(LONE_VIA_JOINED) alone, expected clean: .*M4.W.3" $(LONE_VIA_OUT)/selftest_clean.log \
	     || { cat $(LONE_VIA_OUT)/selftest_clean.log; echo "FAIL  lone vias selftest: the check failed for another reason"; exit 1; }; \
	   echo "PASS  lone vias selftest: the joined pad fails the check on M4.W.3"; \
	 fi
