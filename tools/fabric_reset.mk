# ============================================================================
# fabric_reset.mk : core reset sweep of the fabric slave
# ============================================================================

FABRIC_RESET_DIR      = $(BUILD)/fabric_reset
FABRIC_RESET_SEEDS   ?= 16
FABRIC_RESET_THREADS ?= 2
FABRIC_RESET_WALL    ?= 300
FABRIC_RESET_PATCH   := tests/reset/unmended_fabric.patch
FABRIC_RESET_SYNCS   := rtl/dbu_reset_sync.sv rtl/dbu_sync.sv
YOSYS                ?= yosys

.PHONY: fabric-reset fabric-reset-selftest

# ----------------------------------------------------------------------------
# Netlist with delayed D pins, and the bench on it
# ----------------------------------------------------------------------------

# $(1) folder, $(2) slave RTL. Synthesis maps every register to a plain
# flip-flop, or to a synchronizer stage with an asynchronous clear, and names
# them after the bench's two models. FSM extraction is off, so that each
# register of the RTL stays a flip-flop of its own. The bench's verdict goes
# to the folder's verdict.txt, empty when the run gave none.
define fabric_reset_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(YOSYS) -q -l $(1)/synth.log -p "read_slang $(FABRIC_RESET_SYNCS) $(2); \
	    synth -flatten -nofsm -top dbu_ahb_regs; \
	    dfflegalize -cell \$$_DFF_P_ 01 -cell \$$_DFF_PN0_ 01; opt_clean; \
	    chtype -map \$$_DFF_P_ dbu_fabric_flop -map \$$_DFF_PN0_ dbu_fabric_clear_flop; \
	    write_verilog -noattr $(1)/generic.v" > /dev/null \
	    || { tail -n 20 $(1)/synth.log; echo "fabric-reset: synthesis of $(2) failed"; exit 1; }
	@python3 scripts/flop_delays.py $(1)/generic.v $(1)/delayed.v --seeds $(FABRIC_RESET_SEEDS) \
	    --table $(1)/delays.txt
	@echo "$(POPPY) sim $(2) -> $(1)/sim.log"
	@start=$$(date +%s); \
	timeout $(FABRIC_RESET_WALL) $(POPPY) sim --timescale 1ns/1ps --threads $(FABRIC_RESET_THREADS) \
	    $(1)/delayed.v tb/dbu_fabric_reset_tb.sv --top dbu_fabric_reset_tb +seeds=$(FABRIC_RESET_SEEDS) \
	    > $(1)/sim.log 2>&1 < /dev/null; \
	echo $$? > $(1)/exit.txt; \
	grep -E '^(FAIL |edge |[a-z ]+[0-9]|kind: )' $(1)/sim.log | head -n 30; \
	grep -E '^FABRIC RESET (PASS|FAIL)' $(1)/sim.log | tail -n 1 > $(1)/verdict.txt; \
	echo "exit $$(cat $(1)/exit.txt), $$(( $$(date +%s) - start )) s: $$(cat $(1)/verdict.txt)"
endef

fabric-reset:
	$(call fabric_reset_run,$(FABRIC_RESET_DIR)/working,rtl/dbu_ahb_regs.sv)
	@if [ "$$(cat $(FABRIC_RESET_DIR)/working/exit.txt)" -ne 0 ] \
	    || ! grep -q '^FABRIC RESET PASS' $(FABRIC_RESET_DIR)/working/verdict.txt \
	    || grep -q '^FABRIC RESET FAIL' $(FABRIC_RESET_DIR)/working/sim.log; then \
	    tail -n 20 $(FABRIC_RESET_DIR)/working/sim.log; echo "fabric-reset: FAIL"; exit 1; fi
	@echo "fabric-reset: PASS"

# The slave before the reset mend must fail with a verdict, and must show
# both faults: HREADYOUT held low after a read, and a one-cycle ERROR.
fabric-reset-selftest:
	@rm -rf $(FABRIC_RESET_DIR)/unmended_rtl && mkdir -p $(FABRIC_RESET_DIR)/unmended_rtl/rtl
	@cp rtl/dbu_ahb_regs.sv $(FABRIC_RESET_DIR)/unmended_rtl/rtl/
	@patch -s -p1 --no-backup-if-mismatch -d $(FABRIC_RESET_DIR)/unmended_rtl < $(FABRIC_RESET_PATCH) \
	    || { echo "fabric-reset-selftest: $(FABRIC_RESET_PATCH) does not apply to rtl/dbu_ahb_regs.sv"; exit 1; }
	@! cmp -s rtl/dbu_ahb_regs.sv $(FABRIC_RESET_DIR)/unmended_rtl/rtl/dbu_ahb_regs.sv \
	    || { echo "fabric-reset-selftest: $(FABRIC_RESET_PATCH) changed nothing"; exit 1; }
	$(call fabric_reset_run,$(FABRIC_RESET_DIR)/unmended,$(FABRIC_RESET_DIR)/unmended_rtl/rtl/dbu_ahb_regs.sv)
	@if [ "$$(cat $(FABRIC_RESET_DIR)/unmended/exit.txt)" -eq 0 ] \
	    || ! grep -q '^FABRIC RESET FAIL' $(FABRIC_RESET_DIR)/unmended/verdict.txt \
	    || ! grep -q '^kind: HREADYOUT stuck low' $(FABRIC_RESET_DIR)/unmended/sim.log \
	    || ! grep -q '^kind: one-cycle ERROR' $(FABRIC_RESET_DIR)/unmended/sim.log; then \
	    tail -n 20 $(FABRIC_RESET_DIR)/unmended/sim.log; \
	    echo "fabric-reset-selftest: FAIL, the bench did not fail as expected on the unmended slave"; exit 1; fi
	@echo "fabric-reset-selftest: PASS, the bench failed on the unmended slave"
