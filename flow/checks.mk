CHECK_DIR := build/checks
SCAN_ODB ?= $(FLOW_DIR)/5_3_resized.odb
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_FAULT_CHAIN ?= 7
XCHECK_NETLIST ?= $(FLOW_DIR)/1_synth.v
XCHECK_CASE ?= tests/cases/workload/ingress.memh
XCHECK_FAULT_FLOP ?= ctxarb.sweep_busy
CLOCK_ODB ?= $(FLOW_DIR)/6_cts.odb
ROUTED_DEF ?= $(FLOW_DIR)/route/pta_final.def
PLACED_DEF ?= $(FLOW_DIR)/5_place.def

STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(CHECK_DIR)/sg13g2_cells.v $(STDCELL_MODELS)/sg13g2_udp.v \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(SRAM_MODELS)/$(macro).v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IVERILOG := iverilog -g2012 -DFUNCTIONAL

.PHONY: scan-shift scan-shift-fault xcheck xcheck-fault clock-report clock-report-fault check-floorplan-routed \
  check-floorplan-routed-fault

# compiles a testbench with a netlist and runs it
# arguments: name, testbench, netlist, plusargs
define simulate
	@mkdir -p $(CHECK_DIR)/logs
	@echo "$(1): compiling $(3)"
	@$(IVERILOG) -o $(CHECK_DIR)/$(1).vvp $(2) $(3) $(SIM_MODELS) > $(CHECK_DIR)/logs/$(1).compile.log 2>&1 \
	  || (grep -v "sorry: ifnone" $(CHECK_DIR)/logs/$(1).compile.log | tail -20; exit 1)
	@start=$$(date +%s); \
	vvp -n $(CHECK_DIR)/$(1).vvp $(4) > $(CHECK_DIR)/logs/$(1).log 2>&1; \
	echo "$(1): simulated in $$(( $$(date +%s) - start )) s"
	@grep -v '\$$finish called' $(CHECK_DIR)/logs/$(1).log | tail -22
endef

# the check passes on the simulation's own pass line
# arguments: name, pass line
define expect_pass
	@grep -v '\$$finish called' $(CHECK_DIR)/logs/$(1).log | tail -1 | grep -qx "$(2)"
endef

# A twin must fail, and on the fault that it put in.
# arguments: name, pass line, line that shows the fault
define expect_failure
	@if grep -v '\$$finish called' $(CHECK_DIR)/logs/$(1).log | tail -1 | grep -qx "$(2)"; then \
	  echo "$(1): the check passed a faulty netlist"; exit 1; \
	fi
	@grep -qE "$(3)" $(CHECK_DIR)/logs/$(1).log || (echo "$(1): the check did not show the fault"; exit 1)
	@echo "$(1): the check failed as it must"
endef

$(CHECK_DIR)/sg13g2_cells.v: scripts/sim_cells.py
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/sim_cells.py $@

# scan shift
$(CHECK_DIR)/scan_netlist.v: $(SCAN_ODB) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	NETLIST_ODB=$(SCAN_ODB) NETLIST_OUT=$@ openroad -exit -no_splash -threads 1 scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 \
	  || (tail -20 $(CHECK_DIR)/write_netlist.log; exit 1)

SCAN_LENGTHS = $(shell awk '{count[$$1]++} END {for (chain = 0; chain < 16; chain++) printf "+length%d=%d ", chain, count[chain]}' $(SCAN_CHAINS))

scan-shift: $(CHECK_DIR)/scan_netlist.v $(CHECK_DIR)/sg13g2_cells.v $(SCAN_CHAINS) tb/pta_scan_tb.sv
	$(call simulate,scan_shift,tb/pta_scan_tb.sv,$(CHECK_DIR)/scan_netlist.v,$(SCAN_LENGTHS))
	$(call expect_pass,scan_shift,SCAN PASS)

# One flop in the middle of a chain is fed from the scan input of the flop
# before it, so the chain is one flop short.
$(CHECK_DIR)/scan_fault.v: $(CHECK_DIR)/scan_netlist.v $(SCAN_CHAINS) scripts/netlist_fault.py
	$(PYTHON) scripts/netlist_fault.py $< $@ --skip-scan-flop $(SCAN_CHAINS) $(SCAN_FAULT_CHAIN)

scan-shift-fault: $(CHECK_DIR)/scan_fault.v $(CHECK_DIR)/sg13g2_cells.v $(SCAN_CHAINS) tb/pta_scan_tb.sv
	$(call simulate,scan_shift_fault,tb/pta_scan_tb.sv,$(CHECK_DIR)/scan_fault.v,$(SCAN_LENGTHS))
	$(call expect_failure,scan_shift_fault,SCAN PASS,^chain +$(SCAN_FAULT_CHAIN):.*FAIL$$)

# four-state reset
XCHECK_ARGUMENTS := +case=$(XCHECK_CASE) +beats=308 +second_beats=216

xcheck: $(XCHECK_NETLIST) $(CHECK_DIR)/sg13g2_cells.v tb/pta_xcheck_tb.sv
	$(call simulate,xcheck,tb/pta_xcheck_tb.sv,$(XCHECK_NETLIST),$(XCHECK_ARGUMENTS))
	$(call expect_pass,xcheck,XCHECK PASS)

# The twin leaves the reset out of one register, whose unknown state must
# reach a control output.
$(CHECK_DIR)/xcheck_fault.v: $(XCHECK_NETLIST) scripts/netlist_fault.py
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/netlist_fault.py $< $@ --no-reset '$(XCHECK_FAULT_FLOP)'

xcheck-fault: $(CHECK_DIR)/xcheck_fault.v $(CHECK_DIR)/sg13g2_cells.v tb/pta_xcheck_tb.sv
	$(call simulate,xcheck_fault,tb/pta_xcheck_tb.sv,$(CHECK_DIR)/xcheck_fault.v,$(XCHECK_ARGUMENTS))
	$(call expect_failure,xcheck_fault,XCHECK PASS,^cycle [0-9]+: .* [xz]( |$$))

# clock tree at the port registers and macros
# one session for each corner, since a session with both mixes their arrivals
CLOCK_CORNERS := slow fast

clock-report: $(CLOCK_ODB) scripts/clock_report.tcl
	@mkdir -p $(CHECK_DIR)/logs
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner openroad -exit -no_splash -threads 1 scripts/clock_report.tcl \
	    > $(CHECK_DIR)/logs/clock_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|CLOCK|corner|ports|ing_|host_|bist_|\[ERROR|Error)" $(CHECK_DIR)/logs/clock_$$corner.log; \
	done; \
	exit $$status

# The twin disconnects the clock pin of the ing_tvalid register.
$(CHECK_DIR)/clock_fault.odb: $(CLOCK_ODB) scripts/clock_fault.tcl
	@mkdir -p $(CHECK_DIR)/logs
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_FAULT_ODB=$@ openroad -exit -no_splash -threads 1 scripts/clock_fault.tcl \
	  > $(CHECK_DIR)/logs/clock_fault_write.log 2>&1 || (tail -20 $(CHECK_DIR)/logs/clock_fault_write.log; exit 1)

clock-report-fault: $(CHECK_DIR)/clock_fault.odb scripts/clock_report.tcl
	@if CLOCK_ODB=$< openroad -exit -no_splash -threads 1 scripts/clock_report.tcl > $(CHECK_DIR)/logs/clock_fault.log 2>&1; then \
	  grep -E "^(PASS|FAIL)" $(CHECK_DIR)/logs/clock_fault.log; echo "the clock report passed an unclocked register"; exit 1; \
	fi
	@grep "^FAIL registers clocked" $(CHECK_DIR)/logs/clock_fault.log || (tail -20 $(CHECK_DIR)/logs/clock_fault.log; exit 1)
	@echo "clock-report-fault: the check failed as it must"

# floorplan and scan targets on the routed design
check-floorplan-routed: $(ROUTED_DEF) $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(ROUTED_DEF) --placed $(PLACED_DEF) --netlist $(FLOW_DIR)/4_pdn.def

# The twin turns B0 by 180 degrees in a copy of the routed DEF, and gives the
# reset synchronizer's first stage a second load in another.
check-floorplan-routed-fault: $(ROUTED_DEF) $(PLACED_DEF)
	@mkdir -p $(CHECK_DIR)/logs
	awk '/^COMPONENTS/ {inside = 1} inside && !done && / RM_IHPSG13_2P_512x32_c2_bm_bist / {sub(/\) N ;/, ") S ;"); done = 1} {print}' \
	  $(ROUTED_DEF) > $(CHECK_DIR)/rotated_routed.def
	@if cmp -s $(ROUTED_DEF) $(CHECK_DIR)/rotated_routed.def; then echo "no macro was rotated"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_DIR)/rotated_routed.def --placed $(PLACED_DEF) --netlist $(FLOW_DIR)/4_pdn.def > $(CHECK_DIR)/logs/floorplan_routed_fault.log; then \
	  cat $(CHECK_DIR)/logs/floorplan_routed_fault.log; echo "the check passed a rotated macro"; exit 1; \
	fi
	@grep "^FAIL north row orientation" $(CHECK_DIR)/logs/floorplan_routed_fault.log
	awk '/^NETS/ {inside = 1} inside && !done && /^ *- reset_sync.meta_n / {sub(/ \+ /, " ( reset_sync.unit\\[2\\].stage_n$$_DFF_PN0_ D ) + "); done = 1} {print}' \
	  $(ROUTED_DEF) > $(CHECK_DIR)/synchronizer_routed.def
	@if cmp -s $(ROUTED_DEF) $(CHECK_DIR)/synchronizer_routed.def; then echo "no load was added to the synchronizer"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_DIR)/synchronizer_routed.def --placed $(PLACED_DEF) --netlist $(FLOW_DIR)/4_pdn.def > $(CHECK_DIR)/logs/floorplan_synchronizer_fault.log; then \
	  cat $(CHECK_DIR)/logs/floorplan_synchronizer_fault.log; echo "the check passed a second load on the synchronizer"; exit 1; \
	fi
	@grep "^FAIL chains.*synchronizer first stage" $(CHECK_DIR)/logs/floorplan_synchronizer_fault.log
	@echo "check-floorplan-routed-fault: the check failed as it must"
