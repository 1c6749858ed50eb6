# =====================================================================
# lihir_adm.mk  Layout stages of the lihir_adm top level
# =====================================================================

LIHIR_ADM_OUT      ?= $(BUILD)/lihir_adm
LIHIR_ADM_NETLIST  ?= $(BUILD)/lihir_adm/synth.v
LIHIR_ADM_SDC      ?= constraints/lihir_adm.sdc
LIHIR_ADM_SCAN_SDC ?= constraints/lihir_adm_scan.sdc
LIHIR_ADM_BANK_LEF ?= $(BUILD)/adm_bank/views/adm_bank.lef
LIHIR_ADM_BANK_LIB ?= $(BUILD)/adm_bank/views/adm_bank_ss.lib
LIHIR_ADM_SOUTH    ?= MX
LIHIR_ADM_NORTH    ?= R0
LIHIR_ADM_CHANNEL_ROWS ?= 37
LIHIR_ADM_VCHANNEL ?= 10.0
LIHIR_ADM_SELECTS  ?= strips
LIHIR_ADM_PIN_FILE ?= constraints/lihir_adm_pins.csv
LIHIR_ADM_PIN_ANCHORS ?= 0
LIHIR_ADM_PIN_PLAN ?= flow
LIHIR_ADM_COPY_SIDES ?= both
LIHIR_ADM_COPY_ROWS ?= channel
LIHIR_ADM_PLACE_DENSITY ?= 0.50
LIHIR_ADM_PIN_SPREAD ?= bank
LIHIR_ADM_MOUTH ?= 0.0
# Seed 3 and a 15% global-route reserve: with seed 1 the repair after the
# tree raised the nets across the die's centre line from 3,022 to 4,138,
# and the first global route stopped (runs/lihir_adm_rebuild.rst)
LIHIR_ADM_PLACE_SEED ?= 3
LIHIR_ADM_RETURN_REPEATERS ?= 1
LIHIR_ADM_STRIP_ROWS ?= 90
LIHIR_ADM_REPEATERS ?= 0
LIHIR_ADM_RETURN_ROWS ?= 20
LIHIR_ADM_PIN_GAP_ROWS ?= 4
LIHIR_ADM_TRUNK_NDR ?= 0
LIHIR_ADM_ROUTE_ADJUST ?= 0.15
LIHIR_ADM_SCRIPTS  := flow/lihir_adm

# Own checks read the delivered netlist
LIHIR_ADM_SCAN_NETLIST   ?= $(LIHIR_ADM_OUT)/final.v
LIHIR_ADM_SCAN_CHAINS    ?= $(LIHIR_ADM_OUT)/scan_chains.json
LIHIR_ADM_XCHECK_NETLIST ?= $(LIHIR_ADM_OUT)/final.v
LIHIR_ADM_SUMS     := $(LIHIR_ADM_OUT)/sums
LIHIR_ADM_RULES    := flow/lihir_adm.rules.json
OPENROAD           ?= openroad

# Stage scripts see the design's files through these
LIHIR_ADM_ENV = LIHIR_ADM_OUT=$(LIHIR_ADM_OUT) LIHIR_ADM_NETLIST=$(LIHIR_ADM_NETLIST) \
                LIHIR_ADM_SDC=$(LIHIR_ADM_SDC) LIHIR_ADM_BANK_LEF=$(LIHIR_ADM_BANK_LEF) \
                LIHIR_ADM_BANK_LIB=$(LIHIR_ADM_BANK_LIB) LIHIR_ADM_SOUTH=$(LIHIR_ADM_SOUTH) \
                LIHIR_ADM_STRIP_ROWS=$(LIHIR_ADM_STRIP_ROWS) LIHIR_ADM_REPEATERS=$(LIHIR_ADM_REPEATERS) \
                LIHIR_ADM_RETURN_ROWS=$(LIHIR_ADM_RETURN_ROWS) LIHIR_ADM_PIN_GAP_ROWS=$(LIHIR_ADM_PIN_GAP_ROWS) \
                LIHIR_ADM_TRUNK_NDR=$(LIHIR_ADM_TRUNK_NDR) LIHIR_ADM_ROUTE_ADJUST=$(LIHIR_ADM_ROUTE_ADJUST) \
                LIHIR_ADM_NORTH=$(LIHIR_ADM_NORTH) LIHIR_ADM_CHANNEL_ROWS=$(LIHIR_ADM_CHANNEL_ROWS) \
                LIHIR_ADM_VCHANNEL=$(LIHIR_ADM_VCHANNEL) LIHIR_ADM_SELECTS=$(LIHIR_ADM_SELECTS) \
                LIHIR_ADM_PIN_FILE=$(LIHIR_ADM_PIN_FILE) LIHIR_ADM_PIN_ANCHORS=$(LIHIR_ADM_PIN_ANCHORS) \
                LIHIR_ADM_PIN_PLAN=$(LIHIR_ADM_PIN_PLAN) LIHIR_ADM_COPY_SIDES=$(LIHIR_ADM_COPY_SIDES) \
                LIHIR_ADM_COPY_ROWS=$(LIHIR_ADM_COPY_ROWS) LIHIR_ADM_PLACE_DENSITY=$(LIHIR_ADM_PLACE_DENSITY) \
                LIHIR_ADM_PIN_SPREAD=$(LIHIR_ADM_PIN_SPREAD) LIHIR_ADM_MOUTH=$(LIHIR_ADM_MOUTH) \
                LIHIR_ADM_PLACE_SEED=$(LIHIR_ADM_PLACE_SEED) LIHIR_ADM_RETURN_REPEATERS=$(LIHIR_ADM_RETURN_REPEATERS) \
                THREADS=$(LIHIR_ADM_THREADS)

# ---------------------------------------------------------------------
# Content sums
# ---------------------------------------------------------------------
# A stage depends on the sums of its inputs, and a sum file is rewritten
# only when the content it sums has changed, so a touched but unchanged
# input redoes nothing downstream.
lihir_adm_sum = $(LIHIR_ADM_SUMS)/$(subst /,__,$(1)).md5

define lihir_adm_sum_rule
$(call lihir_adm_sum,$(1)): $(1) lihir_adm-always
	@mkdir -p $(LIHIR_ADM_SUMS)
	@md5sum $(1) | cmp -s - $$@ 2>/dev/null || md5sum $(1) > $$@
endef

LIHIR_ADM_COMMON := $(LIHIR_ADM_SCRIPTS)/setup.tcl $(LIHIR_ADM_SCRIPTS)/chains.tcl $(LIHIR_ADM_SCRIPTS)/bank_clock.tcl \
                    $(wildcard flow/lib/*.tcl) \
                    $(wildcard tools/hooks/lihir_adm_*.tcl) $(LIHIR_ADM_OUT)/settings

LIHIR_ADM_SUMMED := $(LIHIR_ADM_NETLIST) $(LIHIR_ADM_SDC) $(LIHIR_ADM_BANK_LEF) $(LIHIR_ADM_BANK_LIB) $(LIHIR_ADM_PIN_FILE) \
                    $(LIHIR_ADM_COMMON) $(wildcard $(LIHIR_ADM_SCRIPTS)/*.tcl) \
                    $(foreach stage,1_floorplan 2_pdn 3_scan 4_gpl 5_place 6_cts 7_grt 8_route 9_eco final,$(LIHIR_ADM_OUT)/$(stage).odb) \
                    $(LIHIR_ADM_OUT)/5_place.def $(LIHIR_ADM_OUT)/6_cts.v $(LIHIR_ADM_OUT)/final.def

$(foreach file,$(sort $(LIHIR_ADM_SUMMED)),$(eval $(call lihir_adm_sum_rule,$(file))))

lihir_adm_inputs = $(foreach file,$(LIHIR_ADM_COMMON) $(1),$(call lihir_adm_sum,$(file)))

# The orientation of the south row, the strip height and the placement
# repeaters are settings: they count by content
LIHIR_ADM_SETTINGS = south $(LIHIR_ADM_SOUTH) strip_rows $(LIHIR_ADM_STRIP_ROWS) \
                     repeaters $(LIHIR_ADM_REPEATERS) return_rows $(LIHIR_ADM_RETURN_ROWS) pin_gap_rows $(LIHIR_ADM_PIN_GAP_ROWS) \
                     trunk_ndr $(LIHIR_ADM_TRUNK_NDR) route_adjust $(LIHIR_ADM_ROUTE_ADJUST) \
                     north $(LIHIR_ADM_NORTH) channel_rows $(LIHIR_ADM_CHANNEL_ROWS) vchannel $(LIHIR_ADM_VCHANNEL) \
                     selects $(LIHIR_ADM_SELECTS) pin_anchors $(LIHIR_ADM_PIN_ANCHORS) \
                     pin_plan $(LIHIR_ADM_PIN_PLAN) copy_sides $(LIHIR_ADM_COPY_SIDES) copy_rows $(LIHIR_ADM_COPY_ROWS) \
                     place_density $(LIHIR_ADM_PLACE_DENSITY) pin_spread $(LIHIR_ADM_PIN_SPREAD) mouth $(LIHIR_ADM_MOUTH) place_seed $(LIHIR_ADM_PLACE_SEED) \
                     return_repeaters $(LIHIR_ADM_RETURN_REPEATERS)

$(LIHIR_ADM_OUT)/settings: lihir_adm-always
	@mkdir -p $(LIHIR_ADM_OUT)
	@echo "$(LIHIR_ADM_SETTINGS)" | cmp -s - $@ 2>/dev/null || echo "$(LIHIR_ADM_SETTINGS)" > $@

# Every stage of the top runs on one pinned thread count, since the placer,
# the repairs and the router give other results on another
LIHIR_ADM_THREADS ?= 8

# run_lihir_adm: stage script, log name, extra environment
define run_lihir_adm
	@mkdir -p $(LIHIR_ADM_OUT)/logs
	@echo "layout: lihir_adm $(2)"
	@start=$$(date +%s); \
	 $(LIHIR_ADM_ENV) $(3) $(call PNR_RUN_AT,$(LIHIR_ADM_THREADS)) $(LIHIR_ADM_SCRIPTS)/$(1).tcl > $(LIHIR_ADM_OUT)/logs/$(2).log 2>&1 \
	   || { tail -n 25 $(LIHIR_ADM_OUT)/logs/$(2).log; exit 1; }; \
	 echo "layout: lihir_adm $(2) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: lihir_adm-always
lihir_adm-always:

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------
$(LIHIR_ADM_OUT)/1_floorplan.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_NETLIST) $(LIHIR_ADM_BANK_LEF) \
                                    $(LIHIR_ADM_BANK_LIB) $(LIHIR_ADM_PIN_FILE) $(LIHIR_ADM_SCRIPTS)/floorplan.tcl \
                                    $(LIHIR_ADM_SCRIPTS)/pin_plan.tcl)
	$(call run_lihir_adm,floorplan,1_floorplan)

$(LIHIR_ADM_OUT)/2_pdn.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/1_floorplan.odb \
                              $(LIHIR_ADM_SCRIPTS)/pdn.tcl $(LIHIR_ADM_SCRIPTS)/bumps.tcl)
	$(call run_lihir_adm,pdn,2_pdn)

$(LIHIR_ADM_OUT)/1_floorplan.def: $(LIHIR_ADM_OUT)/1_floorplan.odb
$(LIHIR_ADM_OUT)/2_pdn.def $(LIHIR_ADM_OUT)/bumps.toml: $(LIHIR_ADM_OUT)/2_pdn.odb

$(LIHIR_ADM_OUT)/3_scan.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/2_pdn.odb $(LIHIR_ADM_SCRIPTS)/scan.tcl \
                               $(LIHIR_ADM_SCRIPTS)/chains.tcl)
	$(call run_lihir_adm,scan,3_scan)

# Global placement also stitches the chains
$(LIHIR_ADM_OUT)/4_gpl.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/3_scan.odb $(LIHIR_ADM_SDC) \
                              $(LIHIR_ADM_SCRIPTS)/gpl.tcl $(LIHIR_ADM_SCRIPTS)/chains.tcl \
                              $(LIHIR_ADM_SCRIPTS)/pin_plan.tcl $(LIHIR_ADM_SCRIPTS)/write_word.tcl)
	$(call run_lihir_adm,gpl,4_gpl)

$(LIHIR_ADM_OUT)/4_gpl.v $(LIHIR_ADM_OUT)/4_gpl.def $(LIHIR_ADM_OUT)/scan_chains.json: $(LIHIR_ADM_OUT)/4_gpl.odb

$(LIHIR_ADM_OUT)/5_place.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/4_gpl.odb $(LIHIR_ADM_SDC) \
                                $(LIHIR_ADM_SCRIPTS)/place.tcl $(LIHIR_ADM_SCRIPTS)/returns.tcl)
	$(call run_lihir_adm,place,5_place)

$(LIHIR_ADM_OUT)/5_place.def $(LIHIR_ADM_OUT)/5_place.v: $(LIHIR_ADM_OUT)/5_place.odb

# ---------------------------------------------------------------------
# Clock tree and repair at both corners
# ---------------------------------------------------------------------
LIHIR_ADM_BANK_LIBS := $(foreach corner,ss ff,$(subst _ss.lib,_$(corner).lib,$(LIHIR_ADM_BANK_LIB)))

$(LIHIR_ADM_OUT)/6_cts.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/5_place.odb $(LIHIR_ADM_SDC) \
                              $(LIHIR_ADM_SCRIPTS)/cts.tcl $(LIHIR_ADM_SCRIPTS)/trunk.tcl) $(LIHIR_ADM_BANK_LIBS)
	$(call run_lihir_adm,cts,6_cts)

$(LIHIR_ADM_OUT)/6_cts.def $(LIHIR_ADM_OUT)/6_cts.v: $(LIHIR_ADM_OUT)/6_cts.odb
$(foreach corner,ss ff,$(LIHIR_ADM_OUT)/6_cts_$(corner).spef): $(LIHIR_ADM_OUT)/6_cts.odb

# ---------------------------------------------------------------------
# Route and final database
# ---------------------------------------------------------------------
$(LIHIR_ADM_OUT)/7_grt.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/6_cts.odb $(LIHIR_ADM_SDC) \
                              $(LIHIR_ADM_SCRIPTS)/grt.tcl) $(LIHIR_ADM_BANK_LIBS)
	$(call run_lihir_adm,grt,7_grt)

$(LIHIR_ADM_OUT)/8_route.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/7_grt.odb $(LIHIR_ADM_SCRIPTS)/route.tcl) \
                                $(LIHIR_ADM_BANK_LIBS)
	$(call run_lihir_adm,route,8_route)

$(LIHIR_ADM_OUT)/9_eco.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/8_route.odb $(LIHIR_ADM_SDC) \
                              $(LIHIR_ADM_SCRIPTS)/eco.tcl $(LIHIR_ADM_SCRIPTS)/trunk.tcl) $(LIHIR_ADM_BANK_LIBS)
	$(call run_lihir_adm,eco,9_eco)

$(LIHIR_ADM_OUT)/final.odb: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/9_eco.odb $(LIHIR_ADM_SCRIPTS)/final.tcl) \
                            $(LIHIR_ADM_OUT)/9_eco.odb $(LIHIR_ADM_SDC) $(LIHIR_ADM_BANK_LIBS)
	$(call run_lihir_adm,final,final)

$(LIHIR_ADM_OUT)/final.def $(LIHIR_ADM_OUT)/final.v $(LIHIR_ADM_OUT)/final.spef: $(LIHIR_ADM_OUT)/final.odb

# The partitions' layout comes from their own GDS; the copies have no
# layout in the kit and stay empty cells
LIHIR_ADM_BANK_GDS ?= $(BUILD)/adm_bank/final.gds
LIHIR_ADM_LEFS     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                      $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(PLATFORM)/lef/fakeram7_64x256.lef $(LIHIR_ADM_BANK_LEF)
LIHIR_ADM_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LIHIR_ADM_BANK_GDS)

$(LIHIR_ADM_OUT)/final.gds: $(call lihir_adm_sum,$(LIHIR_ADM_OUT)/final.def) $(LIHIR_ADM_BANK_GDS) scripts/stream_gds.py
	@$(PYTHON) scripts/stream_gds.py --def $(LIHIR_ADM_OUT)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(LIHIR_ADM_LEFS),--lef $(lef)) $(foreach gds,$(LIHIR_ADM_GDS_CELLS),--gds $(gds)) \
	  --black-box 'fakeram.*' --out $@ > $(LIHIR_ADM_OUT)/logs/stream.log 2>&1 \
	  || { tail -n 20 $(LIHIR_ADM_OUT)/logs/stream.log; rm -f $@; exit 1; }
	@tail -n 1 $(LIHIR_ADM_OUT)/logs/stream.log

# ---------------------------------------------------------------------
# Routed timing and views, one session per mode and corner
# ---------------------------------------------------------------------
LIHIR_ADM_FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(LIHIR_ADM_OUT)/reports/final_$(mode)_$(corner).txt))

$(LIHIR_ADM_OUT)/reports/final_%.txt: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/final.odb $(LIHIR_ADM_SDC) \
                                        $(LIHIR_ADM_SCRIPTS)/final_timing.tcl) $(LIHIR_ADM_OUT)/final.spef $(LIHIR_ADM_BANK_LIBS)
	$(call run_lihir_adm,final_timing,final_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))
	@head -n 1 $@

LIHIR_ADM_VIEWS     := $(LIHIR_ADM_OUT)/views
LIHIR_ADM_VIEW_LIBS := $(foreach corner,ss tt ff,$(LIHIR_ADM_VIEWS)/lihir_adm_$(corner).lib)

$(LIHIR_ADM_VIEWS)/lihir_adm_%.lib: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/final.odb $(LIHIR_ADM_SDC) \
                                      $(LIHIR_ADM_SCRIPTS)/views.tcl) $(LIHIR_ADM_OUT)/final.spef $(LIHIR_ADM_BANK_LIBS)
	$(call run_lihir_adm,views,views_$*,CORNER=$*)

$(LIHIR_ADM_VIEWS)/lihir_adm.lef: $(LIHIR_ADM_VIEWS)/lihir_adm_ss.lib

# ---------------------------------------------------------------------
# Placed timing, one session per mode
# ---------------------------------------------------------------------
LIHIR_ADM_TIMING := $(foreach mode,func shift,$(LIHIR_ADM_OUT)/reports/5_place_$(mode).txt)

$(LIHIR_ADM_OUT)/reports/5_place_%.txt: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/5_place.odb \
                                          $(LIHIR_ADM_SDC) $(LIHIR_ADM_SCRIPTS)/timing.tcl)
	$(call run_lihir_adm,timing,5_place_$*,MODE=$*)
	@head -n 1 $@

# ---------------------------------------------------------------------
# Global-route congestion of the placed design
# ---------------------------------------------------------------------
$(LIHIR_ADM_OUT)/reports/congestion.rpt: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/5_place.odb \
                                           $(LIHIR_ADM_SCRIPTS)/congestion.tcl)
	$(call run_lihir_adm,congestion,congestion)
	@grep -h "^congestion:" $(LIHIR_ADM_OUT)/logs/congestion.log

# ---------------------------------------------------------------------
# Early static drop, macro power alone
# ---------------------------------------------------------------------
# The band model draws each partition's power over its macro row, the
# pin model at the partition's own pins, as sign-off reads a block.
LIHIR_ADM_IR := $(foreach model,band pin,$(LIHIR_ADM_OUT)/reports/ir_early_$(model).rpt)

$(LIHIR_ADM_OUT)/reports/ir_early_%.rpt: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/2_pdn.odb \
                                           $(LIHIR_ADM_SCRIPTS)/ir_early.tcl $(LIHIR_ADM_SCRIPTS)/bumps.tcl)
	$(call run_lihir_adm,ir_early,ir_early_$*,IR_MODEL=$*)
	@cat $@

# The same study with the south row unmirrored, in a folder of its own
.PHONY: ir-early-r0-lihir_adm
ir-early-r0-lihir_adm:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-early-lihir_adm \
	  LIHIR_ADM_OUT=$(BUILD)/lihir_adm/r0 LIHIR_ADM_SOUTH=R0

# ---------------------------------------------------------------------
# Bump file for sign-off
# ---------------------------------------------------------------------
# flow/lihir_adm/bumps.toml is committed; this target writes it again
# from the grid whenever the grid changes.
.PHONY: bumps-lihir_adm
bumps-lihir_adm: $(LIHIR_ADM_OUT)/bumps.toml
	@cp $< $(LIHIR_ADM_SCRIPTS)/bumps.toml
	@echo "layout: lihir_adm bump points written to $(LIHIR_ADM_SCRIPTS)/bumps.toml"

# ---------------------------------------------------------------------
# Picture and rule check
# ---------------------------------------------------------------------
$(LIHIR_ADM_OUT)/place.png: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/5_place.def $(LIHIR_ADM_SCRIPTS)/image.tcl)
	@mkdir -p $(LIHIR_ADM_OUT)/logs
	@$(LIHIR_ADM_ENV) IMAGE_DEF=$(LIHIR_ADM_OUT)/5_place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init $(LIHIR_ADM_SCRIPTS)/image.tcl > $(LIHIR_ADM_OUT)/logs/image.log 2>&1 \
	  || { tail -n 20 $(LIHIR_ADM_OUT)/logs/image.log; exit 1; }
	@echo "layout: lihir_adm picture $@"

$(LIHIR_ADM_OUT)/final.png: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/final.def $(LIHIR_ADM_SCRIPTS)/image.tcl)
	@mkdir -p $(LIHIR_ADM_OUT)/logs
	@$(LIHIR_ADM_ENV) IMAGE_DEF=$(LIHIR_ADM_OUT)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init $(LIHIR_ADM_SCRIPTS)/image.tcl > $(LIHIR_ADM_OUT)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(LIHIR_ADM_OUT)/logs/final_image.log; exit 1; }
	@echo "layout: lihir_adm picture $@"

# Routed pictures without the supply nets, M8, M9 and fill. The M5-M7
# wiring over the partitions and strips covers the cells at this scale,
# so the cell picture draws M1 alone.
LIHIR_ADM_SIGNAL_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
LIHIR_ADM_CELL_LAYERS   ?= M1
LIHIR_ADM_DENSITY_BIN   ?= 5

lihir_adm_layers_signal = $(LIHIR_ADM_SIGNAL_LAYERS)
lihir_adm_layers_cells  = $(LIHIR_ADM_CELL_LAYERS)

LIHIR_ADM_LAYER_PICTURES := $(LIHIR_ADM_OUT)/final_signal.png $(LIHIR_ADM_OUT)/final_cells.png

$(LIHIR_ADM_LAYER_PICTURES): $(LIHIR_ADM_OUT)/final_%.png: \
    $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/final.def $(LIHIR_ADM_SCRIPTS)/signal_image.tcl)
	@mkdir -p $(LIHIR_ADM_OUT)/logs
	@$(LIHIR_ADM_ENV) IMAGE_DEF=$(LIHIR_ADM_OUT)/final.def IMAGE_PNG=$@ IMAGE_LAYERS="$(lihir_adm_layers_$*)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(LIHIR_ADM_SCRIPTS)/signal_image.tcl \
	  > $(LIHIR_ADM_OUT)/logs/final_$*_image.log 2>&1 \
	  || { tail -n 20 $(LIHIR_ADM_OUT)/logs/final_$*_image.log; rm -f $@; exit 1; }
	@echo "layout: lihir_adm picture $@"

# Placement density per bin, with the bin values beside the picture
$(LIHIR_ADM_OUT)/place_density.png: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/5_place.def $(LIHIR_ADM_SCRIPTS)/density_image.tcl)
	@mkdir -p $(LIHIR_ADM_OUT)/logs $(LIHIR_ADM_OUT)/reports
	@$(LIHIR_ADM_ENV) IMAGE_DEF=$(LIHIR_ADM_OUT)/5_place.def IMAGE_PNG=$@ DENSITY_BIN=$(LIHIR_ADM_DENSITY_BIN) \
	  DENSITY_CSV=$(LIHIR_ADM_OUT)/reports/place_density.csv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init $(LIHIR_ADM_SCRIPTS)/density_image.tcl > $(LIHIR_ADM_OUT)/logs/place_density.log 2>&1 \
	  || { tail -n 20 $(LIHIR_ADM_OUT)/logs/place_density.log; rm -f $@; exit 1; }
	@echo "layout: lihir_adm picture $@"

$(LIHIR_ADM_OUT)/reports/place_density.csv: $(LIHIR_ADM_OUT)/place_density.png

.PHONY: final-signal-image-lihir_adm final-cells-image-lihir_adm density-image-lihir_adm eco-signal-image-lihir_adm
final-signal-image-lihir_adm: $(LIHIR_ADM_OUT)/final_signal.png
final-cells-image-lihir_adm:  $(LIHIR_ADM_OUT)/final_cells.png
density-image-lihir_adm:      $(LIHIR_ADM_OUT)/place_density.png

# The ECO's folders are set by its own make file, read after this one,
# so its picture names them in the recipe only and is drawn on each call
eco-signal-image-lihir_adm:
	@test -f $(LIHIR_ADM_ECO_OUT)/final.def || { echo "eco: $(LIHIR_ADM_ECO_OUT)/final.def is missing"; exit 1; }
	@mkdir -p $(LIHIR_ADM_ECO_OUT)/logs
	@PLATFORM=$(PLATFORM) LIHIR_ADM_BANK_LEF=$(LIHIR_ADM_ECO_BANK_LEF) IMAGE_DEF=$(LIHIR_ADM_ECO_OUT)/final.def \
	  IMAGE_PNG=$(LIHIR_ADM_ECO_OUT)/final_signal.png IMAGE_LAYERS="$(LIHIR_ADM_SIGNAL_LAYERS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init $(LIHIR_ADM_SCRIPTS)/signal_image.tcl > $(LIHIR_ADM_ECO_OUT)/logs/final_signal_image.log 2>&1 \
	  || { tail -n 20 $(LIHIR_ADM_ECO_OUT)/logs/final_signal_image.log; rm -f $(LIHIR_ADM_ECO_OUT)/final_signal.png; exit 1; }
	@echo "eco: lihir_adm picture $(LIHIR_ADM_ECO_OUT)/final_signal.png"

LIHIR_ADM_CHECK_DEF ?= $(LIHIR_ADM_OUT)/5_place.def

.PHONY: check-floorplan-lihir_adm
check-floorplan-lihir_adm: $(LIHIR_ADM_CHECK_DEF) $(LIHIR_ADM_OUT)/scan_chains.json
	@$(PYTHON) scripts/check_floorplan.py --def $(LIHIR_ADM_CHECK_DEF) --rules $(LIHIR_ADM_RULES) \
	  --chains $(LIHIR_ADM_OUT)/scan_chains.json

# ---------------------------------------------------------------------
# Pin file
# ---------------------------------------------------------------------
# The committed pin file is written once from a routed layout and then
# read by the floorplan. Writing it again is a deliberate step, since
# chip integration holds the same file.
LIHIR_ADM_PIN_SOURCE ?= the routed layout $(LIHIR_ADM_OUT)/final.def

.PHONY: pin-file-lihir_adm check-pin-file-selftest
pin-file-lihir_adm:
	@test -f $(LIHIR_ADM_OUT)/final.def || { echo "pins: $(LIHIR_ADM_OUT)/final.def is missing"; exit 1; }
	@$(PYTHON) scripts/pin_file.py --def $(LIHIR_ADM_OUT)/final.def --source "$(LIHIR_ADM_PIN_SOURCE)" \
	  --out $(LIHIR_ADM_PIN_FILE)

# A copy of the placed DEF with one pin moved by one track must fail the
# pin-file rule, and the placed DEF itself must pass it
PIN_FILE_OUT := $(BUILD)/checks/pin_file

check-pin-file-selftest: tests/cases/pin_file_bad.py
	@mkdir -p $(PIN_FILE_OUT)
	@test -f $(LIHIR_ADM_CHECK_DEF) || { echo "selftest: $(LIHIR_ADM_CHECK_DEF) is missing"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --def $(LIHIR_ADM_CHECK_DEF) --rules $(LIHIR_ADM_RULES) \
	  > $(PIN_FILE_OUT)/base.log 2>&1 || true
	@grep -q "^PASS  pins:file" $(PIN_FILE_OUT)/base.log || { echo "selftest: $(LIHIR_ADM_CHECK_DEF) does not pass pins:file"; exit 1; }
	@$(PYTHON) tests/cases/pin_file_bad.py --def $(LIHIR_ADM_CHECK_DEF) --pin 'c1_rsp_data[200]' --out $(PIN_FILE_OUT)/bad.def
	@$(PYTHON) scripts/check_floorplan.py --def $(PIN_FILE_OUT)/bad.def --rules $(LIHIR_ADM_RULES) \
	  > $(PIN_FILE_OUT)/bad.log 2>&1 || true
	@grep -h "pins:file" $(PIN_FILE_OUT)/bad.log
	@grep -q "^FAIL  pins:file" $(PIN_FILE_OUT)/bad.log && echo "selftest: the moved pin fails pins:file as expected"

# ---------------------------------------------------------------------
# Aliases
# ---------------------------------------------------------------------
.PHONY: floorplan-lihir_adm pdn-lihir_adm scan-lihir_adm gpl-lihir_adm place-lihir_adm cts-lihir_adm \
        timing-lihir_adm ir-early-lihir_adm congestion-lihir_adm image-lihir_adm layout-lihir_adm \
        grt-lihir_adm route-lihir_adm post-route-lihir_adm final-lihir_adm gds-lihir_adm final-timing-lihir_adm \
        views-lihir_adm routed-lihir_adm final-image-lihir_adm

floorplan-lihir_adm:  $(LIHIR_ADM_OUT)/1_floorplan.odb
pdn-lihir_adm:        $(LIHIR_ADM_OUT)/2_pdn.odb
scan-lihir_adm:       $(LIHIR_ADM_OUT)/3_scan.odb
gpl-lihir_adm:        $(LIHIR_ADM_OUT)/4_gpl.odb
place-lihir_adm:      $(LIHIR_ADM_OUT)/5_place.odb
cts-lihir_adm:        $(LIHIR_ADM_OUT)/6_cts.odb
timing-lihir_adm:     $(LIHIR_ADM_TIMING)
ir-early-lihir_adm:   $(LIHIR_ADM_IR)
congestion-lihir_adm: $(LIHIR_ADM_OUT)/reports/congestion.rpt
image-lihir_adm:      $(LIHIR_ADM_OUT)/place.png
final-image-lihir_adm: $(LIHIR_ADM_OUT)/final.png
grt-lihir_adm:        $(LIHIR_ADM_OUT)/7_grt.odb
route-lihir_adm:      $(LIHIR_ADM_OUT)/8_route.odb
post-route-lihir_adm: $(LIHIR_ADM_OUT)/9_eco.odb
final-lihir_adm:      $(LIHIR_ADM_OUT)/final.odb
gds-lihir_adm:        $(LIHIR_ADM_OUT)/final.gds
final-timing-lihir_adm: $(LIHIR_ADM_FINAL_TIMING)
views-lihir_adm:      $(LIHIR_ADM_VIEW_LIBS) $(LIHIR_ADM_VIEWS)/lihir_adm.lef

# Everything that sign-off reads, and the hand-off views
routed-lihir_adm: final-lihir_adm gds-lihir_adm final-timing-lihir_adm views-lihir_adm final-image-lihir_adm

layout-lihir_adm: place-lihir_adm timing-lihir_adm image-lihir_adm check-floorplan-lihir_adm cts-lihir_adm

# ---------------------------------------------------------------------
# M7 reservation on the routed layouts
# ---------------------------------------------------------------------
# The floorplan check's reserved-track rule on a routed DEF, frozen or
# ECO: no signal wire on a reserved M7 track. The other rules of that
# check are judged on the placement (check-floorplan-lihir_adm); here
# only the reserved_tracks line counts, and a check that can not run
# leaves no PASS line and fails.
RESERVED_OUT := $(BUILD)/checks/reserved_tracks

define reserved_tracks_check
	@mkdir -p $(RESERVED_OUT)
	@$(PYTHON) scripts/check_floorplan.py --def $(1) --rules $(LIHIR_ADM_RULES) \
	  --chains $(BUILD)/lihir_adm/scan_chains.json > $(RESERVED_OUT)/$(2).log 2>&1 || true
	@grep -h "reserved_tracks\|^ERROR" $(RESERVED_OUT)/$(2).log
	@grep -q "^PASS  reserved_tracks" $(RESERVED_OUT)/$(2).log
endef

.PHONY: check-reserved-tracks-lihir_adm check-reserved-tracks-eco-lihir_adm check-reserved-tracks-selftest
check-reserved-tracks-lihir_adm:
	$(call reserved_tracks_check,$(LIHIR_ADM_OUT)/final.def,frozen)

check-reserved-tracks-eco-lihir_adm:
	$(call reserved_tracks_check,$(BUILD)/lihir_adm_eco/final.def,eco)

# A copy of the frozen routed DEF with one M7 wire moved onto a reserved
# track must fail the rule
check-reserved-tracks-selftest: tests/cases/reserved_tracks_bad.py
	@mkdir -p $(RESERVED_OUT)
	@$(PYTHON) tests/cases/reserved_tracks_bad.py --def $(LIHIR_ADM_OUT)/final.def --out $(RESERVED_OUT)/bad.def
	@$(PYTHON) scripts/check_floorplan.py --def $(RESERVED_OUT)/bad.def --rules $(LIHIR_ADM_RULES) \
	  --chains $(BUILD)/lihir_adm/scan_chains.json > $(RESERVED_OUT)/bad.log 2>&1 || true
	@grep -h "reserved_tracks" $(RESERVED_OUT)/bad.log
	@grep -q "^FAIL  reserved_tracks" $(RESERVED_OUT)/bad.log && echo "selftest: the moved M7 wire fails reserved_tracks as expected"

# ---------------------------------------------------------------------
# Flat timing with the partitions' own netlists and parasitics
# ---------------------------------------------------------------------
# Sign-off times the top by the partition's Liberty alone. This check
# reads both levels, one session a corner and mode, and fails on any
# negative slack or missing figure. The top's parasitics are placement
# estimates until the top is routed.
LIHIR_ADM_FLAT_STAGE  ?= final
LIHIR_ADM_FLAT_OUT    ?= $(LIHIR_ADM_OUT)/flat
LIHIR_ADM_FLAT_CASES  := $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner)))
LIHIR_ADM_FLAT_MARGIN ?= 0
LIHIR_ADM_FLAT_BANK_SPEF ?= $(BUILD)/adm_bank/final.spef
LIHIR_ADM_FLAT_BANK_NETLIST ?= $(BUILD)/adm_bank/final.v

flat_timing_env = PLATFORM=$(PLATFORM) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC="$(LIHIR_ADM_SDC) $(LIHIR_ADM_SCAN_SDC)" \
                  FLAT_TOP_NETLIST=$(LIHIR_ADM_OUT)/$(LIHIR_ADM_FLAT_STAGE).v \
                  FLAT_TOP_SPEF=$(if $(filter final,$(LIHIR_ADM_FLAT_STAGE)),$(LIHIR_ADM_OUT)/final.spef,$(LIHIR_ADM_OUT)/$(LIHIR_ADM_FLAT_STAGE)_$(2).spef) \
                  FLAT_BANK_NETLIST=$(LIHIR_ADM_FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(LIHIR_ADM_FLAT_BANK_SPEF) \
                  FLAT_REPORT=$(3)/$(1)_$(2).txt FLAT_SETUP_MARGIN=$(4)

# run_flat_timing: mode, corner, report folder, setup margin
define run_flat_timing
	@mkdir -p $(3)
	@start=$$(date +%s); status=0; \
	 $(call flat_timing_env,$(1),$(2),$(3),$(4)) $(PNR_RUN) scripts/flat_timing.tcl \
	   > $(3)/$(1)_$(2).log 2>&1 || status=$$?; \
	 grep -h "^flat " $(3)/$(1)_$(2).log; \
	 echo "flat: lihir_adm $(1) $(2) exit $$status in $$(( $$(date +%s) - start )) s"; \
	 [ $$status -eq 0 ] || { grep -h "rror" $(3)/$(1)_$(2).log | head -n 5; exit 1; }
endef

.PHONY: flat-timing-lihir_adm flat-timing-selftest-lihir_adm
flat-timing-lihir_adm: $(LIHIR_ADM_OUT)/$(LIHIR_ADM_FLAT_STAGE).odb
	@failed=""; \
	for case in $(LIHIR_ADM_FLAT_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-lihir_adm-$$case \
	    || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat: lihir_adm FAIL in$$failed"; exit 1; fi; \
	echo "flat: lihir_adm PASS"

flat-timing-lihir_adm-%:
	$(call run_flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(LIHIR_ADM_FLAT_OUT),$(LIHIR_ADM_FLAT_MARGIN))

# The ECO's layouts at both levels, on the updated kit's Liberty; their
# parasitics come from its extraction rules. The cases run without
# prerequisites, so that no frozen stage is made in the ECO's folder.
.PHONY: flat-timing-eco-lihir_adm
flat-timing-eco-lihir_adm:
	@failed=""; \
	for case in $(LIHIR_ADM_FLAT_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-lihir_adm-$$case \
	    LIHIR_ADM_OUT=$(BUILD)/lihir_adm_eco PLATFORM=$(BUILD)/kit_update \
	    LIHIR_ADM_FLAT_OUT=$(BUILD)/lihir_adm_eco/flat \
	    LIHIR_ADM_FLAT_BANK_NETLIST=$(BUILD)/adm_bank_eco/final.v \
	    LIHIR_ADM_FLAT_BANK_SPEF=$(BUILD)/adm_bank_eco/final.spef || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat: lihir_adm ECO FAIL in$$failed"; exit 1; fi; \
	echo "flat: lihir_adm ECO PASS"

# Each bad input must fail the check: a setup margin of a third of the
# core period, and a partition SPEF that does not exist
LIHIR_ADM_FLAT_BAD := $(LIHIR_ADM_OUT)/flat_bad

flat-timing-selftest-lihir_adm: $(LIHIR_ADM_OUT)/$(LIHIR_ADM_FLAT_STAGE).odb
	@mkdir -p $(LIHIR_ADM_FLAT_BAD)
	@status=0; \
	 $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-lihir_adm-func_ss \
	   LIHIR_ADM_FLAT_OUT=$(LIHIR_ADM_FLAT_BAD)/margin LIHIR_ADM_FLAT_MARGIN=300 > $(LIHIR_ADM_FLAT_BAD)/margin.log 2>&1 \
	   || status=$$?; \
	 if [ $$status -eq 0 ] || ! grep -q "negative slack" $(LIHIR_ADM_FLAT_BAD)/margin/func_ss.log; then \
	   echo "selftest: flat timing passed a 300 ps setup margin"; exit 1; fi; \
	 echo "selftest: flat timing fails a 300 ps setup margin as expected"
	@status=0; \
	 $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-lihir_adm-func_ss \
	   LIHIR_ADM_FLAT_OUT=$(LIHIR_ADM_FLAT_BAD)/spef LIHIR_ADM_FLAT_BANK_SPEF=$(LIHIR_ADM_FLAT_BAD)/missing.spef \
	   > $(LIHIR_ADM_FLAT_BAD)/spef.log 2>&1 || status=$$?; \
	 if [ $$status -eq 0 ] || ! grep -q "FLAT_BANK_SPEF .* does not exist" $(LIHIR_ADM_FLAT_BAD)/spef/func_ss.log; then \
	   echo "selftest: flat timing passed without the partition's parasitics"; exit 1; fi; \
	 echo "selftest: flat timing fails without the partition's parasitics as expected"

# ---------------------------------------------------------------------
# Timing after the tree, one session per mode
# ---------------------------------------------------------------------
LIHIR_ADM_CTS_TIMING := $(foreach mode,func shift,$(LIHIR_ADM_OUT)/reports/6_cts_$(mode).txt)

$(LIHIR_ADM_OUT)/reports/6_cts_%.txt: $(call lihir_adm_inputs,$(LIHIR_ADM_OUT)/6_cts.odb \
                                        $(LIHIR_ADM_SDC) $(LIHIR_ADM_SCRIPTS)/cts_timing.tcl)
	$(call run_lihir_adm,cts_timing,6_cts_$*,MODE=$*)
	@head -n 2 $@

.PHONY: cts-timing-lihir_adm
cts-timing-lihir_adm: $(LIHIR_ADM_CTS_TIMING)

# ---------------------------------------------------------------------
# Tree stage on a gated register in the channel
# ---------------------------------------------------------------------
LIHIR_ADM_GATE_CASE := $(BUILD)/cases/lihir_adm_gate_in_channel

.PHONY: cts-gate-case-lihir_adm
cts-gate-case-lihir_adm: $(LIHIR_ADM_OUT)/5_place.odb
	@rm -rf $(LIHIR_ADM_GATE_CASE) && mkdir -p $(LIHIR_ADM_GATE_CASE)/logs
	@cp $(LIHIR_ADM_OUT)/settings $(LIHIR_ADM_GATE_CASE)/settings
	@$(LIHIR_ADM_ENV) LIHIR_ADM_OUT=$(LIHIR_ADM_GATE_CASE) CASE_SOURCE=$(LIHIR_ADM_OUT) \
	  $(call PNR_RUN_AT,$(LIHIR_ADM_THREADS)) tests/cases/lihir_adm_gate_in_channel.tcl \
	  > $(LIHIR_ADM_GATE_CASE)/logs/case.log 2>&1 || { tail -n 20 $(LIHIR_ADM_GATE_CASE)/logs/case.log; exit 1; }
	@grep "^case:" $(LIHIR_ADM_GATE_CASE)/logs/case.log
	@$(LIHIR_ADM_ENV) LIHIR_ADM_OUT=$(LIHIR_ADM_GATE_CASE) \
	  $(call PNR_RUN_AT,$(LIHIR_ADM_THREADS)) $(LIHIR_ADM_SCRIPTS)/cts.tcl \
	  > $(LIHIR_ADM_GATE_CASE)/logs/6_cts.log 2>&1 || { tail -n 20 $(LIHIR_ADM_GATE_CASE)/logs/6_cts.log; exit 1; }
	@grep -E "clock: .*(scattered|_gap|_channel)" $(LIHIR_ADM_GATE_CASE)/logs/6_cts.log
	@echo "case: the tree stage passes with a gated register in the channel"
