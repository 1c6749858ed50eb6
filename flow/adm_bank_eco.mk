# =====================================================================
# adm_bank_eco.mk  Kit-update ECO stages of the adm_bank partition
# =====================================================================

ADM_BANK_ECO_OUT     ?= $(BUILD)/adm_bank_eco
ADM_BANK_ECO_START   ?= $(BUILD)/adm_bank/final.odb
ADM_BANK_ECO_FROZEN  ?= $(BUILD)/adm_bank/final.v
ADM_BANK_ECO_KIT     ?= $(BUILD)/kit_update
ADM_BANK_ECO_THREADS ?= 4
ECO_TABLE            ?= eco/decompose.txt

ADM_BANK_ECO_MANIFEST := $(ADM_BANK_ECO_KIT)/manifest.json
ADM_BANK_ECO_SETUP    := flow/adm_bank_eco/setup.tcl
ADM_BANK_ECO_SUMS     := $(ADM_BANK_ECO_OUT)/sums
ADM_BANK_ECO_SDC      := $(ADM_BANK_SDC)

ADM_BANK_ECO_ENV = ADM_BANK_ECO_OUT=$(ADM_BANK_ECO_OUT) ECO_START=$(ADM_BANK_ECO_START) \
                   ECO_KIT_MANIFEST=$(ADM_BANK_ECO_MANIFEST) ECO_TABLE=$(ECO_TABLE) \
                   ECO_SETUP=$(ADM_BANK_ECO_SETUP) ADM_BANK_SDC=$(ADM_BANK_ECO_SDC)

# ---------------------------------------------------------------------
# Content sums
# ---------------------------------------------------------------------
# As in the frozen flow, a stage depends on the sums of its inputs. The
# frozen database and netlist are summed where they lie and never made
# from here, so that the ECO can't start a rebuild of the frozen layout.
adm_bank_eco_sum = $(ADM_BANK_ECO_SUMS)/$(subst /,__,$(1)).md5

define adm_bank_eco_sum_rule
$(call adm_bank_eco_sum,$(1)): $(1) adm_bank_eco-always
	@mkdir -p $(ADM_BANK_ECO_SUMS)
	@md5sum $(1) | cmp -s - $$@ 2>/dev/null || md5sum $(1) > $$@
endef

define adm_bank_eco_frozen_rule
$(call adm_bank_eco_sum,$(1)): adm_bank_eco-always
	@mkdir -p $(ADM_BANK_ECO_SUMS)
	@test -f $(1) || { echo "eco: the frozen file $(1) is missing"; exit 1; }
	@md5sum $(1) | cmp -s - $$@ 2>/dev/null || md5sum $(1) > $$@
endef

ADM_BANK_ECO_COMMON := $(ADM_BANK_ECO_SETUP) flow/eco/lib.tcl flow/adm_bank/setup.tcl \
                       $(wildcard flow/lib/*.tcl) $(ADM_BANK_ECO_MANIFEST)

ADM_BANK_ECO_SUMMED := $(ADM_BANK_ECO_COMMON) $(ECO_TABLE) $(ADM_BANK_ECO_SDC) \
                       $(wildcard flow/eco/*.tcl) $(wildcard flow/adm_bank_eco/*.tcl) \
                       $(wildcard tools/hooks/adm_bank_eco_*.tcl) \
                       $(foreach stage,1_patch 2_place 3_repair 4_route final,$(ADM_BANK_ECO_OUT)/$(stage).odb) \
                       $(foreach stage,2_place 4_route final,$(ADM_BANK_ECO_OUT)/$(stage).spef) \
                       $(ADM_BANK_ECO_OUT)/1_patch.v $(ADM_BANK_ECO_OUT)/final.def

$(foreach file,$(sort $(ADM_BANK_ECO_SUMMED)),$(eval $(call adm_bank_eco_sum_rule,$(file))))
$(foreach file,$(ADM_BANK_ECO_START) $(ADM_BANK_ECO_FROZEN),$(eval $(call adm_bank_eco_frozen_rule,$(file))))

adm_bank_eco_inputs = $(foreach file,$(ADM_BANK_ECO_COMMON) $(1),$(call adm_bank_eco_sum,$(file)))

# run_adm_bank_eco: stage script, log name, extra environment
define run_adm_bank_eco
	@mkdir -p $(ADM_BANK_ECO_OUT)/logs
	@echo "eco: adm_bank $(2)"
	@start=$$(date +%s); \
	 $(ADM_BANK_ECO_ENV) $(3) $(call PNR_RUN_AT,$(ADM_BANK_ECO_THREADS)) $(1) > $(ADM_BANK_ECO_OUT)/logs/$(2).log 2>&1 \
	   || { tail -n 25 $(ADM_BANK_ECO_OUT)/logs/$(2).log; exit 1; }; \
	 echo "eco: adm_bank $(2) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: adm_bank_eco-always
adm_bank_eco-always:

# ---------------------------------------------------------------------
# Replacement table
# ---------------------------------------------------------------------
# The table is proved on the copy's Liberty, whose dont_use marks the
# banned cells, and on the kit's SRAM flavour, which the copy leaves out
ECO_TABLE_LIBS = $(shell $(PYTHON) -c 'import json, sys; \
                   liberty = json.load(open(sys.argv[1]))["liberty"]["SS"]; \
                   print(" ".join(path for paths in liberty.values() for path in paths))' \
                   $(ADM_BANK_ECO_MANIFEST)) \
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SRAM_SS_nldm_*.lib*)
ECO_TABLE_CHECK = $(PYTHON) scripts/check_decompose.py --lib $(ECO_TABLE_LIBS) \
                  --banned $(ADM_BANK_ECO_KIT)/banned_cells.txt

$(ADM_BANK_ECO_OUT)/table.ok: $(call adm_bank_eco_inputs,$(ECO_TABLE)) scripts/check_decompose.py
	@mkdir -p $(ADM_BANK_ECO_OUT)
	@rm -f $@
	@$(ECO_TABLE_CHECK) --table $(ECO_TABLE) > $(ADM_BANK_ECO_OUT)/table_check.log 2>&1 \
	  || { grep -v "^PASS" $(ADM_BANK_ECO_OUT)/table_check.log; exit 1; }
	@tail -n 1 $(ADM_BANK_ECO_OUT)/table_check.log
	@touch $@

# Each bad row must fail the check on its own fault
ECO_TABLE_BAD := $(ADM_BANK_ECO_OUT)/table_bad

.PHONY: eco-table-check eco-table-selftest
eco-table-check: $(ADM_BANK_ECO_OUT)/table.ok

eco-table-selftest: $(ADM_BANK_ECO_OUT)/table.ok tests/cases/decompose_bad_cases.py tests/cases/decompose_bad_rows.txt
	@$(PYTHON) tests/cases/decompose_bad_cases.py --table $(ECO_TABLE) \
	  --bad tests/cases/decompose_bad_rows.txt --out $(ECO_TABLE_BAD)
	@set -e; for case in $(ECO_TABLE_BAD)/*.case; do \
	  . $$case; \
	  if $(ECO_TABLE_CHECK) --table $$TABLE > $$case.log 2>&1; then \
	    echo "selftest: $$NAME passed the table check, expected '$$EXPECT'"; exit 1; fi; \
	  if ! grep -qF -- "$$EXPECT" $$case.log; then \
	    echo "selftest: $$NAME failed, but without '$$EXPECT'"; grep -v "^PASS" $$case.log; exit 1; fi; \
	  echo "selftest: $$NAME fails as expected: $$(grep -F -- "$$EXPECT" $$case.log | head -n 1)"; \
	done

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------
$(ADM_BANK_ECO_OUT)/1_patch.odb: $(call adm_bank_eco_inputs,$(ADM_BANK_ECO_START) $(ECO_TABLE) flow/eco/patch.tcl) \
                                 $(ADM_BANK_ECO_OUT)/table.ok
	$(call run_adm_bank_eco,flow/eco/patch.tcl,1_patch)
	@cat $(ADM_BANK_ECO_OUT)/reports/1_patch.txt | head -n 1

$(ADM_BANK_ECO_OUT)/1_patch.v $(ADM_BANK_ECO_OUT)/frozen_cells.txt: $(ADM_BANK_ECO_OUT)/1_patch.odb

# Nothing is repaired before the patch is proved equal to the frozen netlist
include tools/eco.mk

$(ADM_BANK_ECO_OUT)/2_place.odb: $(call adm_bank_eco_inputs,$(ADM_BANK_ECO_OUT)/1_patch.odb flow/eco/route.tcl) \
                                 $(ADM_BANK_ECO_EQUIV_PASS)
	$(call run_adm_bank_eco,flow/eco/route.tcl,2_place,ROUTE_FROM=1_patch ROUTE_STAGE=2_place \
	  ROUTE_RECORD=$(ADM_BANK_ECO_OUT)/frozen_cells.txt)
	@cat $(ADM_BANK_ECO_OUT)/reports/2_place_violations.txt

$(ADM_BANK_ECO_OUT)/2_place.spef: $(ADM_BANK_ECO_OUT)/2_place.odb

$(ADM_BANK_ECO_OUT)/3_repair.odb: $(call adm_bank_eco_inputs,$(ADM_BANK_ECO_OUT)/2_place.odb \
                                    $(ADM_BANK_ECO_OUT)/2_place.spef $(ADM_BANK_ECO_SDC) flow/eco/repair.tcl)
	$(call run_adm_bank_eco,flow/eco/repair.tcl,3_repair)
	@cat $(ADM_BANK_ECO_OUT)/reports/3_repair_before.txt | grep ^timing
	@cat $(ADM_BANK_ECO_OUT)/reports/3_repair.txt | grep ^timing

$(ADM_BANK_ECO_OUT)/3_repair_cells.txt: $(ADM_BANK_ECO_OUT)/3_repair.odb

$(ADM_BANK_ECO_OUT)/4_route.odb: $(call adm_bank_eco_inputs,$(ADM_BANK_ECO_OUT)/3_repair.odb flow/eco/route.tcl)
	$(call run_adm_bank_eco,flow/eco/route.tcl,4_route,ROUTE_FROM=3_repair ROUTE_STAGE=4_route \
	  ROUTE_RECORD=$(ADM_BANK_ECO_OUT)/3_repair_cells.txt)
	@cat $(ADM_BANK_ECO_OUT)/reports/4_route_violations.txt

$(ADM_BANK_ECO_OUT)/final.odb: $(call adm_bank_eco_inputs,$(ADM_BANK_ECO_OUT)/4_route.odb flow/eco/final.tcl)
	$(call run_adm_bank_eco,flow/eco/final.tcl,final)

$(ADM_BANK_ECO_OUT)/final.def $(ADM_BANK_ECO_OUT)/final.v $(ADM_BANK_ECO_OUT)/final.spef: $(ADM_BANK_ECO_OUT)/final.odb

# Streamed as the frozen layout is
$(ADM_BANK_ECO_OUT)/final.gds: $(call adm_bank_eco_sum,$(ADM_BANK_ECO_OUT)/final.def) scripts/stream_gds.py
	@$(PYTHON) scripts/stream_gds.py --def $(ADM_BANK_ECO_OUT)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(ADM_BANK_LEFS),--lef $(lef)) $(foreach gds,$(ADM_BANK_GDS_CELLS),--gds $(gds)) \
	  --black-box 'fakeram.*' --out $@ > $(ADM_BANK_ECO_OUT)/logs/stream.log 2>&1 \
	  || { tail -n 20 $(ADM_BANK_ECO_OUT)/logs/stream.log; rm -f $@; exit 1; }
	@tail -n 1 $(ADM_BANK_ECO_OUT)/logs/stream.log

# ---------------------------------------------------------------------
# Timing on the updated extraction, one session per mode and corner
# ---------------------------------------------------------------------
# frozen is the start database on the new rules, 2_place the patch
# before repair, final the ECO's layout
ADM_BANK_ECO_TIMING_STAGES := frozen 2_place final
ADM_BANK_ECO_TIMING := $(foreach stage,$(ADM_BANK_ECO_TIMING_STAGES),$(foreach mode,func shift,\
                         $(foreach corner,ss ff,$(ADM_BANK_ECO_OUT)/reports/$(stage)_$(mode)_$(corner).txt)))

adm_bank_eco_timing_db   = $(if $(filter frozen,$(1)),$(ADM_BANK_ECO_START),$(ADM_BANK_ECO_OUT)/$(1).odb)
adm_bank_eco_timing_spef = $(if $(filter frozen,$(1)),,$(ADM_BANK_ECO_OUT)/$(1).spef)

define adm_bank_eco_timing_rule
$(ADM_BANK_ECO_OUT)/reports/$(1)_$(2)_$(3).txt: $(call adm_bank_eco_inputs,$(call adm_bank_eco_timing_db,$(1)) \
                                                  $(call adm_bank_eco_timing_spef,$(1)) $(ADM_BANK_ECO_SDC) flow/eco/timing.tcl)
	$$(call run_adm_bank_eco,flow/eco/timing.tcl,timing_$(1)_$(2)_$(3),MODE=$(2) CORNER=$(3) \
	  TIMING_DB=$(call adm_bank_eco_timing_db,$(1)) TIMING_SPEF=$(call adm_bank_eco_timing_spef,$(1)) \
	  TIMING_REPORT=$$@)
	@head -n 1 $$@
endef

$(foreach stage,$(ADM_BANK_ECO_TIMING_STAGES),$(foreach mode,func shift,$(foreach corner,ss ff,\
  $(eval $(call adm_bank_eco_timing_rule,$(stage),$(mode),$(corner))))))

# ---------------------------------------------------------------------
# Views for the top's ECO, one session per corner
# ---------------------------------------------------------------------
ADM_BANK_ECO_VIEWS     := $(ADM_BANK_ECO_OUT)/views
ADM_BANK_ECO_VIEW_LIBS := $(foreach corner,ss tt ff,$(ADM_BANK_ECO_VIEWS)/adm_bank_$(corner).lib)

$(ADM_BANK_ECO_VIEWS)/adm_bank_%.lib: $(call adm_bank_eco_inputs,$(ADM_BANK_ECO_OUT)/final.odb \
                                        $(ADM_BANK_ECO_OUT)/final.spef $(ADM_BANK_ECO_SDC) flow/adm_bank_eco/views.tcl)
	$(call run_adm_bank_eco,flow/adm_bank_eco/views.tcl,views_$*,CORNER=$*)

$(ADM_BANK_ECO_VIEWS)/adm_bank.lef: $(ADM_BANK_ECO_VIEWS)/adm_bank_ss.lib

# ---------------------------------------------------------------------
# Aliases
# ---------------------------------------------------------------------
.PHONY: eco-adm_bank eco-patch-adm_bank eco-place-adm_bank eco-repair-adm_bank eco-route-adm_bank \
        eco-final-adm_bank eco-gds-adm_bank eco-timing-adm_bank eco-views-adm_bank

eco-patch-adm_bank:  $(ADM_BANK_ECO_OUT)/1_patch.odb
eco-place-adm_bank:  $(ADM_BANK_ECO_OUT)/2_place.odb
eco-repair-adm_bank: $(ADM_BANK_ECO_OUT)/3_repair.odb
eco-route-adm_bank:  $(ADM_BANK_ECO_OUT)/4_route.odb
eco-final-adm_bank:  $(ADM_BANK_ECO_OUT)/final.odb
eco-gds-adm_bank:    $(ADM_BANK_ECO_OUT)/final.gds
eco-timing-adm_bank: $(ADM_BANK_ECO_TIMING)
eco-views-adm_bank:  $(ADM_BANK_ECO_VIEW_LIBS) $(ADM_BANK_ECO_VIEWS)/adm_bank.lef

# Everything that the ECO sign-off and the top's ECO read
eco-adm_bank: eco-final-adm_bank eco-gds-adm_bank eco-timing-adm_bank eco-views-adm_bank

# The banned-cell count of the ECO's netlist, DEF and GDS is the cell
# checks' own, pointed at this layout
.PHONY: eco-banned-adm_bank eco-selftest-adm_bank
eco-banned-adm_bank: eco-final-adm_bank eco-gds-adm_bank
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) banned-cells-adm_bank \
	  ADM_BANK_FINAL_NETLIST=$(ADM_BANK_ECO_OUT)/final.v ADM_BANK_FINAL_DEF=$(ADM_BANK_ECO_OUT)/final.def \
	  ADM_BANK_FINAL_GDS=$(ADM_BANK_ECO_OUT)/final.gds

eco-selftest-adm_bank: eco-table-selftest eco-equiv-selftest
