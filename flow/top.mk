# Top level tru: synthesis with the lanes as black boxes, floorplan, pins, grid,
# scan, placement, H-tree and clock trees, routing; one checkpoint a stage

TOP_BUILD    := $(BUILD)/top
LANE_LEF     ?= $(BUILD)/lane/abstract/tru_lane.lef
LANE_LIB     ?= $(BUILD)/lane/views/tru_lane_CORNER.lib
TOP_NETLIST  ?= $(TOP_BUILD)/1_synth.v

# Insertion delay of the lane's own clock tree in ps, used until its timing
# view, whose clock tree arc takes over, exists
LANE_LATENCY ?= 300

# Lane views that exist so far
TOP_LANE_LIB_SS = $(wildcard $(subst CORNER,SS,$(LANE_LIB)))
TOP_LANE_LEF = $(wildcard $(LANE_LEF))

TOP_COMMON = flow/top/views.tcl flow/common/platform.tcl flow/common/checks.tcl
TOP_RTL = rtl/tru_pkg.sv rtl/tru_sync.sv rtl/tru_reset_sync.sv $(sort $(wildcard rtl/top/*.sv)) rtl/tru_lane.sv rtl/tru.sv

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP_BUILD=$(TOP_BUILD) \
          LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) TOP_NETLIST=$(TOP_NETLIST) LANE_LATENCY=$(LANE_LATENCY)

# A stage reruns when the content of its inputs changes, not their dates. Each
# stage depends only on a digest of its inputs, previous checkpoint included,
# and the digest file is rewritten only when the digest moves.
define top_digest
	@mkdir -p $(@D)/logs
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage run with its log and run time
define top_stage
	@echo "top: $(1)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(LAYOUT_RUN) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt
endef

.PHONY: top-synth top-floorplan top-pins top-grid top-place top-htree top-cts top-taps top-groute top-route top-early top-ci FORCE

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pins: $(TOP_BUILD)/3_pins.odb
top-grid: $(TOP_BUILD)/4_grid.odb
top-place: $(TOP_BUILD)/5_place.def
top-htree: $(TOP_BUILD)/6_1_htree.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-taps: $(TOP_BUILD)/reports/taps.rpt
top-groute: $(TOP_BUILD)/7_1_groute.odb
top-route: $(TOP_BUILD)/7_route.odb

# Synthesis

$(TOP_BUILD)/synth.digest: FORCE
	$(call top_digest,$(TOP_RTL) constraints/tru_func.sdc $(SYNTH_TCL) $(TOP_LANE_LIB_SS) $(TOP_LANE_LEF),$(SYNTH_SCRIPT))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.digest
	@echo "top: synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=tru SYNTH_OUT_DIR=$(TOP_BUILD) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=tru_lane \
	SYNTH_SDC=constraints/tru_func.sdc SYNTH_MACRO_LIBS="$(TOP_LANE_LIB_SS)" SYNTH_MACRO_LEFS="$(TOP_LANE_LEF)" \
	$(SYNTH_SCRIPT) > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt

# Layout stages
$(TOP_BUILD)/floorplan.digest: FORCE $(TOP_NETLIST)
	$(call top_digest,$(TOP_NETLIST) $(LANE_LEF) constraints/tru_func.sdc flow/top/floorplan.tcl $(TOP_COMMON),$(PLATFORM_DIR))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.digest
	$(call top_stage,floorplan)

$(TOP_BUILD)/pins.digest: FORCE $(TOP_BUILD)/2_floorplan.odb
	$(call top_digest,$(TOP_BUILD)/2_floorplan.odb flow/top/pins.tcl $(TOP_COMMON) $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/pins.digest
	$(call top_stage,pins)

$(TOP_BUILD)/grid.digest: FORCE $(TOP_BUILD)/3_pins.odb
	$(call top_digest,$(TOP_BUILD)/3_pins.odb flow/top/grid.tcl $(TOP_COMMON) $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/4_grid.odb: $(TOP_BUILD)/grid.digest
	$(call top_stage,grid)

$(TOP_BUILD)/scan_swap.digest: FORCE $(TOP_BUILD)/4_grid.odb
	$(call top_digest,$(TOP_BUILD)/4_grid.odb flow/top/scan_swap.tcl $(TOP_COMMON))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/scan_swap.digest
	$(call top_stage,scan_swap)

$(TOP_BUILD)/place.digest: FORCE $(TOP_BUILD)/4_scan.odb
	$(call top_digest,$(TOP_BUILD)/4_scan.odb flow/top/place.tcl $(TOP_COMMON) constraints/tru_func.sdc signoff/pending $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/place.digest
	$(call top_stage,place)

$(TOP_BUILD)/5_place.def: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/htree.digest: FORCE $(TOP_BUILD)/5_place.odb
	$(call top_digest,$(TOP_BUILD)/5_place.odb flow/top/htree.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/6_1_htree.odb: $(TOP_BUILD)/htree.digest
	$(call top_stage,htree)

$(TOP_BUILD)/cts.digest: FORCE $(TOP_BUILD)/6_1_htree.odb
	$(call top_digest,$(TOP_BUILD)/6_1_htree.odb flow/top/cts.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc constraints/tru_shift.sdc signoff/pending $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/cts.digest
	$(call top_stage,cts)

# Tap arrivals and slack on the routed top, one session a corner
$(TOP_BUILD)/reports/taps.rpt: $(TOP_BUILD)/7_route.odb flow/top/tap_report.tcl flow/top/clock.tcl
	@for corner in SS FF; do \
	  TAP_CORNER=$$corner TAP_DB=$(TOP_BUILD)/7_route.odb TAP_SPEF=$(TOP_BUILD)/7_route.spef \
	  $(TOP_ENV) $(LAYOUT_RUN) flow/top/tap_report.tcl > $(TOP_BUILD)/logs/tap_report_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/tap_report_$$corner.log; exit 1; }; \
	done
	cat $(TOP_BUILD)/reports/taps_SS.rpt $(TOP_BUILD)/reports/taps_FF.rpt > $@

$(TOP_BUILD)/groute.digest: FORCE $(TOP_BUILD)/6_cts.odb
	$(call top_digest,$(TOP_BUILD)/6_cts.odb flow/top/groute.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc signoff/pending $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/7_1_groute.odb: $(TOP_BUILD)/groute.digest
	$(call top_stage,groute)

$(TOP_BUILD)/droute.digest: FORCE $(TOP_BUILD)/7_1_groute.odb
	$(call top_digest,$(TOP_BUILD)/7_1_groute.odb flow/top/droute.tcl $(TOP_COMMON) constraints/tru_func.sdc signoff/pending $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/droute.digest
	$(call top_stage,droute)

# Constraints and taps on the placed top
top-early: $(TOP_BUILD)/5_place.def
	signoff run signoff/tru.toml -j $(THREADS) --early $< --out $(BUILD)/signoff_early_top

# CI: placement, then the early sign-off and the floorplan and scan check on
# the placed top, then the later stages as far as their checks let them go
top-ci:
	$(MAKE) top-place
	$(MAKE) top-early
	python3 scripts/check_floorplan.py top $(TOP_BUILD)/5_place.def
	$(MAKE) top-taps
