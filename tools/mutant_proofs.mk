# ============================================================================
# mutant_proofs.mk : eqcheck of the slice's surviving mutants
# ============================================================================
# Needs tools/tools.mk, tools/equiv.mk and eco/slice_revb.mk first (the
# sources, the libraries of the proofs and the patched RTL of revision B), and
# scripts/checks.mk for expect_fail.

MUTANT_LIST    ?= tests/cases/slice_survivors.tsv
MUTANT_BAD     := tests/cases/slice_mutant_bad.tsv
MUTANT_WORK    := $(FLOW_BUILD)/mutants
MUTANT_PROOFS   = EQUIV_LIBS='$(strip $(EQUIV_LIBS))' GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
                  tools/mutant_proofs.py

# ============================================================================
# Survivors
# ============================================================================
# Both revisions run, and the target fails at the end if either failed.

.PHONY: slice-mutant-proofs slice-mutant-proofs-fail-once
slice-mutant-proofs: $(REVB_COPY)/patched
	@failed=; \
	$(MUTANT_PROOFS) $(MUTANT_LIST) A . $(MUTANT_WORK)/revision_a constraints/vrf_slice.sdc $(SLICE_RTL) \
	    || failed="$$failed A"; \
	$(MUTANT_PROOFS) $(MUTANT_LIST) B $(REVB_COPY) $(MUTANT_WORK)/revision_b constraints/vrf_slice.sdc \
	    $(SLICE_RTL) || failed="$$failed B"; \
	if [ -n "$$failed" ]; then echo "slice-mutant-proofs: FAIL in revision$$failed"; exit 1; fi

# ============================================================================
# Bad inputs
# ============================================================================
# A mutant that the bench catches, a survivor that its unit bench misses, and
# a survivor whose text is no longer in the RTL must each fail.

slice-mutant-proofs-fail-once:
	$(call expect_fail,proof of a mutant that changes the read ports,\
	    $(MUTANT_PROOFS) $(MUTANT_BAD) A . $(MUTANT_WORK)/fault_caught constraints/vrf_slice.sdc $(SLICE_RTL))
	grep -q 'NOT-EQUIVALENT' $(MUTANT_WORK)/fault_caught/summary.txt
	grep -q 'vrf_read_latency_tb gave no FAIL line of its own' $(MUTANT_WORK)/fault_caught/summary.txt
	$(call expect_fail,proof of a survivor whose text has gone,\
	    $(MUTANT_PROOFS) $(MUTANT_BAD) B . $(MUTANT_WORK)/fault_moved constraints/vrf_slice.sdc $(SLICE_RTL))
	grep -q 'the list needs renewing' $(MUTANT_WORK)/fault_moved/summary.txt
	@echo "slice-mutant-proofs-fail-once: every bad input failed"
