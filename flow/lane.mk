# Lane partition tru_lane: synthesis to the routed layout, its views and sign-off

LANE_DIR := $(BUILD)/lane
LANE_STAMPS := $(LANE_DIR)/stamps

LANE_RTL := rtl/tru_pkg.sv rtl/tru_sync.sv rtl/tru_reset_sync.sv rtl/tru_icg.sv rtl/tru_pb_ram.sv rtl/tru_win_ram.sv \
            $(sort $(wildcard rtl/lane/*.sv)) rtl/tru_lane.sv
LANE_SDC := constraints/tru_lane_func.sdc
LANE_MACROS := fakeregfile_128x64 fakeregfile_64x64
LANE_MACRO_LEFS := $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LANE_MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export LANE_DIR LANE_MACRO_LEFS LANE_MACRO_LIBS

# A stage runs again only when the content of its inputs or its tool command changes: each stamp holds their
# hashes and the command, and is rewritten only when those differ. The previous stage is an order-only
# prerequisite, so it is brought up to date first.
define lane_stamp
$(LANE_STAMPS)/$(1).sha: FORCE | $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LANE_COMMON := flow/common/platform.tcl

$(eval $(call lane_stamp,synth,$(LANE_RTL) $(LANE_SDC) $(SYNTH_TCL),,$(SYNTH_SCRIPT)))
$(eval $(call lane_stamp,floorplan,flow/lane/floorplan.tcl $(LANE_COMMON),$(LANE_DIR)/1_synth.v,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,macros,flow/lane/macros.tcl $(LANE_COMMON),$(LANE_DIR)/2_1_floorplan.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,pins,flow/lane/pins.tcl $(LANE_COMMON),$(LANE_DIR)/2_2_macros.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,pdn,flow/lane/pdn.tcl $(LANE_COMMON),$(LANE_DIR)/2_3_pins.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,abstract,flow/lane/abstract.tcl flow/common/lane_straps.tcl $(LANE_COMMON),$(LANE_DIR)/2_4_pdn.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,scan_swap,flow/lane/scan_swap.tcl $(LANE_COMMON),$(LANE_DIR)/2_4_pdn.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,place_initial,flow/lane/place_initial.tcl $(LANE_COMMON),$(LANE_DIR)/2_5_scan_swap.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,scan_stitch,flow/lane/scan_stitch.tcl $(LANE_COMMON),$(LANE_DIR)/3_1_place_initial.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,place,flow/lane/place.tcl $(LANE_COMMON) $(LANE_SDC),$(LANE_DIR)/3_2_scan_stitch.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,place_report,flow/lane/place_report.tcl $(LANE_COMMON) $(LANE_SDC),$(LANE_DIR)/3_3_place.odb,$(LAYOUT_RUN)))

LANE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(LANE_MACRO_LEFS)
LANE_GDS_INPUTS := $(LANE_CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt
LANE_TIMED := $(LANE_COMMON) flow/common/checks.tcl flow/lane/corners.tcl $(LANE_SDC)
$(eval $(call lane_stamp,cts,flow/lane/cts.tcl $(LANE_TIMED),$(LANE_DIR)/3_3_place.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,groute,flow/lane/groute.tcl $(LANE_TIMED),$(LANE_DIR)/4_1_cts.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,route,flow/lane/route.tcl $(LANE_TIMED),$(LANE_DIR)/5_1_groute.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,route_eco,flow/lane/route_eco.tcl $(LANE_TIMED) $(LANE_DIR)/reports/route_drc.rpt,$(LANE_DIR)/5_2_droute.odb,$(LAYOUT_RUN)))
# A routing ECO that fails its checks leaves 5_2_route_unchecked.odb. LANE_ROUTED set to that file takes it on
# to the final stage, the views and sign-off for a look at the rest, while lane-route and lane-ci still fail.
LANE_ROUTED ?= $(LANE_DIR)/5_2_route.odb
export LANE_ROUTED
$(eval $(call lane_stamp,final,flow/lane/final.tcl flow/lane/electrical.tcl $(LANE_TIMED),$(LANE_ROUTED),$(LAYOUT_RUN)))
$(eval $(call lane_stamp,gds,$(LANE_GDS_INPUTS),$(LANE_DIR)/6_final.def,$(GDS_MERGE)))
$(eval $(call lane_stamp,views,flow/lane/views.tcl $(LANE_TIMED),$(LANE_DIR)/6_final.odb,$(LAYOUT_RUN)))
$(eval $(call lane_stamp,picture_place,flow/lane/picture.tcl $(LANE_DIR)/3_3_place.def,$(LANE_DIR)/3_3_place.odb,$(PICTURE_RUN)))
$(eval $(call lane_stamp,picture_route,flow/lane/picture.tcl,$(LANE_DIR)/6_final.def,$(PICTURE_RUN)))

# run a layout stage: its script, a log, and the time it took
lane_layout = mkdir -p $(LANE_DIR)/logs && /usr/bin/time -f '%e s' -o $(LANE_DIR)/logs/$(1).time \
              $(LAYOUT_RUN) flow/lane/$(1).tcl > $(LANE_DIR)/logs/$(1).log 2>&1 \
              || { tail -20 $(LANE_DIR)/logs/$(1).log; exit 1; }

# 1 synthesis
$(LANE_DIR)/1_synth.v: $(LANE_STAMPS)/synth.sha
	mkdir -p $(LANE_DIR)/logs
	SYNTH_TOP=tru_lane SYNTH_FILES="$(LANE_RTL)" SYNTH_BLACKBOXES="" SYNTH_SDC=$(LANE_SDC) \
	SYNTH_MACRO_LIBS="$(LANE_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(LANE_MACRO_LEFS)" SYNTH_OUT_DIR=$(LANE_DIR) \
	/usr/bin/time -f '%e s' -o $(LANE_DIR)/logs/synth.time $(SYNTH_SCRIPT) > $(LANE_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/synth.log; exit 1; }
	cat $(LANE_DIR)/reports/synth_vt.rpt

# 2 floorplan: outline, banks and taps, pins, grid
$(LANE_DIR)/2_1_floorplan.odb: $(LANE_STAMPS)/floorplan.sha
	$(call lane_layout,floorplan)
$(LANE_DIR)/2_2_macros.odb: $(LANE_STAMPS)/macros.sha
	$(call lane_layout,macros)
$(LANE_DIR)/2_3_pins.odb: $(LANE_STAMPS)/pins.sha
	$(call lane_layout,pins)
$(LANE_DIR)/2_4_pdn.odb: $(LANE_STAMPS)/pdn.sha
	$(call lane_layout,pdn)
$(LANE_DIR)/abstract/tru_lane.lef: $(LANE_STAMPS)/abstract.sha
	$(call lane_layout,abstract)
	echo "abstract $@ written $$(date -u '+%Y-%m-%d %H:%M UTC')" >> $(LANE_DIR)/STATUS

# 3 scan and placement
$(LANE_DIR)/2_5_scan_swap.odb: $(LANE_STAMPS)/scan_swap.sha
	$(call lane_layout,scan_swap)
$(LANE_DIR)/3_1_place_initial.odb: $(LANE_STAMPS)/place_initial.sha
	$(call lane_layout,place_initial)
$(LANE_DIR)/3_2_scan_stitch.odb: $(LANE_STAMPS)/scan_stitch.sha
	$(call lane_layout,scan_stitch)
$(LANE_DIR)/3_3_place.odb: $(LANE_STAMPS)/place.sha
	$(call lane_layout,place)
$(LANE_DIR)/reports/place_timing.rpt: $(LANE_STAMPS)/place_report.sha
	$(call lane_layout,place_report)
	head -3 $@
	head -1 $(LANE_DIR)/reports/place_area.rpt

# 4 clock tree and repair
$(LANE_DIR)/4_1_cts.odb: $(LANE_STAMPS)/cts.sha
	$(call lane_layout,cts)
	cat $(LANE_DIR)/reports/cts_hold.rpt

# 5 routing: global with repair and the antenna check, detailed, then an ECO on the router's last violations
$(LANE_DIR)/5_1_groute.odb: $(LANE_STAMPS)/groute.sha
	$(call lane_layout,groute)
$(LANE_DIR)/5_2_droute.odb: $(LANE_STAMPS)/route.sha
	$(call lane_layout,route)
$(LANE_DIR)/5_2_route.odb: $(LANE_STAMPS)/route_eco.sha
	$(call lane_layout,route_eco)

# 6 fill, final database, netlist, parasitics and GDS, then slew with scan_en free on the extracted wires
$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def &: $(LANE_STAMPS)/final.sha
	$(call lane_layout,final)
	$(call lane_layout,electrical)
	head -1 $(LANE_DIR)/logs/electrical.log

# The register files have no layout, so the merge lets their cells stay empty.
$(LANE_DIR)/6_final.gds: $(LANE_STAMPS)/gds.sha
	mkdir -p $(LANE_DIR)/gds
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LANE_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(LANE_DIR)/gds/tru_lane.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' /usr/bin/time -f '%e s' -o $(LANE_DIR)/logs/gds.time \
	  $(GDS_MERGE) -rd design_name=tru_lane -rd in_def=$(LANE_DIR)/6_final.def -rd in_files="$(LANE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(LANE_DIR)/gds/tru_lane.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_DIR)/logs/gds.log 2>&1 || { tail -20 $(LANE_DIR)/logs/gds.log; exit 1; }
	grep -E 'WARNING|ERROR' $(LANE_DIR)/logs/gds.log || true

# 7 views for the top, each corner in a session of its own
LANE_CORNERS := SS TT FF
$(LANE_DIR)/views/tru_lane.lef: $(LANE_STAMPS)/views.sha
	mkdir -p $(LANE_DIR)/views $(LANE_DIR)/logs
	for corner in $(LANE_CORNERS); do \
	  LANE_CORNER=$$corner /usr/bin/time -f '%e s' -o $(LANE_DIR)/logs/views_$$corner.time \
	    $(LAYOUT_RUN) flow/lane/views.tcl > $(LANE_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_DIR)/logs/views_$$corner.log; exit 1; }; \
	  echo "view $(LANE_DIR)/views/tru_lane_$$corner.lib written $$(date -u '+%Y-%m-%d %H:%M UTC')" >> $(LANE_DIR)/STATUS; \
	done
	cat $(LANE_DIR)/views/insertion_SS.txt $(LANE_DIR)/views/insertion_FF.txt >> $(LANE_DIR)/STATUS
	echo "abstract $@ of the routed lane written $$(date -u '+%Y-%m-%d %H:%M UTC')" >> $(LANE_DIR)/STATUS

# 8 pictures of the placed and the routed lane, with the open tools
LANE_PICTURE_DEF_place := $(LANE_DIR)/3_3_place.def
LANE_PICTURE_DEF_route := $(LANE_DIR)/6_final.def
$(LANE_DIR)/lane_%.png: $(LANE_STAMPS)/picture_%.sha
	QT_QPA_PLATFORM=offscreen PICTURE_VIEW=$* PICTURE_DEF=$(LANE_PICTURE_DEF_$*) PICTURE_PNG=$@ \
	  $(PICTURE_RUN) flow/lane/picture.tcl > $(LANE_DIR)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/picture_$*.log; exit 1; }

.PHONY: lane-synth lane-floorplan lane-abstract lane-place lane-cts lane-route lane-final lane-views lane-picture lane-ci \
        lane-signoff lane-early lane-clean FORCE
FORCE:
lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_4_pdn.odb
lane-abstract: $(LANE_DIR)/abstract/tru_lane.lef
lane-place: $(LANE_DIR)/reports/place_timing.rpt
lane-cts: $(LANE_DIR)/4_1_cts.odb
lane-route: $(LANE_DIR)/5_2_route.odb
lane-final: $(LANE_DIR)/6_final.gds lane-picture
lane-views: $(LANE_DIR)/views/tru_lane.lef
lane-picture: $(LANE_DIR)/lane_place.png $(LANE_DIR)/lane_route.png

# Every stage from the clock tree on ends with its checks and writes no stage database when one fails, so the
# flow stops there.
lane-ci: lane-abstract lane-place lane-route lane-final lane-views

lane-signoff: lane-final
	signoff run signoff/tru_lane.toml --out $(BUILD)/signoff_lane -j $(THREADS)

# constraints and taps on the placed lane
lane-early: $(LANE_DIR)/3_3_place.odb
	signoff run signoff/tru_lane.toml --early $(LANE_DIR)/3_3_place.def --out $(BUILD)/signoff_early_lane

lane-clean:
	rm -rf $(LANE_DIR)/stamps $(LANE_DIR)/*.odb $(LANE_DIR)/*.def $(LANE_DIR)/*.gds $(LANE_DIR)/1_synth.v $(LANE_DIR)/views
