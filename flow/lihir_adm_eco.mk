# =====================================================================
# lihir_adm_eco.mk  Kit-update ECO stages of the lihir_adm top level
# =====================================================================

LIHIR_ADM_ECO_OUT     ?= $(BUILD)/lihir_adm_eco
LIHIR_ADM_ECO_START   ?= $(BUILD)/lihir_adm/final.odb
LIHIR_ADM_ECO_FROZEN  ?= $(BUILD)/lihir_adm/final.v
LIHIR_ADM_ECO_KIT     ?= $(BUILD)/kit_update
LIHIR_ADM_ECO_BANK    ?= $(BUILD)/adm_bank_eco

# Pinned, as in the frozen top: the placer, the repairs and the router
# give other results on another thread count
LIHIR_ADM_ECO_THREADS ?= 8

LIHIR_ADM_ECO_MANIFEST  := $(LIHIR_ADM_ECO_KIT)/manifest.json
LIHIR_ADM_ECO_SETUP     := flow/lihir_adm_eco/setup.tcl
LIHIR_ADM_ECO_SCRIPTS   := flow/lihir_adm_eco
LIHIR_ADM_ECO_SUMS      := $(LIHIR_ADM_ECO_OUT)/sums
LIHIR_ADM_ECO_SDC       := $(LIHIR_ADM_SDC)
LIHIR_ADM_ECO_BANK_LEF  := $(LIHIR_ADM_ECO_BANK)/views/adm_bank.lef
LIHIR_ADM_ECO_BANK_LIBS := $(foreach corner,ss tt ff,$(LIHIR_ADM_ECO_BANK)/views/adm_bank_$(corner).lib)
LIHIR_ADM_ECO_BANK_GDS  := $(LIHIR_ADM_ECO_BANK)/final.gds

# The frozen top's settings, then the ECO's folders and views
LIHIR_ADM_ECO_ENV = $(LIHIR_ADM_ENV) LIHIR_ADM_OUT=$(LIHIR_ADM_ECO_OUT) LIHIR_ADM_ECO_OUT=$(LIHIR_ADM_ECO_OUT) \
                    LIHIR_ADM_SDC=$(LIHIR_ADM_ECO_SDC) LIHIR_ADM_BANK_LEF=$(LIHIR_ADM_ECO_BANK_LEF) \
                    LIHIR_ADM_BANK_LIB=$(firstword $(LIHIR_ADM_ECO_BANK_LIBS)) THREADS=$(LIHIR_ADM_ECO_THREADS) \
                    ECO_START=$(LIHIR_ADM_ECO_START) ECO_KIT_MANIFEST=$(LIHIR_ADM_ECO_MANIFEST) \
                    ECO_TABLE=$(ECO_TABLE) ECO_SETUP=$(LIHIR_ADM_ECO_SETUP)

# ---------------------------------------------------------------------
# Content sums
# ---------------------------------------------------------------------
# As in the frozen flow, a stage depends on the sums of its inputs. The
# frozen top, the kit copy and the partition's ECO layout and views are
# summed where they lie and never made from here, so that this ECO can't
# start a rebuild of any of them under a running sign-off; make
# kit-update and make eco-adm_bank write the copy and the partition's.
lihir_adm_eco_sum = $(LIHIR_ADM_ECO_SUMS)/$(subst /,__,$(1)).md5

define lihir_adm_eco_sum_rule
$(call lihir_adm_eco_sum,$(1)): $(1) lihir_adm_eco-always
	@mkdir -p $(LIHIR_ADM_ECO_SUMS)
	@md5sum $(1) | cmp -s - $$@ 2>/dev/null || md5sum $(1) > $$@
endef

define lihir_adm_eco_frozen_rule
$(call lihir_adm_eco_sum,$(1)): lihir_adm_eco-always
	@mkdir -p $(LIHIR_ADM_ECO_SUMS)
	@test -f $(1) || { echo "eco: $(1) is missing ($(2))"; exit 1; }
	@md5sum $(1) | cmp -s - $$@ 2>/dev/null || md5sum $(1) > $$@
endef

LIHIR_ADM_ECO_COMMON := $(LIHIR_ADM_ECO_SETUP) flow/eco/lib.tcl $(wildcard flow/lihir_adm/setup.tcl \
                        flow/lihir_adm/chains.tcl flow/lihir_adm/bank_clock.tcl) $(wildcard flow/lib/*.tcl) \
                        $(wildcard tools/hooks/eco_lihir_adm_*.tcl) $(LIHIR_ADM_ECO_MANIFEST) \
                        $(LIHIR_ADM_ECO_BANK_LEF)

# The routed repair of the tune stage is the layout tool's own command
LIHIR_ADM_ECO_TUNE := tools/eco_lihir_adm_tune.tcl

LIHIR_ADM_ECO_STAGES := 1_patch 2_place 3_repair 3_route 4_repair 4_route 5_tune 6_tune 7_skew final

LIHIR_ADM_ECO_SUMMED := $(filter-out $(LIHIR_ADM_ECO_MANIFEST) $(LIHIR_ADM_ECO_BANK_LEF),$(LIHIR_ADM_ECO_COMMON)) \
                        $(ECO_TABLE) $(LIHIR_ADM_ECO_SDC) $(wildcard flow/eco/*.tcl) $(LIHIR_ADM_ECO_TUNE) \
                        $(wildcard $(LIHIR_ADM_ECO_SCRIPTS)/*.tcl) \
                        $(foreach stage,$(LIHIR_ADM_ECO_STAGES),$(LIHIR_ADM_ECO_OUT)/$(stage).odb) \
                        $(foreach stage,2_place 3_route 4_route 5_tune 6_tune 7_skew final,$(LIHIR_ADM_ECO_OUT)/$(stage).spef) \
                        $(LIHIR_ADM_ECO_OUT)/1_patch.v $(LIHIR_ADM_ECO_OUT)/final.def

LIHIR_ADM_ECO_FROZEN_FILES := $(LIHIR_ADM_ECO_START) $(LIHIR_ADM_ECO_FROZEN)
LIHIR_ADM_ECO_BANK_FILES   := $(LIHIR_ADM_ECO_BANK_LEF) $(LIHIR_ADM_ECO_BANK_LIBS) $(LIHIR_ADM_ECO_BANK_GDS)

$(foreach file,$(sort $(LIHIR_ADM_ECO_SUMMED)),$(eval $(call lihir_adm_eco_sum_rule,$(file))))
$(foreach file,$(LIHIR_ADM_ECO_FROZEN_FILES),$(eval $(call lihir_adm_eco_frozen_rule,$(file),the frozen top)))
$(foreach file,$(LIHIR_ADM_ECO_BANK_FILES),$(eval $(call lihir_adm_eco_frozen_rule,$(file),make eco-adm_bank writes it)))
$(eval $(call lihir_adm_eco_frozen_rule,$(LIHIR_ADM_ECO_MANIFEST),make kit-update writes it))

lihir_adm_eco_inputs = $(foreach file,$(LIHIR_ADM_ECO_COMMON) $(1),$(call lihir_adm_eco_sum,$(file)))

# run_lihir_adm_eco: stage script, log name, extra environment
define run_lihir_adm_eco
	@mkdir -p $(LIHIR_ADM_ECO_OUT)/logs
	@echo "eco: lihir_adm $(2)"
	@start=$$(date +%s); \
	 $(LIHIR_ADM_ECO_ENV) $(3) $(call PNR_RUN_AT,$(LIHIR_ADM_ECO_THREADS)) $(1) > $(LIHIR_ADM_ECO_OUT)/logs/$(2).log 2>&1 \
	   || { tail -n 25 $(LIHIR_ADM_ECO_OUT)/logs/$(2).log; exit 1; }; \
	 echo "eco: lihir_adm $(2) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: lihir_adm_eco-always
lihir_adm_eco-always:

# ---------------------------------------------------------------------
# Replacement table
# ---------------------------------------------------------------------
# The partition's table check, run again on this level's copy of its inputs
$(LIHIR_ADM_ECO_OUT)/table.ok: $(call lihir_adm_eco_inputs,$(ECO_TABLE)) scripts/check_decompose.py
	@mkdir -p $(LIHIR_ADM_ECO_OUT)
	@rm -f $@
	@$(ECO_TABLE_CHECK) --table $(ECO_TABLE) > $(LIHIR_ADM_ECO_OUT)/table_check.log 2>&1 \
	  || { grep -v "^PASS" $(LIHIR_ADM_ECO_OUT)/table_check.log; exit 1; }
	@tail -n 1 $(LIHIR_ADM_ECO_OUT)/table_check.log
	@touch $@

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------
$(LIHIR_ADM_ECO_OUT)/1_patch.odb: $(call lihir_adm_eco_inputs,$(LIHIR_ADM_ECO_START) $(ECO_TABLE) flow/eco/patch.tcl) \
                                  $(LIHIR_ADM_ECO_OUT)/table.ok
	$(call run_lihir_adm_eco,flow/eco/patch.tcl,1_patch)
	@head -n 1 $(LIHIR_ADM_ECO_OUT)/reports/1_patch.txt

$(LIHIR_ADM_ECO_OUT)/1_patch.v $(LIHIR_ADM_ECO_OUT)/frozen_cells.txt: $(LIHIR_ADM_ECO_OUT)/1_patch.odb

# Nothing is repaired before the patch is proved equal to the frozen netlist
ECO_EQUIV_LEVEL := lihir_adm
include tools/eco.mk

$(LIHIR_ADM_ECO_OUT)/2_place.odb: $(call lihir_adm_eco_inputs,$(LIHIR_ADM_ECO_OUT)/1_patch.odb flow/eco/route.tcl \
                                    $(LIHIR_ADM_ECO_SCRIPTS)/route.tcl) $(LIHIR_ADM_ECO_EQUIV_PASS)
	$(call run_lihir_adm_eco,$(LIHIR_ADM_ECO_SCRIPTS)/route.tcl,2_place,ROUTE_FROM=1_patch ROUTE_STAGE=2_place \
	  ROUTE_RECORD=$(LIHIR_ADM_ECO_OUT)/frozen_cells.txt)
	@cat $(LIHIR_ADM_ECO_OUT)/reports/2_place_violations.txt

$(LIHIR_ADM_ECO_OUT)/2_place.spef: $(LIHIR_ADM_ECO_OUT)/2_place.odb

# Repair and route run twice: the routes of the first repair's cells
# lengthen some crossbar nets again (-19.5 ps after the first repair,
# -80.3 ps once its cells were routed, with 57 slew misses), so the
# second repair works on the extraction of those routes
define lihir_adm_eco_repair_rule
$(LIHIR_ADM_ECO_OUT)/$(2).odb: $(call lihir_adm_eco_inputs,$(LIHIR_ADM_ECO_OUT)/$(1).odb \
                                 $(LIHIR_ADM_ECO_OUT)/$(1).spef $(LIHIR_ADM_ECO_SDC) \
                                 $(filter-out %_tt.lib,$(LIHIR_ADM_ECO_BANK_LIBS)) \
                                 $(LIHIR_ADM_ECO_SCRIPTS)/repair.tcl)
	$$(call run_lihir_adm_eco,$(LIHIR_ADM_ECO_SCRIPTS)/repair.tcl,$(2),REPAIR_FROM=$(1) REPAIR_STAGE=$(2))
	@grep -h ^timing $(LIHIR_ADM_ECO_OUT)/reports/$(2)_before.txt $(LIHIR_ADM_ECO_OUT)/reports/$(2).txt

$(LIHIR_ADM_ECO_OUT)/$(2)_cells.txt: $(LIHIR_ADM_ECO_OUT)/$(2).odb

$(LIHIR_ADM_ECO_OUT)/$(3).odb: $(call lihir_adm_eco_inputs,$(LIHIR_ADM_ECO_OUT)/$(2).odb flow/eco/route.tcl \
                                 $(LIHIR_ADM_ECO_SCRIPTS)/route.tcl)
	$$(call run_lihir_adm_eco,$(LIHIR_ADM_ECO_SCRIPTS)/route.tcl,$(3),ROUTE_FROM=$(2) ROUTE_STAGE=$(3) \
	  ROUTE_RECORD=$(LIHIR_ADM_ECO_OUT)/$(2)_cells.txt)
	@cat $(LIHIR_ADM_ECO_OUT)/reports/$(3)_violations.txt

$(LIHIR_ADM_ECO_OUT)/$(3).spef: $(LIHIR_ADM_ECO_OUT)/$(3).odb
endef

$(eval $(call lihir_adm_eco_repair_rule,2_place,3_repair,3_route))
$(eval $(call lihir_adm_eco_repair_rule,3_route,4_repair,4_route))

# Two rounds of the routed repair: the first takes the bank returns
# from -45 ps to a few ps, and its last route left one late net longer
# than its repair had timed it; the second starts from that routed and
# extracted result
define lihir_adm_eco_tune_rule
$(LIHIR_ADM_ECO_OUT)/$(2).odb: $(call lihir_adm_eco_inputs,$(LIHIR_ADM_ECO_OUT)/$(1).odb \
                                 $(LIHIR_ADM_ECO_OUT)/$(1).spef $(LIHIR_ADM_ECO_SDC) \
                                 $(filter-out %_tt.lib,$(LIHIR_ADM_ECO_BANK_LIBS)) \
                                 $(LIHIR_ADM_ECO_SCRIPTS)/tune.tcl $(LIHIR_ADM_ECO_TUNE))
	$$(call run_lihir_adm_eco,$(LIHIR_ADM_ECO_SCRIPTS)/tune.tcl,$(2),TUNE_FROM=$(1) TUNE_STAGE=$(2) \
	  TUNE_SCRIPT=$(LIHIR_ADM_ECO_TUNE))
	@grep -h ^timing $(LIHIR_ADM_ECO_OUT)/reports/$(2)_before.txt $(LIHIR_ADM_ECO_OUT)/reports/$(2).txt
	@cat $(LIHIR_ADM_ECO_OUT)/reports/$(2)_violations.txt

$(LIHIR_ADM_ECO_OUT)/$(2).spef: $(LIHIR_ADM_ECO_OUT)/$(2).odb
endef

$(eval $(call lihir_adm_eco_tune_rule,4_route,5_tune))
$(eval $(call lihir_adm_eco_tune_rule,5_tune,6_tune))

# The kit's wire capacitance spreads the port registers' clock arrivals;
# the early branches' buffers take slower masters
$(LIHIR_ADM_ECO_OUT)/7_skew.odb: $(call lihir_adm_eco_inputs,$(LIHIR_ADM_ECO_OUT)/6_tune.odb \
                                   $(LIHIR_ADM_ECO_OUT)/6_tune.spef $(LIHIR_ADM_ECO_SDC) \
                                   $(filter-out %_tt.lib,$(LIHIR_ADM_ECO_BANK_LIBS)) \
                                   $(LIHIR_ADM_ECO_SCRIPTS)/skew.tcl)
	$(call run_lihir_adm_eco,$(LIHIR_ADM_ECO_SCRIPTS)/skew.tcl,7_skew,SKEW_FROM=6_tune SKEW_STAGE=7_skew)
	@cat $(LIHIR_ADM_ECO_OUT)/reports/7_skew_ports.txt $(LIHIR_ADM_ECO_OUT)/reports/7_skew_violations.txt

$(LIHIR_ADM_ECO_OUT)/7_skew.spef: $(LIHIR_ADM_ECO_OUT)/7_skew.odb

$(LIHIR_ADM_ECO_OUT)/final.odb: $(call lihir_adm_eco_inputs,$(LIHIR_ADM_ECO_OUT)/7_skew.odb flow/eco/final.tcl \
                                  $(LIHIR_ADM_ECO_SCRIPTS)/final.tcl)
	$(call run_lihir_adm_eco,$(LIHIR_ADM_ECO_SCRIPTS)/final.tcl,final,FINAL_FROM=7_skew)
	@cat $(LIHIR_ADM_ECO_OUT)/reports/final_figures.txt

$(LIHIR_ADM_ECO_OUT)/final.def $(LIHIR_ADM_ECO_OUT)/final.v $(LIHIR_ADM_ECO_OUT)/final.spef: $(LIHIR_ADM_ECO_OUT)/final.odb

# Streamed as the frozen top is, with the partitions' ECO layout merged
LIHIR_ADM_ECO_LEFS := $(filter-out $(LIHIR_ADM_BANK_LEF),$(LIHIR_ADM_LEFS)) $(LIHIR_ADM_ECO_BANK_LEF)
LIHIR_ADM_ECO_GDS_CELLS := $(filter-out $(LIHIR_ADM_BANK_GDS),$(LIHIR_ADM_GDS_CELLS)) $(LIHIR_ADM_ECO_BANK_GDS)

$(LIHIR_ADM_ECO_OUT)/final.gds: $(call lihir_adm_eco_sum,$(LIHIR_ADM_ECO_OUT)/final.def) \
                                $(call lihir_adm_eco_sum,$(LIHIR_ADM_ECO_BANK_GDS)) \
                                $(call lihir_adm_eco_sum,$(LIHIR_ADM_ECO_BANK_LEF)) scripts/stream_gds.py
	@$(PYTHON) scripts/stream_gds.py --def $(LIHIR_ADM_ECO_OUT)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(LIHIR_ADM_ECO_LEFS),--lef $(lef)) $(foreach gds,$(LIHIR_ADM_ECO_GDS_CELLS),--gds $(gds)) \
	  --black-box 'fakeram.*' --out $@ > $(LIHIR_ADM_ECO_OUT)/logs/stream.log 2>&1 \
	  || { tail -n 20 $(LIHIR_ADM_ECO_OUT)/logs/stream.log; rm -f $@; exit 1; }
	@tail -n 1 $(LIHIR_ADM_ECO_OUT)/logs/stream.log

# ---------------------------------------------------------------------
# Timing on the updated extraction, one session per mode and corner
# ---------------------------------------------------------------------
# frozen is the start database on the new rules, 2_place the patch
# before repair, final the ECO's layout
LIHIR_ADM_ECO_TIMING_STAGES := frozen 2_place final
LIHIR_ADM_ECO_TIMING := $(foreach stage,$(LIHIR_ADM_ECO_TIMING_STAGES),$(foreach mode,func shift,\
                          $(foreach corner,ss ff,$(LIHIR_ADM_ECO_OUT)/reports/$(stage)_$(mode)_$(corner).txt)))

lihir_adm_eco_timing_db   = $(if $(filter frozen,$(1)),$(LIHIR_ADM_ECO_START),$(LIHIR_ADM_ECO_OUT)/$(1).odb)
lihir_adm_eco_timing_spef = $(if $(filter frozen,$(1)),,$(LIHIR_ADM_ECO_OUT)/$(1).spef)

define lihir_adm_eco_timing_rule
$(LIHIR_ADM_ECO_OUT)/reports/$(1)_$(2)_$(3).txt: $(call lihir_adm_eco_inputs,$(call lihir_adm_eco_timing_db,$(1)) \
                                                   $(call lihir_adm_eco_timing_spef,$(1)) $(LIHIR_ADM_ECO_SDC) \
                                                   $(LIHIR_ADM_ECO_BANK)/views/adm_bank_$(3).lib flow/eco/timing.tcl)
	$$(call run_lihir_adm_eco,flow/eco/timing.tcl,timing_$(1)_$(2)_$(3),MODE=$(2) CORNER=$(3) \
	  TIMING_DB=$(call lihir_adm_eco_timing_db,$(1)) TIMING_SPEF=$(call lihir_adm_eco_timing_spef,$(1)) \
	  TIMING_REPORT=$$@)
	@head -n 1 $$@
endef

$(foreach stage,$(LIHIR_ADM_ECO_TIMING_STAGES),$(foreach mode,func shift,$(foreach corner,ss ff,\
  $(eval $(call lihir_adm_eco_timing_rule,$(stage),$(mode),$(corner))))))

# ---------------------------------------------------------------------
# Views, one session per corner
# ---------------------------------------------------------------------
LIHIR_ADM_ECO_VIEWS     := $(LIHIR_ADM_ECO_OUT)/views
LIHIR_ADM_ECO_VIEW_LIBS := $(foreach corner,ss tt ff,$(LIHIR_ADM_ECO_VIEWS)/lihir_adm_$(corner).lib)

define lihir_adm_eco_view_rule
$(LIHIR_ADM_ECO_VIEWS)/lihir_adm_$(1).lib: $(call lihir_adm_eco_inputs,$(LIHIR_ADM_ECO_OUT)/final.odb \
                                             $(LIHIR_ADM_ECO_OUT)/final.spef $(LIHIR_ADM_ECO_SDC) \
                                             $(LIHIR_ADM_ECO_BANK)/views/adm_bank_$(1).lib \
                                             $(LIHIR_ADM_ECO_SCRIPTS)/views.tcl)
	$$(call run_lihir_adm_eco,$(LIHIR_ADM_ECO_SCRIPTS)/views.tcl,views_$(1),CORNER=$(1))
endef

$(foreach corner,ss tt ff,$(eval $(call lihir_adm_eco_view_rule,$(corner))))

$(LIHIR_ADM_ECO_VIEWS)/lihir_adm.lef: $(LIHIR_ADM_ECO_VIEWS)/lihir_adm_ss.lib

# ---------------------------------------------------------------------
# Aliases
# ---------------------------------------------------------------------
.PHONY: eco-lihir_adm eco-patch-lihir_adm eco-place-lihir_adm eco-repair-lihir_adm eco-route-lihir_adm \
        eco-tune-lihir_adm eco-final-lihir_adm eco-gds-lihir_adm eco-timing-lihir_adm eco-views-lihir_adm

eco-patch-lihir_adm:  $(LIHIR_ADM_ECO_OUT)/1_patch.odb
eco-place-lihir_adm:  $(LIHIR_ADM_ECO_OUT)/2_place.odb
eco-repair-lihir_adm: $(LIHIR_ADM_ECO_OUT)/4_repair.odb
eco-route-lihir_adm:  $(LIHIR_ADM_ECO_OUT)/4_route.odb
eco-tune-lihir_adm:   $(LIHIR_ADM_ECO_OUT)/6_tune.odb
eco-final-lihir_adm:  $(LIHIR_ADM_ECO_OUT)/final.odb
eco-gds-lihir_adm:    $(LIHIR_ADM_ECO_OUT)/final.gds
eco-timing-lihir_adm: $(LIHIR_ADM_ECO_TIMING)
eco-views-lihir_adm:  $(LIHIR_ADM_ECO_VIEW_LIBS) $(LIHIR_ADM_ECO_VIEWS)/lihir_adm.lef

# Everything that the ECO sign-off and the hand-off read
eco-lihir_adm: eco-final-lihir_adm eco-gds-lihir_adm eco-timing-lihir_adm eco-views-lihir_adm

# The banned-cell count of the ECO's netlist, DEF and GDS is the cell
# checks' own, pointed at this layout
.PHONY: eco-banned-lihir_adm
eco-banned-lihir_adm: eco-final-lihir_adm eco-gds-lihir_adm
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) banned-cells-lihir_adm \
	  LIHIR_ADM_FINAL_NETLIST=$(LIHIR_ADM_ECO_OUT)/final.v LIHIR_ADM_FINAL_DEF=$(LIHIR_ADM_ECO_OUT)/final.def \
	  LIHIR_ADM_FINAL_GDS=$(LIHIR_ADM_ECO_OUT)/final.gds

# ---------------------------------------------------------------------
# Picture of the ECO's routed top, as the frozen top's is drawn, 1000
# pixels wide so that the record can hold it
# ---------------------------------------------------------------------
.PHONY: eco-image-lihir_adm
eco-image-lihir_adm: $(LIHIR_ADM_ECO_OUT)/final.png

$(LIHIR_ADM_ECO_OUT)/final.png: $(call lihir_adm_eco_sum,$(LIHIR_ADM_ECO_OUT)/final.def) $(LIHIR_ADM_SCRIPTS)/image.tcl
	@mkdir -p $(LIHIR_ADM_ECO_OUT)/logs
	@PLATFORM=$(PLATFORM) LIHIR_ADM_BANK_LEF=$(LIHIR_ADM_ECO_BANK_LEF) IMAGE_DEF=$(LIHIR_ADM_ECO_OUT)/final.def IMAGE_WIDTH=1000 \
	  IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(LIHIR_ADM_SCRIPTS)/image.tcl \
	  > $(LIHIR_ADM_ECO_OUT)/logs/final_image.log 2>&1 || { tail -n 20 $(LIHIR_ADM_ECO_OUT)/logs/final_image.log; exit 1; }
	@echo "eco: lihir_adm picture $@"
