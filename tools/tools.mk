# ============================================================================
# tools.mk : synthesis, simulation and equivalence rules
# ============================================================================

GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
POPPY     ?= poppy
LAYPNR    ?= laypnr

# The layout flow takes the place-and-route executable by its full path.
PLACE_ROUTE_EXE ?= $(shell command -v $(LAYPNR))
THREADS   ?= 8
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7

export FLOW_HOME
export SYNTH_THREADS = $(THREADS)

# A field of a design description, as words.
json_words = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); [d := d[k] for k in sys.argv[2:]]; print(" ".join(d) if isinstance(d, list) else d)' $(1) $(2))

TOP_RTL     := $(call json_words,design.json,files)
SLICE_RTL   := $(call json_words,designs/dbu_slice.json,files)
BENCH_TOP   := $(call json_words,design.json,bench top)
BENCH_FILES := $(call json_words,design.json,bench files)

# SS corner, every threshold voltage, in the order that synthesis reads them.
SS_LIBS := $(foreach vt,LVT RVT SLVT, \
             $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIB := $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

comma := ,
empty :=
space := $(empty) $(empty)
LIB_LIST := [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SS_LIBS) $(SRAM_LIB),'$(lib)')))]

.PHONY: synth-slice synth-top equiv-slice sim lint FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and the tool's version, and is
# rewritten only when they change. A stage depends on its stamp, so touching
# a file without changing it reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SLICE_SYNTH   := $(BUILD)/dbu_slice/synth
TOP_SYNTH     := $(BUILD)/dbu_top/synth
SLICE_NETLIST := $(SLICE_SYNTH)/dbu_slice.v
TOP_NETLIST   := $(TOP_SYNTH)/dbu_top.v
SLICE_PARAMS  ?=

synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl constraints/dbu_slice.sdc constraints/slice_budgets.tcl,$(shell $(GATESYN) --version) $(SLICE_PARAMS))

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(TOP_RTL) tools/synth.tcl constraints/dbu_top.sdc constraints/slice_budgets.tcl,$(shell $(GATESYN) --version))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha256
	@echo "gatesyn dbu_slice $(SLICE_PARAMS) -> $(SLICE_SYNTH)"
	@$(GATESYN) tools/synth.tcl dbu_slice $(SLICE_SYNTH) $(SLICE_PARAMS) $(SLICE_RTL) > $(SLICE_SYNTH)/synth.log 2>&1 \
	    || { tail -n 30 $(SLICE_SYNTH)/synth.log; exit 1; }
	@cat $(SLICE_SYNTH)/summary.txt

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	@echo "gatesyn dbu_top -> $(TOP_SYNTH)"
	@$(GATESYN) tools/synth.tcl dbu_top $(TOP_SYNTH) $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 \
	    || { tail -n 30 $(TOP_SYNTH)/synth.log; exit 1; }
	@cat $(TOP_SYNTH)/summary.txt

# ----------------------------------------------------------------------------
# Equivalence of the slice
# ----------------------------------------------------------------------------

# The proof has two jobs. The RTL job proves synthesis's netlist against the
# RTL with synthesis's stages as hints. The layout job proves the last
# netlist of the layout flow against synthesis's, register by register, with
# scan_en held at 0 and the scan outputs removed from both. Together they
# prove the layout netlist equal to the RTL.
EQ_NETLIST ?= $(SLICE_NETLIST)
EQ_DIR     := $(BUILD)/eqcheck/dbu_slice

equiv-slice: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: FORCE $(SLICE_NETLIST) $(EQ_NETLIST)
	$(call stamp,$(SLICE_RTL) $(SLICE_NETLIST) $(EQ_NETLIST) tools/eqcheck_slice_rtl.yaml tools/eqcheck_slice_layout.yaml tools/drop_outputs.tcl,$(shell $(EQCHECK) --version))

# A job file from its template, and eqcheck run on it. eqcheck refuses a
# path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/ below. Only exit 0 passes.
define eqcheck_job
	@sed -e "s|@LIBS@|$(LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_slice_$(1).yaml > $(EQ_DIR)/$(1).yaml
	@cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; \
	    status=$$?; grep 'Verdict' $(1).out | tail -n 1; \
	    if [ $$status -ne 0 ]; then echo "equiv-slice: $(1) job exit $$status, not proved equal"; exit 1; fi
endef

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	@echo "eqcheck $(EQ_NETLIST) against the RTL in $(EQ_DIR)"
	@rm -rf $(EQ_DIR)/in $(EQ_DIR)/pass
	@mkdir -p $(EQ_DIR)/in
	@$(GATESYN) ref --top dbu_slice $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIB)) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SLICE_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	@cp $(SLICE_NETLIST) $(EQ_DIR)/in/synth.v
	@cp -r $(SLICE_SYNTH)/stages $(EQ_DIR)/in/stages
	$(call eqcheck_job,rtl)
	@tclsh tools/drop_outputs.tcl $(SLICE_NETLIST) $(EQ_DIR)/in/synth_noscan.v scan_out
	@tclsh tools/drop_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/in/layout.v scan_out
	$(call eqcheck_job,layout)
	@touch $@

# ----------------------------------------------------------------------------
# Equivalence of the top's surviving mutants
# ----------------------------------------------------------------------------

# Each mutant file of flow/proofs.mk is synthesized, and its netlist is proved
# equal to the mutant's RTL and to the original module's RTL from a reset,
# with every input free (tools/eqcheck_mutant.sh). Survivor 2's mutant and
# the kind 2 read of survivor 20 are proved so. The other reads of survivor
# 20 are equal only behind the spine's lookup sources, and stay with the
# proofs of flow/proofs.mk (tools/README.rst, section 5).
MUTANT_EQ_DIR := $(BUILD)/eqcheck/mutants
ARM_EQ_RTL    := rtl/dbu_pkg.sv rtl/dbu_sync.sv rtl/dbu_clock_gate.sv rtl/dbu_hash.sv rtl/dbu_arm_order.sv
BANK_EQ_RTL   := rtl/dbu_pkg.sv rtl/dbu_slot_pkg.sv rtl/dbu_clock_gate.sv rtl/dbu_sram.sv rtl/dbu_ecc_enc.sv \
                 rtl/dbu_ecc_dec.sv rtl/dbu_req_fifo.sv rtl/dbu_bank.sv
EQ_MUTANT      = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) \
                 LIBS="$(SS_LIBS) $(SRAM_LIB)" LIB_LIST="$(LIB_LIST)" \
                 tools/eqcheck_mutant.sh $(MUTANT_EQ_DIR)

.PHONY: mutant-equiv mutant-equiv-selftest

# Every run goes, one after another, even after a failure.
mutant-equiv: $(BUILD)/proofs/dbu_arm_order_mutant.sv $(BUILD)/proofs/dbu_bank_mutant_kind2.sv
	@mkdir -p $(MUTANT_EQ_DIR); rm -f $(MUTANT_EQ_DIR)/results.new; status=0; \
	$(EQ_MUTANT) arm_order pass dbu_arm_order '{rst_n: 0}' $(BUILD)/proofs/dbu_arm_order_mutant.sv \
	    -- $(ARM_EQ_RTL) >> $(MUTANT_EQ_DIR)/results.new || status=1; \
	$(EQ_MUTANT) bank_kind2 pass dbu_bank '{reset: 1}' $(BUILD)/proofs/dbu_bank_mutant_kind2.sv \
	    -G SPILL_DEPTH=23 -- $(BANK_EQ_RTL) >> $(MUTANT_EQ_DIR)/results.new || status=1; \
	mv $(MUTANT_EQ_DIR)/results.new $(MUTANT_EQ_DIR)/results.txt; cat $(MUTANT_EQ_DIR)/results.txt; \
	if [ $$status -ne 0 ]; then echo "mutant-equiv: FAIL"; exit 1; fi; \
	echo "mutant-equiv: PASS, survivor 2 and the kind 2 read of survivor 20 are equal to the RTL from reset"

# Each run must end NOT-EQUIVALENT on the bad mutant of its block, which
# flow/proofs.mk makes for its own self-test.
mutant-equiv-selftest: $(BUILD)/proofs/dbu_arm_order_bad.sv $(BUILD)/proofs/dbu_bank_bad.sv
	@mkdir -p $(MUTANT_EQ_DIR); rm -f $(MUTANT_EQ_DIR)/selftest.new; status=0; \
	$(EQ_MUTANT) arm_order_bad fail dbu_arm_order '{rst_n: 0}' $(BUILD)/proofs/dbu_arm_order_bad.sv \
	    -- $(ARM_EQ_RTL) >> $(MUTANT_EQ_DIR)/selftest.new || status=1; \
	$(EQ_MUTANT) bank_bad fail dbu_bank '{reset: 1}' $(BUILD)/proofs/dbu_bank_bad.sv \
	    -G SPILL_DEPTH=23 -- $(BANK_EQ_RTL) >> $(MUTANT_EQ_DIR)/selftest.new || status=1; \
	mv $(MUTANT_EQ_DIR)/selftest.new $(MUTANT_EQ_DIR)/selftest.txt; cat $(MUTANT_EQ_DIR)/selftest.txt; \
	if [ $$status -ne 0 ]; then echo "mutant-equiv-selftest: FAIL"; exit 1; fi; \
	echo "mutant-equiv-selftest: every run failed on its bad mutant"

# ----------------------------------------------------------------------------
# Simulation and lint
# ----------------------------------------------------------------------------

SIM_DIR       ?= $(BUILD)/sim
SIM_MODELS    ?= $(wildcard sim/*.sv)
SIM_TIMESCALE ?= 1ns/1ps
SIM_FILES     ?= $(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES)

# Every run of the bench, each in a log of its own. A run passes when the
# simulator exits 0 and its last line is BENCH PASS, with no BENCH FAIL.
# Files without a timescale get sign-off's 1ns/1ps, because the bench's
# clock delays are fractions of a nanosecond. SIM_FILES may add checkers
# bound into the RTL, or name a copy of it.
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@test -s $(SIM_DIR)/runs.txt || { echo "sim: the bench lists no run"; exit 1; }
	@failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/[^a-zA-Z0-9_=,]/_/g'); \
	    $(POPPY) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --timescale $(SIM_TIMESCALE) --threads $(THREADS) $$run > $(SIM_DIR)/$$name.log 2>&1 < /dev/null; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ] \
	       && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; then \
	        echo "$$run: PASS"; \
	    else \
	        echo "$$run: FAIL (exit $$status, $(SIM_DIR)/$$name.log)"; failed=1; \
	    fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

lint:
	$(GATESYN) lint --top dbu_top --rules chip $(addprefix --ours ,$(SIM_MODELS)) $(TOP_RTL)

# ----------------------------------------------------------------------------
# Four-state netlist check of the control outputs after reset
# ----------------------------------------------------------------------------

XCHECK_DIR          := $(BUILD)/xcheck
XCHECK_TOP_NETLIST  ?= $(TOP_NETLIST)
XCHECK_SLICE_NETLIST ?= $(SLICE_NETLIST)
KIT_CELL_MODELS     := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

# The kit ships RVT models only; the LVT and SLVT cells behave alike, so
# their models are renamed copies made at run time.
$(XCHECK_DIR)/cells_L.v $(XCHECK_DIR)/cells_SL.v: $(KIT_CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_CELL_MODELS) > $(XCHECK_DIR)/cells_L.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_CELL_MODELS) > $(XCHECK_DIR)/cells_SL.v

# $(1) top netlist, $(2) log
define xcheck_run
	$(POPPY) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) \
	    $(KIT_CELL_MODELS) $(XCHECK_DIR)/cells_L.v $(XCHECK_DIR)/cells_SL.v \
	    sim/fakeram_256x128.sv $(XCHECK_SLICE_NETLIST) $(1) tests/xcheck/dbu_xcheck_tb.sv \
	    --top dbu_xcheck_tb > $(2) 2>&1 < /dev/null
endef

.PHONY: xcheck xcheck-selftest
xcheck: $(XCHECK_DIR)/cells_L.v $(XCHECK_DIR)/cells_SL.v
	@test -f $(XCHECK_TOP_NETLIST) && test -f $(XCHECK_SLICE_NETLIST) || { echo "xcheck: netlist missing"; exit 1; }
	$(call xcheck_run,$(XCHECK_TOP_NETLIST),$(XCHECK_DIR)/xcheck.log) || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# The check must fail when the gate that drives snp_ready reads an
# undriven net.
xcheck-selftest: $(XCHECK_DIR)/cells_L.v $(XCHECK_DIR)/cells_SL.v
	awk '/\.Y\(snp_ready\)/ { cut = 1 } cut && /\.B\(/ { sub(/\.B\([^)]*\)/, ".B(undriven_net)"); cut = 0 } { print }' \
	    $(XCHECK_TOP_NETLIST) > $(XCHECK_DIR)/broken_top.v
	grep -q 'undriven_net' $(XCHECK_DIR)/broken_top.v
	! $(call xcheck_run,$(XCHECK_DIR)/broken_top.v,$(XCHECK_DIR)/broken.log)
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/broken.log
	@echo "xcheck-selftest: the check failed on the broken netlist"

# ----------------------------------------------------------------------------
# Equivalence of the top's synthesis
# ----------------------------------------------------------------------------

# The top's synthesis netlist is proved against the RTL as the slice's RTL
# job does, with synthesis's stages as hints and the four slices compared
# at their pins as black boxes.
TOP_RTL_EQ_DIR  ?= $(BUILD)/eqcheck/dbu_top_rtl
TOP_RTL_EQ_WALL ?= 600

# $(1) job folder, $(2) netlist, $(3) RTL files, $(4) expected exit. The
# folder is written afresh. The time of the run goes into its answer line.
define top_rtl_equiv_job
	@rm -rf $(1) && mkdir -p $(1)/in
	@test -s $(2) && test -d $(TOP_SYNTH)/stages || { echo "equiv-top-rtl: missing netlist $(2) or $(TOP_SYNTH)/stages"; exit 1; }
	@$(GATESYN) ref --top dbu_top --blackbox dbu_slice $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIB)) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
	    || { tail -n 20 $(1)/ref.log; exit 1; }
	@grep -q '^module dbu_slice' $(1)/in/ref.v.boxes || { echo "equiv-top-rtl: no dbu_slice box"; exit 1; }
	@cp $(2) $(1)/in/synth.v
	@cp -r $(TOP_SYNTH)/stages $(1)/in/stages
	@sed -e "s|@LIBS@|$(LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(TOP_RTL_EQ_WALL)|" \
	    tools/eqcheck_top_rtl.yaml > $(1)/rtl.yaml
	@cd $$(realpath $(1)) && start=$$(date +%s) && $(EQCHECK) --config rtl.yaml > rtl.out 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    echo "$$(grep 'Verdict' rtl.out | tail -n 1) (exit $$status, $$seconds s)" | tee answer.txt; \
	    if [ $$status -ne $(4) ]; then echo "equiv-top-rtl: $(2) ended with exit $$status, not $(4)"; exit 1; fi
endef

.PHONY: equiv-top-rtl equiv-top-rtl-selftest
equiv-top-rtl: $(TOP_NETLIST)
	@echo "eqcheck $(TOP_NETLIST) against the RTL in $(TOP_RTL_EQ_DIR)"
	$(call top_rtl_equiv_job,$(TOP_RTL_EQ_DIR),$(TOP_NETLIST),$(TOP_RTL),0)
	@echo "equiv-top-rtl: PASS, the top's synthesis netlist is equal to the RTL"

# Two bad inputs must each end NOT-EQUIVALENT with exit 1: the netlist
# with one NAND2 that drives a register's D pin made an AND2, and the RTL
# with revision A's ID value. No answer fails.
TOP_RTL_EQ_TEST = $(TOP_RTL_EQ_DIR)_selftest

equiv-top-rtl-selftest: $(TOP_NETLIST)
	@rm -rf $(TOP_RTL_EQ_TEST) && mkdir -p $(TOP_RTL_EQ_TEST)/rtl
	python3 scripts/swap_gate.py $(TOP_NETLIST) $(TOP_RTL_EQ_TEST)/swapped.v
	$(call top_rtl_equiv_job,$(TOP_RTL_EQ_TEST)/gate,$(TOP_RTL_EQ_TEST)/swapped.v,$(TOP_RTL),1)
	@grep -q 'NOT-EQUIVALENT' $(TOP_RTL_EQ_TEST)/gate/rtl.out
	@cp $(TOP_RTL) $(TOP_RTL_EQ_TEST)/rtl/
	sed -i "s/ID_VALUE = 32'h4442_5502;/ID_VALUE = 32'h4442_5501;/" $(TOP_RTL_EQ_TEST)/rtl/dbu_ahb_regs.sv
	grep -q "ID_VALUE = 32'h4442_5501;" $(TOP_RTL_EQ_TEST)/rtl/dbu_ahb_regs.sv
	$(call top_rtl_equiv_job,$(TOP_RTL_EQ_TEST)/id,$(TOP_NETLIST),$(addprefix $(TOP_RTL_EQ_TEST)/rtl/,$(notdir $(TOP_RTL))),1)
	@grep -q 'NOT-EQUIVALENT' $(TOP_RTL_EQ_TEST)/id/rtl.out
	@echo "equiv-top-rtl-selftest: the job failed on the swapped gate and on revision A's ID"

# ----------------------------------------------------------------------------
# Equivalence of the routed top
# ----------------------------------------------------------------------------

# The routed top's netlist is proved against the top's synthesis netlist
# register by register, as the slice's layout job does: scan_en held at 0,
# scan_out made a wire on both sides, and the four slices compared at their
# pins as black boxes, whose ports gatesyn ref writes from the RTL.
TOP_EQ_LAYOUT    ?= $(TOP_FINAL)/dbu_top.v
TOP_EQ_REFERENCE ?= $(TOP_NETLIST)
TOP_EQ_RTL       ?= $(TOP_RTL)
TOP_EQ_DIR       ?= $(BUILD)/eqcheck/dbu_top
TOP_EQ_WALL      ?= 1800

# $(1) job folder, $(2) layout netlist, $(3) expected exit, or fail for any
# exit but 0. The folder is written afresh. The time of the run goes into
# its answer line. With cloned clock gates eqcheck ends a job on a bad
# netlist with exit 2 and names the differing point in its diagnosis, so
# the self-test takes any failing exit with that diagnosis.
define top_equiv_job
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/boxes
	@test -s $(2) && test -s $(TOP_EQ_REFERENCE) || { echo "top-equiv: missing netlist $(2) or $(TOP_EQ_REFERENCE)"; exit 1; }
	@$(GATESYN) ref --top dbu_top --blackbox dbu_slice $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIB)) \
	    -o $(1)/boxes/rtl.v $(TOP_EQ_RTL) > $(1)/boxes/ref.log 2>&1 \
	    || { tail -n 20 $(1)/boxes/ref.log; exit 1; }
	@grep -q '^module dbu_slice' $(1)/boxes/rtl.v.boxes || { echo "top-equiv: no dbu_slice box"; exit 1; }
	@cp $(1)/boxes/rtl.v.boxes $(1)/in/slice.boxes
	@tclsh tools/drop_outputs.tcl $(TOP_EQ_REFERENCE) $(1)/in/reference.v scan_out
	@tclsh tools/drop_outputs.tcl $(2) $(1)/in/layout.v scan_out
	@sed -e "s|@LIBS@|$(LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(TOP_EQ_WALL)|" \
	    tools/eqcheck_top_layout.yaml > $(1)/layout.yaml
	@cd $$(realpath $(1)) && start=$$(date +%s) && $(EQCHECK) --config layout.yaml > layout.out 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    echo "$$(grep 'Verdict' layout.out | tail -n 1) (exit $$status, $$seconds s)" | tee answer.txt; \
	    if [ "$(3)" = fail ] && [ $$status -eq 0 ]; then echo "top-equiv: $(2) passed"; exit 1; fi; \
	    if [ "$(3)" != fail ] && [ $$status -ne $(3) ]; then echo "top-equiv: $(2) ended with exit $$status, not $(3)"; exit 1; fi
endef

.PHONY: top-equiv top-equiv-selftest
top-equiv:
	@echo "eqcheck $(TOP_EQ_LAYOUT) against $(TOP_EQ_REFERENCE) in $(TOP_EQ_DIR)"
	$(call top_equiv_job,$(TOP_EQ_DIR),$(TOP_EQ_LAYOUT),0)
	@echo "top-equiv: PASS, the routed netlist is equal to the RTL's synthesis"

# One NAND2 that drives a register's D pin, made an AND2 in a copy of the
# layout netlist, must end NOT-EQUIVALENT with exit 1. No answer fails.
top-equiv-selftest:
	@mkdir -p $(TOP_EQ_DIR)_selftest
	python3 scripts/swap_gate.py $(TOP_EQ_LAYOUT) $(TOP_EQ_DIR)_selftest/swapped.v
	$(call top_equiv_job,$(TOP_EQ_DIR)_selftest/job,$(TOP_EQ_DIR)_selftest/swapped.v,fail)
	@grep -q 'NOT-EQUIVALENT\|points that differ' $(TOP_EQ_DIR)_selftest/job/layout.out
	@echo "top-equiv-selftest: the job failed on the swapped gate"

# ----------------------------------------------------------------------------
# Equivalence with release 1.3
# ----------------------------------------------------------------------------

# The current RTL is proved against release 1.3's RTL from a reset, with
# every input free after it, scan_en and test_mode held at 0, and each
# side built under the port wrapper of tests/equiv (tools/eqcheck_release.sh).
# Both sides take the masked SRAM wrapper, whose macro stays a black box.
# The release's sources are read from git at each run.
RELEASE_COMMIT  ?= 9758d60
RELEASE_EQ_DIR  := $(BUILD)/eqcheck/release
RELEASE_WALL    ?= 1200
RELEASE_THREADS ?= 3
YOSYS           ?= yosys
RELEASE_MASKED  := tests/equiv/dbu_sram_masked.sv
SLICE_EQ_RTL     = $(filter-out rtl/dbu_sram.sv,$(SLICE_RTL)) $(RELEASE_MASKED) tests/equiv/dbu_slice_ports.sv
EQ_RELEASE       = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) YOSYS=$(YOSYS) THREADS=$(RELEASE_THREADS) \
                   WALL=$(RELEASE_WALL) LIBS="$(SS_LIBS) $(SRAM_LIB)" LIB_LIST="$(LIB_LIST)" \
                   tools/eqcheck_release.sh

# $(1) design description, $(2) folder. The release's files of that
# description are written to $(2), and their paths are echoed, with the
# SRAM wrapper left out.
release_sources = mkdir -p $(2) && for file in $$(git show $(RELEASE_COMMIT):$(1) \
	    | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do \
	    [ "$$file" = rtl/dbu_sram.sv ] && continue; \
	    git show $(RELEASE_COMMIT):$$file > $(2)/$$(basename $$file) || exit 1; \
	    echo $(2)/$$(basename $$file); done

.PHONY: equiv-release-slice equiv-release-slice-selftest

equiv-release-slice:
	@golden="$$($(call release_sources,designs/dbu_slice.json,$(RELEASE_EQ_DIR)/rtl-$(RELEASE_COMMIT)))" || exit 1; \
	RESET='{rst_n: 0}' RESET_CYCLES=2 CLOCKS="['clk']" $(EQ_RELEASE) $(RELEASE_EQ_DIR)/slice dbu_slice_ports 0 \
	    -- $$golden $(RELEASE_MASKED) tests/equiv/dbu_slice_ports.sv -- $(SLICE_EQ_RTL)

# The whole unit against release 1.3's, with both clocks and both resets,
# the SRAMs behind the masked wrapper and the top's outputs through
# RELEASE_TOP_WRAPPER, the port wrapper named as its top module (the bare
# top when empty).
RELEASE_TOP_WRAPPER ?= tests/equiv/dbu_top_ports.sv
RELEASE_TOP_MODULE   = $(if $(RELEASE_TOP_WRAPPER),$(basename $(notdir $(RELEASE_TOP_WRAPPER))),dbu_top)
TOP_EQ_RELEASE_RTL   = $(filter-out rtl/dbu_sram.sv,$(TOP_RTL)) $(RELEASE_MASKED) $(RELEASE_TOP_WRAPPER)

.PHONY: equiv-release-top
equiv-release-top:
	@golden="$$($(call release_sources,design.json,$(RELEASE_EQ_DIR)/rtl-top-$(RELEASE_COMMIT)))" || exit 1; \
	JOB=tools/eqcheck_release_top.yaml RESET='{rst_n: 0, hresetn: 0}' RESET_CYCLES=2 CLOCKS="['clk', 'hclk']" \
	    $(EQ_RELEASE) $(RELEASE_EQ_DIR)/top $(RELEASE_TOP_MODULE) 0 \
	    -- $$golden $(RELEASE_MASKED) $(RELEASE_TOP_WRAPPER) -- $(TOP_EQ_RELEASE_RTL)

# The slice self-test's bad bank, in the whole unit: the job must end
# NOT-EQUIVALENT with exit 1.
.PHONY: equiv-release-top-selftest
equiv-release-top-selftest:
	@golden="$$($(call release_sources,design.json,$(RELEASE_EQ_DIR)/rtl-top-$(RELEASE_COMMIT)))" || exit 1; \
	mkdir -p $(RELEASE_BAD_DIR) && cp rtl/dbu_bank.sv $(RELEASE_BAD_DIR)/ && \
	sed -i 's/assign sweeping = !sweep_count\[SET_W\];/assign sweeping = !sweep_count[2];/' $(RELEASE_BAD_DIR)/dbu_bank.sv && \
	grep -q 'sweep_count\[2\]' $(RELEASE_BAD_DIR)/dbu_bank.sv || { echo "equiv-release-top-selftest: mutant not made"; exit 1; }; \
	JOB=tools/eqcheck_release_top.yaml RESET='{rst_n: 0, hresetn: 0}' RESET_CYCLES=2 CLOCKS="['clk', 'hclk']" \
	    $(EQ_RELEASE) $(RELEASE_EQ_DIR)/top_bad $(RELEASE_TOP_MODULE) 1 \
	    -- $$golden $(RELEASE_MASKED) $(RELEASE_TOP_WRAPPER) \
	    -- $(patsubst rtl/dbu_bank.sv,$(RELEASE_BAD_DIR)/dbu_bank.sv,$(TOP_EQ_RELEASE_RTL))

# The bad input shortens the SRAM sweep after reset from 256 sets to 4 in
# a copy of the current bank, so init_done rises and requests are answered
# some 250 cycles early. The job must end NOT-EQUIVALENT with exit 1.
RELEASE_BAD_DIR := $(RELEASE_EQ_DIR)/bad_rtl

equiv-release-slice-selftest:
	@golden="$$($(call release_sources,designs/dbu_slice.json,$(RELEASE_EQ_DIR)/rtl-$(RELEASE_COMMIT)))" || exit 1; \
	mkdir -p $(RELEASE_BAD_DIR) && cp rtl/dbu_bank.sv $(RELEASE_BAD_DIR)/ && \
	sed -i 's/assign sweeping = !sweep_count\[SET_W\];/assign sweeping = !sweep_count[2];/' $(RELEASE_BAD_DIR)/dbu_bank.sv && \
	grep -q 'sweep_count\[2\]' $(RELEASE_BAD_DIR)/dbu_bank.sv || { echo "equiv-release-slice-selftest: mutant not made"; exit 1; }; \
	RESET='{rst_n: 0}' RESET_CYCLES=2 CLOCKS="['clk']" $(EQ_RELEASE) $(RELEASE_EQ_DIR)/slice_bad dbu_slice_ports 1 \
	    -- $$golden $(RELEASE_MASKED) tests/equiv/dbu_slice_ports.sv \
	    -- $(patsubst rtl/dbu_bank.sv,$(RELEASE_BAD_DIR)/dbu_bank.sv,$(SLICE_EQ_RTL))

# ----------------------------------------------------------------------------
# Reset benches of the fabric slave
# ----------------------------------------------------------------------------

include tools/fabric_reset.mk
include tools/power_up.mk
