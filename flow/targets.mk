# Targets that the sign-off command does not measure: hold buffers, SLVT share and the retire path

TARGETS_LANE_DEF     ?= $(BUILD)/lane/6_final.def
TARGETS_LANE_NETLIST ?= $(BUILD)/lane/6_final.v
# The top is judged on its routed DEF and synthesized netlist until its final views exist.
TARGETS_TOP_DEF      ?= $(firstword $(wildcard $(BUILD)/top/6_final.def) $(BUILD)/top/7_route.def)
TARGETS_TOP_NETLIST  ?= $(firstword $(wildcard $(BUILD)/top/6_final.v) $(BUILD)/top/1_synth.v)

.PHONY: check-targets check-targets-bad-input

# every check runs, and any failure fails the target
check-targets:
	@status=0; \
	python3 scripts/check_targets.py hold --lane $(TARGETS_LANE_DEF) --top $(TARGETS_TOP_DEF) || status=1; \
	python3 scripts/check_targets.py slvt --lane $(TARGETS_LANE_DEF) --top $(TARGETS_TOP_DEF) || status=1; \
	python3 scripts/check_targets.py retire --top $(TARGETS_TOP_NETLIST) --lane $(TARGETS_LANE_NETLIST) || status=1; \
	exit $$status

check-targets-bad-input:
	@status=0; \
	LANE_DEF=$(TARGETS_LANE_DEF) TOP_DEF=$(TARGETS_TOP_DEF) LANE_NETLIST=$(TARGETS_LANE_NETLIST) \
	  TOP_NETLIST=$(TARGETS_TOP_NETLIST) TARGETS_SCRATCH=$(BUILD)/targets/bad \
	  bash scripts/check_targets_fails.sh || status=1; \
	FLOORPLAN_SCRATCH=$(BUILD)/targets/floorplan \
	  bash scripts/check_floorplan_fails.sh $(BUILD)/lane/3_3_place.def $(BUILD)/top/5_place.def || status=1; \
	exit $$status
