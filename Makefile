# Bonette-TRU build: RTL to placed and routed layout, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include tools/tools.mk
-include tools/bench.mk
-include tools/equiv.mk
-include flow/lane.mk
-include flow/top.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/handoff_checks.mk
-include model/model.mk
-include flow/targets.mk

.PHONY: help ci signoff release check-floorplan
help:
	@echo "lane:  make lane-synth | lane-floorplan | lane-abstract | lane-place | lane-cts | lane-route | lane-final"
	@echo "       make lane-views | lane-ci | lane-signoff | lane-early"
	@echo "top:   make top-place | ..."
	@echo "bench: make bench | xcheck | activity | activity-bad-input;  models: make model"
	@echo "equiv: make equiv | equiv-lane | equiv-top | equiv-bad-input"
	@echo "flat:  make flat-timing | flat-timing-bad-input"
	@echo "hand-off: make handoff | handoff-bad-input"
	@echo "views: make check-models | check-models-bad-input | check-four-copies | check-four-copies-bad-input"
	@echo "targets: make check-targets | check-targets-bad-input | check-floorplan"
	@echo "power: make power-breakdown | power-breakdown-bad-input (sign-off runs in POWER_LANE_DIR, POWER_TOP_DIR,"
	@echo "       and a baseline to print beside them in POWER_BASE_LANE_DIR, POWER_BASE_TOP_DIR)"
	@echo "ci:    make ci (every check of a landing)"
	@echo "release: make release (both levels to GDS, their hand-off views, the sign-off command on each, our own"
	@echo "         checks, the checks of the views and their comparison with the committed ones); make signoff is"
	@echo "         the same; make release-views copies the built views into views/"

# every check of a landing: sign-off of the RTL and testbench, the flow of both levels, early sign-off, floorplan
ci:
	bash scripts/ci.sh

# Both levels rebuilt to GDS, the hand-off views from that build, the sign-off command on the lane and then
# the top, our own checks and the checks of the views. It fails unless both levels give SIGNOFF PASS and
# every step passes. The top's sign-off run compares the committed views with the built ones, so it needs
# the hand-off, and make signoff is the same command.
release signoff:
	bash scripts/release.sh

check-floorplan:
	python3 scripts/check_floorplan.py lane $(BUILD)/lane/3_3_place.def
	python3 scripts/check_floorplan.py top $(BUILD)/top/5_place.def
	bash scripts/check_floorplan_fails.sh $(BUILD)/lane/3_3_place.def

# power of the sign-off runs by cell kind and by unit, beside a baseline's if one is given
POWER_LANE_DIR ?= $(BUILD)/signoff/tru_lane
POWER_TOP_DIR  ?= $(BUILD)/signoff/tru
POWER_BASE_LANE_DIR ?=
POWER_BASE_TOP_DIR  ?=

.PHONY: power-breakdown power-breakdown-bad-input
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_LANE_DIR) $(if $(POWER_BASE_LANE_DIR),--baseline $(POWER_BASE_LANE_DIR))
	python3 scripts/power_breakdown.py $(POWER_TOP_DIR) --lane $(POWER_LANE_DIR) \
	  $(if $(POWER_BASE_TOP_DIR),--baseline $(POWER_BASE_TOP_DIR)) \
	  $(if $(POWER_BASE_LANE_DIR),--baseline-lane $(POWER_BASE_LANE_DIR))

power-breakdown-bad-input:
	POWER_LANE_DIR=$(POWER_LANE_DIR) POWER_TOP_DIR=$(POWER_TOP_DIR) POWER_SCRATCH=$(BUILD)/power/bad \
	  bash scripts/power_breakdown_fails.sh
