# ============================================================================
# power.mk : power breakdown, logic power and register activity
# ============================================================================

# ----------------------------------------------------------------------------
# Power by group from a sign-off run
# ----------------------------------------------------------------------------

# POWER_SIGNOFF holds slice-full and top-full of a whole sign-off run.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_DIR      = $(BUILD)/power

# Logic power is the top's power less the slices' SRAM power. The limits
# are 15% below release 1.3's figures of runs 050 and 051 (47.550 and
# 51.188 mW), the goal of the clock gating release. Release 1.3 itself
# fails them.
LOGIC_POWER_LIMIT_1125 := 40.417
LOGIC_POWER_LIMIT_1200 := 43.509
LOGIC_POWER_LIMIT      ?= $(LOGIC_POWER_LIMIT_$(GRADE))

.PHONY: power-breakdown power-breakdown-selftest logic-power
power-breakdown:
	mkdir -p $(POWER_DIR)
	set -o pipefail; { python3 scripts/power_breakdown.py level $(POWER_SIGNOFF)/slice-full && echo && \
	    python3 scripts/power_breakdown.py level $(POWER_SIGNOFF)/top-full && echo && \
	    python3 scripts/power_breakdown.py logic $(POWER_SIGNOFF)/top-full $(POWER_SIGNOFF)/slice-full; } \
	    | tee $(POWER_DIR)/breakdown.rpt

logic-power:
	python3 scripts/power_breakdown.py logic $(POWER_SIGNOFF)/top-full $(POWER_SIGNOFF)/slice-full \
	    --limit $(LOGIC_POWER_LIMIT)

power-breakdown-selftest:
	SELFTEST_DIR=$(BUILD)/selftest/power_breakdown bash scripts/power_breakdown_selftest.sh \
	    $(POWER_SIGNOFF)/top-full $(POWER_SIGNOFF)/slice-full

# ----------------------------------------------------------------------------
# Register activity of the workload run
# ----------------------------------------------------------------------------

# The RTL bench runs under the simulator with a wrapper that dumps every
# signal of the bench. The window starts after the ports' first common
# ready, at the end of the banks' initialization sweep. The flip-flops'
# power comes from the instance tables of POWER_SIGNOFF.
ACTIVITY_DIR     = $(BUILD_DIR)/activity
ACTIVITY_TRACE   = $(ACTIVITY_DIR)/workload.fst
ACTIVITY_THREADS ?= 4
ACTIVITY_PERIOD  ?= $(if $(filter 1200,$(GRADE)),0.8333,0.8888)
ACTIVITY_READY   := snp_ready dw0_ready dw1_ready dw2_ready dw3_ready arm_ready
VERILATOR        ?= verilator

# The trace is read with the Python package pywellen, installed at a pinned
# version into a virtual environment of the build folder, so that CI and a
# fresh machine read traces with the same reader.
PYWELLEN_VERSION := 0.25.7
ACTIVITY_VENV     = $(BUILD_DIR)/activity-venv
ACTIVITY_PYTHON  ?= $(ACTIVITY_VENV)/bin/python

$(ACTIVITY_VENV)/bin/python:
	rm -rf $(ACTIVITY_VENV)
	python3 -m venv $(ACTIVITY_VENV)
	$(ACTIVITY_VENV)/bin/python -m pip install --quiet --disable-pip-version-check \
	    --no-cache-dir pywellen==$(PYWELLEN_VERSION) > $(ACTIVITY_VENV).log 2>&1 \
	    || { tail -n 20 $(ACTIVITY_VENV).log; rm -f $@; exit 1; }
	$(ACTIVITY_VENV)/bin/python -c 'import pywellen'

$(ACTIVITY_DIR)/files.f: design.json tests/activity/dbu_trace_tb.sv
	mkdir -p $(ACTIVITY_DIR)
	printf '$(CURDIR)/%s\n' $(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES) tests/activity/dbu_trace_tb.sv > $@

$(ACTIVITY_DIR)/obj/bench: $(ACTIVITY_DIR)/files.f $(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES)
	cd $(ACTIVITY_DIR) && $(VERILATOR) --binary --timing --trace-fst --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -j $(ACTIVITY_THREADS) --top-module dbu_trace_tb \
	    --Mdir obj -o bench -f files.f > build.log 2>&1 || { tail -n 20 build.log; exit 1; }

$(ACTIVITY_TRACE): $(ACTIVITY_DIR)/obj/bench
	rm -f $@
	cd $(ACTIVITY_DIR) && ./obj/bench +test=workload +period_ns=$(ACTIVITY_PERIOD) \
	    +trace_file=$(ACTIVITY_TRACE) > run.log 2>&1 < /dev/null \
	    && grep -q '^BENCH PASS' run.log && ! grep -q '^BENCH FAIL' run.log \
	    || { tail -n 20 run.log; rm -f $@; echo "register-activity: the workload run did not pass"; exit 1; }

.PHONY: register-activity register-activity-selftest
register-activity: $(ACTIVITY_TRACE) $(TOP_NETLIST) $(SLICE_NETLIST) $(ACTIVITY_PYTHON)
	set -o pipefail; $(ACTIVITY_PYTHON) scripts/register_activity.py $(ACTIVITY_TRACE) $(TOP_NETLIST) $(SLICE_NETLIST) \
	    $(addprefix --slice-instance ,u_slice0 u_slice1 u_slice2 u_slice3) --other-clock hclk \
	    --ready $(ACTIVITY_READY) --power $(POWER_SIGNOFF)/top-full/power/instances.tsv \
	    --slice-power $(POWER_SIGNOFF)/slice-full/power/instances.tsv | tee $(ACTIVITY_DIR)/groups.rpt

register-activity-selftest: $(ACTIVITY_PYTHON)
	SELFTEST_DIR=$(BUILD)/selftest/register_activity ACTIVITY_PYTHON=$(ACTIVITY_PYTHON) \
	    bash scripts/register_activity_selftest.sh

# ----------------------------------------------------------------------------
# Static IR drop against release 1.3's
# ----------------------------------------------------------------------------

# Each rail of each level may drop no more than in release 1.3's sign-off
# (runs 050 and 051): slice VDD and VSS, then top VDD and VSS, in percent.
IR_BAR_SLICE_1125 := 0.511 0.652
IR_BAR_TOP_1125   := 1.155 1.236
IR_BAR_SLICE_1200 := 0.618 0.614
IR_BAR_TOP_1200   := 1.205 1.179
IR_BAR_DIR         = $(BUILD)/selftest/ir_bar

.PHONY: ir-bar ir-bar-selftest
ir-bar:
	python3 scripts/ir_bar.py $(POWER_SIGNOFF)/slice-full/report.json $(IR_BAR_SLICE_$(GRADE))
	python3 scripts/ir_bar.py $(POWER_SIGNOFF)/top-full/report.json $(IR_BAR_TOP_$(GRADE))

# The check must fail on a report whose VSS drop is raised over the bar,
# on one without the ir check, and on a missing report.
ir-bar-selftest:
	rm -rf $(IR_BAR_DIR) && mkdir -p $(IR_BAR_DIR)
	python3 -c "import json,re,sys; r=json.load(open(sys.argv[1])); \
	  [i.update(text=re.sub(r'^[0-9.]+ %', '9.999 %', i['text'])) for i in r['checks']['ir']['items'] if i['name']=='drop/VSS']; \
	  json.dump(r, open(sys.argv[2], 'w'))" $(POWER_SIGNOFF)/top-full/report.json $(IR_BAR_DIR)/raised.json
	python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r['checks'].pop('ir'); \
	  json.dump(r, open(sys.argv[2], 'w'))" $(POWER_SIGNOFF)/top-full/report.json $(IR_BAR_DIR)/no_ir.json
	! python3 scripts/ir_bar.py $(IR_BAR_DIR)/raised.json $(IR_BAR_TOP_$(GRADE)) > $(IR_BAR_DIR)/raised.log
	grep -q 'FAIL.*VSS 9.999% over' $(IR_BAR_DIR)/raised.log
	! python3 scripts/ir_bar.py $(IR_BAR_DIR)/no_ir.json $(IR_BAR_TOP_$(GRADE)) > $(IR_BAR_DIR)/no_ir.log
	grep -q 'FAIL.*no ir check' $(IR_BAR_DIR)/no_ir.log
	! python3 scripts/ir_bar.py $(IR_BAR_DIR)/missing.json $(IR_BAR_TOP_$(GRADE)) > $(IR_BAR_DIR)/missing.log
	grep -q 'FAIL missing report' $(IR_BAR_DIR)/missing.log
	@echo "ir-bar-selftest: the check failed on a raised drop, a report without the ir check and a missing report"
