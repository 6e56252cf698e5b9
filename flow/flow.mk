FLOW_DIR := build/flow
NUM_CORES ?= 4
FLOW_RTL := rtl/pta_pkg.sv $(filter-out rtl/pta_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/libraries.tcl constraints/pta_func.sdc
OPENROAD_STAGE = FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) openroad -exit -no_splash -threads $(NUM_CORES)

# Detailed routing gives the same result only at the same thread count, so it
# has a count of its own.
ROUTE_CORES ?= 12
OPENROAD_ROUTE = FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(ROUTE_CORES) openroad -exit -no_splash -threads $(ROUTE_CORES)

.PHONY: synth floorplan place cts route eco gds views signoff picture layout-picture rc-fit check-floorplan check-floorplan-fault flow-early FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_3_resized.odb
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/route/pta_final.odb
eco: $(FLOW_DIR)/7_3_eco.odb
gds: $(FLOW_DIR)/route/pta_final.gds
views: $(addprefix $(FLOW_DIR)/views/,pta.lef pta.v pta_slow.spef pta_fast.spef pta_func.sdc pta_shift.sdc pta_slow.lib pta_fast.lib)

# content stamps
# A stage depends on the checksums of its inputs, and the checksum file is
# rewritten only when they change, so that a new date alone redoes nothing.
$(FLOW_DIR)/%.sum: FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# runs a stage's script, keeping its log and showing the end of it on failure
define run_stage
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(3) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

# synthesis
$(FLOW_DIR)/synth.sum: $(FLOW_RTL) flow/config.mk constraints/pta_func.sdc
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sum
	rm -rf $(FLOW_DIR)/orfs
	$(call run_stage,1_synth,yosys through ORFS,$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)/orfs) NUM_CORES=$(NUM_CORES) synth)
	cp $(FLOW_DIR)/orfs/results/ihp-sg13g2/pta/base/1_2_yosys.v $@
	cp $(FLOW_DIR)/orfs/reports/ihp-sg13g2/pta/base/synth_stat.txt $(FLOW_DIR)/logs/1_synth_stat.txt

# floorplan, scan replacement, power grid
$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_stage,2_floorplan,outline macros pins,$(OPENROAD_STAGE) flow/floorplan.tcl)

$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/2_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON)
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/scan.sum
	$(call run_stage,3_scan,scan replacement,$(OPENROAD_STAGE) flow/scan_replace.tcl)

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON)
$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/pdn.sum
	$(call run_stage,4_pdn,power grid,$(OPENROAD_STAGE) flow/pdn.tcl)

$(FLOW_DIR)/4_pdn.def: $(FLOW_DIR)/4_pdn.odb

# placement and chains
$(FLOW_DIR)/global.sum: $(FLOW_DIR)/4_pdn.odb flow/global_place.tcl $(FLOW_COMMON)
$(FLOW_DIR)/5_1_global.odb: $(FLOW_DIR)/global.sum
	$(call run_stage,5_1_global,global placement,$(OPENROAD_STAGE) flow/global_place.tcl)

$(FLOW_DIR)/chains.sum: $(FLOW_DIR)/5_1_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
$(FLOW_DIR)/5_2_scan.odb: $(FLOW_DIR)/chains.sum
	$(call run_stage,5_2_scan,scan chains,$(OPENROAD_STAGE) flow/scan_stitch.tcl)

$(FLOW_DIR)/detail.sum: $(FLOW_DIR)/5_2_scan.odb flow/detail_place.tcl $(FLOW_COMMON)
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/detail.sum
	$(call run_stage,5_place,detailed placement,$(OPENROAD_STAGE) flow/detail_place.tcl)

$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/5_place.odb

$(FLOW_DIR)/resize.sum: $(FLOW_DIR)/5_place.odb flow/resize.tcl $(FLOW_COMMON)
$(FLOW_DIR)/5_3_resized.odb: $(FLOW_DIR)/resize.sum
	$(call run_stage,5_3_resized,electrical repair and placed timing,$(OPENROAD_STAGE) flow/resize.tcl)
	@grep -E "^(setup|hold|worst slack|tns|Design area)" $(FLOW_DIR)/logs/5_3_resized.log

# clock tree
$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/5_3_resized.odb flow/cts.tcl $(FLOW_COMMON)
$(FLOW_DIR)/6_1_cts.odb: $(FLOW_DIR)/cts.sum
	$(call run_stage,6_1_cts,clock tree,$(OPENROAD_STAGE) flow/cts.tcl)
	@grep -E "early branch|^(register clock|worst slack|tns)" $(FLOW_DIR)/logs/6_1_cts.log

$(FLOW_DIR)/cts_repair.sum: $(FLOW_DIR)/6_1_cts.odb flow/cts_repair.tcl $(FLOW_COMMON)
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/cts_repair.sum
	$(call run_stage,6_2_cts_repair,timing repair after the tree,$(OPENROAD_STAGE) flow/cts_repair.tcl)
	@grep -E "clock arrival|^(setup|hold|worst slack|tns|Design area)" $(FLOW_DIR)/logs/6_2_cts_repair.log

# routing
# GROUTE_ITERATIONS, when set, ends global routing after that many congestion
# iterations and keeps the overflow, for a first look at a design that does
# not route yet. Like DROUTE_ITERATIONS below, it is kept in a file of its
# own, so that a change reruns the stage.
GROUTE_ITERATIONS ?=
$(FLOW_DIR)/groute.settings: FORCE
	@mkdir -p $(FLOW_DIR)
	@echo "GROUTE_ITERATIONS=$(GROUTE_ITERATIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/groute.sum: $(FLOW_DIR)/6_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/groute.settings
$(FLOW_DIR)/7_1_groute.odb: $(FLOW_DIR)/groute.sum
	$(call run_stage,7_1_groute,global route,GROUTE_ITERATIONS=$(GROUTE_ITERATIONS) QT_QPA_PLATFORM=offscreen $(OPENROAD_STAGE) -gui flow/global_route.tcl)
	@sed -n '/Final congestion report/,/^Total /p' $(FLOW_DIR)/logs/7_1_groute.log

# DROUTE_ITERATIONS, when set, is the router's last pass (-droute_end_iter, 0
# being its first pass and 1 its first optimization pass), for a first look at
# a design that does not route clean yet. The setting is kept in
# a file of its own, so that a change reruns the stage.
DROUTE_ITERATIONS ?=
$(FLOW_DIR)/droute.settings: FORCE
	@mkdir -p $(FLOW_DIR)
	@echo "DROUTE_ITERATIONS=$(DROUTE_ITERATIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/droute.sum: $(FLOW_DIR)/7_1_groute.odb flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/droute.settings
$(FLOW_DIR)/7_2_droute.odb: $(FLOW_DIR)/droute.sum
	$(call run_stage,7_2_droute,fill and detailed route,DROUTE_ITERATIONS=$(DROUTE_ITERATIONS) $(OPENROAD_ROUTE) flow/detail_route.tcl)

# parasitics of the routed database, in a session of their own (flow/extract.tcl)
$(FLOW_DIR)/extract.sum: $(FLOW_DIR)/7_2_droute.odb flow/extract.tcl flow/parasitics.tcl $(FLOW_COMMON)
$(FLOW_DIR)/eco/routed_slow.spef: $(FLOW_DIR)/extract.sum
	$(call run_stage,7_3_extract,parasitics of the routed database,EXTRACT_ODB=$(FLOW_DIR)/7_2_droute.odb EXTRACT_SPEF=$(FLOW_DIR)/eco/routed $(OPENROAD_STAGE) flow/extract.tcl)

# timing repair on the routed database
# Buffers that a round adds have no extracted parasitics until it ends, and
# run 38's first round left a fanout buffer at 1.0 ns of slew on a routed
# 0.32 pF. A second round repairs on the parasitics of the first.
ECO_STAGE = ECO_ROUND=$(1) ECO_ODB=$(2) ECO_SPEF=$(3) ECO_OUT=$(4) $(OPENROAD_ROUTE) flow/eco.tcl

$(FLOW_DIR)/eco1.sum: $(FLOW_DIR)/7_2_droute.odb $(FLOW_DIR)/eco/routed_slow.spef flow/eco.tcl flow/parasitics.tcl $(FLOW_COMMON)
$(FLOW_DIR)/7_3_eco1.odb: $(FLOW_DIR)/eco1.sum
	$(call run_stage,7_3_eco1,timing repair on the routed database,$(call ECO_STAGE,1,$(FLOW_DIR)/7_2_droute.odb,$(FLOW_DIR)/eco/routed,$@))
	@grep -E "^(eco|round|worst slack|tns|Design area)" $(FLOW_DIR)/logs/7_3_eco1.log

$(FLOW_DIR)/eco/round1_slow.spef: $(FLOW_DIR)/7_3_eco1.odb

$(FLOW_DIR)/eco2.sum: $(FLOW_DIR)/7_3_eco1.odb $(FLOW_DIR)/eco/round1_slow.spef flow/eco.tcl flow/parasitics.tcl $(FLOW_COMMON)
$(FLOW_DIR)/7_3_eco.odb: $(FLOW_DIR)/eco2.sum
	$(call run_stage,7_3_eco2,second round of the repair,$(call ECO_STAGE,2,$(FLOW_DIR)/7_3_eco1.odb,$(FLOW_DIR)/eco/round1,$@))
	@grep -E "^(eco|round|worst slack|tns|Design area)" $(FLOW_DIR)/logs/7_3_eco2.log

$(FLOW_DIR)/finish.sum: $(FLOW_DIR)/7_3_eco.odb flow/finish.tcl $(FLOW_COMMON)
$(FLOW_DIR)/route/pta_final.odb: $(FLOW_DIR)/finish.sum
	$(call run_stage,7_3_finish,final checks,$(OPENROAD_STAGE) flow/finish.tcl)

$(FLOW_DIR)/route/pta_final.def: $(FLOW_DIR)/route/pta_final.odb

# stream out
$(FLOW_DIR)/gds.sum: $(FLOW_DIR)/route/pta_final.def flow/gds.py
$(FLOW_DIR)/route/pta_final.gds: $(FLOW_DIR)/gds.sum
	$(call run_stage,8_gds,stream out,$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/route/pta_final.def $@)
	@grep -E "cuts of the signal routing|wrote" $(FLOW_DIR)/logs/8_gds.log

# hand-off views of the final database
$(FLOW_DIR)/lef.sum: $(FLOW_DIR)/route/pta_final.odb flow/abstract.tcl
$(FLOW_DIR)/views/pta.lef: $(FLOW_DIR)/lef.sum
	$(call run_stage,9_1_lef,abstract,$(OPENROAD_STAGE) flow/abstract.tcl)

$(FLOW_DIR)/netlist.sum: $(FLOW_DIR)/route/pta_final.odb flow/netlist.tcl
$(FLOW_DIR)/views/pta.v: $(FLOW_DIR)/netlist.sum
	$(call run_stage,9_2_netlist,netlist without physical cells,$(OPENROAD_STAGE) flow/netlist.tcl)
	@grep -E "^(cells written|physical cells)" $(FLOW_DIR)/logs/9_2_netlist.log

$(FLOW_DIR)/spef.sum: $(FLOW_DIR)/route/pta_final.odb flow/extract.tcl flow/parasitics.tcl $(FLOW_COMMON)
# The extractor only reports a database without wires (RCX-0107) and then
# writes no SPEF, so the files are removed first and looked for after.
$(FLOW_DIR)/views/pta_slow.spef: $(FLOW_DIR)/spef.sum
	rm -f $(FLOW_DIR)/views/pta_slow.spef $(FLOW_DIR)/views/pta_fast.spef
	$(call run_stage,9_3_spef,parasitics of the final database,EXTRACT_ODB=$(FLOW_DIR)/route/pta_final.odb EXTRACT_SPEF=$(FLOW_DIR)/views/pta $(OPENROAD_STAGE) flow/extract.tcl)
	@for corner in slow fast; do \
	  test -s $(FLOW_DIR)/views/pta_$$corner.spef || { grep -E "RCX-0107|RCX-0134" $(FLOW_DIR)/logs/9_3_spef.log; echo "9_3_spef: no SPEF at the $$corner corner"; exit 1; }; \
	done

$(FLOW_DIR)/views/pta_fast.spef: $(FLOW_DIR)/views/pta_slow.spef

# Each mode's constraints are written out as OpenSTA reads them on the final
# database with its parasitics.
$(FLOW_DIR)/sdc_func.sum: $(FLOW_DIR)/route/pta_final.odb $(FLOW_DIR)/views/pta_slow.spef $(FLOW_DIR)/views/pta_fast.spef flow/mode_sdc.tcl flow/parasitics.tcl $(FLOW_COMMON)
$(FLOW_DIR)/sdc_shift.sum: $(FLOW_DIR)/route/pta_final.odb $(FLOW_DIR)/views/pta_slow.spef $(FLOW_DIR)/views/pta_fast.spef flow/mode_sdc.tcl flow/parasitics.tcl $(FLOW_COMMON) constraints/pta_shift.sdc
$(FLOW_DIR)/views/pta_%.sdc: $(FLOW_DIR)/sdc_%.sum
	$(call run_stage,9_4_sdc_$*,constraints of $*,SDC_MODE=$* $(OPENROAD_STAGE) flow/mode_sdc.tcl)

# timing models
# The model counts the clock port's driving cell into every arc, so it reads a
# copy of the functional constraints in which clk has none.
$(FLOW_DIR)/timing_model/pta_func.sdc: constraints/pta_func.sdc
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@.new
	@if [ $$(grep -c '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@.new) -ne 1 ] || grep -q '^set_driving_cell .*\[all_inputs\]' $@.new; then \
	  echo "$<: expected one set_driving_cell on [all_inputs]"; rm $@.new; exit 1; \
	fi
	mv $@.new $@

$(FLOW_DIR)/lib_slow.sum: $(FLOW_DIR)/route/pta_final.odb $(FLOW_DIR)/views/pta_slow.spef $(FLOW_DIR)/timing_model/pta_func.sdc flow/timing_model.tcl
$(FLOW_DIR)/lib_fast.sum: $(FLOW_DIR)/route/pta_final.odb $(FLOW_DIR)/views/pta_fast.spef $(FLOW_DIR)/timing_model/pta_func.sdc flow/timing_model.tcl
$(FLOW_DIR)/views/pta_%.lib: $(FLOW_DIR)/lib_%.sum
	$(call run_stage,9_5_lib_$*,timing model at the $* corner,MODEL_CORNER=$* $(OPENROAD_STAGE) flow/timing_model.tcl)
	@grep -E "^(setup|hold) at|^worst slack|^Found" $(FLOW_DIR)/logs/9_5_lib_$*.log

# full sign-off, then the project's own checks on the routed design
ROUTED_CHECKS := scan-shift xcheck clock-report check-floorplan-routed

signoff: $(FLOW_DIR)/route/pta_final.gds
	@status=0; \
	$(SIGNOFF) run signoff/pta.toml -j $(SIGNOFF_CORES) --out build/signoff/full || status=1; \
	$(MAKE) -k $(ROUTED_CHECKS) SCAN_ODB=$(FLOW_DIR)/route/pta_final.odb CLOCK_ODB=$(FLOW_DIR)/route/pta_final.odb \
	  XCHECK_NETLIST=$(CHECK_DIR)/scan_netlist.v || status=1; \
	exit $$status

# placement picture, committed as runs/placement.png
picture: $(FLOW_DIR)/5_place.def
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_DIR)/5_place.def runs/placement.png --width 1000

# picture of the streamed layout, committed as runs/layout.png
layout-picture: $(FLOW_DIR)/route/pta_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $< runs/layout.png --width 1000

# capacitance of routed wire per layer, fitted against the extraction of a
# routed database (the values of set_flow_rc in flow/libraries.tcl)
rc-fit: $(FLOW_DIR)/7_2_droute.odb $(FLOW_DIR)/eco/routed_slow.spef
	RC_ODB=$< RC_LENGTHS=$(FLOW_DIR)/reports/rc_lengths.txt $(OPENROAD_STAGE) flow/rc_fit/sample.tcl > $(FLOW_DIR)/logs/rc_fit.log 2>&1
	$(PYTHON) flow/rc_fit/fit.py $(FLOW_DIR)/reports/rc_lengths.txt $(FLOW_DIR)/eco/routed_slow.spef

# floorplan and scan targets
check-floorplan: $(FLOW_DIR)/5_place.def $(FLOW_DIR)/4_pdn.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/5_place.def --netlist $(FLOW_DIR)/4_pdn.def

# The check must fail on a copy of the placed design with B0 turned by 180
# degrees, so this target passes only when it does.
check-floorplan-fault: $(FLOW_DIR)/5_place.def $(FLOW_DIR)/4_pdn.def
	@mkdir -p $(FLOW_DIR)/fault
	awk '/^COMPONENTS/ {inside = 1} inside && !done && / RM_IHPSG13_2P_512x32_c2_bm_bist / {sub(/\) N ;/, ") S ;"); done = 1} {print}' \
	  $(FLOW_DIR)/5_place.def > $(FLOW_DIR)/fault/rotated.def
	@if cmp -s $(FLOW_DIR)/5_place.def $(FLOW_DIR)/fault/rotated.def; then echo "no macro was rotated"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(FLOW_DIR)/fault/rotated.def --netlist $(FLOW_DIR)/4_pdn.def > $(FLOW_DIR)/fault/check.log; then \
	  cat $(FLOW_DIR)/fault/check.log; echo "the check passed a rotated macro"; exit 1; \
	else \
	  grep FAIL $(FLOW_DIR)/fault/check.log; echo "the check caught the rotated macro"; \
	fi

# early sign-off on the placed database
flow-early: $(FLOW_DIR)/5_3_resized.odb
	$(SIGNOFF) run signoff/pta.toml -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/5_3_resized.odb --out $(FLOW_DIR)/early
