# Equivalence proofs of the surviving mutants, by SymbiYosys

MUTANT_BUILD   ?= build/mutants
MUTANT_TIMEOUT ?= 1800
MUTANT_SCRIPT  := tests/mutants/make_mutant.py

# Proof name, sby file, mutant (none for a proof on the original alone)
MUTANT_PROOFS := m106:out_fifo:m106 m13_lane:mac_lane:m13 m13_reads:resampler_reads:none m4:resampler:m4
MUTANT_FAULTS := bad106:out_fifo:bad106 bad13:mac_lane:bad13 bad4:resampler:bad4

proof_field = $(word $(2),$(subst :, ,$(1)))

.PHONY: mutant-proofs mutant-proofs-fault

$(MUTANT_BUILD)/%.sv: $(MUTANT_SCRIPT) rtl/avts_resampler.v rtl/avts_mac_lane.v rtl/avts_out_fifo.v
	python3 $(MUTANT_SCRIPT) $* $@

# One sby run. Its status file gives PASS, FAIL, UNKNOWN, TIMEOUT or ERROR,
# and an expected outcome is the first word of that file and nothing else.
# $(1) proof entry, $(2) expected status
define sby_run
	@name=$(call proof_field,$(1),1); sby_file=tests/mutants/$(call proof_field,$(1),2).sby; \
	mutant=$(call proof_field,$(1),3); \
	export MUTANT=$(abspath $(MUTANT_BUILD))/$$mutant.sv; \
	timeout $(MUTANT_TIMEOUT) sby -f -d $(MUTANT_BUILD)/$$name $$sby_file > $(MUTANT_BUILD)/$$name.log 2>&1 || true; \
	status=$$(cut -d' ' -f1 $(MUTANT_BUILD)/$$name/status 2>/dev/null || echo MISSING); \
	echo "$$name: $$status (expected $(2))"; \
	test "$$status" = "$(2)"
endef

$(MUTANT_BUILD)/stamp-%: $(MUTANT_BUILD)/m4.sv $(MUTANT_BUILD)/m13.sv $(MUTANT_BUILD)/m106.sv \
    $(MUTANT_BUILD)/bad4.sv $(MUTANT_BUILD)/bad13.sv $(MUTANT_BUILD)/bad106.sv FORCE
	$(call sby_run,$(filter $*:%,$(MUTANT_PROOFS) $(MUTANT_FAULTS)),$(if $(filter bad%,$*),FAIL,PASS))

mutant-proofs: $(foreach entry,$(MUTANT_PROOFS),$(MUTANT_BUILD)/stamp-$(call proof_field,$(entry),1))
	@echo "mutant-proofs: $(words $(MUTANT_PROOFS)) proofs passed"

mutant-proofs-fault: $(foreach entry,$(MUTANT_FAULTS),$(MUTANT_BUILD)/stamp-$(call proof_field,$(entry),1))
	@echo "mutant-proofs-fault: every mutant that changes the ports was refuted"

FORCE:
