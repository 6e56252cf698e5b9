# final revision pta_pi: the frozen rtl with the patch of eco/pi applied to a copy
PI_DIR := build/pi
PI_RTL_DIR := $(PI_DIR)/rtl
PI_FLOW_DIR := $(PI_DIR)/flow
PI_PATCH := eco/pi/rtl.patch
PI_NEW_RTL := $(sort $(wildcard eco/pi/rtl/*.sv))
BASE_RTL := $(sort $(wildcard rtl/*.sv))
PI_RTL := $(PI_RTL_DIR)/pta_pkg.sv $(filter-out %/pta_pkg.sv,$(sort $(BASE_RTL:rtl/%=$(PI_RTL_DIR)/%) $(PI_NEW_RTL:eco/pi/rtl/%=$(PI_RTL_DIR)/%)))

.PHONY: pi-rtl pi-lint pi-synth pi-bench pi-bench-workload

pi-rtl: $(PI_DIR)/rtl.applied

# The copy is rebuilt when the checksums of its inputs change, so a build from another patch is
# never taken for the current one. Any hunk that does not apply exactly stops the build.
$(PI_DIR)/rtl.sum: FORCE
	@mkdir -p $(PI_DIR)
	@sha256sum $(BASE_RTL) $(PI_PATCH) $(PI_NEW_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PI_DIR)/rtl.applied: $(PI_DIR)/rtl.sum
	rm -rf $(PI_RTL_DIR) $@
	mkdir -p $(PI_DIR)
	cp -r rtl $(PI_RTL_DIR)
	patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -p1 -d $(PI_DIR) < $(PI_PATCH)
	cp $(PI_NEW_RTL) $(PI_RTL_DIR)/
	touch $@

# lint, with the kit's cell and macro models as libraries
# Verilator must find no error and no warning that the frozen rtl does not give too, so its
# warnings are compared without line numbers. Yosys reads the copy as the flow does, with the
# kit's Liberty views for the cells and macros, and checks it for loops and drivers.
PI_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PI_SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
PI_LINT_MODELS := $(PI_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PI_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach model,$(PI_SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(PI_KIT)/sg13g2_sram/verilog/$(model).v)
PI_LINT = verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module pta $(addprefix -v ,$(PI_LINT_MODELS))
PI_LIBERTY := $(PI_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(PI_SRAM_MACROS),$(PI_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
BASE_RTL_ORDERED := rtl/pta_pkg.sv $(filter-out rtl/pta_pkg.sv,$(BASE_RTL))

pi-lint: pi-rtl
	@mkdir -p $(PI_DIR)/lint
	$(PI_LINT) $(BASE_RTL_ORDERED) > $(PI_DIR)/lint/base.log 2>&1 || true
	$(PI_LINT) $(PI_RTL) > $(PI_DIR)/lint/pi.log 2>&1 || true
	@for name in base pi; do \
	  grep -E "^%(Warning|Error)" $(PI_DIR)/lint/$$name.log | grep -vE "sg13g2_|RM_IHPSG13_" \
	    | sed -E 's|^([^:]+): ([^:]*/)?([^/:]+):[0-9]+:[0-9]+:|\1: \3:|' | sort -u > $(PI_DIR)/lint/$$name.warnings; \
	done
	@if grep -q "^%Error" $(PI_DIR)/lint/pi.warnings; then grep "^%Error" $(PI_DIR)/lint/pi.warnings; echo "pi-lint: Verilator errors"; exit 1; fi
	@if ! grep -q "V e r i l a t i o n   R e p o r t" $(PI_DIR)/lint/pi.log; then tail -5 $(PI_DIR)/lint/pi.log; echo "pi-lint: Verilator did not finish"; exit 1; fi
	@comm -13 $(PI_DIR)/lint/base.warnings $(PI_DIR)/lint/pi.warnings > $(PI_DIR)/lint/new.warnings
	@if [ -s $(PI_DIR)/lint/new.warnings ]; then cat $(PI_DIR)/lint/new.warnings; echo "pi-lint: warnings that the frozen rtl does not give"; exit 1; fi
	@echo "pi-lint: Verilator gives $$(wc -l < $(PI_DIR)/lint/pi.warnings) warnings, all of them also on the frozen rtl"
	yosys -q -l $(PI_DIR)/lint/yosys.log -p "$(foreach lib,$(PI_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top pta $(PI_RTL); \
	  hierarchy -check -top pta; proc; check -assert"
	@echo "pi-lint: Yosys read and checked the patched copy"

# synthesis with the flow's own settings, into a build folder of its own
pi-synth: pi-rtl
	$(MAKE) synth FLOW_DIR=$(PI_FLOW_DIR) FLOW_RTL="$(PI_RTL)" VERILOG_FILES="$(abspath $(PI_RTL))"

# The base testbench on the patched rtl, protection off. Its config run takes the case of
# tests/cases/pi, because the base case writes PI_CONTROL, reads both protection registers and
# expects opcode 0x22 to be unknown, which the final revision answers differently.
pi-bench: pi-rtl
	$(PYTHON) eco/pi/bench_config.py --rtl $(PI_RTL_DIR) --out $(PI_DIR)/signoff --name pta_pi_base --case-root config=tests/cases/pi
	$(SIGNOFF) run $(PI_DIR)/signoff/pta_pi_base.toml -j $(SIGNOFF_CORES) --only design,bench --out $(PI_DIR)/signoff/base

# the same bench on the workload of tests/cases/pi, protection on: a smoke run, not the final revision's bench
pi-bench-workload: pi-rtl
	$(PYTHON) eco/pi/bench_config.py --rtl $(PI_RTL_DIR) --out $(PI_DIR)/signoff --name pta_pi_workload --tests workload --case-root workload=tests/cases/pi
	$(SIGNOFF) run $(PI_DIR)/signoff/pta_pi_workload.toml -j $(SIGNOFF_CORES) --only design,bench --out $(PI_DIR)/signoff/workload
