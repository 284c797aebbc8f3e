# Checks of the hand-off views: the timing models against flat timing, and four copies of the block in a test floorplan

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEF ?= $(HANDOFF_DIR)/tru.lef
HANDOFF_LIB ?= $(HANDOFF_DIR)/tru_CORNER.lib
HANDOFF_CHECK_DIR := $(BUILD)/handoff_checks

# Timing models against flat timing
# The flat figures come from the same netlists and parasitics as make flat-timing, so this file is
# included after flow/flat.mk.
MODEL_CHECK_DIR := $(HANDOFF_CHECK_DIR)/models
MODEL_CORNERS := SS FF
MODEL_SDC ?= constraints/tru_func.sdc
MODEL_FLAT := $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECK_DIR)/flat_$(corner).txt)
MODEL_ARGUMENTS = $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(MODEL_CHECK_DIR)/flat_$(corner).txt $(subst CORNER,$(corner),$(HANDOFF_LIB)))

$(MODEL_CHECK_DIR)/flat_%.txt: $(FLAT_DIR)/inputs/tru.v $(FLAT_DIR)/inputs/tru_lane.v \
                               $(FLAT_DIR)/inputs/tru.spef $(FLAT_DIR)/inputs/tru_lane.spef \
                               flow/handoff/model_check.tcl flow/common/platform.tcl $(MODEL_SDC)
	@mkdir -p $(MODEL_CHECK_DIR)/logs
	@echo "model check: flat figures at $*"
	@start=$$(date +%s); \
	$(FLAT_ENV) MODEL_CORNER=$* MODEL_CHECK_DIR=$(MODEL_CHECK_DIR) MODEL_SDC=$(MODEL_SDC) \
	$(LAYOUT_RUN) flow/handoff/model_check.tcl > $(MODEL_CHECK_DIR)/logs/flat_$*.log 2>&1 \
	  || { tail -20 $(MODEL_CHECK_DIR)/logs/flat_$*.log; exit 1; }; \
	echo "flat_$* $$(( $$(date +%s) - start )) s" | tee -a $(MODEL_CHECK_DIR)/logs/times.txt

$(MODEL_FLAT): THREADS = $(FLAT_THREADS)

.PHONY: check-models check-models-bad-input
check-models: $(MODEL_FLAT)
	@set -o pipefail; \
	python3 scripts/compare_timing_models.py $(MODEL_ARGUMENTS) --pins $(MODEL_CHECK_DIR) | tee $(MODEL_CHECK_DIR)/comparison.txt

check-models-bad-input: $(MODEL_FLAT)
	bash scripts/compare_timing_models_fails.sh $(MODEL_ARGUMENTS)

# Four copies in a test floorplan
# Two copies in R0 and two in MX, the orientations that the integration notes allow, with the bump
# sites and orientations read from the notes.
FOUR_COPIES_DIR := $(HANDOFF_CHECK_DIR)/four_copies
FOUR_COPIES_ORIENTATIONS ?= R0 R0 MX MX
FOUR_COPIES_RULES := $(FOUR_COPIES_DIR)/rules.txt
FOUR_COPIES_LIBS = $(foreach corner,$(MODEL_CORNERS),$(corner) $(subst CORNER,$(corner),$(HANDOFF_LIB)))
FOUR_COPIES_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FOUR_COPIES_DIR=$(FOUR_COPIES_DIR) FOUR_COPIES_LEF=$(HANDOFF_LEF) \
                  FOUR_COPIES_LIBS="$(FOUR_COPIES_LIBS)" FOUR_COPIES_RULES=$(FOUR_COPIES_RULES)

.PHONY: check-four-copies check-four-copies-bad-input four-copies-rules
four-copies-rules:
	@mkdir -p $(FOUR_COPIES_DIR)/logs
	@python3 scripts/integration_rules.py --notes doc/integration.rst --lef $(HANDOFF_LEF) > $(FOUR_COPIES_RULES) \
	  || { cat $(FOUR_COPIES_RULES); exit 1; }

check-four-copies: four-copies-rules
	@rm -f $(FOUR_COPIES_DIR)/four_copies.txt; start=$$(date +%s); status=0; \
	$(FOUR_COPIES_ENV) FOUR_COPIES_ORIENTATIONS="$(FOUR_COPIES_ORIENTATIONS)" FOUR_COPIES_RUN=four_copies \
	  $(LAYOUT_RUN) flow/handoff/four_copies.tcl > $(FOUR_COPIES_DIR)/logs/four_copies.log 2>&1 || status=1; \
	echo "four_copies $$(( $$(date +%s) - start )) s" >> $(FOUR_COPIES_DIR)/logs/times.txt; \
	if [ -f $(FOUR_COPIES_DIR)/four_copies.txt ]; then \
	  grep -E '^(Four copies|orientations|copies|copy|pins|bumps|site grid|link|timing copy|orientation|FAIL|four copies)' \
	    $(FOUR_COPIES_DIR)/four_copies.txt; \
	else \
	  tail -20 $(FOUR_COPIES_DIR)/logs/four_copies.log; status=1; \
	fi; \
	exit $$status

check-four-copies-bad-input: four-copies-rules
	$(FOUR_COPIES_ENV) LAYOUT_RUN="$(LAYOUT_RUN)" bash scripts/four_copies_fails.sh
