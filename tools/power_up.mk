# ============================================================================
# power_up.mk : power-up runs of the double-error interrupt
# ============================================================================

POWER_UP_DIR      = $(BUILD)/power_up
POWER_UP_BENCH    = tb/dbu_power_up_tb.sv
POWER_UP_TRIALS  ?= a2 a40 b20 b1
POWER_UP_STATES  ?= 16
POWER_UP_THREADS ?= 2
POWER_UP_PATCH    = tests/reset/unmended_power_up.patch
POWER_UP_TEST     = $(POWER_UP_DIR)/selftest

.PHONY: power-up power-up-selftest

# ----------------------------------------------------------------------------
# Runs and verdict
# ----------------------------------------------------------------------------

# Each trial runs POWER_UP_STATES times from a drawn two-state start of the
# unit, and once in four states as a check on the two-state mode, which is
# a trial of the simulator. Every run has a seed of its own, which draws
# the unit's state and the clock and reset phases. A run passes when the
# simulator exits 0 and its log holds the PASS line and no error.
# $(1) folder, $(2) RTL files.
define power_up_runs
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(SIM_MODELS) $(2) $(POWER_UP_BENCH) > $(1)/files.f
	@seed=0; \
	for trial in $(POWER_UP_TRIALS); do \
	    for kind in $$(seq $(POWER_UP_STATES)) four; do \
	        seed=$$((seed + 1)); \
	        if [ $$kind = four ]; then state=""; name=$$trial-$$seed-four; \
	        else state="--two-state=random:$$seed --two-state-module dbu_top"; name=$$trial-$$seed; fi; \
	        log=$(1)/$$name.log; \
	        $(POPPY) sim -f $(1)/files.f --top dbu_power_up_tb --timescale $(SIM_TIMESCALE) \
	            --threads $(POWER_UP_THREADS) $$state +trial=$${trial:0:1} +edges=$${trial:1} +seed=$$seed \
	            > $$log 2>&1 < /dev/null; \
	        status=$$?; \
	        if [ $$status -eq 0 ] && grep -q '^POWER UP TRIAL PASS' $$log && ! grep -q 'POWER UP ERROR' $$log; then \
	            echo "$$name PASS"; \
	        else \
	            echo "$$name FAIL (exit $$status, $$log)"; \
	        fi; \
	    done; \
	done > $(1)/results.txt
endef

# A subshell, so that a caller can go on after a failure.
define power_up_verdict
( total=$$(grep -c . $(1)/results.txt); failed=$$(grep -c ' FAIL ' $(1)/results.txt); \
  grep ' FAIL ' $(1)/results.txt; \
  if [ "$$total" -gt 0 ] && [ "$$failed" -eq 0 ]; then echo "POWER UP PASS"; \
  else echo "POWER UP FAIL $$failed of $$total"; exit 1; fi )
endef

power-up:
	$(call power_up_runs,$(POWER_UP_DIR)/runs,$(TOP_RTL))
	@$(call power_up_verdict,$(POWER_UP_DIR)/runs)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The bench must fail on the fabric slave before the mend, which the patch
# makes from a copy of the current one. Every failed run must show the
# false IRQ_STATUS, so that a broken build or a missing simulator fails the
# self-test too.
power-up-selftest:
	@rm -rf $(POWER_UP_TEST)/rtl && mkdir -p $(POWER_UP_TEST)/rtl
	cp rtl/dbu_ahb_regs.sv $(POWER_UP_TEST)/rtl/
	patch -d $(POWER_UP_TEST) -p0 --fuzz=0 --no-backup-if-mismatch -s < $(POWER_UP_PATCH)
	! cmp -s rtl/dbu_ahb_regs.sv $(POWER_UP_TEST)/rtl/dbu_ahb_regs.sv
	$(call power_up_runs,$(POWER_UP_TEST)/runs,$(patsubst rtl/dbu_ahb_regs.sv,$(POWER_UP_TEST)/rtl/dbu_ahb_regs.sv,$(TOP_RTL)))
	@grep -qx '$(POWER_UP_TEST)/rtl/dbu_ahb_regs.sv' $(POWER_UP_TEST)/runs/files.f
	@$(call power_up_verdict,$(POWER_UP_TEST)/runs) > $(POWER_UP_TEST)/verdict.txt; \
	    status=$$?; tail -n 1 $(POWER_UP_TEST)/verdict.txt; \
	    test $$status -ne 0 || { echo "power-up-selftest: FAIL, the bench passed before the mend"; exit 1; }
	@failed=$$(grep -c ' FAIL ' $(POWER_UP_TEST)/runs/results.txt); \
	    seen=$$(grep -l 'IRQ_STATUS once the core is ready: register 00c reads 00000001' $(POWER_UP_TEST)/runs/*.log | wc -l); \
	    if [ "$$failed" -gt 0 ] && [ "$$seen" -eq "$$failed" ]; then \
	        echo "power-up-selftest: PASS, the bench failed before the mend, $$seen runs with IRQ_STATUS at 1"; \
	    else \
	        echo "power-up-selftest: FAIL, $$failed failed runs, $$seen of them with IRQ_STATUS at 1"; exit 1; \
	    fi
