# Top level tru: synthesis with the lanes as black boxes, floorplan, pins, grid,
# scan, placement, H-tree and clock trees, routing; one checkpoint a stage

TOP_BUILD    := $(BUILD)/top
LANE_LEF     ?= $(BUILD)/lane/abstract/tru_lane.lef
LANE_LIB     ?= $(BUILD)/lane/views/tru_lane_CORNER.lib
TOP_NETLIST  ?= $(TOP_BUILD)/1_synth.v

# Mean insertion of the lane's own clock tree at each corner, which the
# top's trees are balanced to
LANE_INSERTION ?= $(BUILD)/lane/views/insertion_CORNER.txt
LANE_GDS ?= $(BUILD)/lane/6_final.gds

# Lane views that exist so far
TOP_LANE_LIB_SS = $(wildcard $(subst CORNER,SS,$(LANE_LIB)))
TOP_LANE_LEF = $(wildcard $(LANE_LEF))
TOP_LANE_TIMING = $(wildcard $(foreach corner,SS FF,$(subst CORNER,$(corner),$(LANE_LIB)) $(subst CORNER,$(corner),$(LANE_INSERTION))))

TOP_COMMON = flow/top/views.tcl flow/top/band.tcl flow/common/platform.tcl flow/common/checks.tcl
TOP_RTL = rtl/tru_pkg.sv rtl/tru_sync.sv rtl/tru_reset_sync.sv $(sort $(wildcard rtl/top/*.sv)) rtl/tru_lane.sv rtl/tru.sv

# Detailed routing waits in development runs until global routing is within
# this share of the period at SS; empty routes every time.
ROUTE_GATE ?= 0.05

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP_BUILD=$(TOP_BUILD) \
          LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) TOP_NETLIST=$(TOP_NETLIST) LANE_INSERTION=$(LANE_INSERTION) \
          ROUTE_GATE=$(ROUTE_GATE)

# The stage checks pass negative slack only while signoff/pending holds a
# tru:slack row, so a stage reruns when that row comes or goes. Its wording,
# and the other rows, leave the stages alone.
TOP_SLACK_ROW = $(shell grep -c '^tru:slack ' signoff/pending 2>/dev/null)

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

.PHONY: top-edges top-picture top-synth top-floorplan top-pins top-grid top-bumps top-grid-drop top-grid-vias top-grid-checks-bad-input top-place top-htree top-cts top-taps top-groute top-route top-eco top-final top-early top-ci FORCE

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
top-eco: $(TOP_BUILD)/7_4_eco.odb
top-final: $(TOP_BUILD)/6_final.gds

# Worst slack of the row-ID inputs and tuple outputs on the final top, at SS and FF
top-edges:
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(TOP_ENV) EDGE_REPORT=$(TOP_BUILD)/reports/edges.rpt $(LAYOUT_RUN) flow/top/edge_report.tcl \
	  > $(TOP_BUILD)/logs/edges.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/edges.log; exit 1; }
	@cat $(TOP_BUILD)/reports/edges.rpt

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
	$(call top_digest,$(TOP_BUILD)/3_pins.odb flow/top/grid.tcl flow/top/bumps.tcl flow/common/lane_straps.tcl $(TOP_COMMON) $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/4_grid.odb: $(TOP_BUILD)/grid.digest
	$(call top_stage,grid)

# Supply feed points for the sign-off run: the V8 vias under each bump pad,
# from the grid database, written into the committed settings
BUMP_SOURCES ?= signoff/tru_bumps.toml

top-bumps: $(TOP_BUILD)/4_grid.odb
	GRID_DB=$(TOP_BUILD)/4_grid.odb BUMP_SOURCES=$(BUMP_SOURCES) $(LAYOUT_RUN) scripts/bump_sources.tcl \
	  > $(TOP_BUILD)/logs/bumps.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/bumps.log; exit 1; }
	@grep "feed points\|^wrote" $(TOP_BUILD)/logs/bumps.log

# Static drop of the grid alone, fed at those points, with each lane at its
# own sign-off run's power and the top's cells at an even share of TOP_CELL_MW.
# GRID_DROP_SHARES=1 adds each layer's share of the worst drops.
LANE_REPORT ?= $(BUILD)/signoff/tru_lane/report.json
TOP_CELL_MW ?= 30
GRID_DB ?= $(TOP_BUILD)/4_grid.odb
GRID_DEF ?= $(TOP_BUILD)/4_grid.def
GRID_DROP_OUT ?= $(TOP_BUILD)/grid_drop
GRID_DROP_SHARES ?= 0
lane_power_mw = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(LANE_REPORT) 2>/dev/null)

top-grid-drop: $(GRID_DB) $(BUMP_SOURCES)
	@[ -n "$(lane_power_mw)" ] || { echo "top-grid-drop: no power_mw in $(LANE_REPORT)"; exit 1; }
	@mkdir -p $(GRID_DROP_OUT)
	@rm -f $(GRID_DROP_OUT)/grid_drop.rpt; start=$$(date +%s); \
	$(TOP_ENV) GRID_DB=$(GRID_DB) GRID_DEF=$(GRID_DEF) BUMP_SOURCES=$(BUMP_SOURCES) LANE_POWER_MW=$(lane_power_mw) \
	  TOP_CELL_MW=$(TOP_CELL_MW) GRID_DROP_SHARES=$(GRID_DROP_SHARES) GRID_DROP_DIR=$(GRID_DROP_OUT) \
	  GRID_DROP_REPORT=$(GRID_DROP_OUT)/grid_drop.rpt \
	  $(GRID_DROP_RUN) flow/top/grid_drop.tcl > $(GRID_DROP_OUT)/grid_drop.log 2>&1; status=$$?; \
	cat $(GRID_DROP_OUT)/grid_drop.rpt 2>/dev/null; \
	echo "grid drop $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { grep -h "^Error\|ERROR" $(GRID_DROP_OUT)/grid_drop.log; exit 1; }

# V5 cuts on each lane supply pin shape, against the derivation's least:
# 1.0 mV of V5 drop for a lane's 276.9 mA a rail at 11.8 ohm a cut
GRID_VIA_LEAST ?= 3270

top-grid-vias: $(GRID_DB)
	@mkdir -p $(GRID_DROP_OUT)
	@GRID_DB=$(GRID_DB) GRID_VIA_LEAST=$(GRID_VIA_LEAST) GRID_VIA_REPORT=$(GRID_DROP_OUT)/grid_vias.rpt \
	  $(LAYOUT_RUN) flow/top/grid_vias.tcl > $(GRID_DROP_OUT)/grid_vias.log 2>&1; status=$$?; \
	grep -v "^read \|^generated-by" $(GRID_DROP_OUT)/grid_vias.log; exit $$status

# Both grid checks on doctored grids and a moved feed point; each must fail
top-grid-checks-bad-input: $(TOP_BUILD)/4_grid.odb
	LAYOUT_RUN="$(LAYOUT_RUN)" BUILD=$(BUILD) bash scripts/grid_checks_fails.sh $(TOP_BUILD)/4_grid.odb $(BUMP_SOURCES)

$(TOP_BUILD)/scan_swap.digest: FORCE $(TOP_BUILD)/4_grid.odb
	$(call top_digest,$(TOP_BUILD)/4_grid.odb flow/top/scan_swap.tcl $(TOP_COMMON))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/scan_swap.digest
	$(call top_stage,scan_swap)

$(TOP_BUILD)/place.digest: FORCE $(TOP_BUILD)/4_scan.odb
	$(call top_digest,$(TOP_BUILD)/4_scan.odb flow/top/place.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_LIB_SS),slack row $(TOP_SLACK_ROW))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/place.digest
	$(call top_stage,place)

$(TOP_BUILD)/5_place.def: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/htree.digest: FORCE $(TOP_BUILD)/5_place.odb
	$(call top_digest,$(TOP_BUILD)/5_place.odb flow/top/htree.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_LIB_SS))

$(TOP_BUILD)/6_1_htree.odb: $(TOP_BUILD)/htree.digest
	$(call top_stage,htree)

$(TOP_BUILD)/cts.digest: FORCE $(TOP_BUILD)/6_1_htree.odb
	$(call top_digest,$(TOP_BUILD)/6_1_htree.odb flow/top/cts.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc constraints/tru_shift.sdc $(TOP_LANE_TIMING),slack row $(TOP_SLACK_ROW))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/cts.digest
	$(call top_stage,cts)

# Tap arrivals, slack and clock-pin slew on the routed top, one session a
# corner; TT is read for the clock-pin slew that sign-off judges there
$(TOP_BUILD)/reports/taps.rpt: $(TOP_BUILD)/7_4_eco.odb flow/top/tap_report.tcl flow/top/clock.tcl
	@for corner in SS FF TT; do \
	  TAP_CORNER=$$corner TAP_DB=$(TOP_BUILD)/7_4_eco.odb TAP_SPEF=$(TOP_BUILD)/7_4_eco.spef \
	  $(TOP_ENV) $(LAYOUT_RUN) flow/top/tap_report.tcl > $(TOP_BUILD)/logs/tap_report_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/tap_report_$$corner.log; exit 1; }; \
	done
	cat $(TOP_BUILD)/reports/taps_SS.rpt $(TOP_BUILD)/reports/taps_FF.rpt $(TOP_BUILD)/reports/taps_TT.rpt > $@

$(TOP_BUILD)/groute.digest: FORCE $(TOP_BUILD)/6_cts.odb
	$(call top_digest,$(TOP_BUILD)/6_cts.odb flow/top/groute.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_TIMING),slack row $(TOP_SLACK_ROW))

$(TOP_BUILD)/7_1_groute.odb: $(TOP_BUILD)/groute.digest
	$(call top_stage,groute)

$(TOP_BUILD)/droute.digest: FORCE $(TOP_BUILD)/7_1_groute.odb
	$(call top_digest,$(TOP_BUILD)/7_1_groute.odb flow/top/droute.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_TIMING),slack row $(TOP_SLACK_ROW))

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/droute.digest
	$(call top_stage,droute)

# ECO on the routed top in three rounds: tree balance and timing repair on
# extracted wires, then the last round's changes, then those again for the
# few ends that the last round's routing left short. Slack is judged after
# the third.
define top_eco
	@echo "top: $(2)"
	@start=$$(date +%s); \
	$(TOP_ENV) ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_LAST=$(3) ECO_JUDGE=$(4) $(LAYOUT_RUN) flow/top/eco.tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt
endef

$(TOP_BUILD)/eco_1.digest: FORCE $(TOP_BUILD)/7_route.odb
	$(call top_digest,$(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route.spef flow/top/eco.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_TIMING))

$(TOP_BUILD)/7_2_eco.odb: $(TOP_BUILD)/eco_1.digest
	$(call top_eco,7_route,7_2_eco,0,0)

$(TOP_BUILD)/eco_2.digest: FORCE $(TOP_BUILD)/7_2_eco.odb
	$(call top_digest,$(TOP_BUILD)/7_2_eco.odb $(TOP_BUILD)/7_2_eco.spef flow/top/eco.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_TIMING),slack row $(TOP_SLACK_ROW))

$(TOP_BUILD)/7_3_eco.odb: $(TOP_BUILD)/eco_2.digest
	$(call top_eco,7_2_eco,7_3_eco,1,0)

$(TOP_BUILD)/eco_3.digest: FORCE $(TOP_BUILD)/7_3_eco.odb
	$(call top_digest,$(TOP_BUILD)/7_3_eco.odb $(TOP_BUILD)/7_3_eco.spef flow/top/eco.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_TIMING),slack row $(TOP_SLACK_ROW))

$(TOP_BUILD)/7_4_eco.odb: $(TOP_BUILD)/eco_3.digest
	$(call top_eco,7_3_eco,7_4_eco,1,1)

# Fill, final database, DEF, netlist and parasitics
$(TOP_BUILD)/final.digest: FORCE $(TOP_BUILD)/7_4_eco.odb
	$(call top_digest,$(TOP_BUILD)/7_4_eco.odb flow/top/final.tcl flow/top/clock.tcl $(TOP_COMMON) constraints/tru_func.sdc $(TOP_LANE_TIMING),slack row $(TOP_SLACK_ROW))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.digest
	$(call top_stage,final)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# GDS, with the open tools: the final DEF with the cells' layouts, and the
# lane's full layout in each u_laneN. The register files inside the lane
# have no layout, so their cells may stay empty.
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(LANE_LEF)
TOP_GDS_EMPTY := fakeregfile_.*

$(TOP_BUILD)/gds.digest: FORCE $(TOP_BUILD)/6_final.def
	$(call top_digest,$(TOP_BUILD)/6_final.def $(TOP_CELL_GDS) $(LANE_GDS) $(TOP_LEFS) flow/top/gds_merge.py flow/top/gds_check.py $(PLATFORM_DIR)/KLayout/asap7.lyt)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.digest
	@echo "top: gds"
	@mkdir -p $(TOP_BUILD)/gds
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_BUILD)/gds/tru.lyt
	@start=$$(date +%s); \
	$(GDS_MERGE) -rd design_name=tru -rd in_def=$(TOP_BUILD)/6_final.def -rd cell_gds="$(TOP_CELL_GDS)" \
	  -rd block_gds=$(LANE_GDS) -rd allow_empty='$(TOP_GDS_EMPTY)' -rd tech_file=$(TOP_BUILD)/gds/tru.lyt \
	  -rd out_file=$(TOP_BUILD)/gds/tru_merged.gds -r flow/top/gds_merge.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }; \
	$(GDS_MERGE) -rd gds=$(TOP_BUILD)/gds/tru_merged.gds -rd design_name=tru -rd def_file=$(TOP_BUILD)/6_final.def \
	  -rd block_gds=$(LANE_GDS) -rd block_lef=$(LANE_LEF) -rd allow_empty='$(TOP_GDS_EMPTY)' \
	  -rd report=$(TOP_BUILD)/reports/gds_check.rpt -r flow/top/gds_check.py > $(TOP_BUILD)/logs/gds_check.log 2>&1 \
	  || { cat $(TOP_BUILD)/reports/gds_check.rpt; tail -20 $(TOP_BUILD)/logs/gds_check.log; exit 1; }; \
	mv $(TOP_BUILD)/gds/tru_merged.gds $@; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt

# Pictures of the placed and the final top, with the open tools
top-picture: $(TOP_BUILD)/top_place.png $(TOP_BUILD)/top_route.png

define top_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(LANE_LEF) \
	PICTURE_VIEW=$(1) PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/top/picture.tcl > $(TOP_BUILD)/logs/picture_$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture_$(1).log; exit 1; }
endef

$(TOP_BUILD)/top_place.png: $(TOP_BUILD)/5_place.def flow/top/picture.tcl
	$(call top_picture,place)

$(TOP_BUILD)/top_route.png: $(TOP_BUILD)/6_final.def flow/top/picture.tcl
	$(call top_picture,route)

# Constraints and taps on the placed top
TOP_EARLY_RUN = signoff run signoff/tru.toml -j $(THREADS) --early $(TOP_BUILD)/5_place.def --out $(BUILD)/signoff_early_top

top-early: $(TOP_BUILD)/5_place.def
	$(TOP_EARLY_RUN)

# CI: the full-size flow through detailed routing, the ECO and the final
# stage with its GDS, with the early sign-off on the placed top beside the
# later stages (two tool jobs at a time). A stage stops CI only on its own
# checks, and slack passes while signoff/pending lists tru:slack.
TOP_CI_FIGURES = place: place_slack; htree: ; cts: cts_slack; groute: groute_slack groute_overflow groute_hold groute_antenna_summary; \
                 route: droute_figures droute_antenna_summary; eco: 7_2_eco_figures 7_3_eco_figures 7_4_eco_figures; final: final_slack final_cells
TOP_CI_EARLY = $(TOP_BUILD)/logs/early.log

top-ci:
	@set -o pipefail; reached=none; early=; start=$$(date +%s); \
	show() { for report in $$(echo '$(TOP_CI_FIGURES)' | tr ';' '\n' | sed -n "s/^ *$$1: //p"); do \
	           sed "s/^/  $$1: /" $(TOP_BUILD)/reports/$$report.rpt; done; }; \
	stop() { echo "top-ci: FAIL at $$1 (last stage passed: $$reached)"; \
	         [ -n "$$early" ] && kill $$early 2>/dev/null; exit 1; }; \
	$(MAKE) --no-print-directory top-place || stop place; reached=place; show place; \
	$(TOP_EARLY_RUN) > $(TOP_CI_EARLY) 2>&1 & early=$$!; \
	python3 scripts/check_floorplan.py top $(TOP_BUILD)/5_place.def || stop floorplan-check; \
	for stage in htree cts groute route eco final; do \
	  $(MAKE) --no-print-directory top-$$stage ROUTE_GATE= || stop $$stage; reached=$$stage; show $$stage; \
	done; \
	sed -n '/^cell list:/q;p' $(TOP_BUILD)/reports/gds_check.rpt | sed 's/^/  gds: /'; \
	$(MAKE) --no-print-directory top-taps ROUTE_GATE= || stop taps; \
	grep -h "^worst setup\|^tap spread\|^Corner\|^top registers\|^clock pin slew" $(TOP_BUILD)/reports/taps.rpt | sed 's/^/  taps: /'; \
	wait $$early || { grep "^FAIL\|^SIGNOFF" $(TOP_CI_EARLY); early=; stop early-signoff; }; \
	grep "^SIGNOFF" $(TOP_CI_EARLY) | sed 's/^/  early: /'; \
	echo "top-ci: reached $$reached and the GDS in $$(( $$(date +%s) - start )) s, every failure listed in signoff/pending"
