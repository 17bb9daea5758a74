# MUTANT PROOFS
# The sign-off command's own proofs can't decide a mutant on the flattened top, so the
# survivors that change no output are proved here on their own module, whose inputs are
# free. state_store and cancel get a combinational miter with the registers and macros cut,
# and tone_distributor, whose mutant sits in a reset value, a sequential one from a common
# power-up state. A proof that ends without an answer fails like a difference, and
# mutant-proofs-bad must find the difference in a mutant that does change an output.
MUTANT_BUILD ?= $(CI_BUILD)/mutants
MUTANT_WALL ?= 300

# mutant_proof CASE, combinational or sequential
define mutant_proof
	rm -rf $(MUTANT_BUILD)/$(1)
	mkdir -p $(MUTANT_BUILD)/$(1)
	MUTANT_CASE=$(1) MUTANT_PROOF=$(2) MUTANT_OUT=$(MUTANT_BUILD)/$(1) \
	  yosys -Q -q -l $(MUTANT_BUILD)/$(1)/model.log -y scripts/mutant_model.py
	cd $(MUTANT_BUILD)/$(1) && proved=0; differ=0; undecided=0; \
	  for model in miter*.il; do miter=$${model%.il}; start=$$(date +%s); \
	  if [ $(2) = sequential ]; then \
	    timeout $(MUTANT_WALL) sby -f $$miter.sby > $$miter.log 2>&1; status=$$?; pass="DONE (PASS"; fail="DONE (FAIL"; \
	  else \
	    timeout $(MUTANT_WALL) yosys -q -l $$miter.log -p "read_rtlil $$model; hierarchy -top $$miter; sat -verify -prove trigger 0 $$miter" \
	      > /dev/null 2>&1; status=$$?; pass="no model found: SUCCESS"; fail="model found: FAIL"; \
	  fi; \
	  if [ $$status -eq 0 ] && grep -q "$$pass" $$miter.log; then result=proved; proved=$$((proved + 1)); \
	  elif grep -q "$$fail" $$miter.log; then result=differs; differ=$$((differ + 1)); \
	  else result="undecided (exit $$status)"; undecided=$$((undecided + 1)); fi; \
	  echo "$(1) $$miter: $$result after $$(($$(date +%s) - start)) s"; done; \
	  echo "$(1): $$proved proved, $$differ with a difference, $$undecided undecided"; \
	  [ $$differ -eq 0 ] && [ $$undecided -eq 0 ] && exit 0; \
	  [ $$proved -eq 0 ] && [ $$undecided -eq 0 ] && echo "$(1): every mutant differs from the original"; exit 1
endef

MUTANT_KIND_state_store := combinational
MUTANT_KIND_cancel := combinational
MUTANT_KIND_tone_distributor := sequential

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs: mutant-proof-state_store mutant-proof-cancel mutant-proof-tone_distributor

mutant-proof-%:
	$(call mutant_proof,$*,$(MUTANT_KIND_$(*:_bad=)))

# engine[0] stuck at 0 in the same compare, the bound of the residual's negative clamp at
# -16384, which the inputs reach, and have_cfg set by reset
mutant-proofs-bad:
	$(call must_fail,$(MAKE) -s --no-print-directory mutant-proof-state_store_bad,every mutant differs from the original)
	$(call must_fail,$(MAKE) -s --no-print-directory mutant-proof-cancel_bad,every mutant differs from the original)
	$(call must_fail,$(MAKE) -s --no-print-directory mutant-proof-tone_distributor_bad,every mutant differs from the original)
