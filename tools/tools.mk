# =====================================================================
# tools.mk  Tool bindings, synthesis and equivalence rules
# =====================================================================

# ---------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------
SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck
PYTHON    ?= python3

# Command prefixes for the other make files: $(PNR_RUN) script.tcl runs
# a layout script to its end, $(call PNR_RUN_AT,N) script.tcl does so on
# N threads, $(SIM_RUN) FILES compiles and simulates.
PNR_RUN   = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
PNR_RUN_AT = $(PNR_EXE) -exit -no_init -no_splash -threads $(1)
SIM_RUN   = $(SIM_EXE) sim
SIM_BUILD = $(SIM_EXE) verilate

# ---------------------------------------------------------------------
# Kit libraries
# ---------------------------------------------------------------------
LIB_DIR      := $(PLATFORM)/lib/NLDM
CELL_GROUPS  := AO INVBUF OA SEQ SIMPLE
SYNTH_VT     ?= RVT LVT
ALL_VT       := RVT LVT SLVT

slow_libs = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),\
              $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

ADM_BANK_MACRO_LIBS  := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
LIHIR_ADM_MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib

# The partition's slow timing view, once its layout has written one
ADM_BANK_VIEW := $(firstword $(wildcard $(BUILD)/adm_bank/views/adm_bank_ss.lib \
                   $(BUILD)/adm_bank/views/adm_bank_slow.lib $(BUILD)/adm_bank/views/adm_bank*SS*.lib))

# ---------------------------------------------------------------------
# RTL file lists
# ---------------------------------------------------------------------
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

ADM_BANK_RTL  := $(call design_files,designs/adm_bank.json)
LIHIR_ADM_RTL := $(call design_files,designs/lihir_adm.json)

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# SYNTH_PARAMS (name=value ..) overrides top parameters, for sizing runs
# into a BUILD of their own; the flow leaves it empty.
SYNTH_PARAMS ?=

.PHONY: synth-adm_bank synth-lihir_adm
synth-adm_bank:  $(BUILD)/adm_bank/synth.v
synth-lihir_adm: $(BUILD)/lihir_adm/synth.v

# run_synth: top, netlist, SDC, RTL, extra Liberty, black boxes, resets
define run_synth
	@mkdir -p $(dir $(2))synth
	@echo "synthesis: $(1) -> $(2)"
	@SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
	 SYNTH_EXTRA_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_RESETS="$(7)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	 SYNTH_VT="$(SYNTH_VT)" SYNTH_REPORTS=$(dir $(2))synth \
	 $(SYNTH_EXE) tools/synth.tcl > $(dir $(2))synth/synth.log 2>&1 \
	 || { tail -n 30 $(dir $(2))synth/synth.log; rm -f $(2); exit 1; }
	@grep -h "\\[FLOW-040\\]" $(dir $(2))synth/synth.log
	@cat $(dir $(2))synth/census.txt
endef

$(BUILD)/adm_bank/synth.v: $(ADM_BANK_RTL) designs/adm_bank.json constraints/adm_bank.sdc \
                           tools/synth.tcl tools/tools.mk
	$(call run_synth,adm_bank,$@,constraints/adm_bank.sdc,$(ADM_BANK_RTL),$(ADM_BANK_MACRO_LIBS),,rst_core_n)

# The four partitions stay black boxes, timed by their view where it exists.
$(BUILD)/lihir_adm/synth.v: $(LIHIR_ADM_RTL) designs/lihir_adm.json constraints/lihir_adm.sdc \
                            tools/synth.tcl tools/tools.mk $(ADM_BANK_VIEW)
	$(call run_synth,lihir_adm,$@,constraints/lihir_adm.sdc,$(LIHIR_ADM_RTL),$(LIHIR_ADM_MACRO_LIBS) $(ADM_BANK_VIEW),adm_bank,rst_core_n rst_reg_n)

# ---------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------
# The netlist defaults to the synthesized one; the layout points it at
# its own (scan flops are then compared with scan_en at 0 and the scan
# outputs left out).
ADM_BANK_EQUIV_NETLIST  ?= $(BUILD)/adm_bank/synth.v
LIHIR_ADM_EQUIV_NETLIST ?= $(BUILD)/lihir_adm/synth.v
EQUIV_WALL_S            ?= 3600

EQUIV_LIBS := $(call slow_libs,$(ALL_VT))

.PHONY: equiv-adm_bank equiv-lihir_adm
equiv-adm_bank: $(ADM_BANK_EQUIV_NETLIST) $(BUILD)/adm_bank/synth.v
	@$(PYTHON) tools/equiv.py --top adm_bank --netlist $(ADM_BANK_EQUIV_NETLIST) \
	  --work $(BUILD)/adm_bank/equiv --stages $(BUILD)/adm_bank/synth/stages \
	  --clock clk_core --wall $(EQUIV_WALL_S) --threads $(THREADS) \
	  $(foreach param,$(SYNTH_PARAMS),--param $(param)) \
	  $(foreach lib,$(EQUIV_LIBS) $(ADM_BANK_MACRO_LIBS),--lib $(lib)) $(ADM_BANK_RTL)

equiv-lihir_adm: $(LIHIR_ADM_EQUIV_NETLIST) $(BUILD)/lihir_adm/synth.v
	@$(PYTHON) tools/equiv.py --top lihir_adm --netlist $(LIHIR_ADM_EQUIV_NETLIST) \
	  --work $(BUILD)/lihir_adm/equiv --stages $(BUILD)/lihir_adm/synth/stages \
	  --clock clk_core --clock clk_reg --blackbox adm_bank --wall $(EQUIV_WALL_S) --threads $(THREADS) \
	  $(foreach lib,$(EQUIV_LIBS) $(LIHIR_ADM_MACRO_LIBS),--lib $(lib)) $(LIHIR_ADM_RTL)
