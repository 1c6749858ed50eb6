# =====================================================================
# eco.mk  Equivalence of the kit-update ECO's patched netlists
# =====================================================================

# The partition's ECO make file includes this file, then the top's
# includes it again with ECO_EQUIV_LEVEL set to lihir_adm, once its own
# variables are known; each reads its own section alone.

# ---------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------
ifneq ($(ECO_EQUIV_LEVEL),lihir_adm)

# The patched netlist is proved equal to the frozen routed one, register
# by register, before any repair; the stamp is written on exit 0 alone
ADM_BANK_ECO_EQUIV      := $(ADM_BANK_ECO_OUT)/equiv
ADM_BANK_ECO_EQUIV_PASS := $(ADM_BANK_ECO_EQUIV)/pass
ADM_BANK_ECO_EQUIV_WALL ?= 1800

adm_bank_eco_equiv_libs = $(shell $(PYTHON) -c 'import json, sys; \
                            liberty = json.load(open(sys.argv[1]))["liberty"]["SS"]; \
                            print(" ".join(path for paths in liberty.values() for path in paths))' \
                            $(ADM_BANK_ECO_MANIFEST)) $(ADM_BANK_MACRO_LIBS)

# eco_equiv: candidate netlist, work folder
eco_equiv = $(PYTHON) tools/eco_equiv.py --top adm_bank --golden $(ADM_BANK_ECO_FROZEN) --candidate $(1) \
              --work $(2) --clock clk_core --wall $(ADM_BANK_ECO_EQUIV_WALL) --threads $(ADM_BANK_ECO_THREADS) \
              $(foreach lib,$(adm_bank_eco_equiv_libs),--lib $(lib))

$(ADM_BANK_ECO_EQUIV_PASS): $(call adm_bank_eco_sum,$(ADM_BANK_ECO_OUT)/1_patch.v) \
                            $(call adm_bank_eco_sum,$(ADM_BANK_ECO_FROZEN)) \
                            $(call adm_bank_eco_sum,$(ADM_BANK_ECO_MANIFEST)) tools/eco_equiv.py
	@rm -f $@
	@$(call eco_equiv,$(ADM_BANK_ECO_OUT)/1_patch.v,$(ADM_BANK_ECO_EQUIV))
	@touch $@

# A patched netlist with one XNOR turned into an XOR must fail
ADM_BANK_ECO_EQUIV_BAD := $(ADM_BANK_ECO_OUT)/equiv_bad

.PHONY: eco-equiv-adm_bank eco-equiv-selftest
eco-equiv-adm_bank: $(ADM_BANK_ECO_EQUIV_PASS)

eco-equiv-selftest: $(ADM_BANK_ECO_OUT)/1_patch.v tools/eco_equiv.py
	@mkdir -p $(ADM_BANK_ECO_EQUIV_BAD)
	@sed '0,/^ *XNOR2x2_ASAP7_75t_R /s//  XOR2x2_ASAP7_75t_R /' $(ADM_BANK_ECO_OUT)/1_patch.v \
	  > $(ADM_BANK_ECO_EQUIV_BAD)/patched_bad.v
	@if cmp -s $(ADM_BANK_ECO_OUT)/1_patch.v $(ADM_BANK_ECO_EQUIV_BAD)/patched_bad.v; then \
	  echo "selftest: no XNOR2x2 to turn in $(ADM_BANK_ECO_OUT)/1_patch.v"; exit 1; fi
	@if $(call eco_equiv,$(ADM_BANK_ECO_EQUIV_BAD)/patched_bad.v,$(ADM_BANK_ECO_EQUIV_BAD)/work); then \
	  echo "selftest: the patched netlist with an XOR in place of an XNOR passed"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(ADM_BANK_ECO_EQUIV_BAD)/work/run.log \
	  || { echo "selftest: the bad netlist failed without a difference, see $(ADM_BANK_ECO_EQUIV_BAD)/work/run.log"; exit 1; }
	@echo "selftest: the patched netlist with an XOR in place of an XNOR fails as expected"

endif

# ---------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------
ifeq ($(ECO_EQUIV_LEVEL),lihir_adm)

# As at the partition, register by register before any repair. The
# partitions are boxes compared at their pins, by the slow view of
# their ECO, and the instruction copies by their macro view.
LIHIR_ADM_ECO_EQUIV      := $(LIHIR_ADM_ECO_OUT)/equiv
LIHIR_ADM_ECO_EQUIV_PASS := $(LIHIR_ADM_ECO_EQUIV)/pass
LIHIR_ADM_ECO_EQUIV_WALL ?= 3600
LIHIR_ADM_ECO_EQUIV_BANK := $(firstword $(LIHIR_ADM_ECO_BANK_LIBS))

lihir_adm_eco_equiv_libs = $(shell $(PYTHON) -c 'import json, sys; \
                             liberty = json.load(open(sys.argv[1]))["liberty"]["SS"]; \
                             print(" ".join(path for paths in liberty.values() for path in paths))' \
                             $(LIHIR_ADM_ECO_MANIFEST)) $(LIHIR_ADM_MACRO_LIBS) $(LIHIR_ADM_ECO_EQUIV_BANK)

# eco_equiv_top: candidate netlist, work folder
eco_equiv_top = $(PYTHON) tools/eco_equiv.py --top lihir_adm --golden $(LIHIR_ADM_ECO_FROZEN) --candidate $(1) \
                  --work $(2) --clock clk_core --clock clk_reg --wall $(LIHIR_ADM_ECO_EQUIV_WALL) \
                  --threads $(LIHIR_ADM_ECO_THREADS) $(foreach lib,$(lihir_adm_eco_equiv_libs),--lib $(lib))

$(LIHIR_ADM_ECO_EQUIV_PASS): $(call lihir_adm_eco_sum,$(LIHIR_ADM_ECO_OUT)/1_patch.v) \
                             $(call lihir_adm_eco_sum,$(LIHIR_ADM_ECO_FROZEN)) \
                             $(call lihir_adm_eco_sum,$(LIHIR_ADM_ECO_MANIFEST)) \
                             $(call lihir_adm_eco_sum,$(LIHIR_ADM_ECO_EQUIV_BANK)) tools/eco_equiv.py
	@rm -f $@
	@$(call eco_equiv_top,$(LIHIR_ADM_ECO_OUT)/1_patch.v,$(LIHIR_ADM_ECO_EQUIV))
	@touch $@

# A patched netlist with one XNOR turned into an XOR must fail
LIHIR_ADM_ECO_EQUIV_BAD := $(LIHIR_ADM_ECO_OUT)/equiv_bad

.PHONY: eco-equiv-lihir_adm eco-equiv-selftest-lihir_adm
eco-equiv-lihir_adm: $(LIHIR_ADM_ECO_EQUIV_PASS)

eco-equiv-selftest-lihir_adm: $(LIHIR_ADM_ECO_OUT)/1_patch.v tools/eco_equiv.py
	@mkdir -p $(LIHIR_ADM_ECO_EQUIV_BAD)
	@sed '0,/^ *XNOR2x2_ASAP7_75t_R /s//  XOR2x2_ASAP7_75t_R /' $(LIHIR_ADM_ECO_OUT)/1_patch.v \
	  > $(LIHIR_ADM_ECO_EQUIV_BAD)/patched_bad.v
	@if cmp -s $(LIHIR_ADM_ECO_OUT)/1_patch.v $(LIHIR_ADM_ECO_EQUIV_BAD)/patched_bad.v; then \
	  echo "selftest: no XNOR2x2 to turn in $(LIHIR_ADM_ECO_OUT)/1_patch.v"; exit 1; fi
	@if $(call eco_equiv_top,$(LIHIR_ADM_ECO_EQUIV_BAD)/patched_bad.v,$(LIHIR_ADM_ECO_EQUIV_BAD)/work); then \
	  echo "selftest: the top's patched netlist with an XOR in place of an XNOR passed"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(LIHIR_ADM_ECO_EQUIV_BAD)/work/run.log \
	  || { echo "selftest: the bad netlist failed without a difference, see $(LIHIR_ADM_ECO_EQUIV_BAD)/work/run.log"; exit 1; }
	@echo "selftest: the top's patched netlist with an XOR in place of an XNOR fails as expected"

endif
