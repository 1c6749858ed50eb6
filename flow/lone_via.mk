# =====================================================================
# lone_via.mk  Supply vias on the SRAM stripes, each drawn alone
# =====================================================================

# The kit's DRC deck is run on each listed via of a layout DEF, drawn
# alone under a strap, as a level that does not draw the nested SRAMs'
# pins judges it. The grid scripts give each via on an SRAM supply stripe
# a pad for each cut row; the via names are those that the grid generator
# gives the stripe crossings of each grid, and a name that is missing
# from the DEF fails the check.
LONE_VIA_OUT            ?= $(BUILD)/checks/lone_vias
LONE_VIA_DECK           ?= $(PLATFORM)/drc/asap7.lydrc
LONE_VIA_STRIPE         ?= via4_5_216_96_2_1_250_58_split
LONE_VIA_JOINED         ?= via4_5_216_96_2_1_250_58
LONE_VIA_ADM_BANK_DEF   ?= $(BUILD)/adm_bank/final.def
LONE_VIA_ADM_BANK_ECO_DEF ?= $(BUILD)/adm_bank_eco/final.def

# The top's instruction copies take 24 nm cuts under 120 nm M5 straps,
# which V4.M5.AUX.2 marks in every form of the via, the generator's
# included; the sign-off lists that rule as one stock blocks break too.
LONE_VIA_COPY           ?= VIA45_1_2_58_58_split
LONE_VIA_COPY_JOINED    ?= VIA45_1_2_58_58
LONE_VIA_COPY_ALLOW     ?= V4.M5.AUX.2
LONE_VIA_LIHIR_ADM_DEF  ?= $(BUILD)/lihir_adm/final.def
LONE_VIA_LIHIR_ADM_ECO_DEF ?= $(BUILD)/lihir_adm_eco/final.def
LONE_VIA_COPY_OPTIONS    = $(foreach rule,$(LONE_VIA_COPY_ALLOW),--allow $(rule))

.PHONY: check-lone-vias-adm_bank check-lone-vias-adm_bank-eco check-lone-vias-selftest \
        check-lone-vias-lihir_adm check-lone-vias-lihir_adm-eco check-lone-vias-selftest-lihir_adm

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

# lone_via_selftest: DEF, log name, joined via, options of the real check.
# The grid generator's own via for the stripe crossings, with one 96 nm
# pad over the cuts, is still defined in the DEF; alone it must break
# M4.W.3, and the check must fail on M4.W.3 when told that it is clean.
define lone_via_selftest
	$(call lone_via_run,$(1),$(2)_marked,--marked $(3) --rule M4.W.3)
	@test -f $(1) || exit 1
	@if $(PYTHON) scripts/lone_via_drc.py --def $(1) --deck $(LONE_VIA_DECK) $(4) \
	     --clean $(3) --out $(LONE_VIA_OUT)/$(2)_clean > $(LONE_VIA_OUT)/$(2)_clean.log 2>&1; then \
	   cat $(LONE_VIA_OUT)/$(2)_clean.log; echo "FAIL  lone vias selftest: the joined pad passed as clean"; exit 1; \
	 else \
	   grep -q "^FAIL  $(3) alone, expected clean: .*M4.W.3" $(LONE_VIA_OUT)/$(2)_clean.log \
	     || { cat $(LONE_VIA_OUT)/$(2)_clean.log; echo "FAIL  lone vias selftest: the check failed for another reason"; exit 1; }; \
	   echo "PASS  lone vias selftest: the joined pad fails the check on M4.W.3"; \
	 fi
endef

# ---------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------
check-lone-vias-adm_bank: scripts/lone_via_drc.py
	$(call lone_via_run,$(LONE_VIA_ADM_BANK_DEF),adm_bank,--clean $(LONE_VIA_STRIPE))

check-lone-vias-adm_bank-eco: scripts/lone_via_drc.py
	$(call lone_via_run,$(LONE_VIA_ADM_BANK_ECO_DEF),adm_bank_eco,--clean $(LONE_VIA_STRIPE))

check-lone-vias-selftest: scripts/lone_via_drc.py
	$(call lone_via_selftest,$(LONE_VIA_ADM_BANK_DEF),selftest,$(LONE_VIA_JOINED))

# ---------------------------------------------------------------------
# Top level, on its own copies' vias
# ---------------------------------------------------------------------
check-lone-vias-lihir_adm: scripts/lone_via_drc.py
	$(call lone_via_run,$(LONE_VIA_LIHIR_ADM_DEF),lihir_adm,--clean $(LONE_VIA_COPY) $(LONE_VIA_COPY_OPTIONS))

check-lone-vias-lihir_adm-eco: scripts/lone_via_drc.py
	$(call lone_via_run,$(LONE_VIA_LIHIR_ADM_ECO_DEF),lihir_adm_eco,--clean $(LONE_VIA_COPY) $(LONE_VIA_COPY_OPTIONS))

# Reads the top's DEF, which CI does not build, so it stands apart from
# the partition's selftest
check-lone-vias-selftest-lihir_adm: scripts/lone_via_drc.py
	$(call lone_via_selftest,$(LONE_VIA_LIHIR_ADM_DEF),selftest_lihir_adm,$(LONE_VIA_COPY_JOINED),$(LONE_VIA_COPY_OPTIONS))
