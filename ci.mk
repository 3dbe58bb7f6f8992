# CI targets for scripts/ci.sh, which runs independent steps side by side, each on cores of its own

# Stage stamps
# CI brings every stage stamp up to date once, before any step runs. The makes that run beside the flow then take
# the stamps as old (make -o), because two makes that rewrite one stamp at the same moment can leave it changed and
# so start a stage again. Their targets still follow the flow's databases by date.
CI_STAMPS := $(patsubst INPUTS_%,$(STAMP_DIR)/%.sha256,$(filter INPUTS_%,$(.VARIABLES)))
CI_BESIDE := --no-print-directory $(CI_STAMPS:%=-o %)

.PHONY: ci-stamps ci-ir ci-timing-report
ci-stamps: $(CI_STAMPS)

# A target made beside the flow, such as beside-early
beside-%:
	@$(MAKE) $(CI_BESIDE) $*

# Power and IR drop beside the timing sessions. The flow orders them after the timing report only to keep the two
# off the same cores, and here each has its own, so the report is taken as old.
ci-ir:
	@$(MAKE) $(CI_BESIDE) -o $(REPORT_DIR)/placed_timing.txt ir

# CI runs the four timing sessions at once (make timing-mode) and joins their summary lines here as the timing
# target does. A session log older than the placed database counts as missing.
ci-timing-report:
	@for mode in $(MODES); do \
	  if [ ! $(LOG_DIR)/timing_$$mode.log -nt $(BUILD_DIR)/placed.odb ]; then \
	    echo "no timing session in mode $$mode since placement"; exit 1; \
	  fi; \
	done
	@cat $(MODES:%=$(LOG_DIR)/timing_%.log) | grep "^mode " > $(REPORT_DIR)/placed_timing.txt
	@cat $(REPORT_DIR)/placed_timing.txt
