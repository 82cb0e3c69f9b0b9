# ============================================================================
# proofs.mk : equivalence proofs of the top's surviving mutants
# ============================================================================

BUILD      ?= build
PROOF_DIR   = $(BUILD)/proofs
PROOF_JOBS ?= 2
SBY        ?= sby
MUTANT      = python3 tests/proofs/mutant.py
RUN_PROOF   = SBY=$(SBY) PROOF_JOBS=$(PROOF_JOBS) tests/proofs/run_proof.sh $(PROOF_DIR)

# ----------------------------------------------------------------------------
# Mutants, made from the RTL at each run
# ----------------------------------------------------------------------------

# Survivor 2: entry_valid_q[7] stuck at 1 in the waiting term
ARM_FIND    = entry_valid_q[e] & entry_routed_q[e]
ARM_MUTANT  = (entry_valid_q[e] | (e == 7)) & entry_routed_q[e]

# Survivor 20: the device bound 'src <= 3'd5' stuck at 1. The function is
# read once for each kind, so the mutant of each read is proved.
KIND_FIND   = (src <= 3'd5)
KINDS       = 0 1 2 3

# Self-test mutants, each of which changes the bank or the arm path
ARM_BAD     = entry_valid_q[e] & (entry_routed_q[e] | (e == 7))
KIND_BAD    = (src >= 3'd2)
ARB_FIND    = pick_op   = arm_grant ? arm_op : OP_LOOKUP;
ARB_BAD     = pick_op   = OP_LOOKUP;

$(PROOF_DIR)/dbu_arm_order_mutant.sv: rtl/dbu_arm_order.sv tests/proofs/mutant.py
	@mkdir -p $(PROOF_DIR)
	$(MUTANT) --source $< --module dbu_arm_order --name dbu_arm_order_mutant \
	    --find '$(ARM_FIND)' --replace '$(ARM_MUTANT)' --out $@

$(PROOF_DIR)/dbu_bank_mutant_kind%.sv: rtl/dbu_bank.sv rtl/dbu_pkg.sv tests/proofs/mutant.py
	@mkdir -p $(PROOF_DIR)
	$(MUTANT) --source $< --module dbu_bank --name dbu_bank_mutant --function rtl/dbu_pkg.sv:kind_fires \
	    --find "$(KIND_FIND)" --replace "($(KIND_FIND) || kind == 2'd$*)" --out $@

$(PROOF_DIR)/dbu_arm_order_bad.sv: rtl/dbu_arm_order.sv tests/proofs/mutant.py
	@mkdir -p $(PROOF_DIR)
	$(MUTANT) --source $< --module dbu_arm_order --name dbu_arm_order_mutant \
	    --find '$(ARM_FIND)' --replace '$(ARM_BAD)' --out $@

$(PROOF_DIR)/dbu_bank_bad.sv: rtl/dbu_bank.sv rtl/dbu_pkg.sv tests/proofs/mutant.py
	@mkdir -p $(PROOF_DIR)
	$(MUTANT) --source $< --module dbu_bank --name dbu_bank_mutant --function rtl/dbu_pkg.sv:kind_fires \
	    --find "$(KIND_BAD)" --replace "1'b1" --out $@

$(PROOF_DIR)/dbu_bank_arb_bad.sv: rtl/dbu_bank_arb.sv tests/proofs/mutant.py
	@mkdir -p $(PROOF_DIR)
	$(MUTANT) --source $< --module dbu_bank_arb --name dbu_bank_arb \
	    --find '$(ARB_FIND)' --replace '$(ARB_BAD)' --out $@

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Every proof runs, one after another, even after a failure.
PROOF_MUTANTS = $(PROOF_DIR)/dbu_arm_order_mutant.sv $(foreach k,$(KINDS),$(PROOF_DIR)/dbu_bank_mutant_kind$(k).sv)

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs: $(PROOF_MUTANTS)
	@rm -f $(PROOF_DIR)/results.new; status=0; \
	$(RUN_PROOF) arm_order tests/proofs/arm_order.sby - pass \
	    PROOF_MUTANT=$(PROOF_DIR)/dbu_arm_order_mutant.sv >> $(PROOF_DIR)/results.new || status=1; \
	$(RUN_PROOF) spine_sources tests/proofs/spine_sources.sby - pass \
	    PROOF_ARBITER=rtl/dbu_bank_arb.sv >> $(PROOF_DIR)/results.new || status=1; \
	for kind in $(KINDS); do \
	    $(RUN_PROOF) bank_kind$$kind tests/proofs/bank.sby proof pass \
	        PROOF_MUTANT=$(PROOF_DIR)/dbu_bank_mutant_kind$$kind.sv >> $(PROOF_DIR)/results.new || status=1; \
	done; \
	mv $(PROOF_DIR)/results.new $(PROOF_DIR)/results.txt; cat $(PROOF_DIR)/results.txt; \
	if [ $$status -ne 0 ]; then echo "mutant-proofs: FAIL"; exit 1; fi; \
	echo "mutant-proofs: PASS, survivors 2 and 20 of the top's draw are equivalent to the RTL"

# Each proof must end in a counterexample on a mutant that changes its
# block, and the bank's proof also without the spine's guarantee.
mutant-proofs-selftest: $(PROOF_DIR)/dbu_arm_order_bad.sv $(PROOF_DIR)/dbu_bank_bad.sv \
                        $(PROOF_DIR)/dbu_bank_arb_bad.sv $(PROOF_DIR)/dbu_bank_mutant_kind0.sv
	@rm -f $(PROOF_DIR)/selftest.new; status=0; \
	$(RUN_PROOF) arm_order_bad tests/proofs/arm_order.sby - fail \
	    PROOF_MUTANT=$(PROOF_DIR)/dbu_arm_order_bad.sv >> $(PROOF_DIR)/selftest.new || status=1; \
	$(RUN_PROOF) spine_sources_bad tests/proofs/spine_sources.sby - fail \
	    PROOF_ARBITER=$(PROOF_DIR)/dbu_bank_arb_bad.sv >> $(PROOF_DIR)/selftest.new || status=1; \
	$(RUN_PROOF) bank_bad tests/proofs/bank.sby proof fail \
	    PROOF_MUTANT=$(PROOF_DIR)/dbu_bank_bad.sv >> $(PROOF_DIR)/selftest.new || status=1; \
	$(RUN_PROOF) bank_free_sources tests/proofs/bank.sby free_sources fail \
	    PROOF_MUTANT=$(PROOF_DIR)/dbu_bank_mutant_kind0.sv >> $(PROOF_DIR)/selftest.new || status=1; \
	mv $(PROOF_DIR)/selftest.new $(PROOF_DIR)/selftest.txt; cat $(PROOF_DIR)/selftest.txt; \
	if [ $$status -ne 0 ]; then echo "mutant-proofs-selftest: FAIL"; exit 1; fi; \
	echo "mutant-proofs-selftest: every proof failed on its bad input"
