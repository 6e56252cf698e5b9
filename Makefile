SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

.PHONY: help cases model-check bench bench-pi mutants ci engines

help:
	@echo "make cases       regenerate tests/cases (base) and tests/cases/pi (pta_pi) from the reference model"
	@echo "make model-check run the reference model's self-checks"
	@echo "make model       run the Murphi protocol models (outside CI)"
	@echo "make bench       run the testbench through signoff (design and bench checks)"
	@echo "make bench-pi    the same for pta_pi, on build/pi/rtl with the patched bench"
	@echo "make mutants     the bench with mutants and coverage"
	@echo "make engines     synthesize ENGINES = 3, 4 and 5 and count their cells"
	@echo "make synth floorplan place   the implementation flow through placement"
	@echo "make ci          what CI runs"

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_cases.py --revision pta_pi --out tests/cases/pi

model-check:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run signoff/pta.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

# pta_pi: the base bench with the patch of eco/pi/tb applied, on the patched rtl in build/pi/rtl
PI_BENCH := build/pi/tb/pta_tb.sv

bench-pi: $(PI_BENCH)
	@test -d build/pi/rtl || { echo "build/pi/rtl is missing: the patched rtl of pta_pi must be built first" >&2; exit 1; }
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
