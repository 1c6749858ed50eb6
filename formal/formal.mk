# =====================================================================
# formal.mk  Formal proofs behind the timing exceptions
# =====================================================================

SBY          ?= sby
FORMAL_OUT   := $(abspath $(BUILD)/formal)
FORMAL_TOOLS := $(SBY) yosys yosys-smtbmc yices-smt2

.PHONY: prove-writer-word prove-writer-word-selftest

# formal_tools: target name. Fails unless every tool is on PATH.
define formal_tools
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "FAIL  $(1): $$tool not found"; exit 1; }; \
	done
endef

# $(call sby_run,FOLDER,TASK,LOG) runs the write word proof from the
# current folder and sets status and result (PASS, FAIL, UNKNOWN, ...)
sby_run = status=0; $(SBY) -f -d $(1) $(WRITER_WORD).sby $(2) > $(3) 2>&1 || status=$$?; \
  result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(3) | tail -n 1)

# ---------------------------------------------------------------------
# Instruction write word
# ---------------------------------------------------------------------
# The proof behind the two-period paths from the write buffer to the
# copies' data pins. The prove task must end in a k-induction proof, and
# the cover task must reach a part load and a copy write.
WRITER_WORD       := formal/writer_word_held
WRITER_WORD_OUT   := $(FORMAL_OUT)/writer_word_held
WRITER_WORD_DEPTH  = $(shell sed -n 's/^depth *//p' $(WRITER_WORD).sby)

prove-writer-word: $(WRITER_WORD).sby $(WRITER_WORD).sv $(LIHIR_ADM_RTL)
	$(call formal_tools,prove-writer-word)
	@mkdir -p $(WRITER_WORD_OUT)
	@$(call sby_run,$(WRITER_WORD_OUT)/prove,prove,$(WRITER_WORD_OUT)/prove.log); \
	 if [ $$status -ne 0 ] || [ "$$result" != PASS ] || [ ! -f $(WRITER_WORD_OUT)/prove/PASS ] \
	    || ! grep -q "successful proof by k-induction" $(WRITER_WORD_OUT)/prove.log; then \
	   echo "FAIL  writer_word_held prove: $${result:-no result} (exit $$status)"; \
	   grep -E "failed assertion|ERROR" $(WRITER_WORD_OUT)/prove.log | head -n 5; exit 1; fi; \
	 echo "PASS  writer_word_held prove: k-induction, depth $(WRITER_WORD_DEPTH)"
	@$(call sby_run,$(WRITER_WORD_OUT)/cover,cover,$(WRITER_WORD_OUT)/cover.log); \
	 if [ $$status -ne 0 ] || [ "$$result" != PASS ] || [ ! -f $(WRITER_WORD_OUT)/cover/PASS ]; then \
	   echo "FAIL  writer_word_held cover: $${result:-no result} (exit $$status)"; \
	   grep -E -A3 "unreached cover|failed assertion|ERROR" $(WRITER_WORD_OUT)/cover.log | head -n 8; exit 1; fi; \
	 echo "PASS  writer_word_held cover:" \
	   $$(sed -n 's/.*reached cover statement .*u_writer_word_held\.\([a-z_]*\) at .* step \([0-9]*\)$$/\1 (step \2)/p' \
	      $(WRITER_WORD_OUT)/cover.log | sort -u | paste -s -d ' ')

# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------
# Each RTL copy must fail the prove task with a counterexample from
# reset (the base case), on one of the assertions its case names
WRITER_WORD_BAD := $(FORMAL_OUT)/writer_word_bad

prove-writer-word-selftest: prove-writer-word tests/cases/writer_word_bad.py
	$(call formal_tools,prove-writer-word-selftest)
	@$(PYTHON) tests/cases/writer_word_bad.py --sby $(WRITER_WORD).sby --out $(WRITER_WORD_BAD) > /dev/null
	@set -e; for case in $(WRITER_WORD_BAD)/*.case; do \
	  . $$case; log=$(WRITER_WORD_BAD)/$$NAME.log; \
	  cd $$ROOT; $(call sby_run,$(WRITER_WORD_BAD)/$$NAME.run,prove,$$log); cd $(CURDIR); \
	  failed=$$(sed -n 's/.*failed assertion lihir_adm\.\\u_writer_word_held\.\([^ ]*\) at .* step \([0-9]*\)$$/\1 at step \2/p' $$log); \
	  if [ "$$result" != FAIL ] || [ $$status -ne 2 ]; then \
	    echo "selftest: $$NAME gave $${result:-no result} (exit $$status), expected FAIL"; \
	    grep -E "failed assertion|ERROR" $$log | head -n 5; exit 1; fi; \
	  if ! echo "$$failed" | grep -Eq "(^|\.)($$ASSERTS) at step"; then \
	    echo "selftest: $$NAME failed, but not from reset on $$ASSERTS"; exit 1; fi; \
	  echo "selftest: $$NAME fails the proof as expected ($$(echo "$$failed" | paste -s -d ' '))"; \
	done
