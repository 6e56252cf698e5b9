SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

.PHONY: help cases model-check bench mutants ci engines

help:
	@echo "make cases       regenerate tests/cases (base) and tests/cases/pi (pta_pi) from the reference model"
	@echo "make model-check run the reference model's self-checks"
	@echo "make model       run the Murphi protocol models (outside CI)"
	@echo "make bench       run the testbench through signoff (design and bench checks)"
	@echo "make mutants     the bench with mutants and coverage"
	@echo "make engines     synthesize ENGINES = 3, 4 and 5 and count their cells"
	@echo "make synth floorplan place   the implementation flow through placement"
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

mutants:
	$(SIGNOFF) run signoff/pta.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# what CI runs
ci: mutants place check-floorplan check-floorplan-fault flow-early merge-proof merge-proof-fault merge-netlist merge-netlist-fault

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
