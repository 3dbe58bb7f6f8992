# Our own checks of targets that sign-off does not measure, and the bad inputs that each must fail on

CHECK_DIR := build/checks

.PHONY: check-slvt check-slvt-bad check-utilization-bad latency-bad clock-report

# SLVT share of the final cells, and the same check with every second LVT cell swapped to SLVT
SLVT_DB ?= $(FINAL_DB)
CHECK_SLVT := env DB=$(SLVT_DB) openroad -exit scripts/check_slvt.tcl

check-slvt: $(SLVT_DB)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_SLVT) > $(CHECK_DIR)/slvt.log 2>&1 \
	  || { grep "slvt share" $(CHECK_DIR)/slvt.log || tail -5 $(CHECK_DIR)/slvt.log; exit 1; }
	@grep "^PASS slvt share" $(CHECK_DIR)/slvt.log

check-slvt-bad: $(SLVT_DB)
	@mkdir -p $(CHECK_DIR)
	@if env DAMAGE=tests/cases/slvt_damage.tcl $(CHECK_SLVT) > $(CHECK_DIR)/slvt_bad.log 2>&1; then \
	  grep "slvt share" $(CHECK_DIR)/slvt_bad.log; echo "check_slvt passed with every second LVT cell on SLVT"; exit 1; \
	fi
	@grep -E "^FAIL slvt share [0-9.]+%" $(CHECK_DIR)/slvt_bad.log || { tail -5 $(CHECK_DIR)/slvt_bad.log; exit 1; }

# The floorplan check on the placed design with a quarter of its core cut away must fail on utilization
check-utilization-bad: $(BUILD_DIR)/placed.odb
	@mkdir -p $(CHECK_DIR)
	@if env DAMAGE=tests/cases/utilization_damage.tcl $(CHECK_FLOORPLAN) > $(CHECK_DIR)/utilization_bad.log 2>&1; then \
	  echo "check_floorplan passed a core cut by a quarter"; exit 1; \
	fi
	@grep "^FAIL utilization" $(CHECK_DIR)/utilization_bad.log || { tail -5 $(CHECK_DIR)/utilization_bad.log; exit 1; }

# Bad inputs of the latency check, each of which must fail with its own line: the disparity alone three steps late
# (figure over the limit), one step late (each block's first pair filtered with the block before's disparity), nine
# steps late (blocks never used), four steps late with the tap stage moved to match (figure over the limit), the tap
# stage alone one step late (each block's last pair filtered with the next block's disparity), and the design on the
# flat case, where no block's disparity differs from the one before. Each builds into a folder of its own.
LATENCY_BAD ?= $(CURDIR)/$(CHECK_DIR)/latency_bad
LATE_DISPARITY := tests/cases/latency_late_disparity/make_design.sh
EARLY_DISPARITY := tests/cases/latency_early_disparity/make_design.sh

# $(1) name, $(2) command that prints the RTL list (none for the design), $(3) cases (none for the default ones),
# $(4) the line that the check must print
define latency_bad_case
	@files=$$($(2)) || exit 1; \
	if env DESIGN_FILES="$$files" LATENCY_CASES="$(3)" LATENCY_BUILD=$(LATENCY_BAD)/$(1)/build \
	    bash scripts/check_latency.sh > $(LATENCY_BAD)/$(1).log 2>&1; then \
	  cat $(LATENCY_BAD)/$(1).log; echo "check_latency passed $(1)"; exit 1; \
	fi; \
	echo "$(1):"; \
	grep -E "$(4)" $(LATENCY_BAD)/$(1).log || { tail -20 $(LATENCY_BAD)/$(1).log; echo "$(1) failed for another reason"; exit 1; }; \
	grep "^FIGURE" $(LATENCY_BAD)/$(1).log || true
endef

latency-bad:
	@rm -rf $(LATENCY_BAD)
	@mkdir -p $(LATENCY_BAD)
	$(call latency_bad_case,late_disparity_3,bash $(LATE_DISPARITY) $(LATENCY_BAD)/late_disparity_3/rtl 3,,^latency: [0-9]+ cycles)
	$(call latency_bad_case,late_disparity_1,bash $(LATE_DISPARITY) $(LATENCY_BAD)/late_disparity_1/rtl 1,,first pairs filtered before their disparity arrived)
	$(call latency_bad_case,late_disparity_9,bash $(LATE_DISPARITY) $(LATENCY_BAD)/late_disparity_9/rtl 9,,LATENCY FAIL: not every block was measured)
	$(call latency_bad_case,late_taps_4,bash tests/cases/latency_damage/make_design.sh $(LATENCY_BAD)/late_taps_4/rtl,,^latency: [0-9]+ cycles)
	$(call latency_bad_case,late_taps_1,bash $(EARLY_DISPARITY) $(LATENCY_BAD)/late_taps_1/rtl,,pairs were filtered with another block's disparity)
	$(call latency_bad_case,flat,true,flat,no block has a disparity unlike the one before)

# Insertion delay and skew of each clock, one session a corner
CLOCK_DB ?= $(BUILD_DIR)/cts.odb
CLOCK_MODE ?= func
clock-report: $(CLOCK_DB) | $(LIB_DIR)/.unpacked
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clock_report.txt
	@for corner in slow fast; do \
	  log=$(CHECK_DIR)/clock_report_$$corner.log; \
	  env DB=$(CLOCK_DB) MODE=$(CLOCK_MODE) CORNER=$$corner openroad -exit scripts/clock_report.tcl > $$log 2>&1 \
	    || { grep -v "^\[WARNING" $$log | tail -3; exit 1; }; \
	  grep "^clock " $$log >> $(CHECK_DIR)/clock_report.txt || { echo "clock report: no line at $$corner"; exit 1; }; \
	done
	@cat $(CHECK_DIR)/clock_report.txt

# The pixel tree read at the tree stage and after global routing: cells by role, insertion delay, hold buffers by
# transfer and clock power with every gate open (runs/r20_r25_clock_tree.rst), and the same reading on the placed
# design, which holds no tree and must fail
READING_DIR := $(RUN_DIR)/reports/clock_reading
.PHONY: clock-reading clock-reading-bad
clock-reading: $(BUILD_DIR)/global_route.odb | $(LIB_DIR)/.unpacked
	@mkdir -p $(CHECK_DIR)
	env DB=$(BUILD_DIR)/cts.odb READING_DIR=$(READING_DIR) openroad -exit scripts/clock_reading.tcl \
	  > $(CHECK_DIR)/clock_reading_cts.log 2>&1 || { grep "^FAIL" $(CHECK_DIR)/clock_reading_cts.log; exit 1; }
	env DB=$(BUILD_DIR)/global_route.odb PARASITICS=global_routing HOLD_BASE=$(READING_DIR)/cts_hold_buffers.txt \
	  READING_DIR=$(READING_DIR) openroad -exit scripts/clock_reading.tcl > $(CHECK_DIR)/clock_reading_grt.log 2>&1 \
	  || { grep "^FAIL" $(CHECK_DIR)/clock_reading_grt.log; exit 1; }
	@sed -n '/^clock_reading begin/,/^clock_reading end/p' $(CHECK_DIR)/clock_reading_cts.log \
	  $(CHECK_DIR)/clock_reading_grt.log

clock-reading-bad: $(BUILD_DIR)/placed.odb | $(LIB_DIR)/.unpacked
	@mkdir -p $(CHECK_DIR)
	@if env DB=$(BUILD_DIR)/placed.odb READING_DIR=$(CHECK_DIR)/clock_reading_bad openroad -exit \
	    scripts/clock_reading.tcl > $(CHECK_DIR)/clock_reading_bad.log 2>&1; then \
	  echo "the clock reading passed the placed design, which has no tree"; exit 1; \
	fi
	@grep "^FAIL clock reading" $(CHECK_DIR)/clock_reading_bad.log

# The testbench's own checks on their bad inputs (tests/cases/bench_damage), outside CI for its length
.PHONY: bench-bad
bench-bad:
	bash tests/cases/bench_damage/check.sh

# A listed miss covers only its own figure: under run r09's row of 54.3%, the damaged core's 72% must still fail
.PHONY: listed-misses-bad
listed-misses-bad: check-utilization-bad
	@if python3 scripts/listed_misses.py $(CHECK_DIR)/utilization_bad.log floorplan tests/cases/listed_misses/pending \
	  > $(CHECK_DIR)/listed_bad.log; then \
	  echo "a listed miss covered a worse figure"; exit 1; \
	fi
	@grep "over the figure listed" $(CHECK_DIR)/listed_bad.log
