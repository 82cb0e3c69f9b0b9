# ==============================================================================
# power_checks.mk : clock gate and SRAM enable checks on the bench
# ==============================================================================

POWER_DIR      = $(BUILD)/power_checks
POWER_CHECKS   = tests/power/dbu_power_checks.sv
POWER_MUTANTS  = tests/power/mutants.tsv
POWER_THREADS ?= 4
POWER_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
VERILATOR     ?= verilator

# ------------------------------------------------------------------------------
# Verilator build and runs
# ------------------------------------------------------------------------------

# Sign-off builds the bench in Verilator, so the checkers must bind there too.
# Lower C++ optimization keeps the build to a few minutes.
POWER_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
                        --output-groups $(POWER_THREADS) --output-split-cfuncs 1000 \
                        -j $(POWER_THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

# $(1) folder, $(2) files
define power_verilate
	@rm -rf $(1) && mkdir -p $(1)
	@echo "verilator $(BENCH_TOP) with the power checks -> $(1)"
	@$(VERILATOR) $(POWER_VERILATOR_FLAGS) -Mdir $(1)/obj -o bench $(2) > $(1)/build.log 2>&1 \
	    || { tail -n 20 $(1)/build.log; echo "power-checks: the Verilator build failed"; exit 1; }
endef

# $(1) folder. A run passes when the bench exits 0 and prints BENCH PASS,
# with no BENCH FAIL, %Error or failed assertion. Every run goes.
define power_verilator_runs
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(1)/runs.txt
	@test -s $(1)/runs.txt || { echo "power-checks: the bench lists no run"; exit 1; }
	@failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/[^a-zA-Z0-9_=,]/_/g'); \
	    $(1)/obj/bench +verilator+seed+1 $$run +period_ns=$(POWER_PERIOD) > $(1)/$$name.log 2>&1 < /dev/null; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1)/$$name.log \
	       && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)/$$name.log; then \
	        echo "$$run: PASS"; \
	    else \
	        echo "$$run: FAIL (exit $$status, $(1)/$$name.log)"; failed=1; \
	    fi; \
	done < $(1)/runs.txt; \
	exit $$failed
endef

# ------------------------------------------------------------------------------
# Checks on the RTL
# ------------------------------------------------------------------------------

# All runs of the bench with the checkers bound, in the simulator and in
# Verilator. Both sets run even when the first fails.
.PHONY: power-checks power-checks-sim power-checks-verilator
power-checks:
	@status=0; \
	$(MAKE) --no-print-directory power-checks-sim || status=1; \
	$(MAKE) --no-print-directory power-checks-verilator || status=1; \
	if [ $$status -ne 0 ]; then echo "power-checks: FAIL"; exit 1; fi; \
	echo "power-checks: PASS, every run in both simulators with no power check failed"

power-checks-sim:
	@echo "simulator: $(BENCH_TOP) with the power checks -> $(POWER_DIR)/sim"
	@$(MAKE) --no-print-directory sim SIM_DIR=$(POWER_DIR)/sim THREADS=$(POWER_THREADS) \
	    SIM_FILES="$(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES) $(POWER_CHECKS)"

power-checks-verilator:
	$(call power_verilate,$(POWER_DIR)/verilator,$(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES) $(POWER_CHECKS))
	$(call power_verilator_runs,$(POWER_DIR)/verilator)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each mutant of the table is applied to a copy of the RTL, and every run
# goes in the simulator. The mutant passes the self-test when a run fails
# and the check that the table names is among those that failed. The table
# lists every check that failed and the runs that the bench itself failed.
# A log keeps its first and last lines only, because a mutant can fail a
# check in every cycle. Last, Verilator must fail the first mutant's check.
POWER_TEST          = $(POWER_DIR)/selftest
POWER_MUTANT_NAMES := $(shell awk -F'\t' '!/^#/ && NF == 5 {print $$1}' $(POWER_MUTANTS) 2>/dev/null)

# $(1) mutant
define power_mutant
	@copies=$$(python3 tests/power/mutate.py $(POWER_MUTANTS) $(1) $(POWER_TEST)/$(1)/rtl $(TOP_RTL)) || exit 1; \
	rm -f $(POWER_TEST)/$(1)/*.log; \
	$(MAKE) --no-print-directory sim SIM_DIR=$(POWER_TEST)/$(1) THREADS=$(POWER_THREADS) \
	    SIM_FILES="$(SIM_MODELS) $$copies $(BENCH_FILES) $(POWER_CHECKS)" > $(POWER_TEST)/$(1)/runs.out 2>&1; \
	expected=$$(awk -F'\t' '$$1 == "$(1)" {print $$5}' $(POWER_MUTANTS)); \
	failed=$$(grep -c ': FAIL' $(POWER_TEST)/$(1)/runs.out); \
	bench=$$(grep -l 'BENCH FAIL' $(POWER_TEST)/$(1)/*.log | wc -l); \
	checks=$$(for log in $(POWER_TEST)/$(1)/*.log; do grep -o 'power check [a-z_]*' $$log | sort -u; done \
	    | sed 's/power check //' | sort | uniq -c | awk '{printf "%s%s (%s)", sep, $$2, $$1; sep = ", "}'); \
	for log in $(POWER_TEST)/$(1)/*.log; do \
	    { head -n 40 $$log; echo "..."; tail -n 5 $$log; } > $$log.short && mv $$log.short $$log; \
	done; \
	if [ $$failed -gt 0 ] && echo "$$checks" | grep -qw "$$expected"; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-24s %-21s %-6s %2s/12 %2s/12  %s\n' "$(1)" "$$expected" "$$verdict" "$$failed" "$$bench" "$$checks" \
	    | tee -a $(POWER_TEST)/table.new

endef

.PHONY: power-checks-selftest
power-checks-selftest:
	@test -n "$(POWER_MUTANT_NAMES)" || { echo "power-checks-selftest: no mutant in $(POWER_MUTANTS)"; exit 1; }
	@mkdir -p $(POWER_TEST) && rm -f $(POWER_TEST)/table.new
	@printf '%-24s %-21s %-6s %-5s %-6s %s\n' mutant check result runs bench "failed checks (runs)" | tee $(POWER_TEST)/table.new
	$(foreach mutant,$(POWER_MUTANT_NAMES),$(call power_mutant,$(mutant)))
	@mv $(POWER_TEST)/table.new $(POWER_TEST)/table.txt
	@copies=$$(python3 tests/power/mutate.py $(POWER_MUTANTS) $(firstword $(POWER_MUTANT_NAMES)) \
	    $(POWER_TEST)/verilator_rtl $(TOP_RTL)) || exit 1; \
	$(MAKE) --no-print-directory power-verilator-mutant POWER_MUTANT_FILES="$$copies"
	@if grep -q ' FAIL ' $(POWER_TEST)/table.txt; then echo "power-checks-selftest: FAIL"; exit 1; fi
	@echo "power-checks-selftest: every check failed on its mutant"

.PHONY: power-verilator-mutant
power-verilator-mutant:
	$(call power_verilate,$(POWER_TEST)/verilator,$(SIM_MODELS) $(POWER_MUTANT_FILES) $(BENCH_FILES) $(POWER_CHECKS))
	@expected=$$(awk -F'\t' '$$1 == "$(firstword $(POWER_MUTANT_NAMES))" {print $$5}' $(POWER_MUTANTS)); \
	! $(POWER_TEST)/verilator/obj/bench +verilator+seed+1 +test=latency +period_ns=$(POWER_PERIOD) \
	    > $(POWER_TEST)/verilator/latency.log 2>&1 < /dev/null \
	    || { echo "power-checks-selftest: Verilator passed mutant $(firstword $(POWER_MUTANT_NAMES))"; exit 1; }; \
	grep -q "power check $$expected" $(POWER_TEST)/verilator/latency.log \
	    || { echo "power-checks-selftest: Verilator did not fail $$expected"; exit 1; }; \
	echo "Verilator: mutant $(firstword $(POWER_MUTANT_NAMES)) fails $$expected"
