# Hand-off views for chip integration, from the routed database, and their read-backs

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_CORNERS := slow fast
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef)
HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LIB) $(HANDOFF_DIR)/$(DESIGN).v \
  $(HANDOFF_DIR)/$(DESIGN)_physical.v $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/sdc_derivation.txt

.PHONY: handoff handoff-views handoff-check handoff-check-abstract handoff-check-sdc handoff-check-netlist \
  handoff-check-gds handoff-check-bad
handoff: handoff-views handoff-check
handoff-views: $(HANDOFF_VIEWS)
handoff-check: handoff-check-abstract handoff-check-sdc handoff-check-netlist handoff-check-gds

# Stage inputs by content, as for the flow's stages
HANDOFF_INPUTS_extract := scripts/handoff/extract.tcl flow/config.tcl
HANDOFF_INPUTS_abstract := scripts/handoff/abstract.tcl
HANDOFF_INPUTS_netlist := scripts/handoff/netlist.tcl
HANDOFF_INPUTS_sdc := scripts/handoff/session.tcl scripts/handoff/sdc.tcl flow/config.tcl $(SDC_FILES) /opt/signoff/sdc.tcl
HANDOFF_INPUTS_liberty := scripts/handoff/session.tcl scripts/handoff/liberty.tcl flow/config.tcl

$(HANDOFF_WORK)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A step runs with its log and its time and memory under HANDOFF_LOGS; the log's tail is shown when it fails
define handoff_step
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)
	@echo "[handoff $(1)]"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(HANDOFF_LOGS)/$(1).time $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@cat $(HANDOFF_LOGS)/$(1).time
endef

# Layout and netlist as sign-off and simulation read them
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_physical.v: $(FINAL_DB) $(HANDOFF_WORK)/stamps/netlist.sha256
	$(call handoff_step,netlist,env DB=$(FINAL_DB) NETLIST=$@ COUNTS=$(HANDOFF_WORK)/netlist_counts.txt \
	  openroad -exit scripts/handoff/netlist.tcl)

$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL_DB) $(HANDOFF_WORK)/stamps/abstract.sha256
	$(call handoff_step,abstract,env DB=$(FINAL_DB) LEF=$@ openroad -exit scripts/handoff/abstract.tcl)
	@grep "^abstract:" $(HANDOFF_LOGS)/abstract.log

# The kit's extraction rules hold one RC corner, so the fast corner's SPEF is the same extraction
$(HANDOFF_DIR)/$(DESIGN)_slow.spef: $(FINAL_DB) $(HANDOFF_WORK)/stamps/extract.sha256
	$(call handoff_step,extract,env DB=$(FINAL_DB) SPEF=$@ openroad -exit scripts/handoff/extract.tcl)

$(HANDOFF_DIR)/$(DESIGN)_fast.spef: $(HANDOFF_DIR)/$(DESIGN)_slow.spef
	cp $< $@

# Standalone SDC of each mode and corner, and the figures of the mode's own SDC that its read-back must repeat
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(FINAL_DB) $(HANDOFF_SPEF) $(HANDOFF_WORK)/stamps/sdc.sha256 | $(LIB_DIR)/.unpacked
	$(call handoff_step,sdc_$*,env DB=$(FINAL_DB) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef SDC=$@ NOTES=$(HANDOFF_WORK)/sdc_$*.notes \
	  REFERENCE=$(HANDOFF_WORK)/sdc_$*.reference openroad -exit scripts/handoff/sdc.tcl)

$(HANDOFF_DIR)/sdc_derivation.txt: $(HANDOFF_SDC)
	@echo "Numbers in the standalone SDC for the reference registers of at_mean_arrival" > $@.new
	@for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo >> $@.new; cat $(HANDOFF_WORK)/sdc_$${mode}_$$corner.notes >> $@.new || exit 1; \
	done; done
	@mv $@.new $@

# Timing model of the functional mode, one session a corner
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/$(DESIGN)_func_%.sdc \
  $(HANDOFF_WORK)/stamps/liberty.sha256 | $(LIB_DIR)/.unpacked
	$(call handoff_step,liberty_$*,env DB=$(FINAL_DB) CORNER=$* SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef \
	  SDC=$(HANDOFF_DIR)/$(DESIGN)_func_$*.sdc LIB=$@ openroad -exit scripts/handoff/liberty.tcl)

# Read-backs. Each takes its views as arguments, so that the damaged cases below can pass copies.
check_abstract = env LEF=$(1) LIB=$(2) CORNER=$(3) WORK=$(HANDOFF_WORK)/wrapper_$(3) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
  SDC=$(HANDOFF_DIR)/$(DESIGN)_func_$(3).sdc REFERENCE=$(HANDOFF_WORK)/sdc_func_$(3).reference \
  openroad -exit scripts/handoff/check_abstract.tcl

check_sdc = env CORNER=$(3) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SDC=$(1) SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(3).spef \
  REFERENCE=$(HANDOFF_WORK)/sdc_$(2)_$(3).reference sta -no_splash -exit scripts/handoff/check_sdc.tcl

check_netlist = env NETLIST=$(1) COUNTS=$(HANDOFF_WORK)/netlist_counts.txt openroad -exit scripts/handoff/check_netlist.tcl

check_gds = $(PYTHON_EXE) scripts/handoff/check_gds.py $(1) $(HANDOFF_DIR)/$(DESIGN).lef $(PLATFORM_DIR)/KLayout/asap7.lyt

# LEF and Liberty in a wrapper that places the block, routes its ports and times it, at each corner
handoff-check-abstract: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LIB) $(HANDOFF_DIR)/$(DESIGN).v \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_func_%.sdc)
	@mkdir -p $(HANDOFF_LOGS)
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/check_abstract_$$corner.log; \
	  $(call check_abstract,$(HANDOFF_DIR)/$(DESIGN).lef,$(HANDOFF_DIR)/$(DESIGN)_$${corner}.lib,$${corner}) > $$log 2>&1 \
	    || { grep "^FAIL\|^Error\|ERROR" $$log || tail -5 $$log; exit 1; }; \
	  grep "^difference\|^abstract \|^PASS" $$log; \
	done

# Each standalone SDC against the netlist and SPEF in sta: no warning (an unmatched object is one), and every port's
# slack and the worst slacks as the mode's own SDC gives them
handoff-check-sdc: $(HANDOFF_SDC) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_SPEF) | $(LIB_DIR)/.unpacked
	@mkdir -p $(HANDOFF_LOGS)
	@for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/check_sdc_$${mode}_$$corner.log; \
	  $(call check_sdc,$(HANDOFF_DIR)/$(DESIGN)_$${mode}_$${corner}.sdc,$${mode},$${corner}) > $$log 2>&1; status=$$?; \
	  if grep "^Warning\|^Error" $$log; then exit 1; fi; \
	  grep "^FAIL\|^PASS" $$log || tail -5 $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done; done

# Netlist with physical-only cells against the kit's LEF views
handoff-check-netlist: $(HANDOFF_DIR)/$(DESIGN)_physical.v
	@mkdir -p $(HANDOFF_LOGS)
	@$(call check_netlist,$<) > $(HANDOFF_LOGS)/check_netlist.log 2>&1 \
	  || { grep "^FAIL\|^Error" $(HANDOFF_LOGS)/check_netlist.log || tail -5 $(HANDOFF_LOGS)/check_netlist.log; exit 1; }
	@grep "^netlist:\|^PASS" $(HANDOFF_LOGS)/check_netlist.log

# Layout against the abstract in KLayout
handoff-check-gds: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(HANDOFF_LOGS)
	@$(call check_gds,$<) > $(HANDOFF_LOGS)/check_gds.log 2>&1 || { cat $(HANDOFF_LOGS)/check_gds.log; exit 1; }
	@cat $(HANDOFF_LOGS)/check_gds.log

# Each read-back must fail on a damaged copy of its view, made under HANDOFF_WORK/bad by the case's script
HANDOFF_BAD := $(HANDOFF_WORK)/bad
define handoff_bad
	@mkdir -p $(HANDOFF_BAD)
	@echo "[handoff bad $(1)]"
	@$(2) > $(HANDOFF_BAD)/$(1).damage.log 2>&1 || { cat $(HANDOFF_BAD)/$(1).damage.log; exit 1; }
	@if $(3) > $(HANDOFF_BAD)/$(1).log 2>&1 && ! grep -q "^Warning\|^Error" $(HANDOFF_BAD)/$(1).log; then \
	  echo "$(1): the read-back passed a damaged view"; exit 1; \
	fi
	@grep "^FAIL\|^Warning\|^Error" $(HANDOFF_BAD)/$(1).log | head -6
endef

handoff-check-bad: $(HANDOFF_VIEWS)
	$(call handoff_bad,lef_pin,tclsh tests/cases/handoff_lef_pin/damage.tcl $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(HANDOFF_BAD)/lef_pin.lef,$(call check_abstract,$(HANDOFF_BAD)/lef_pin.lef,$(HANDOFF_DIR)/$(DESIGN)_slow.lib,slow))
	$(call handoff_bad,liberty_arcs,tclsh tests/cases/handoff_liberty_arcs/damage.tcl $(HANDOFF_DIR)/$(DESIGN)_slow.lib \
	  $(HANDOFF_BAD)/liberty_arcs.lib,$(call check_abstract,$(HANDOFF_DIR)/$(DESIGN).lef,$(HANDOFF_BAD)/liberty_arcs.lib,slow))
	$(call handoff_bad,sdc_budget,tclsh tests/cases/handoff_sdc_budget/damage.tcl $(HANDOFF_DIR)/$(DESIGN)_func_slow.sdc \
	  $(HANDOFF_BAD)/sdc_budget.sdc,$(call check_sdc,$(HANDOFF_BAD)/sdc_budget.sdc,func,slow))
	$(call handoff_bad,sdc_object,tclsh tests/cases/handoff_sdc_object/damage.tcl $(HANDOFF_DIR)/$(DESIGN)_func_slow.sdc \
	  $(HANDOFF_BAD)/sdc_object.sdc,$(call check_sdc,$(HANDOFF_BAD)/sdc_object.sdc,func,slow))
	$(call handoff_bad,netlist_supply,tclsh tests/cases/handoff_netlist_supply/damage.tcl \
	  $(HANDOFF_DIR)/$(DESIGN)_physical.v $(HANDOFF_BAD)/netlist_supply.v,$(call check_netlist,$(HANDOFF_BAD)/netlist_supply.v))
	$(call handoff_bad,gds_label,$(PYTHON_EXE) tests/cases/handoff_gds_label/damage.py $(HANDOFF_DIR)/$(DESIGN).gds \
	  $(HANDOFF_BAD)/gds_label.gds,$(call check_gds,$(HANDOFF_BAD)/gds_label.gds))
