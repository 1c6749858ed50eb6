# =====================================================================
# eco.mk  Equivalence of the kit-update ECO's patched netlists
# =====================================================================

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
