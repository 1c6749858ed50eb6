# =====================================================================
# handoff.mk  Hand-off views of the frozen design and the ECO
# =====================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

ADM_BANK_HANDOFF_SDCS  := constraints/adm_bank.sdc
LIHIR_ADM_HANDOFF_SDCS := constraints/lihir_adm.sdc constraints/lihir_adm_scan.sdc

# handoff_level: set, level, layout folder, views folder, SDC files, extra environment
# The kit has one set of extraction rules, so the three corners' SPEF
# files are copies of the one extraction.
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF)/$(1)/$(2)/logs
	@cp $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	@cp $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	@cp $(4)/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).lef
	@for corner in $(HANDOFF_CORNERS); do \
	   cp $(4)/$(2)_$$corner.lib $(HANDOFF)/$(1)/$(2)/$(2)_$$corner.lib || exit 1; \
	   cp $(3)/final.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$corner.spef || exit 1; \
	 done
	@$(PYTHON) scripts/pin_order.py --def $(3)/final.def --out $(HANDOFF)/$(1)/$(2)/$(2)_pin_order.csv
	@for mode in $(HANDOFF_MODES); do \
	   $(6) HANDOFF_LEVEL=$(2) HANDOFF_DB=$(3)/final.odb HANDOFF_MODE=$$mode HANDOFF_SDCS="$(5)" \
	   HANDOFF_OUT=$(HANDOFF)/$(1)/$(2)/$(2)_$$mode.sdc $(PNR_RUN) flow/handoff/sdc.tcl \
	   > $(HANDOFF)/$(1)/$(2)/logs/sdc_$$mode.log 2>&1 \
	   || { tail -n 20 $(HANDOFF)/$(1)/$(2)/logs/sdc_$$mode.log; exit 1; }; \
	 done
	@echo "handoff: $(1) $(2) in $(HANDOFF)/$(1)/$(2)"
endef

HANDOFF_BANK_ENV = ADM_BANK_NETLIST=$(ADM_BANK_NETLIST) ADM_BANK_SDC=$(ADM_BANK_SDC)
HANDOFF_TOP_ENV  = $(LIHIR_ADM_ENV) LIHIR_ADM_OUT=$(HANDOFF)/scratch/lihir_adm

.PHONY: handoff handoff-frozen handoff-eco

handoff: handoff-frozen handoff-eco

handoff-frozen: routed-adm_bank routed-lihir_adm
	$(call handoff_level,frozen,adm_bank,$(ADM_BANK_OUT),$(ADM_BANK_OUT)/views,$(ADM_BANK_HANDOFF_SDCS),$(HANDOFF_BANK_ENV))
	$(call handoff_level,frozen,lihir_adm,$(LIHIR_ADM_OUT),$(LIHIR_ADM_OUT)/views,$(LIHIR_ADM_HANDOFF_SDCS),$(HANDOFF_TOP_ENV))

handoff-eco: eco-adm_bank eco-lihir_adm
	$(call handoff_level,eco,adm_bank,$(ADM_BANK_ECO_OUT),$(ADM_BANK_ECO_OUT)/views,$(ADM_BANK_HANDOFF_SDCS),$(HANDOFF_BANK_ENV))
	$(call handoff_level,eco,lihir_adm,$(LIHIR_ADM_ECO_OUT),$(LIHIR_ADM_ECO_OUT)/views,$(LIHIR_ADM_HANDOFF_SDCS),$(HANDOFF_TOP_ENV) LIHIR_ADM_BANK_LEF=$(ADM_BANK_ECO_OUT)/views/adm_bank.lef LIHIR_ADM_BANK_LIB=$(ADM_BANK_ECO_OUT)/views/adm_bank_ss.lib)
