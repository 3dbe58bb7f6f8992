# RMSC block

DESIGN := rmsc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Implementation flow
# Checkpoints go to BUILD_DIR, logs, reports and run-time library copies to RUN_DIR. The RTL list is design.json's.
BUILD_DIR ?= build/$(DESIGN)
RUN_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || ls rtl/*.sv)
MODES := func shift capture bist
export BUILD_DIR RUN_DIR RTL_FILES
export TMPDIR := /tmp

LOG_DIR := $(RUN_DIR)/logs
REPORT_DIR := $(RUN_DIR)/reports
STAMP_DIR := $(RUN_DIR)/stamps
LIB_DIR := $(RUN_DIR)/lib

# The routed database that the final views, the final timing and sign-off take: by default final_swap, the database
# as detailed routing and fill left it with the routing-free hold ECO's swaps (final) and then the setup swaps of
# flow/eco_swaps/final.txt, which name run r28's cells and stop the stage on any other layout. SIGNOFF_STAGE=final
# takes the database before those swaps, and SIGNOFF_STAGE=eco the timing ECO that adds cells and routes them, which
# has run only as a trial on a globally routed database so far.
SIGNOFF_STAGE ?= final_swap
FINAL_DB := $(BUILD_DIR)/$(SIGNOFF_STAGE).odb
FINAL_DEF := $(BUILD_DIR)/$(SIGNOFF_STAGE).def
FINAL_NETLIST := $(BUILD_DIR)/$(SIGNOFF_STAGE).v
FINAL_GDS := $(BUILD_DIR)/$(SIGNOFF_STAGE).gds
FINAL_TIMING := $(REPORT_DIR)/final_timing_$(SIGNOFF_STAGE).txt
export SIGNOFF_STAGE

.PHONY: flow synth floorplan pdn global_place scan place timing ir check-floorplan check-floorplan-bad check-scan \
  check-scan-bad clean-flow cts global_route route_first route eco final signoff FORCE
flow: timing ir check-floorplan check-floorplan-bad
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/placed.odb
timing: $(REPORT_DIR)/placed_timing.txt
ir: $(REPORT_DIR)/ir.txt
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
route_first: $(BUILD_DIR)/routed_first.odb
route: $(BUILD_DIR)/routed.odb
eco: $(BUILD_DIR)/eco.odb
final: $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_TIMING)

# Stage inputs, by content: a stage reruns when one of these changes, because checkout dates say nothing. The
# implementation stages read only the flow's SDC, the timing reports every mode's.
COMMON_TCL := flow/config.tcl flow/setup.tcl
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/flow.sdc constraints/rmsc.sdc
INPUTS_synth := flow/synth.tcl flow/config.tcl $(RTL_FILES)
INPUTS_floorplan := flow/floorplan.tcl flow/scan_swap.tcl $(COMMON_TCL) $(FLOW_SDC)
INPUTS_pdn := flow/pdn.tcl $(COMMON_TCL)
INPUTS_global_place := flow/global_place.tcl $(COMMON_TCL) $(FLOW_SDC)
INPUTS_scan := flow/scan_stitch.tcl $(COMMON_TCL)
INPUTS_place := flow/place.tcl $(COMMON_TCL) $(FLOW_SDC)
INPUTS_timing := flow/timing.tcl $(COMMON_TCL) $(SDC_FILES)
INPUTS_power := flow/power.tcl $(COMMON_TCL) $(SDC_FILES)
INPUTS_ir := flow/ir.tcl $(COMMON_TCL)
INPUTS_check := scripts/check_floorplan.tcl $(COMMON_TCL)
INPUTS_cts := flow/cts.tcl flow/scan_reorder.tcl flow/hold_mode.tcl $(COMMON_TCL) $(SDC_FILES)
INPUTS_global_route := flow/global_route.tcl flow/hold_mode.tcl flow/route_layers.tcl $(COMMON_TCL) $(SDC_FILES)
INPUTS_route_first := flow/route_first.tcl $(COMMON_TCL)
INPUTS_route := flow/route_steps.tcl $(COMMON_TCL)
INPUTS_fill := flow/fill.tcl $(COMMON_TCL)
INPUTS_extract := flow/extract.tcl $(COMMON_TCL)
INPUTS_eco_swap := flow/eco_swap.tcl flow/eco_common.tcl $(COMMON_TCL)
INPUTS_eco_hold := flow/eco_hold.tcl flow/eco_common.tcl flow/net_names.tcl $(COMMON_TCL) $(SDC_FILES)
INPUTS_eco := flow/eco.tcl flow/eco_route.tcl flow/route_layers.tcl $(COMMON_TCL) $(SDC_FILES)
INPUTS_gds := scripts/write_netlist.tcl
INPUTS_final_timing := flow/final_timing.tcl $(COMMON_TCL) $(SDC_FILES)

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage runs with its log and its time and memory under LOG_DIR; the log's tail is shown when it fails
define run_stage
	@mkdir -p $(LOG_DIR) $(BUILD_DIR) $(REPORT_DIR)
	@echo "[$(1)] $(2)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(LOG_DIR)/$(1).time $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@cat $(LOG_DIR)/$(1).time
endef

# Run-time copies of the slow and fast Liberty views, unpacked for ABC
VT_LIBS := $(filter-out %FAKE.lib,$(foreach vt,LVT SLVT,$(foreach corner,SS FF, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*))))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
$(LIB_DIR)/.unpacked:
	@mkdir -p $(@D)
	@for lib in $(VT_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(@D)/$$(basename $$lib .gz) ;; *) cp $$lib $(@D)/ ;; esac; \
	done
	@cp $(MACRO_LIBS) $(@D)/
	@touch $@

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.sha256 | $(LIB_DIR)/.unpacked
	$(call run_stage,synth,yosys -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(REPORT_DIR)/synth_cells.txt
	@awk '/_ASAP7_75t_SL$$/ {slvt += $$1} /_ASAP7_75t_S?L$$/ {all += $$1} \
	  END {printf "SLVT share %.1f%% of %d cells\n", 100 * slvt / all, all}' $(REPORT_DIR)/synth_cells.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(STAMP_DIR)/floorplan.sha256
	$(call run_stage,floorplan,openroad -exit flow/floorplan.tcl)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(STAMP_DIR)/pdn.sha256
	$(call run_stage,pdn,openroad -exit flow/pdn.tcl)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb $(STAMP_DIR)/global_place.sha256
	$(call run_stage,global_place,openroad -exit flow/global_place.tcl)

# Port buffers, repair and legal placement of the stitched design
$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/scan.odb $(STAMP_DIR)/place.sha256
	$(call run_stage,place,openroad -exit flow/place.tcl)

# Scan chains stitched by placement on the globally placed design
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/global_place.odb $(STAMP_DIR)/scan.sha256
	$(call run_stage,scan,openroad -exit flow/scan_stitch.tcl)

# One session a mode, as sign-off reads them; a constraint that matches nothing fails the stage
$(REPORT_DIR)/placed_timing.txt: $(BUILD_DIR)/placed.odb $(STAMP_DIR)/timing.sha256
	@rm -f $@
	@for mode in $(MODES); do \
	  $(MAKE) --no-print-directory timing-mode MODE=$$mode || exit 1; \
	done
	@cat $(MODES:%=$(LOG_DIR)/timing_%.log) | grep "^mode " > $@
	@cat $@

.PHONY: timing-mode
timing-mode:
	$(call run_stage,timing_$(MODE),env MODE=$(MODE) openroad -exit flow/timing.tcl)
	@! grep -E "not found|STA-0(35|36)" $(LOG_DIR)/timing_$(MODE).log

# Static IR drop at 1.25 times peak power; after the timing runs, so that the two never share the machine
$(RUN_DIR)/power/instances.tsv: $(BUILD_DIR)/placed.odb $(STAMP_DIR)/power.sha256 | $(REPORT_DIR)/placed_timing.txt
	$(call run_stage,power,openroad -exit flow/power.tcl)

$(REPORT_DIR)/ir.txt: $(RUN_DIR)/power/instances.tsv $(BUILD_DIR)/placed.odb $(STAMP_DIR)/ir.sha256
	$(call run_stage,ir,openroad -exit flow/ir.tcl)
	@head -3 $@

# Floorplan targets held against the placed design and the flow settings
CHECK_FLOORPLAN := openroad -exit scripts/check_floorplan.tcl
# A target that the check misses passes only as an open item of signoff/pending, at no worse a figure than listed
check-floorplan: $(BUILD_DIR)/placed.odb $(STAMP_DIR)/check.sha256 | $(REPORT_DIR)/ir.txt
	@mkdir -p $(LOG_DIR)
	@$(CHECK_FLOORPLAN) > $(LOG_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; \
	  if ! grep -q "floorplan targets missed" $(LOG_DIR)/check_floorplan.log; then \
	    tail -20 $(LOG_DIR)/check_floorplan.log; echo "check_floorplan did not finish (exit $$status)"; exit 1; \
	  fi
	@python3 scripts/listed_misses.py $(LOG_DIR)/check_floorplan.log floorplan
	@tail -1 $(LOG_DIR)/check_floorplan.log

# The same check on a damaged copy of the placed design must fail
check-floorplan-bad: $(BUILD_DIR)/placed.odb
	@mkdir -p $(LOG_DIR)
	@if env DAMAGE=tests/cases/floorplan_damage.tcl $(CHECK_FLOORPLAN) > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(LOG_DIR)/check_floorplan_bad.log


# Clock trees, global and detailed routing, fill
# The tree and global routing stages repair on the flow's SDC, and then repair hold once in each mode's own SDC
# (flow/hold_mode.tcl), on a working copy that becomes the stage's database when every mode has passed.
define hold_modes
	$(call run_stage,$(1)_hold_func,env STAGE=$(1) MODE=func DB=$(2) openroad -exit flow/hold_mode.tcl)
	$(call run_stage,$(1)_hold_bist,env STAGE=$(1) MODE=bist DB=$(2) openroad -exit flow/hold_mode.tcl)
	$(call run_stage,$(1)_hold_shift,env STAGE=$(1) MODE=shift DB=$(2) openroad -exit flow/hold_mode.tcl)
	$(call run_stage,$(1)_hold_capture,env STAGE=$(1) MODE=capture DB=$(2) openroad -exit flow/hold_mode.tcl)
	@cat $(REPORT_DIR)/$(1)_hold_*.txt | grep "^$(1) "
endef

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(STAMP_DIR)/cts.sha256
	$(call run_stage,cts,openroad -exit flow/cts.tcl)
	@grep "^cts:" $(LOG_DIR)/cts.log
	@cp $(BUILD_DIR)/cts_flow.odb $(BUILD_DIR)/cts_modes.odb
	$(call hold_modes,cts,$(BUILD_DIR)/cts_modes.odb)
	@mv $(BUILD_DIR)/cts_modes.odb $@

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(STAMP_DIR)/global_route.sha256
	$(call run_stage,global_route,openroad -exit flow/global_route.tcl)
	@grep "^global route:\|GRT-0096\|Total overflow\|^Total " $(LOG_DIR)/global_route.log | tail -4
	@cp $(BUILD_DIR)/global_route_flow.odb $(BUILD_DIR)/global_route_modes.odb
	$(call hold_modes,global_route,$(BUILD_DIR)/global_route_modes.odb)
	@mv $(BUILD_DIR)/global_route_modes.odb $@

# The router's first pass alone, for the database "first" (SIGNOFF_STAGE=first)
$(BUILD_DIR)/routed_first.odb: $(BUILD_DIR)/global_route.odb $(STAMP_DIR)/route_first.sha256
	$(call run_stage,route_first,openroad -exit flow/route_first.tcl)
	@grep "DRT-0199\|Number of violations" $(LOG_DIR)/route_first.log | tail -1

# The whole router in one session, pass by pass. ROUTE_BUDGET_S (seconds) or ROUTE_PASSES ends it early with the
# database written and the stage failed; the run record says when a run used them.
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/global_route.odb $(STAMP_DIR)/route.sha256
	$(call run_stage,route,env ROUTE_BUDGET_S=$(ROUTE_BUDGET_S) ROUTE_PASSES=$(ROUTE_PASSES) ROUTE_OUT=$@ \
	  openroad -exit flow/route_steps.tcl)
	@grep "^route:" $(LOG_DIR)/route.log | tail -3

# The router continued on a database that it left with markers: ROUTE_IN with the marker report that its run wrote
# (ROUTE_MARKERS), from schedule entry ROUTE_FROM, into ROUTE_CONTINUED (run r13: r12's database from entry 2)
ROUTE_IN ?= $(BUILD_DIR)/routed.odb
ROUTE_MARKERS ?= $(REPORT_DIR)/route_drc.rpt
ROUTE_FROM ?= 2
ROUTE_CONTINUED ?= $(BUILD_DIR)/routed_continued.odb
.PHONY: route-continue route-continue-bad
route-continue: $(STAMP_DIR)/route.sha256
	@cp $(ROUTE_MARKERS) $(REPORT_DIR)/route_drc_before_continue.rpt
	$(call run_stage,route_continue,env ROUTE_BUDGET_S=$(ROUTE_BUDGET_S) ROUTE_PASSES=$(ROUTE_PASSES) \
	  ROUTE_IN=$(ROUTE_IN) ROUTE_MARKERS=$(REPORT_DIR)/route_drc_before_continue.rpt ROUTE_FROM=$(ROUTE_FROM) \
	  ROUTE_OUT=$(ROUTE_CONTINUED) openroad -exit flow/route_steps.tcl)
	@grep "^route:" $(LOG_DIR)/route_continue.log | tail -3

# Its bad cases: a global route, which has no wires, and a routed database without its marker report
route-continue-bad: $(BUILD_DIR)/global_route.odb
	@mkdir -p $(LOG_DIR)
	@if env ROUTE_IN=$< ROUTE_FROM=2 ROUTE_MARKERS=$(ROUTE_MARKERS) ROUTE_OUT=$(RUN_DIR)/route_continue_bad.odb \
	  openroad -exit flow/route_steps.tcl > $(LOG_DIR)/route_continue_bad.log 2>&1; then \
	  echo "route_steps continued a database without wires"; exit 1; \
	fi
	@grep -q "needs a routed database" $(LOG_DIR)/route_continue_bad.log || { tail -5 $(LOG_DIR)/route_continue_bad.log; exit 1; }
	@grep "^Error" $(LOG_DIR)/route_continue_bad.log
	@if env ROUTE_IN=$(ROUTE_IN) ROUTE_FROM=2 ROUTE_MARKERS=$(RUN_DIR)/no_such_report.rpt \
	  ROUTE_OUT=$(RUN_DIR)/route_continue_bad.odb \
	  openroad -exit flow/route_steps.tcl > $(LOG_DIR)/route_continue_bad_report.log 2>&1; then \
	  echo "route_steps continued without a marker report"; exit 1; \
	fi
	@grep -q "needs the last run's marker report" $(LOG_DIR)/route_continue_bad_report.log \
	  || { tail -5 $(LOG_DIR)/route_continue_bad_report.log; exit 1; }
	@grep "^Error" $(LOG_DIR)/route_continue_bad_report.log

# Fill on the routed database (filled), or on the router's first pass for sign-off while the rest of the router has
# not run (first)
$(BUILD_DIR)/filled.odb: $(BUILD_DIR)/routed.odb $(STAMP_DIR)/fill.sha256
	$(call run_stage,fill,env FILL_IN=$< FILL_STAGE=filled openroad -exit flow/fill.tcl)

$(RUN_DIR)/filled.spef: $(BUILD_DIR)/filled.odb $(STAMP_DIR)/extract.sha256
	$(call run_stage,extract_filled,env DB=$< SPEF=$@ openroad -exit flow/extract.tcl)

# The routing-free hold ECO on the filled database, one session a mode on a working copy, gives the database final:
# threshold-flavour swaps between masters of the same layout for the endpoints that routing left under the hold
# margin (flow/eco_hold.tcl), each kept only where it cuts the mode's hold deficit and keeps its setup. Its swaps
# and what is left under the margin are in the reports eco_hold_MODE.txt.
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/filled.odb $(RUN_DIR)/filled.spef $(STAMP_DIR)/eco_hold.sha256
	@cp $(BUILD_DIR)/filled.odb $(BUILD_DIR)/final_work.odb
	$(call run_stage,eco_hold_func,env ECO_DB=$(BUILD_DIR)/final_work.odb SPEF=$(RUN_DIR)/filled.spef MODE=func \
	  openroad -exit flow/eco_hold.tcl)
	$(call run_stage,eco_hold_bist,env ECO_DB=$(BUILD_DIR)/final_work.odb SPEF=$(RUN_DIR)/filled.spef MODE=bist \
	  openroad -exit flow/eco_hold.tcl)
	$(call run_stage,eco_hold_shift,env ECO_DB=$(BUILD_DIR)/final_work.odb SPEF=$(RUN_DIR)/filled.spef MODE=shift \
	  openroad -exit flow/eco_hold.tcl)
	$(call run_stage,eco_hold_capture,env ECO_DB=$(BUILD_DIR)/final_work.odb SPEF=$(RUN_DIR)/filled.spef MODE=capture \
	  openroad -exit flow/eco_hold.tcl)
	@grep -h "^# eco_hold: " $(MODES:%=$(REPORT_DIR)/eco_hold_%.txt)
	$(call run_stage,net_names,env DB=$(BUILD_DIR)/final_work.odb DEF=$(BUILD_DIR)/final_work.def \
	  openroad -exit flow/net_names.tcl)
	@grep "^net_names:" $(LOG_DIR)/net_names.log
	@mv $(BUILD_DIR)/final_work.def $(BUILD_DIR)/final.def
	@mv $(BUILD_DIR)/final_work.odb $@

# Its bad case: an instance renamed to a port's net, which the renames leave alone, so the check must stop the stage
.PHONY: net-names-bad
net-names-bad: $(FINAL_DB)
	@mkdir -p $(LOG_DIR)
	@cp $(FINAL_DB) $(RUN_DIR)/net_names_bad.odb
	@if env DB=$(RUN_DIR)/net_names_bad.odb DEF=$(RUN_DIR)/net_names_bad.def DAMAGE=tests/cases/net_names_port.tcl \
	  openroad -exit flow/net_names.tcl > $(LOG_DIR)/net_names_bad.log 2>&1; then \
	  echo "net_names passed a database with an instance named after a port's net"; exit 1; \
	fi
	@grep "^Error.*net_names:" $(LOG_DIR)/net_names_bad.log || { tail -5 $(LOG_DIR)/net_names_bad.log; exit 1; }
	@rm -f $(RUN_DIR)/net_names_bad.odb $(RUN_DIR)/net_names_bad.def

$(BUILD_DIR)/first.odb: $(BUILD_DIR)/routed_first.odb $(STAMP_DIR)/fill.sha256
	$(call run_stage,first_fill,env FILL_IN=$< FILL_STAGE=first openroad -exit flow/fill.tcl)

# Timing ECO on the routed database, with its own detailed routing of what it changed
$(RUN_DIR)/final.spef: $(BUILD_DIR)/final.odb $(STAMP_DIR)/extract.sha256
	$(call run_stage,extract_final,env DB=$(BUILD_DIR)/final.odb SPEF=$@ openroad -exit flow/extract.tcl)

# One session for the flow's SDC and one for each mode on a working copy, then the routing of what they changed
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/final.odb $(RUN_DIR)/final.spef $(STAMP_DIR)/eco.sha256
	@cp $(BUILD_DIR)/final.odb $(BUILD_DIR)/eco_work.odb
	$(call run_stage,eco_flow,env MODE=flow openroad -exit flow/eco.tcl)
	$(call run_stage,eco_func,env MODE=func openroad -exit flow/eco.tcl)
	$(call run_stage,eco_bist,env MODE=bist openroad -exit flow/eco.tcl)
	$(call run_stage,eco_shift,env MODE=shift openroad -exit flow/eco.tcl)
	$(call run_stage,eco_capture,env MODE=capture openroad -exit flow/eco.tcl)
	@cat $(REPORT_DIR)/eco_summary_*.txt | grep "^eco"
	@rm -f $(ECO_UNWIRE_PINS) && touch $(ECO_UNWIRE_PINS)
	@for attempt in 1 2 3 4; do \
	  if $(MAKE) --no-print-directory eco-route-attempt; then exit 0; fi; \
	  cp $(LOG_DIR)/eco_route.log $(LOG_DIR)/eco_route_attempt$$attempt.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(LOG_DIR)/eco_route.log); \
	  if [ -z "$$pins" ]; then echo "eco_route: stopped, not on DRT-1231"; exit 1; fi; \
	  echo "$$pins" >> $(ECO_UNWIRE_PINS); \
	  echo "eco_route: attempt $$attempt stopped on DRT-1231 at: $$pins"; \
	done; echo "eco_route: four attempts stopped on DRT-1231"; exit 1
	@grep "DRT-0199\|Number of violations" $(LOG_DIR)/eco_route.log | tail -1

# The ECO's routing, started again by the rule above when the router stops on DRT-1231
ECO_UNWIRE_PINS := $(RUN_DIR)/eco_unwire_pins.txt
.PHONY: eco-route-attempt
eco-route-attempt:
	$(call run_stage,eco_route,env ECO_UNWIRE_PINS=$(ECO_UNWIRE_PINS) openroad -exit flow/eco_route.tcl)

# Threshold-flavour ECO without routing: build/rmsc/NAME_swap.odb is NAME.odb with the swaps of
# flow/eco_swaps/NAME.txt, each to a master of the same layout (SIGNOFF_STAGE=NAME_swap judges it)
$(BUILD_DIR)/%_swap.odb: $(BUILD_DIR)/%.odb flow/eco_swaps/%.txt $(STAMP_DIR)/eco_swap.sha256
	$(call run_stage,eco_swap_$*,env ECO_IN=$< ECO_SWAPS=flow/eco_swaps/$*.txt ECO_OUT=$@ openroad -exit flow/eco_swap.tcl)
	@grep "^eco_swap:" $(LOG_DIR)/eco_swap_$*.log

# The same stage on the sign-off database with a swap to another outline, and one to other pins, must stop
.PHONY: eco-swap-bad
eco-swap-bad: $(FINAL_DB)
	@mkdir -p $(LOG_DIR)
	@for case in outline pins; do \
	  if env ECO_IN=$(FINAL_DB) ECO_SWAPS=tests/cases/eco_swap_bad/$$case.txt ECO_OUT=$(RUN_DIR)/eco_swap_bad.odb \
	    openroad -exit flow/eco_swap.tcl > $(LOG_DIR)/eco_swap_bad_$$case.log 2>&1; then \
	    echo "eco_swap accepted the bad case $$case"; exit 1; \
	  fi; \
	  grep -q "differ in" $(LOG_DIR)/eco_swap_bad_$$case.log || { tail -5 $(LOG_DIR)/eco_swap_bad_$$case.log; exit 1; }; \
	  grep "^Error" $(LOG_DIR)/eco_swap_bad_$$case.log; \
	done

# Netlist for simulation, and the GDS streamed with the platform's layer map; the SRAMs have no layout, so their
# cells stay empty
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(FINAL_NETLIST): $(FINAL_DB) $(STAMP_DIR)/gds.sha256
	$(call run_stage,netlist_$(SIGNOFF_STAGE),env NETLIST_DB=$(FINAL_DB) NETLIST_OUT=$@ openroad -exit scripts/write_netlist.tcl)

$(FINAL_GDS): $(FINAL_DB) $(STAMP_DIR)/gds.sha256
	@mkdir -p $(RUN_DIR)/klayout
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(RUN_DIR)/klayout/rmsc.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(BUILD_DIR)) \
	  > $(LOG_DIR)/gds.log 2>&1
	$(call run_stage,gds_$(SIGNOFF_STAGE),env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(RUN_DIR)/klayout/rmsc.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@mv $(@:.gds=.part.gds) $@

# Timing of the routed design with extracted parasitics, one session for each mode and corner as sign-off reads them.
# The functional sessions extract each corner's parasitics, and the other modes' six sessions then run side by side.
CORNERS := slow fast
$(FINAL_TIMING): $(FINAL_DB) $(STAMP_DIR)/final_timing.sha256
	@rm -f $@ $(RUN_DIR)/$(SIGNOFF_STAGE)_*.spef
	@printf '%s\n' $(CORNERS:%=func:%) | xargs -P 2 -I {} sh -c \
	  'exec $(MAKE) --no-print-directory final-timing-mode MODE=$${0%:*} CORNER=$${0#*:}' {}
	@printf '%s\n' $(foreach mode,$(filter-out func,$(MODES)),$(CORNERS:%=$(mode):%)) | xargs -P 6 -I {} sh -c \
	  'exec $(MAKE) --no-print-directory final-timing-mode MODE=$${0%:*} CORNER=$${0#*:}' {}
	@cat $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(LOG_DIR)/final_timing_$(SIGNOFF_STAGE)_$(mode)_$(corner).log)) \
	  | grep "^mode " > $@
	@cat $@

.PHONY: final-timing-mode
final-timing-mode:
	$(call run_stage,final_timing_$(SIGNOFF_STAGE)_$(MODE)_$(CORNER),env DB=$(FINAL_DB) MODE=$(MODE) CORNER=$(CORNER) \
	  openroad -exit flow/final_timing.tcl)

# The whole level from the sources to GDS, then sign-off and our own checks on it; the final timing reports run
# beside sign-off, which extracts and times the layout on its own
signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	bash scripts/signoff.sh

.PHONY: final-timing final-timing-bad
final-timing: $(FINAL_TIMING)
	@python3 scripts/check_final_timing.py $(FINAL_TIMING)

# The check on run r08's summary, with negative slack and no SRAM pin figures, must fail, and so must the check on run
# r15's, whose hold miss of -0.028 ps was printed as -0.0, and the check on a summary whose only miss is scan_en's hold
final-timing-bad:
	@mkdir -p $(LOG_DIR)
	@for case in negative rounded scan_en; do \
	  if python3 scripts/check_final_timing.py tests/cases/final_timing_$$case/summary.txt > $(LOG_DIR)/final_timing_bad_$$case.log; then \
	    echo "the final timing check passed the bad summary $$case"; exit 1; \
	  fi; \
	  grep -c "^FAIL" $(LOG_DIR)/final_timing_bad_$$case.log | sed "s/$$/ failures found in the bad summary $$case/"; \
	done

clean-flow:
	rm -rf $(BUILD_DIR)/synth.v $(BUILD_DIR)/*.odb $(RUN_DIR)/logs $(RUN_DIR)/reports $(RUN_DIR)/stamps

# Model, cases and our own simulations
include model/model.mk
include scan.mk
include power.mk
include checks.mk
include handoff.mk

.PHONY: latency four-state four-state-bad function early ci
latency:
	bash scripts/check_latency.sh

four-state:
	bash scripts/four_state.sh

# A run that skips the fabric reset must fail the four-state check
four-state-bad:
	@mkdir -p $(RUN_DIR)
	@if bash scripts/four_state.sh +skip_reset=fab > $(RUN_DIR)/four_state_bad.log 2>&1; then \
	  echo "four_state passed with the fabric reset skipped"; exit 1; \
	fi
	@echo "four_state fails with the fabric reset skipped, as it must"

# Sign-off: function from the sources, and the constraints and taps of the placed design
function:
	signoff run signoff/rmsc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/rmsc.toml --early $(BUILD_DIR)/placed.odb --out build/signoff/early

# The test command of the README
ci:
	bash scripts/ci.sh

# Layout pictures of the placed and the routed design for the README (generated, committed as doc/placed.png and
# doc/routed.png)
.PHONY: picture picture-routed
picture-routed: $(FINAL_DB)
	$(PYTHON_EXE) scripts/layout_picture.py --no-fill $(FINAL_DEF) doc/routed.png

picture: $(BUILD_DIR)/placed.odb
	env DB=$(BUILD_DIR)/placed.odb DEF=$(BUILD_DIR)/placed.def openroad -exit scripts/write_def.tcl > $(LOG_DIR)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/placed.def doc/placed.png

include ci.mk
