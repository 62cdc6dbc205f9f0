DESIGN_JSON ?= design.json
BUILD ?= build/squall_chn
THREADS ?= 8
CLOCK_PERIOD_NS ?= 8.333
CORE_UTILIZATION ?= 0.53
CELL_AREA_GROWTH ?= 1.35
PLACE_DENSITY ?= 0.60
# The timing-driven placer's virtual rebuffering stops with RSZ-2008 (wire step options empty) on the fenced
# engines, so placement is driven by wire length and the resizer repairs timing after it.
PLACE_TIMING_DRIVEN ?= 0

export DESIGN_JSON BUILD THREADS CLOCK_PERIOD_NS CORE_UTILIZATION CELL_AREA_GROWTH PLACE_DENSITY PLACE_TIMING_DRIVEN
export TMPDIR := /tmp
export TERM ?= dumb
export PYTHON_EXE ?= python3

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
# Synthesis reads only these keys of the design file, so a change to its bench runs leaves the layout as it is.
SYNTH_KEYS = $(shell python3 -c 'import hashlib, json, sys; design = json.load(open(sys.argv[1])); \
	keys = {key: design.get(key) for key in ("top", "files", "inc", "defines")}; \
	print(hashlib.sha256(json.dumps(keys, sort_keys=True).encode()).hexdigest())' $(DESIGN_JSON) 2>/dev/null)
SETUP = flow/setup.tcl
MODES = func shift capture mbist

.PHONY: synth floorplan scan pdn place report flow-ci check check-floorplan check-floorplan-fault ir ci clean-flow

# A stage runs again only when the content of its inputs or settings changes: run_stage,name,settings,inputs,output,command
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@hash=$$( { echo "$(2)"; sha256sum $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ -f $(BUILD)/$(1).sha256 ] && [ "$$(cat $(BUILD)/$(1).sha256)" = "$$hash" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(BUILD)/$(1).sha256; start=$$(date +%s); echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
		if $(5) > $(BUILD)/logs/$(1).log 2>&1; then \
			echo $$hash > $(BUILD)/$(1).sha256; echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		else \
			tail -20 $(BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
		fi; \
	fi
endef

synth:
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@test -n "$(SYNTH_KEYS)" || { echo "synth: $(DESIGN_JSON) is unreadable"; exit 1; }
	$(call run_stage,synth,$(CLOCK_PERIOD_NS) $(SYNTH_KEYS),$(RTL_FILES) flow/synth.tcl,$(BUILD)/synth.v,$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(CORE_UTILIZATION) $(CELL_AREA_GROWTH),$(BUILD)/synth.v $(SETUP) flow/floorplan.tcl constraints/func.sdc,$(BUILD)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call run_stage,scan,,$(BUILD)/floorplan.odb $(SETUP) flow/scan.tcl constraints/func.sdc,$(BUILD)/scan.odb,$(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call run_stage,pdn,,$(BUILD)/scan.odb $(SETUP) flow/pdn.tcl constraints/func.sdc,$(BUILD)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,$(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN),$(BUILD)/pdn.odb $(SETUP) flow/place.tcl constraints/func.sdc,$(BUILD)/place.odb,$(OPENROAD) flow/place.tcl)

report: place
	$(call run_stage,report,,$(BUILD)/place.odb $(SETUP) flow/report.tcl flow/estimate_rc.tcl flow/layout_image.py constraints/func.sdc,$(BUILD)/reports/summary.txt,$(OPENROAD) flow/report.tcl)
	@cat $(BUILD)/reports/summary.txt

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts hold-shift hold-capture route droute eco-func eco-shift eco eco-final eco-ports eco-skew eco-pull eco-size eco-stream eco-antenna eco-spare finish gds

cts: stitch
	$(call run_stage,cts,,$(BUILD)/stitch.odb $(SETUP) flow/repair.tcl flow/cts.tcl constraints/func.sdc,$(BUILD)/cts.odb,$(OPENROAD) flow/cts.tcl)

hold-shift: cts
	$(call run_stage,hold_shift,,$(BUILD)/cts.odb $(SETUP) flow/repair.tcl flow/test_hold.tcl constraints/shift.sdc,$(BUILD)/hold_shift.odb,HOLD_MODE=shift $(OPENROAD) flow/test_hold.tcl)

hold-capture: hold-shift
	$(call run_stage,hold_capture,,$(BUILD)/hold_shift.odb $(SETUP) flow/repair.tcl flow/test_hold.tcl constraints/capture.sdc,$(BUILD)/hold_capture.odb,HOLD_MODE=capture $(OPENROAD) flow/test_hold.tcl)

route: hold-capture
	$(call run_stage,route,,$(BUILD)/hold_capture.odb $(SETUP) flow/repair.tcl flow/route.tcl constraints/func.sdc,$(BUILD)/groute.odb,$(OPENROAD) flow/route.tcl)

droute: route
	$(call run_stage,droute,,$(BUILD)/groute.odb $(SETUP) flow/droute.tcl constraints/func.sdc,$(BUILD)/route.odb,$(OPENROAD) flow/droute.tcl)

# ECO on the routed design, one pass a mode: functional slew, capacitance, setup and hold on the extracted
# design, then hold in shift and in capture. Each pass routes again only the nets that it changed.
eco-func: droute
	$(call run_stage,eco_func,,$(BUILD)/route.odb $(SETUP) flow/repair.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl constraints/func.sdc,$(BUILD)/eco_func.odb,ECO_MODE=func $(OPENROAD) flow/eco.tcl)

eco-shift: eco-func
	$(call run_stage,eco_shift,,$(BUILD)/eco_func.odb $(SETUP) flow/repair.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl constraints/shift.sdc,$(BUILD)/eco_shift.odb,ECO_MODE=shift $(OPENROAD) flow/eco.tcl)

eco: eco-shift
	$(call run_stage,eco,,$(BUILD)/eco_shift.odb $(SETUP) flow/repair.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl constraints/capture.sdc,$(BUILD)/eco.odb,ECO_MODE=capture $(OPENROAD) flow/eco.tcl)

# The residue on the routed result of the three passes: capacitance and fanout, setup by sizing, then hold
eco-final: eco
	$(call run_stage,eco_final,,$(BUILD)/eco.odb $(SETUP) flow/repair.tcl flow/eco_route.tcl flow/macro_guides.tcl flow/eco_final.tcl constraints/func.sdc,$(BUILD)/eco_final.odb,$(OPENROAD) flow/eco_final.tcl)

# Buffers at the output ports that gates drive, and the capture mode's capacitance pins
eco-ports: eco-final
	$(call run_stage,eco_ports,,$(BUILD)/eco_final.odb $(SETUP) flow/repair.tcl flow/eco_route.tcl flow/macro_guides.tcl flow/eco_ports.tcl constraints/capture.sdc,$(BUILD)/eco_ports.odb,$(OPENROAD) flow/eco_ports.tcl)

# Useful skew at the setup endpoints that remain, within the specification's clk skew: hold margins of the test
# modes first, then the functional ECO
eco-skew: eco-ports
	$(call run_stage,eco_skew,,$(BUILD)/eco_ports.odb $(SETUP) flow/repair.tcl flow/eco_route.tcl flow/macro_guides.tcl flow/skew_margins.tcl flow/eco_skew.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc,$(BUILD)/eco_skew.odb,{ MODE=shift $(OPENROAD) flow/skew_margins.tcl && MODE=capture $(OPENROAD) flow/skew_margins.tcl && $(OPENROAD) flow/eco_skew.tcl; })

# The registers of the setup endpoints that remain, moved to the gates that drive their D pins
eco-pull: eco-skew
	$(call run_stage,eco_pull,,$(BUILD)/eco_skew.odb $(SETUP) flow/repair.tcl flow/eco_route.tcl flow/macro_guides.tcl flow/eco_pull.tcl constraints/func.sdc,$(BUILD)/eco_pull.odb,$(OPENROAD) flow/eco_pull.tcl)

# The output stream's registers behind syn_state moved beside their ports, with their fan-in and detours
eco-stream: eco-pull
	$(call run_stage,eco_stream,,$(BUILD)/eco_pull.odb $(SETUP) flow/repair.tcl flow/eco_route.tcl flow/macro_guides.tcl flow/eco_stream.tcl constraints/func.sdc,$(BUILD)/eco_stream.odb,$(OPENROAD) flow/eco_stream.tcl)

# Setup sizing and buffers at weak drivers on the extraction of the output stream's move, in two routed rounds;
# whichever of the input and the two rounds has the best setup is kept
eco-size: eco-stream
	$(call run_stage,eco_size,,$(BUILD)/eco_stream.odb $(SETUP) flow/repair.tcl flow/eco_route.tcl flow/macro_guides.tcl flow/eco_size.tcl constraints/func.sdc,$(BUILD)/eco_size.odb,$(OPENROAD) flow/eco_size.tcl)

# Antenna diodes at the gates that the strict antenna check lists (flow/antenna_gates.txt), each on the nearest
# room in the rows by its pin
eco-antenna: eco-size
	$(call run_stage,eco_antenna,,$(BUILD)/eco_size.odb $(SETUP) flow/repair.tcl flow/eco_route.tcl flow/macro_guides.tcl flow/eco_antenna.tcl flow/antenna_gates.txt scripts/gate_pins.py constraints/func.sdc,$(BUILD)/eco_antenna.odb,$(OPENROAD) flow/eco_antenna.tcl)

# Spare-cell clusters with their tie cells, and decap cells in every other open site, with no cell moved; the tie
# nets are routed incrementally
eco-spare: eco-antenna
	$(call run_stage,eco_spare,,$(BUILD)/eco_antenna.odb $(SETUP) flow/repair.tcl flow/eco_route.tcl flow/macro_guides.tcl flow/eco_spare.tcl constraints/func.sdc,$(BUILD)/eco_spare.odb,$(OPENROAD) flow/eco_spare.tcl)

finish: eco-spare
	$(call run_stage,finish,,$(BUILD)/eco_spare.odb $(SETUP) flow/repair.tcl flow/finish.tcl constraints/func.sdc,$(BUILD)/final.odb,$(OPENROAD) flow/finish.tcl)

gds: finish
	$(call run_stage,gds,,$(BUILD)/final.def flow/gds.sh,$(BUILD)/final.gds,flow/gds.sh $(BUILD))

# CI: the flow through global placement, with its constraints checked in every mode
check: place
	@for mode in $(MODES); do \
		MODE=$$mode $(OPENROAD) flow/check.tcl > $(BUILD)/logs/check_$$mode.log 2>&1 || { grep FAIL $(BUILD)/logs/check_$$mode.log; tail -5 $(BUILD)/logs/check_$$mode.log; exit 1; }; \
		if grep -E "\[WARNING STA-[0-9]+\].*not found" $(BUILD)/logs/check_$$mode.log; then echo "constraints/$$mode.sdc names an object that does not exist"; exit 1; fi; \
		echo "check $$mode passed"; \
	done

# Floorplan and scan targets on the placed design and the flow's settings
check-floorplan: place
	@if $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; then \
		grep -E "^utilization|scan flops" $(BUILD)/logs/check_floorplan.log; echo "check-floorplan passed"; \
	else \
		grep -E "^utilization|FAIL" $(BUILD)/logs/check_floorplan.log; tail -3 $(BUILD)/logs/check_floorplan.log; exit 1; \
	fi

# The check must fail on a copy of the placed design with one input stream pin on the east edge, and for that reason.
check-floorplan-fault: place
	@mkdir -p $(BUILD)/fault
	@$(OPENROAD) scripts/floorplan_fault.tcl > $(BUILD)/logs/floorplan_fault.log 2>&1 || { tail -5 $(BUILD)/logs/floorplan_fault.log; exit 1; }
	@if CHECK_DB=$(BUILD)/fault/place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_fault.log 2>&1; then \
		echo "check-floorplan passed a design with s_axis_tvalid on the east edge"; exit 1; \
	fi
	@grep "FAIL: port s_axis_tvalid is on the east edge" $(BUILD)/logs/check_floorplan_fault.log || \
		{ echo "check-floorplan failed, but not on the moved pin"; tail -5 $(BUILD)/logs/check_floorplan_fault.log; exit 1; }
	@echo "check-floorplan-fault passed"

flow-ci: check check-floorplan stitch

# Static IR at placement, fed only at the six taps of each rail
ir: place
	$(call run_stage,ir,,$(BUILD)/place.odb $(SETUP) flow/ir.tcl constraints/func.sdc,$(BUILD)/reports/ir.txt,$(OPENROAD) flow/ir.tcl)
	@cat $(BUILD)/reports/ir.txt

# CI: sign-off's early checks around the flow through global placement. Each step runs, and any failure fails CI.
# SCAN AND FOUR-STATE CHECKS
.PHONY: stitch scan-groups scan-shift-sim scan-shift-fault four-state-rtl four-state-netlist four-state-fault

stitch: place
	$(call run_stage,stitch,,$(BUILD)/place.odb $(SETUP) flow/stitch.tcl constraints/func.sdc,$(BUILD)/stitch.odb,$(OPENROAD) flow/stitch.tcl)
	@cat $(BUILD)/reports/scan_chains.rpt

# Every shift group holds at most 30% of the scan flops.
scan-groups: stitch
	@awk '$$1 == "group" { print; if ($$7 + 0 > 30.0) over++ } END { if (over) print over " groups over 30%"; exit (over > 0) }' \
		$(BUILD)/reports/scan_chains.rpt

scan-shift-sim: stitch
	@mkdir -p $(BUILD)/logs
	@scripts/scan_shift_sim.sh $(BUILD)/stitch.v $(BUILD)/reports $(BUILD)/scan_shift > $(BUILD)/logs/scan_shift.log 2>&1; \
	status=$$?; grep -E "^chain|^every|SCAN SHIFT|^build" $(BUILD)/logs/scan_shift.log; exit $$status

# The simulation must fail on a netlist in which chain 3 skips one flop.
scan-shift-fault: stitch
	@mkdir -p $(BUILD)/fault $(BUILD)/logs
	@FAULT_INPUT=$(BUILD)/stitch.odb FAULT_ORDER=$(BUILD)/reports/scan_chains.order FAULT_NETLIST=$(BUILD)/fault/scan_broken.v \
		$(OPENROAD) tests/faults/break_scan_link.tcl > $(BUILD)/logs/scan_fault_edit.log 2>&1 || { tail -5 $(BUILD)/logs/scan_fault_edit.log; exit 1; }
	@if scripts/scan_shift_sim.sh $(BUILD)/fault/scan_broken.v $(BUILD)/reports $(BUILD)/fault/scan_shift > $(BUILD)/logs/scan_shift_fault.log 2>&1; then \
		echo "scan-shift-sim passed a netlist with a broken chain"; exit 1; \
	fi
	@grep "SCAN SHIFT FAIL chain 3: length" $(BUILD)/logs/scan_shift_fault.log && grep "SCAN SHIFT FAIL chain 3: .* out of order" $(BUILD)/logs/scan_shift_fault.log || \
		{ echo "scan-shift-sim failed, but not on chain 3"; tail -5 $(BUILD)/logs/scan_shift_fault.log; exit 1; }
	@echo "scan-shift-fault passed"

four-state-rtl:
	@mkdir -p $(BUILD)/logs
	@scripts/four_state_sim.sh rtl . $(BUILD)/four_state_rtl > $(BUILD)/logs/four_state_rtl.log 2>&1; \
	status=$$?; grep -E "FOUR STATE|checks|^build" $(BUILD)/logs/four_state_rtl.log; exit $$status

four-state-netlist: stitch
	@mkdir -p $(BUILD)/logs
	@scripts/four_state_sim.sh netlist $(BUILD)/stitch.v $(BUILD)/four_state_netlist > $(BUILD)/logs/four_state_netlist.log 2>&1; \
	status=$$?; grep -E "FOUR STATE|checks|^build" $(BUILD)/logs/four_state_netlist.log; exit $$status

# The simulation must fail on a copy of the RTL whose output FIFO head has no reset.
four-state-fault:
	@rm -rf $(BUILD)/fault/rtl && mkdir -p $(BUILD)/fault/rtl $(BUILD)/logs
	@cp -r rtl design.json $(BUILD)/fault/rtl/
	@patch -s -d $(BUILD)/fault/rtl -p1 < tests/faults/axis_out_head_reset.patch
	@if scripts/four_state_sim.sh rtl $(BUILD)/fault/rtl $(BUILD)/fault/four_state > $(BUILD)/logs/four_state_fault.log 2>&1; then \
		echo "four-state simulation passed the RTL with a reset removed"; exit 1; \
	fi
	@grep -m1 "FOUR STATE FAIL at" $(BUILD)/logs/four_state_fault.log || \
		{ echo "four-state simulation failed, but not on an unknown output"; tail -5 $(BUILD)/logs/four_state_fault.log; exit 1; }
	@echo "four-state-fault passed"

# MEMORY BIST WITH A FAULTY SRAM
.PHONY: mbist-fault-sim mbist-status-fault mbist-restart-fault

# MBIST on the RTL reports a stuck bit with its macro and address
mbist-fault-sim:
	@mkdir -p $(BUILD)/logs
	@scripts/mbist_fault_sim.sh . $(BUILD)/mbist_fault > $(BUILD)/logs/mbist_fault.log 2>&1; \
	status=$$?; grep -E "^build|MBIST_STAT|: failed|^MBIST FAULT" $(BUILD)/logs/mbist_fault.log; exit $$status

# The test must fail on a copy of the RTL whose TAP packs the failing macro above the failing address.
mbist-status-fault:
	@rm -rf $(BUILD)/fault/mbist_rtl && mkdir -p $(BUILD)/fault/mbist_rtl $(BUILD)/logs
	@cp -r rtl design.json $(BUILD)/fault/mbist_rtl/
	@patch -s -d $(BUILD)/fault/mbist_rtl -p1 < tests/faults/mbist_status_order.patch
	@if scripts/mbist_fault_sim.sh $(BUILD)/fault/mbist_rtl $(BUILD)/fault/mbist_fault > $(BUILD)/logs/mbist_status_fault.log 2>&1; then \
		echo "mbist-fault-sim passed a TAP with its status fields out of order"; exit 1; \
	fi
	@grep "MBIST FAULT FAIL failing macro 10, expected 7" $(BUILD)/logs/mbist_status_fault.log || \
		{ echo "mbist-fault-sim failed, but not on the status fields"; tail -5 $(BUILD)/logs/mbist_status_fault.log; exit 1; }
	@echo "mbist-status-fault passed"

# The bench's MBIST run must fail on two copies of the RTL, in which a start leaves the March element, or the
# address, where the last run ended. A second run with no reset between then begins at the last element and ends
# far too soon, or writes 0 at the last address alone and reads the words written after the first run as faults.
mbist-restart-fault:
	@mkdir -p $(BUILD)/logs
	@for fault in element address; do \
		rm -rf $(BUILD)/fault/mbist_restart_$${fault}_rtl && mkdir -p $(BUILD)/fault/mbist_restart_$${fault}_rtl && \
		cp -r rtl design.json $(BUILD)/fault/mbist_restart_$${fault}_rtl/ && \
		patch -s -d $(BUILD)/fault/mbist_restart_$${fault}_rtl -p1 < tests/faults/mbist_restart_$$fault.patch || exit 1; \
		if scripts/bench_sim.sh $(BUILD)/fault/mbist_restart_$${fault}_rtl $(BUILD)/fault/mbist_restart_$$fault +test=mbist \
			> $(BUILD)/logs/mbist_restart_$${fault}_fault.log 2>&1; then \
			echo "the bench's MBIST run passed the RTL whose start leaves the $$fault as it was"; exit 1; \
		fi; \
	done
	@grep "MBIST run on mask 4A5 ended .* sooner than the 5120 port A accesses" $(BUILD)/logs/mbist_restart_element_fault.log || \
		{ echo "the bench's MBIST run failed, but not on the length of a run"; tail -5 $(BUILD)/logs/mbist_restart_element_fault.log; exit 1; }
	@grep "MBIST pass flags 421 for mask 4A5" $(BUILD)/logs/mbist_restart_address_fault.log || \
		{ echo "the bench's MBIST run failed, but not on the two written macros"; tail -5 $(BUILD)/logs/mbist_restart_address_fault.log; exit 1; }
	@echo "mbist-restart-fault passed"

# RESET RACES
.PHONY: reset-race-sim reset-race-fault reset-race-copy-fault reset-race-table-fault

# rst_n and hresetn against the hclk edge of a waiting crossing access, the clk and hclk edges around the load of
# the hclk copy of bank and D, and the tck edge that captures MBIST_STAT, with the flops of the split edge forced
# each way, rst_n alone soon after an hresetn that voids the copy, hresetn at the edges that write the copy, and
# rst_n at a table write while the data path reads the table, with the wrapper's input registers split
reset-race-sim:
	@mkdir -p $(BUILD)/logs
	@scripts/reset_race_sim.sh . $(BUILD)/reset_race > $(BUILD)/logs/reset_race.log 2>&1; \
	status=$$?; grep -E "^build|^case f: table |^CASE|latest OKAY|no OKAY|assertion failures|^RESET RACE" $(BUILD)/logs/reset_race.log; exit $$status

# Each of the four race cases a to d must fail on a copy of the RTL in which the files of the AHB crossing, the copy
# load and the MBIST status are as they were before these races were closed.
reset-race-fault:
	@rm -rf $(BUILD)/fault/reset_race_rtl && mkdir -p $(BUILD)/fault/reset_race_rtl $(BUILD)/logs
	@cp -r rtl design.json $(BUILD)/fault/reset_race_rtl/
	@patch -s -d $(BUILD)/fault/reset_race_rtl -p1 < tests/faults/reset_race_unmended.patch
	@if scripts/reset_race_sim.sh --unmended $(BUILD)/fault/reset_race_rtl $(BUILD)/fault/reset_race > $(BUILD)/logs/reset_race_fault.log 2>&1; then \
		echo "reset-race-sim passed the RTL with the reset races open"; exit 1; \
	fi
	@grep "^CASE A FAIL .*malformed ERROR [1-9].*" $(BUILD)/logs/reset_race_fault.log | grep "ERROR write took effect [1-9]" | grep "next access late [1-9]" && \
	grep "^CASE B FAIL .*D outside 2 to 7 [1-9]" $(BUILD)/logs/reset_race_fault.log | grep "bank_history torn [1-9]" | grep "neither setting [1-9]" && \
	grep "^CASE C FAIL .*torn status [1-9]" $(BUILD)/logs/reset_race_fault.log && \
	grep "^CASE D FAIL .*setting lost [1-9]" $(BUILD)/logs/reset_race_fault.log && \
	grep -q "^RESET RACE FAIL cases a b c d$$" $(BUILD)/logs/reset_race_fault.log || \
		{ echo "reset-race-sim failed, but not on all four races"; grep -E "^CASE|^RESET RACE" $(BUILD)/logs/reset_race_fault.log; exit 1; }
	@echo "reset-race-fault passed"

# Case e must fail on a copy of the RTL in which the hclk copy of bank and D is one register that hresetn can tear
# at a writing edge, as it was before the mend of reset-torn writes.
reset-race-copy-fault:
	@rm -rf $(BUILD)/fault/reset_race_copy_rtl && mkdir -p $(BUILD)/fault/reset_race_copy_rtl $(BUILD)/logs
	@cp -r rtl design.json $(BUILD)/fault/reset_race_copy_rtl/
	@patch -s -d $(BUILD)/fault/reset_race_copy_rtl -p1 < tests/faults/reset_race_copy_torn.patch
	@if scripts/reset_race_sim.sh --single-copy $(BUILD)/fault/reset_race_copy_rtl $(BUILD)/fault/reset_race_copy > $(BUILD)/logs/reset_race_copy_fault.log 2>&1; then \
		echo "reset-race-sim passed the RTL with a single copy that hresetn can tear"; exit 1; \
	fi
	@grep "^CASE E FAIL .*D outside 2 to 7 [1-9]" $(BUILD)/logs/reset_race_copy_fault.log | grep "neither setting [1-9]" && \
	grep -q "^RESET RACE FAIL cases e$$" $(BUILD)/logs/reset_race_copy_fault.log || \
		{ echo "reset-race-sim failed, but not on the torn copy"; grep -E "^CASE|^RESET RACE" $(BUILD)/logs/reset_race_copy_fault.log; exit 1; }
	@echo "reset-race-copy-fault passed"

# Case f must change a word other than the written one in at least one table, on a copy of the RTL in which the
# read that selects each table's address is decoded from flops that rst_n clears, as it was before the mend of
# torn table writes.
reset-race-table-fault:
	@rm -rf $(BUILD)/fault/reset_race_table_rtl && mkdir -p $(BUILD)/fault/reset_race_table_rtl $(BUILD)/logs
	@cp -r rtl design.json $(BUILD)/fault/reset_race_table_rtl/
	@patch -s -d $(BUILD)/fault/reset_race_table_rtl -p1 < tests/faults/reset_race_table_torn.patch
	@if scripts/reset_race_sim.sh --table-only $(BUILD)/fault/reset_race_table_rtl $(BUILD)/fault/reset_race_table > $(BUILD)/logs/reset_race_table_fault.log 2>&1; then \
		echo "reset-race-sim passed the RTL with table reads decoded from flops that rst_n clears"; exit 1; \
	fi
	@grep "^case f: table " $(BUILD)/logs/reset_race_table_fault.log; \
	grep "^CASE F FAIL .*other word changed [1-9]" $(BUILD)/logs/reset_race_table_fault.log && \
	grep -q "^RESET RACE FAIL cases f$$" $(BUILD)/logs/reset_race_table_fault.log || \
		{ echo "reset-race-sim failed, but no table write changed another word"; grep -E "^CASE|^RESET RACE" $(BUILD)/logs/reset_race_table_fault.log; exit 1; }
	@echo "reset-race-table-fault passed"

# HAND-OFF VIEWS
# GDS, netlists, SPEF and mode constraints of the final database, its LEF abstract, a timing model for each
# corner and the list of the spare cells, in $(BUILD)/handoff. They are taken from the final database as it stands, so make gds comes first.
.PHONY: handoff check-model check-model-fault
HANDOFF = $(BUILD)/handoff
HANDOFF_INPUTS = $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef
STA ?= sta -no_splash -exit

# The models are written without the driving cell and the port load of the functional constraints, and checked
# with the port load.
$(BUILD)/model_func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@grep -v -E '^(set_driving_cell|set_load) ' $< > $@
	@if grep -n -E '^\s*(set_driving_cell|set_load|set_input_transition)\b' $@; then echo "$@ still sets a drive or load"; rm $@; exit 1; fi

$(BUILD)/check_func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@grep -v -E '^set_driving_cell ' $< > $@
	@if grep -n -E '^\s*(set_driving_cell|set_input_transition)\b' $@; then echo "$@ still sets a drive"; rm $@; exit 1; fi

handoff: $(BUILD)/model_func.sdc
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: $$file is missing, make gds first"; exit 1; }; done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(BUILD)/logs
	@for view in abstract slow fast; do \
		HANDOFF_VIEW=$$view $(OPENROAD) flow/handoff.tcl > $(BUILD)/logs/handoff_$$view.log 2>&1 || \
			{ tail -5 $(BUILD)/logs/handoff_$$view.log; echo "handoff: $$view failed"; exit 1; }; \
		grep -E "^(abstract|logic netlist|timing model):" $(BUILD)/logs/handoff_$$view.log; \
	done
	@SPARE_LIST=$(HANDOFF)/squall_chn_spares.txt $(OPENROAD) scripts/check_spares.tcl > $(BUILD)/logs/handoff_spares.log 2>&1 || \
		{ grep -E "^FAIL" $(BUILD)/logs/handoff_spares.log; tail -3 $(BUILD)/logs/handoff_spares.log; echo "handoff: spare list failed"; exit 1; }
	@grep -E "^spare (cells|list):" $(BUILD)/logs/handoff_spares.log
	@cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef $(HANDOFF)/
	@for mode in $(MODES); do cp constraints/$$mode.sdc $(HANDOFF)/squall_chn_$$mode.sdc; done
	@$(OPENROAD) scripts/check_abstract.tcl > $(BUILD)/logs/check_abstract.log 2>&1; \
		status=$$?; grep -E "^(macro|pins|obstruction|squall_chn_|abstract check|FAIL)" $(BUILD)/logs/check_abstract.log; exit $$status
	@cd $(HANDOFF) && sha256sum * > SHA256SUMS && ls -l

# Each model against the netlist with its SPEF, one corner a session: slack of the port paths of every interface.
check-model: $(BUILD)/check_func.sdc
	@for corner in slow fast; do \
		test -f $(HANDOFF)/squall_chn_$$corner.lib || { echo "check-model: no $$corner model, make handoff first"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@failed=0; \
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_MODEL=$(HANDOFF)/squall_chn_$$corner.lib CHECK_SDC=$(BUILD)/check_func.sdc \
			CHECK_REPORT=$(BUILD)/reports/timing_model_$$corner.txt $(STA) scripts/check_timing_model.tcl \
			> $(BUILD)/logs/check_model_$$corner.log 2>&1 || failed=$$((failed + 1)); \
		grep -E "^(FAIL|$$corner)" $(BUILD)/logs/check_model_$$corner.log || tail -5 $(BUILD)/logs/check_model_$$corner.log; \
	done; \
	test $$failed -eq 0 && echo "check-model passed"

# The check must fail on a slow model written with the driving cell of the functional constraints, and on the
# clock-to-output arcs, which take the driving cell's delay into the clock port.
check-model-fault: $(BUILD)/check_func.sdc
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "check-model-fault: $$file is missing, make gds first"; exit 1; }; done
	@mkdir -p $(BUILD)/fault $(BUILD)/logs
	@grep -v -E '^set_load ' constraints/func.sdc > $(BUILD)/fault/model_func_driven.sdc
	@grep -q '^set_driving_cell ' $(BUILD)/fault/model_func_driven.sdc || { echo "check-model-fault: constraints/func.sdc sets no driving cell"; exit 1; }
	@HANDOFF_VIEW=slow HANDOFF_SDC=$(BUILD)/fault/model_func_driven.sdc HANDOFF_MODEL=$(BUILD)/fault/squall_chn_slow_driven.lib \
		$(OPENROAD) flow/handoff.tcl > $(BUILD)/logs/model_fault.log 2>&1 || { tail -5 $(BUILD)/logs/model_fault.log; exit 1; }
	@if CHECK_CORNER=slow CHECK_MODEL=$(BUILD)/fault/squall_chn_slow_driven.lib CHECK_SDC=$(BUILD)/check_func.sdc \
		CHECK_REPORT=$(BUILD)/fault/timing_model_slow.txt $(STA) scripts/check_timing_model.tcl > $(BUILD)/logs/check_model_fault.log 2>&1; then \
		echo "check-model passed a model written with the driving cell"; exit 1; \
	fi
	@grep "^slow " $(BUILD)/logs/check_model_fault.log
	@grep -m3 -E "^FAIL: slow m_axis_t[a-z]+(\[[0-9]+\])? setup slack differs" $(BUILD)/logs/check_model_fault.log || \
		{ echo "check-model failed, but not on the clock-to-output arcs"; tail -5 $(BUILD)/logs/check_model_fault.log; exit 1; }
	@echo "check-model-fault passed"

# FINAL NETLIST CHECKS
.PHONY: scan-shift-final four-state-final mbist-fault-final mbist-fault-final-fault check-layout check-layout-fault check-spares check-spares-fault check-macro-paths signoff

scan-shift-final: finish
	@mkdir -p $(BUILD)/logs
	@scripts/scan_shift_sim.sh $(BUILD)/final.v $(BUILD)/reports $(BUILD)/scan_shift_final > $(BUILD)/logs/scan_shift_final.log 2>&1; \
	status=$$?; grep -E "^chain|^every|SCAN SHIFT|^build" $(BUILD)/logs/scan_shift_final.log; exit $$status

four-state-final: finish
	@mkdir -p $(BUILD)/logs
	@scripts/four_state_sim.sh netlist $(BUILD)/final.v $(BUILD)/four_state_final > $(BUILD)/logs/four_state_final.log 2>&1; \
	status=$$?; grep -E "FOUR STATE|checks|^build" $(BUILD)/logs/four_state_final.log; exit $$status

# MBIST on the final netlist reports each stuck bit with its macro and address, as on the RTL
mbist-fault-final: finish
	@mkdir -p $(BUILD)/logs
	@scripts/mbist_fault_netlist.sh $(BUILD)/final.v $(BUILD)/mbist_fault_final > $(BUILD)/logs/mbist_fault_final.log 2>&1; \
	status=$$?; grep -E "^build|MBIST_STAT|: failed|^MBIST FAULT" $(BUILD)/logs/mbist_fault_final.log; exit $$status

# The test must fail on the final netlist when the stuck bit sits in syn_work (macro 10) while the bench expects
# route (macro 7), and when the bench expects a fault that the model does not place.
mbist-fault-final-fault: finish
	@mkdir -p $(BUILD)/fault $(BUILD)/logs
	@if scripts/mbist_fault_netlist.sh $(BUILD)/final.v $(BUILD)/fault/mbist_final 7,90,3,1,7FF,10 7,90,3,1,7FF,none \
		> $(BUILD)/logs/mbist_final_fault.log 2>&1; then \
		echo "mbist-fault-final passed a fault in the wrong macro and a missing fault"; exit 1; \
	fi
	@grep "^control: MBIST FAULT PASS" $(BUILD)/logs/mbist_final_fault.log && \
		grep "_placed_in_macro10: MBIST FAULT FAIL failing macro 10, expected 7" $(BUILD)/logs/mbist_final_fault.log && \
		grep "_no_fault: MBIST FAULT FAIL failing address 0, expected 90" $(BUILD)/logs/mbist_final_fault.log || \
		{ echo "mbist-fault-final failed, but not on the macro and address fields"; tail -5 $(BUILD)/logs/mbist_final_fault.log; exit 1; }
	@echo "mbist-fault-final-fault passed"

# Layout targets that sign-off does not measure: utilization, hold buffer share, register skew and insertion
check-layout: finish
	@if CHECK_SPEF=$(BUILD)/final $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/logs/check_layout.log 2>&1; then \
		grep -E "^utilization|^hold buffers|^registers|^(clk|hclk|tck) " $(BUILD)/logs/check_layout.log; echo "check-layout passed"; \
	else \
		grep -E "^utilization|^hold buffers|^(clk|hclk|tck) |FAIL" $(BUILD)/logs/check_layout.log; tail -3 $(BUILD)/logs/check_layout.log; exit 1; \
	fi

# The check must fail on three copies of the final database, each for its own reason: one clk flop clocked through
# eight delay cells, cells named as hold buffers over 8% of the cell area, and a core a fifth lower.
check-layout-fault: finish
	@mkdir -p $(BUILD)/fault $(BUILD)/logs
	@FAULT_INPUT=$(BUILD)/final.odb $(OPENROAD) tests/faults/layout_faults.tcl > $(BUILD)/logs/layout_faults.log 2>&1 || { tail -5 $(BUILD)/logs/layout_faults.log; exit 1; }
	@for fault in skew hold utilization; do \
		if CHECK_DB=$(BUILD)/fault/layout_$$fault.odb $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/logs/check_layout_$$fault.log 2>&1; then \
			echo "check-layout passed the design with the $$fault fault"; exit 1; \
		fi; \
	done
	@register=$$(sed -n 's/^delayed register //p' $(BUILD)/logs/layout_faults.log); \
	grep "^FAIL: clk skew at slow" $(BUILD)/logs/check_layout_skew.log | grep -F "to $$register/CLK" || \
		{ echo "check-layout failed, but not on the delayed clock of $$register"; tail -5 $(BUILD)/logs/check_layout_skew.log; exit 1; }
	@grep "^FAIL: hold buffers take .* not under 8.0%" $(BUILD)/logs/check_layout_hold.log || \
		{ echo "check-layout failed, but not on the hold buffer share"; tail -5 $(BUILD)/logs/check_layout_hold.log; exit 1; }
	@grep "^FAIL: utilization .* is outside 45% to 60%" $(BUILD)/logs/check_layout_utilization.log || \
		{ echo "check-layout failed, but not on utilization"; tail -5 $(BUILD)/logs/check_layout_utilization.log; exit 1; }
	@echo "check-layout-fault passed"

# Spare cells in their clusters, inputs tied and outputs open, spread as the specification says
check-spares: finish
	@mkdir -p $(BUILD)/logs
	@$(OPENROAD) scripts/check_spares.tcl > $(BUILD)/logs/check_spares.log 2>&1; \
	status=$$?; grep -E "^(spare cells|reach|FAIL)|passed" $(BUILD)/logs/check_spares.log; exit $$status

# The check must fail on three copies of the final database: a spare input untied, a spare output loaded, and a
# cluster removed.
check-spares-fault: finish
	@mkdir -p $(BUILD)/fault $(BUILD)/logs
	@FAULT_INPUT=$(BUILD)/final.odb $(OPENROAD) tests/faults/spare_faults.tcl > $(BUILD)/logs/spare_faults.log 2>&1 || { tail -5 $(BUILD)/logs/spare_faults.log; exit 1; }
	@for fault in untied loaded missing; do \
		if CHECK_DB=$(BUILD)/fault/spare_$$fault.odb $(OPENROAD) scripts/check_spares.tcl > $(BUILD)/logs/check_spares_$$fault.log 2>&1; then \
			echo "check-spares passed the design with the $$fault fault"; exit 1; \
		fi; \
	done
	@grep "^FAIL: spare_3_nand2_2_0/B is not tied" $(BUILD)/logs/check_spares_untied.log || \
		{ echo "check-spares failed, but not on the untied input"; tail -5 $(BUILD)/logs/check_spares_untied.log; exit 1; }
	@grep "^FAIL: output spare_4_inv_2_0/Y is loaded" $(BUILD)/logs/check_spares_loaded.log || \
		{ echo "check-spares failed, but not on the loaded output"; tail -5 $(BUILD)/logs/check_spares_loaded.log; exit 1; }
	@grep "^FAIL: 49 spare clusters, the specification has 50" $(BUILD)/logs/check_spares_missing.log || \
		{ echo "check-spares failed, but not on the missing cluster"; tail -5 $(BUILD)/logs/check_spares_missing.log; exit 1; }
	@echo "check-spares-fault passed"

# No net of the 100 worst setup paths at slow runs past a macro between two of its cells (extracted final design).
check-macro-paths: finish
	@mkdir -p $(BUILD)/logs
	@CHECK_SPEF=$(BUILD)/final_slow.spef $(OPENROAD) scripts/check_macro_paths.tcl > $(BUILD)/logs/check_macro_paths.log 2>&1; \
	status=$$?; grep -E "paths,|^FAIL|passed" $(BUILD)/logs/check_macro_paths.log; exit $$status

# SIGN-OFF
# The whole sign-off run on the GDS with the functional workload, the power and IR checks again with the shift
# workload, and the project's own checks on the final database and netlist. The whole run goes in the background,
# since the rest only reads the same final database, and its console is printed when it ends. Every step runs, and
# any failure fails.
SIGNOFF_OWN_CHECKS = check-layout check-layout-fault check-spares check-spares-fault check-macro-paths scan-groups scan-shift-final four-state-final \
	mbist-fault-sim mbist-status-fault mbist-fault-final mbist-fault-final-fault

signoff: gds
	@mkdir -p build/signoff; failed=0; \
	signoff run signoff/squall_chn.toml --out build/signoff/squall_chn -j 8 --record > build/signoff/squall_chn.console 2>&1 & \
	whole=$$!; \
	signoff run signoff/squall_chn_shift.toml --only power,ir --out build/signoff/squall_chn_shift || failed=$$((failed + 1)); \
	for target in $(SIGNOFF_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; failed=$$((failed + 1)); }; \
	done; \
	wait $$whole || { echo "signoff: the whole sign-off run failed"; failed=$$((failed + 1)); }; \
	cat build/signoff/squall_chn.console; \
	echo "signoff: $$failed steps failed"; test $$failed -eq 0

# DRC WITH THE EXTRA RULES
# The kit's main and extra DRC rules on the final GDS, in a run of their own (about 4.5 hours): the whole sign-off
# run leaves the extra rules out, as a release of this size does.
.PHONY: drc-extra
drc-extra: gds
	@mkdir -p build/signoff
	@{ echo 'name = "squall_chn"'; sed 's/^extra_rules = false$$/extra_rules = true/' signoff/squall_chn.toml; } \
		> build/signoff/squall_chn_drc.toml
	@grep -q '^extra_rules = true$$' build/signoff/squall_chn_drc.toml || { echo "drc-extra: extra_rules not set"; exit 1; }
	signoff run build/signoff/squall_chn_drc.toml --only drc --out build/signoff/squall_chn_drc -j 8

# STRICT ANTENNA RATIOS
# The kit's antenna rules with each layer's own connectivity on the final GDS (about 45 minutes at 4 threads):
# a gate counts as protected on a layer only where a diode joins its net on that layer or below. Not part of
# make signoff; record a1.
.PHONY: antenna-strict
antenna-strict: gds
	scripts/antenna_strict.sh $(BUILD)/final.gds squall_chn $(BUILD)/antenna_strict

# IR MAPS
# Pictures of the static drop of each rail and workload, and a table of the worst drops, from the sign-off output
# folders into runs/
.PHONY: ir-maps
IR_FUNCTIONAL ?= build/signoff/squall_chn
IR_SHIFT ?= build/signoff/squall_chn_shift

ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py functional=$(IR_FUNCTIONAL) shift=$(IR_SHIFT) --out runs

# SHIFT PEAK
# Supply charge per shift edge of each scan group, and of all four clocked together, from a sign-off power run
# whose activity window holds the shift cycles alone
.PHONY: shift-peak
SHIFT_PEAK_RUN ?= build/signoff/squall_chn_shift

shift-peak:
	$(PYTHON_EXE) scripts/shift_peak.py $(SHIFT_PEAK_RUN) --out runs/shift_peak.txt

ci:
	@passed=0; failed=0; \
	step() { name=$$1; shift; start=$$(date +%s); \
		if "$$@"; then passed=$$((passed + 1)); echo "ci: $$name passed in $$(( $$(date +%s) - start )) s"; \
		else failed=$$((failed + 1)); echo "ci: $$name failed after $$(( $$(date +%s) - start )) s"; fi; }; \
	step signoff signoff run signoff/squall_chn.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff -j 8; \
	step flow-ci $(MAKE) --no-print-directory flow-ci; \
	step early signoff run signoff/squall_chn.toml --early $(BUILD)/stitch.odb --out build/ci/early; \
	step check-floorplan $(MAKE) --no-print-directory check-floorplan; \
	step check-floorplan-fault $(MAKE) --no-print-directory check-floorplan-fault; \
	step scan-groups $(MAKE) --no-print-directory scan-groups; \
	step scan-shift-sim $(MAKE) --no-print-directory scan-shift-sim; \
	step scan-shift-fault $(MAKE) --no-print-directory scan-shift-fault; \
	step four-state-rtl $(MAKE) --no-print-directory four-state-rtl; \
	step four-state-netlist $(MAKE) --no-print-directory four-state-netlist; \
	step four-state-fault $(MAKE) --no-print-directory four-state-fault; \
	step mbist-fault-sim $(MAKE) --no-print-directory mbist-fault-sim; \
	step mbist-status-fault $(MAKE) --no-print-directory mbist-status-fault; \
	step mbist-restart-fault $(MAKE) --no-print-directory mbist-restart-fault; \
	step reset-race-sim $(MAKE) --no-print-directory reset-race-sim; \
	step reset-race-fault $(MAKE) --no-print-directory reset-race-fault; \
	step reset-race-copy-fault $(MAKE) --no-print-directory reset-race-copy-fault; \
	step reset-race-table-fault $(MAKE) --no-print-directory reset-race-table-fault; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(BUILD)
