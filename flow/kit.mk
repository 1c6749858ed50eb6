# =====================================================================
# kit.mk  Updated kit copy and its selftest
# =====================================================================

# The copy is always made from the installed kit, never from PLATFORM,
# because an ECO run sets PLATFORM to the copy itself.
KIT_SOURCE       ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_OUT   ?= $(BUILD)/kit_update
KIT_SELFTEST_OUT ?= $(BUILD)/kit_update.selftest
KIT_JOBS         ?= 2

.PHONY: kit-update kit-update-check kit-update-selftest

kit-update: $(KIT_UPDATE_OUT)/manifest.json

# The manifest is written last and removed again if the check fails
$(KIT_UPDATE_OUT)/manifest.json: scripts/kit_update.py $(KIT_SOURCE)/rcx_patterns.rules $(KIT_SOURCE)/setRC.tcl
	$(PYTHON) scripts/kit_update.py --kit $(KIT_SOURCE) --out $(KIT_UPDATE_OUT) --jobs $(KIT_JOBS)

kit-update-check: $(KIT_UPDATE_OUT)/manifest.json
	$(PYTHON) scripts/kit_update.py --kit $(KIT_SOURCE) --check $(KIT_UPDATE_OUT) --jobs $(KIT_JOBS)

kit-update-selftest: $(KIT_UPDATE_OUT)/manifest.json tests/cases/kit_update_bad.py
	$(PYTHON) tests/cases/kit_update_bad.py --kit $(KIT_SOURCE) --good $(KIT_UPDATE_OUT) \
	  --work $(KIT_SELFTEST_OUT) --jobs $(KIT_JOBS)
