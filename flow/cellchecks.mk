# =====================================================================
# cellchecks.mk  Banned cell and SLVT share checks
# =====================================================================

CELL_CHECKS_OUT ?= $(BUILD)/cell_checks

# Final layout of each level
ADM_BANK_FINAL_NETLIST  ?= $(BUILD)/adm_bank/final.v
ADM_BANK_FINAL_DEF      ?= $(BUILD)/adm_bank/final.def
ADM_BANK_FINAL_GDS      ?= $(BUILD)/adm_bank/final.gds
LIHIR_ADM_FINAL_NETLIST ?= $(BUILD)/lihir_adm/final.v
LIHIR_ADM_FINAL_DEF     ?= $(BUILD)/lihir_adm/final.def
LIHIR_ADM_FINAL_GDS     ?= $(BUILD)/lihir_adm/final.gds

# Kit update's list of banned cells, held to the rule once it exists
BANNED_CELLS_LIST     ?= $(wildcard $(BUILD)/kit_update/banned_cells.txt)
BANNED_CELLS_KIT_LEFS ?= $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SLVT_LIMIT_PCT := 35
VT_MACROS      := 'fakeram*' adm_bank

CELL_CHECK_SCRIPTS := scripts/netlist_cells.py scripts/banned_cells.py scripts/vt_share.py

.PHONY: cell-checks banned-cells-adm_bank banned-cells-lihir_adm \
        vt-share-adm_bank vt-share-lihir_adm cell-checks-selftest

cell-checks: banned-cells-adm_bank banned-cells-lihir_adm vt-share-adm_bank vt-share-lihir_adm

# ---------------------------------------------------------------------
# Banned cells
# ---------------------------------------------------------------------
# The layouts are inputs, not prerequisites, so that a check never starts
# a routing run; a missing file fails the check instead.
banned_cells = $(PYTHON) scripts/banned_cells.py \
               $(if $(BANNED_CELLS_LIST),--banned $(BANNED_CELLS_LIST) --kit-lef $(BANNED_CELLS_KIT_LEFS))

banned-cells-adm_bank: $(CELL_CHECK_SCRIPTS)
	@$(banned_cells) --level adm_bank --netlist $(ADM_BANK_FINAL_NETLIST) \
	  --def $(ADM_BANK_FINAL_DEF) --gds $(ADM_BANK_FINAL_GDS)

# The top's GDS holds the partitions' cells, its netlist and DEF do not
banned-cells-lihir_adm: $(CELL_CHECK_SCRIPTS)
	@$(banned_cells) --level lihir_adm --netlist $(LIHIR_ADM_FINAL_NETLIST) \
	  --def $(LIHIR_ADM_FINAL_DEF) --gds $(LIHIR_ADM_FINAL_GDS)

# ---------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------
vt_share = $(PYTHON) scripts/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) --macro $(VT_MACROS)

vt-share-adm_bank: $(CELL_CHECK_SCRIPTS)
	@$(vt_share) --level adm_bank --netlist $(ADM_BANK_FINAL_NETLIST)

vt-share-lihir_adm: $(CELL_CHECK_SCRIPTS)
	@$(vt_share) --level lihir_adm --netlist $(LIHIR_ADM_FINAL_NETLIST)

# The same share on the final netlists of the kit-update ECO
.PHONY: vt-share-eco-adm_bank vt-share-eco-lihir_adm
vt-share-eco-adm_bank: $(CELL_CHECK_SCRIPTS)
	@$(vt_share) --level adm_bank --netlist $(ADM_BANK_ECO_OUT)/final.v

vt-share-eco-lihir_adm: $(CELL_CHECK_SCRIPTS)
	@$(vt_share) --level lihir_adm --netlist $(LIHIR_ADM_ECO_OUT)/final.v

# ---------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------
cell-checks-selftest: $(CELL_CHECK_SCRIPTS) tests/cases/cell_checks_bad.py
	@$(PYTHON) tests/cases/cell_checks_bad.py --out $(CELL_CHECKS_OUT)/selftest
