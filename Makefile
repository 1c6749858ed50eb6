# =====================================================================
# Makefile  Lihir-ADM build, flow and sign-off targets
# =====================================================================

BUILD    ?= build
THREADS  ?= 4
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

export BUILD THREADS PLATFORM

.PHONY: all model signoff ci clean

all: handoff

# ---------------------------------------------------------------------
# Tool bindings, synthesis and equivalence
# ---------------------------------------------------------------------
include tools/tools.mk

# ---------------------------------------------------------------------
# Layout of each level
# ---------------------------------------------------------------------
include flow/adm_bank.mk
include flow/lihir_adm.mk

# ---------------------------------------------------------------------
# Updated kit for the ECO
# ---------------------------------------------------------------------
include flow/kit.mk
include flow/adm_bank_eco.mk
include flow/lihir_adm_eco.mk
include flow/returns.mk

# ---------------------------------------------------------------------
# Own checks: scan flush, four-state reset, clock-gate edges, banned
# cells, SLVT share and the macros that the ECO keeps
# ---------------------------------------------------------------------
include flow/checks.mk
include flow/bench.mk
include flow/gate_edge.mk
include flow/cellchecks.mk
include flow/macros_kept.mk
include flow/lone_via.mk

# ---------------------------------------------------------------------
# Proofs behind the timing exceptions
# ---------------------------------------------------------------------
include formal/formal.mk

# ---------------------------------------------------------------------
# Protocol models (outside CI)
# ---------------------------------------------------------------------
include model/model.mk

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------
SIGNOFF     ?= signoff
CI_OUT      := $(BUILD)/signoff

# Options of the four whole sign-off runs of make signoff; the release
# run gives --release, so that each configuration is judged with the
# release bars
SIGNOFF_FLAGS ?=

.PHONY: ci ci-function ci-layout ci-early ci-docs ci-checks

ci: ci-docs ci-function ci-layout ci-early ci-checks
	@echo "CI PASS"

ci-docs:
	$(PYTHON) scripts/hsiao_table.py --check

ci-checks: place-adm_bank
	$(MAKE) xcheck-lihir_adm xcheck-adm_bank xcheck-selftest scan-flush-adm_bank scan-flush-selftest \
	  cell-checks-selftest gate-edge-check-selftest prove-writer-word prove-writer-word-selftest \
	  check-return-routes-selftest bench-instr-reset-selftest \
	  ADM_BANK_SCAN_NETLIST=$(BUILD)/adm_bank/5_place.v
	$(MAKE) check-lone-vias-adm_bank check-lone-vias-selftest LONE_VIA_ADM_BANK_DEF=$(BUILD)/adm_bank/5_place.def

ci-function:
	$(SIGNOFF) run signoff/adm_bank.toml --only lock,design,bench --out $(CI_OUT)/ci_adm_bank
	$(SIGNOFF) run signoff/lihir_adm.toml --only lock,design,bench --out $(CI_OUT)/ci_lihir_adm

ci-layout: ci-adm_bank place-adm_bank
	$(MAKE) equiv-adm_bank ADM_BANK_EQUIV_NETLIST=$(BUILD)/adm_bank/4_gpl.v
	$(MAKE) check-floorplan-adm_bank check-floorplan-selftest ci-adm_bank-selftest

ci-early: place-adm_bank synth-lihir_adm
	$(SIGNOFF) run signoff/adm_bank.toml --early $(BUILD)/adm_bank/5_place.def --out $(CI_OUT)/ci_adm_bank.early
	$(SIGNOFF) run signoff/lihir_adm.toml --early $(BUILD)/lihir_adm/synth.v --out $(CI_OUT)/ci_lihir_adm.early

# ---------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ---------------------------------------------------------------------
# Each step runs even when an earlier one fails, so that one run lists
# every open item; the target fails at the end if any step failed.
SIGNOFF_STEPS := prove-writer-word bench-instr-reset-selftest layout-adm_bank check-lone-vias-adm_bank check-lone-vias-selftest layout-lihir_adm \
                 check-pin-file-selftest signoff-adm_bank signoff-lihir_adm check-lone-vias-lihir_adm \
                 check-lone-vias-selftest-lihir_adm \
                 flat-timing-lihir_adm checks kit-update-check signoff-adm_bank-eco check-macros-kept-adm_bank \
                 check-macros-kept-selftest check-lone-vias-adm_bank-eco eco-banned-adm_bank vt-share-eco-adm_bank \
                 signoff-lihir_adm-eco check-lone-vias-lihir_adm-eco checks-eco \
                 check-macros-kept-lihir_adm eco-banned-lihir_adm vt-share-eco-lihir_adm flat-timing-eco-lihir_adm \
                 check-reserved-tracks-lihir_adm check-reserved-tracks-eco-lihir_adm check-reserved-tracks-selftest \
                 return-routes-lihir_adm return-routes-lihir_adm-eco

.PHONY: signoff signoff-adm_bank signoff-lihir_adm signoff-adm_bank-eco signoff-lihir_adm-eco

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# A sign-off needs the routed level alone; the layout step with its own
# checks (floorplan rules among them) is a step of its own, so that a
# listed miss there does not stop the level's sign-off
signoff-adm_bank: routed-adm_bank
	$(SIGNOFF) run signoff/adm_bank.toml $(SIGNOFF_FLAGS) --out $(CI_OUT)/adm_bank

signoff-lihir_adm: routed-lihir_adm
	$(SIGNOFF) run signoff/lihir_adm.toml $(SIGNOFF_FLAGS) --out $(CI_OUT)/lihir_adm

# The ECO of each level, on the frozen level's signed-off layout
signoff-adm_bank-eco: eco-adm_bank
	$(SIGNOFF) run signoff/adm_bank_eco.toml $(SIGNOFF_FLAGS) --out $(CI_OUT)/adm_bank_eco

signoff-lihir_adm-eco: eco-lihir_adm
	$(SIGNOFF) run signoff/lihir_adm_eco.toml $(SIGNOFF_FLAGS) --out $(CI_OUT)/lihir_adm_eco

# ---------------------------------------------------------------------
# Hand-off views of the frozen design and the ECO
# ---------------------------------------------------------------------
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*
