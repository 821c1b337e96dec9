# ============================================================================
# tools.mk  Tool commands for synthesis, layout and equivalence
# ============================================================================

THREADS ?= 8
CPUS    ?= 0-7
PINNED  := taskset -c $(CPUS)

# ---------------------------------------------------------------- synthesis

# $(SYNTHESIZE) TOP OUT_DIR SDC FILE_LIST
SYNTHESIZE     = THREADS=$(THREADS) SYNTH_DERATE=$(SYNTH_DERATE) $(PINNED) gatesyn tools/synth.tcl
SYNTH_DERATE  ?= 1.10

# Cells, registers, area and slack of the run
SYNTH_SUMMARY  = grep -E "FLOW-04[0-2]"

# ---------------------------------------------------------------- layout

# $(LAYOUT) LOG SCRIPT
LAYOUT         = $(PINNED) laypnr -no_init -no_splash -exit -threads $(THREADS) -log

# Stage hooks that hold options of the layout tool's own
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks

# ---------------------------------------------------------------- equivalence

# $(EQUIVALENCE) WORK_DIR RTL_FILE_LIST NETLIST STAGES_DIR
EQUIVALENCE    = THREADS=$(THREADS) CPUS=$(CPUS) tools/equivalence.sh
EQUIVALENCE_FILES = tools/equivalence.sh tools/$(DESIGN).eqcheck.yaml

# ---------------------------------------------------------------- versions

TOOL_VERSIONS  = { gatesyn --version; laypnr --version; eqcheck --version; echo; } 2>/dev/null

tool-versions:
	@$(TOOL_VERSIONS)

# ---------------------------------------------------------------- mutant proofs

# $(PROVE_MUTANT) UNIT CLAIM PATCH WORK_DIR
PROVE_MUTANT   = THREADS=$(THREADS) CPUS=$(CPUS) tools/prove_mutant.sh

# The refresh with mutant 8 against the frozen RTL, with the power bounded
# below by delta on both sides
MUTANT_PROOF_DIR ?= build/mutant8

proof-mutant-8:
	$(PROVE_MUTANT) part_refresh_bounded reset tests/cases/mutant_008.patch $(MUTANT_PROOF_DIR)/proof

# The accumulator unit with the partition's mutant 16, from a reset of rst_n
PART_MUTANT_PROOF_DIR ?= build/mutant_proofs

proof-mutant-part-16:
	$(PROVE_MUTANT) part_mac reset tests/cases/mutant_part_016.patch $(PART_MUTANT_PROOF_DIR)/part_016

# The refresh with the partition's mutant 23 on each field that it may hit,
# seen through the vector store bits that the partition reads back. The
# control on bit 3, which is read, must be refuted with a difference.
MUTANT_23_FIELDS := 0 2 4 6

proof-mutant-part-23:
	for field in $(MUTANT_23_FIELDS); do \
	    $(PROVE_MUTANT) part_refresh_stored reset tests/cases/mutant_part_023_field$$field.patch \
	        $(PART_MUTANT_PROOF_DIR)/part_023_field$$field || exit 1; \
	done
	! $(PROVE_MUTANT) part_refresh_stored reset tests/cases/mutant_part_023_read.patch \
	    $(PART_MUTANT_PROOF_DIR)/part_023_read
	grep -q '"verdict": *"NOT-EQUIVALENT"' $(PART_MUTANT_PROOF_DIR)/part_023_read/proof/report.json
	@echo "proof-mutant-part-23: PASS (four fields equivalent, the control refuted)"

.PHONY: proof-mutant-8 proof-mutant-part-16 proof-mutant-part-23
