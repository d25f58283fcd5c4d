# ----------------------------------------------------------------------------
# lp_proof.mk
# Release 2.1 engine against release 2.0's
# ----------------------------------------------------------------------------

# Read after lp.mk, whose sources these rules use. The proof runs its
# checks on LP_PROOF_THREADS solver threads, and the lockstep runs one
# simulation at a time.
LP_PROOF_THREADS ?= 3
LP_PROOF_BUILD    = $(LP_BUILD)/proof
LP_LOCKSTEP_BUILD = $(LP_BUILD)/lockstep
LP_PROOF_CASES   := tests/cases/lp_engine_proof_bad
LP_PROOF_TIMEOUT ?= 3600

.PHONY: lp-engine-proof lp-engine-lockstep lp-engine-proof-selftest lp-engine-lockstep-run

# ============================================================================
# Sequential proof
# ============================================================================

lp_engine_proof = python3 scripts/lp_engine_proof.py --work $(1) --threads $(LP_PROOF_THREADS) \
                    --timeout $(LP_PROOF_TIMEOUT) $(2)

# The required form: scan_en low, the level table steady while a lane
# stage holds a valid step, llr_value compared where llr_valid is high.
lp-engine-proof: lp-sources
	$(call lp_engine_proof,$(LP_PROOF_BUILD)/engine,--define LEVELS_STABLE)

# ============================================================================
# Lockstep simulation
# ============================================================================

LOCKSTEP_RUN   ?= $(LP_LOCKSTEP_BUILD)/bench
LOCKSTEP_PATCH ?=
LOCKSTEP_ONLY  ?=

# Every run of the 2.1 engine's test list on the 2.1 top, with the 2.0
# engine bound beside each engine copy. The testbench is read unchanged.
lp-engine-lockstep-run:
	python3 scripts/lp_proof_lockstep.py prepare --work $(LOCKSTEP_RUN) \
	  $(if $(LOCKSTEP_PATCH),--patch $(LOCKSTEP_PATCH)) $(foreach run,$(LOCKSTEP_ONLY),--only $(run))
	while IFS='|' read -r name args; do \
	  status=0; \
	  $(call sim_run,$(LOCKSTEP_RUN)/files.f,gonzalesa_det_tb,$(LOCKSTEP_RUN)/$$name.log,$$args) || status=$$?; \
	  echo $$status > $(LOCKSTEP_RUN)/$$name.status; \
	done < $(LOCKSTEP_RUN)/runs.txt
	python3 scripts/lp_proof_lockstep.py summary --work $(LOCKSTEP_RUN)

LP_LOCKSTEP_MAKE = $(MAKE) --no-print-directory CHECK_THREADS=1 SIM_BUILD_THREADS=1

lp-engine-lockstep: lp-sources
	$(LP_LOCKSTEP_MAKE) lp-engine-lockstep-run LOCKSTEP_RUN=$(LP_LOCKSTEP_BUILD)/bench
	echo "PASS  2.0 and 2.1 engines in lockstep on every run of the test list"

# ============================================================================
# Tests of both checks
# ============================================================================

# Two lane mutants: a distance of magnitude 32 or more held as 31, and a
# quarter square kept in 8 bits. The proof must end with a counterexample
# on each, and the lockstep run of the saturation test must find
# mismatches (the workload never makes the first mutant's metric differ).
LP_PROOF_MUTANTS := clamp_31 square_8_bits

lp-engine-proof-selftest: lp-sources
	mkdir -p $(LP_PROOF_BUILD) $(LP_LOCKSTEP_BUILD)
	for mutant in $(LP_PROOF_MUTANTS); do \
	  if $(call lp_engine_proof,$(LP_PROOF_BUILD)/$$mutant,--define LEVELS_STABLE \
	       --patch $(LP_PROOF_CASES)/$$mutant.patch) > $(LP_PROOF_BUILD)/$$mutant.txt 2>&1; then \
	    cat $(LP_PROOF_BUILD)/$$mutant.txt; echo "FAIL  the proof passed mutant $$mutant"; exit 1; fi; \
	  cat $(LP_PROOF_BUILD)/$$mutant.txt; \
	  grep -q ': counterexample' $(LP_PROOF_BUILD)/$$mutant.txt || \
	    { echo "FAIL  the proof gave no counterexample on mutant $$mutant"; exit 1; }; \
	done
	for mutant in $(LP_PROOF_MUTANTS); do \
	  $(LP_LOCKSTEP_MAKE) lp-engine-lockstep-run LOCKSTEP_RUN=$(LP_LOCKSTEP_BUILD)/$$mutant \
	    LOCKSTEP_PATCH=$(LP_PROOF_CASES)/$$mutant.patch LOCKSTEP_ONLY=test=saturate \
	    > $(LP_LOCKSTEP_BUILD)/$$mutant.txt 2>&1 && \
	    { echo "FAIL  the lockstep run passed mutant $$mutant"; exit 1; }; \
	  grep -m 3 'LOCKSTEP MISMATCH' $(LP_LOCKSTEP_BUILD)/$$mutant/test=saturate.log || \
	    { echo "FAIL  the lockstep run reported no mismatch on mutant $$mutant"; exit 1; }; \
	  grep '^LOCKSTEP ' $(LP_LOCKSTEP_BUILD)/$$mutant/test=saturate.log; \
	done
	echo "PASS  the proof and the lockstep run find both lane mutants"
