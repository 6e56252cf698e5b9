SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

.PHONY: help cases model-check bench bench-pi mutants context-spacing ci engines rates

help:
	@echo "make cases       regenerate tests/cases (base) and tests/cases/pi (pta_pi) from the reference model"
	@echo "make model-check run the reference model's self-checks"
	@echo "make model       run the Murphi protocol models (outside CI)"
	@echo "make bench       run the testbench through signoff (design and bench checks)"
	@echo "make bench-pi    the same for pta_pi, on build/pi/rtl with the patched bench"
	@echo "make mutants     the bench with mutants and coverage"
	@echo "make context-spacing  the bench runs with assertions on and the context write spacing assertion bound in,"
	@echo "                 then a power-up run from random register contents"
	@echo "make engines     synthesize ENGINES = 3, 4 and 5 and count their cells"
	@echo "make rates       the rates of the connection sets of tests/cases/rates.txt with the segment buffer full,"
	@echo "                 on bench builds for ENGINES = 3 and 5 and for pta_pi (outside CI)"
	@echo "make synth floorplan place   the implementation flow through placement"
	@echo "make rc-fit      fit of wire capacitance per layer against the extraction of a routed database"
	@echo "make views       LEF, Liberty (slow, fast), netlist, SPEF and SDC of the final database in build/flow/views"
	@echo "make ci          what CI runs"
	@echo "make pi-rtl      build/pi/rtl: the frozen rtl with the pta_pi patch of eco/pi applied"
	@echo "make pi-lint     Verilator and Yosys checks of build/pi/rtl"
	@echo "make pi-synth    synthesis of build/pi/rtl with the flow's settings into build/pi/flow"
	@echo "make pi-bench    the base testbench on build/pi/rtl, protection off"
	@echo "make pi-bench-workload   the base testbench on the pta_pi workload, protection on"

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_cases.py --revision pta_pi --out tests/cases/pi

model-check:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run signoff/pta.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

# pta_pi: the base bench with the patch of eco/pi/tb applied, on the patched rtl in build/pi/rtl
PI_BENCH := build/pi/tb/pta_tb.sv

bench-pi: pi-rtl $(PI_BENCH)
	$(SIGNOFF) run signoff/pta_pi.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/pi-bench

# the patch must apply without fuzz, so a change of the base bench stops here
$(PI_BENCH): tb/pta_tb.sv eco/pi/tb/pta_tb.patch eco/pi/tb/pta_pi_bench.svh
	rm -rf build/pi/tb build/pi/tb.new
	mkdir -p build/pi/tb.new
	cp tb/pta_tb.sv eco/pi/tb/pta_pi_bench.svh build/pi/tb.new/
	patch -F0 --no-backup-if-mismatch build/pi/tb.new/pta_tb.sv eco/pi/tb/pta_tb.patch
	mv build/pi/tb.new build/pi/tb

mutants:
	$(SIGNOFF) run signoff/pta.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# The spacing assertion is bound into the context arbiter, so it stays out of the signoff bench, which
# must also run on netlists and may not reach inside the design.
SPACING_DIR := build/context_spacing
SPACING_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SPACING_MODELS := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(SPACING_SRAMS)/$(macro).v) \
  $(SPACING_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SPACING_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SPACING_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/pta.json'))['files']))")
SPACING_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(run[len('+test='):] for run in json.load(open('designs/pta.json'))['bench']['plusargs']))")

# The power-up run starts from random register contents, with a fixed seed so that it repeats.
POWER_UP_ARGS := +verilator+rand+reset+2 +verilator+seed+1

context-spacing:
	@mkdir -p $(SPACING_DIR)/logs
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --top-module pta_tb \
	  -j $(SIGNOFF_CORES) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(SPACING_DIR)/obj -o bench $(SPACING_MODELS) $(SPACING_RTL) tb/pta_tb.sv tb/pta_context_spacing.sv \
	  > $(SPACING_DIR)/logs/build.log 2>&1 || (tail -20 $(SPACING_DIR)/logs/build.log; exit 1)
	@echo $(SPACING_RUNS) | tr ' ' '\n' | xargs -P $(SIGNOFF_CORES) -I RUN sh -c \
	  '$(SPACING_DIR)/obj/bench +test=RUN > $(SPACING_DIR)/logs/RUN.log 2>&1; echo $$? > $(SPACING_DIR)/logs/RUN.status'
	@$(SPACING_DIR)/obj/bench +test=power_up $(POWER_UP_ARGS) > $(SPACING_DIR)/logs/power_up.log 2>&1; \
	  echo $$? > $(SPACING_DIR)/logs/power_up.status
	@status=0; total=0; \
	for run in $(SPACING_RUNS) power_up; do \
	  log=$(SPACING_DIR)/logs/$$run.log; \
	  writes=$$(sed -n 's/^context spacing: \([0-9]*\) .*/\1/p' $$log); \
	  if [ "$$(cat $(SPACING_DIR)/logs/$$run.status)" = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "%Error\|BENCH FAIL" $$log \
	      && [ -n "$$writes" ]; then \
	    echo "$$run: pass, $$writes connection context writes"; total=$$((total + writes)); \
	  else \
	    echo "$$run: FAIL"; grep -h "%Error\|ERROR\|BENCH FAIL" $$log | head -5; status=1; \
	  fi; \
	done; \
	if [ $$total -eq 0 ]; then echo "no run made a connection context write"; status=1; fi; \
	exit $$status

# rates with the segment buffer full
# BENCH_ENGINES sets ENGINES in the bench and in the design. The builds run one after another, so that
# no more than RATES_JOBS compile jobs run at once.
RATES_DIR := build/rates
RATES_JOBS := 4
RATES_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --top-module pta_tb \
  -j $(RATES_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.NOTPARALLEL: rates

rates: $(RATES_DIR)/e3/bench $(RATES_DIR)/e5/bench $(RATES_DIR)/pi/bench
	$(PYTHON) scripts/rates.py tests/cases/rates.txt --out $(RATES_DIR) --jobs $(RATES_JOBS) --bench $^

$(RATES_DIR)/e%/bench: $(wildcard rtl/*.sv) tb/pta_tb.sv designs/pta.json
	@mkdir -p $(RATES_DIR)/e$*
	$(RATES_VERILATOR) -DBENCH_ENGINES=$* --Mdir $(RATES_DIR)/e$*/obj -o bench $(SPACING_MODELS) $(SPACING_RTL) tb/pta_tb.sv \
	  > $(RATES_DIR)/e$*/build.log 2>&1 || (tail -20 $(RATES_DIR)/e$*/build.log; exit 1)
	cp $(RATES_DIR)/e$*/obj/bench $@

$(RATES_DIR)/pi/bench: build/pi/rtl.applied $(PI_BENCH)
	@mkdir -p $(RATES_DIR)/pi
	$(RATES_VERILATOR) -I$(dir $(PI_BENCH)) --Mdir $(RATES_DIR)/pi/obj -o bench $(SPACING_MODELS) $(PI_RTL) $(PI_BENCH) \
	  > $(RATES_DIR)/pi/build.log 2>&1 || (tail -20 $(RATES_DIR)/pi/build.log; exit 1)
	cp $(RATES_DIR)/pi/obj/bench $@

# what CI runs
ci: mutants context-spacing place check-floorplan check-floorplan-fault flow-early

# cell counts by engine count, without buffers and ties
ENGINE_COUNTS := 3 4 5
engines: $(foreach count,$(ENGINE_COUNTS),build/engines/$(count)/synth_stat.txt)
	$(PYTHON) scripts/count_cells.py $^

build/engines/%/synth_stat.txt: $(FLOW_RTL) flow/config.mk
	rm -rf build/engines/$*
	mkdir -p build/engines
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath build/engines/$*) \
	  NUM_CORES=$(NUM_CORES) VERILOG_TOP_PARAMS="ENGINES $*" synth > build/engines/$*.log 2>&1 || (tail -20 build/engines/$*.log; exit 1)
	cp build/engines/$*/reports/ihp-sg13g2/pta/base/synth_stat.txt $@

include model/murphi/model.mk
include flow/flow.mk
include flow/checks.mk
include eco/pi/pi.mk
