# =====================================================================
# returns.mk  Routed length of the partitions' return nets
# =====================================================================

# Each partition return bit is followed from its pin through buffers and
# inverters to the selects, and its routed path to each select is set
# against the Manhattan distance (scripts/return_routes.py). The targets
# report; RETURN_ROUTES_FLAGS=--check makes a bit over the limit fail.
# The DEF is an input, not a prerequisite, so that the measure never
# starts a layout run.
RETURN_ROUTES_OUT   ?= $(BUILD)/checks/return_routes
RETURN_ROUTES_LIMIT ?= 1.5
RETURN_ROUTES_FLAGS ?=

.PHONY: return-routes-lihir_adm return-routes-lihir_adm-eco check-return-routes-selftest

# return_routes_run: DEF, LEF files, report folder
define return_routes_run
	@test -f $(1) || { echo "return routes: $(1) is missing (the measure does not build it)"; exit 1; }
	@mkdir -p $(3)
	@status=0; \
	 $(PYTHON) scripts/return_routes.py --def $(1) $(foreach lef,$(2),--lef $(lef)) --limit $(RETURN_ROUTES_LIMIT) \
	   --csv $(3)/return_routes.csv $(RETURN_ROUTES_FLAGS) > $(3)/return_routes.txt 2>&1 || status=$$?; \
	 cat $(3)/return_routes.txt; exit $$status
endef

return-routes-lihir_adm: scripts/return_routes.py
	$(call return_routes_run,$(LIHIR_ADM_OUT)/final.def,$(LIHIR_ADM_LEFS),$(LIHIR_ADM_OUT)/reports)

return-routes-lihir_adm-eco: scripts/return_routes.py
	$(call return_routes_run,$(LIHIR_ADM_ECO_OUT)/final.def,$(LIHIR_ADM_ECO_LEFS),$(LIHIR_ADM_ECO_OUT)/reports)

# ---------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------
# A small partition with three return bits: routed straight every bit
# passes at ratio 1.00, and with one branch of rsp_data[1] run 80 um out
# and back that bit must fail at 1.75. A missing branch wire, a DEF without
# wiring, a partition without connected pins and a DEF without the
# partition must each stop the measure.
RETURN_ROUTES_CASES := $(RETURN_ROUTES_OUT)/selftest
return_routes_case = $(PYTHON) scripts/return_routes.py --def $(RETURN_ROUTES_CASES)/$(1).def \
                     --lef $(RETURN_ROUTES_CASES)/tech.lef --lef $(RETURN_ROUTES_CASES)/cells.lef --check \
                     > $(RETURN_ROUTES_CASES)/$(1).log 2>&1

check-return-routes-selftest: scripts/return_routes.py tests/cases/return_routes_bad.py
	@rm -rf $(RETURN_ROUTES_CASES)
	@$(PYTHON) tests/cases/return_routes_bad.py --out $(RETURN_ROUTES_CASES)
	@$(call return_routes_case,straight) \
	   || { cat $(RETURN_ROUTES_CASES)/straight.log; echo "FAIL  return routes selftest: the straight routes failed"; exit 1; }
	@grep -q "^PASS  every return bit within ratio" $(RETURN_ROUTES_CASES)/straight.log \
	   || { cat $(RETURN_ROUTES_CASES)/straight.log; echo "FAIL  return routes selftest: no PASS line on the straight routes"; exit 1; }
	@echo "selftest: straight routes pass"
	@if $(call return_routes_case,zigzag); then \
	   cat $(RETURN_ROUTES_CASES)/zigzag.log; echo "FAIL  return routes selftest: the zigzag passed"; exit 1; fi
	@grep -h "^FAIL  u_bank0/rsp_data\[1\] ratio 1.75 over" $(RETURN_ROUTES_CASES)/zigzag.log \
	   || { cat $(RETURN_ROUTES_CASES)/zigzag.log; echo "FAIL  return routes selftest: the zigzag failed for another reason"; exit 1; }
	@test $$(grep -c "^FAIL " $(RETURN_ROUTES_CASES)/zigzag.log) -eq 1 \
	   || { cat $(RETURN_ROUTES_CASES)/zigzag.log; echo "FAIL  return routes selftest: a straight bit was flagged"; exit 1; }
	@echo "selftest: the zigzag of u_bank0/rsp_data[1] is flagged as expected"
	@for bad in "open:bits not measured" "unrouted:has no routed nets" \
	             "unconnected:no return bit was measured" "no_partition:has no instance of adm_bank"; do \
	   case=$${bad%%:*}; message=$${bad#*:}; \
	   if $(call return_routes_case,$$case); then \
	     cat $(RETURN_ROUTES_CASES)/$$case.log; echo "FAIL  return routes selftest: $$case.def passed"; exit 1; fi; \
	   grep -q "$$message" $(RETURN_ROUTES_CASES)/$$case.log \
	     || { cat $(RETURN_ROUTES_CASES)/$$case.log; echo "FAIL  return routes selftest: $$case.def failed for another reason"; exit 1; }; \
	   echo "selftest: $$case.def stops the measure ($$message)"; \
	 done
	@echo "PASS  return routes selftest"
