# Hand-off views of tru for chip integration, from the final layouts of both levels

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work

HANDOFF_TOP_DB      ?= $(BUILD)/top/6_final.odb
HANDOFF_TOP_DEF     ?= $(BUILD)/top/6_final.def
HANDOFF_TOP_NETLIST ?= $(BUILD)/top/6_final.v
HANDOFF_TOP_GDS     ?= $(BUILD)/top/6_final.gds
HANDOFF_LANE_DB     ?= $(BUILD)/lane/6_final.odb
# the lane abstract that the top was placed with
HANDOFF_LANE_LEF    ?= $(BUILD)/lane/abstract/tru_lane.lef
# The tap report is the one that make top-taps writes on the top's last ECO database.
HANDOFF_TAPS        ?= $(BUILD)/top/reports/taps.rpt
HANDOFF_TAPS_DB     ?= $(BUILD)/top/7_3_eco.odb

# Bump sites: a list file (NET X Y in um), or else the pitch and origin that the integration notes
# state. HANDOFF_BUMP_ORIGIN (X,Y in um of a VSS site) stands in for an origin that the notes lack.
HANDOFF_BUMPS       ?=
HANDOFF_BUMP_ORIGIN ?=

HANDOFF_MACROS := fakeregfile_128x64 fakeregfile_64x64
HANDOFF_MACRO_LEFS := $(foreach macro,$(HANDOFF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_MACRO_LIBS := $(foreach macro,$(HANDOFF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tru_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/tru.gds $(HANDOFF_DIR)/tru.lef $(HANDOFF_DIR)/tru.v $(HANDOFF_DIR)/tru_lane.v \
                 $(HANDOFF_DIR)/tru_flat.v $(HANDOFF_DIR)/spef/tru_SS.spef $(HANDOFF_DIR)/spef/tru_lane_SS.spef \
                 $(HANDOFF_LIBS) $(HANDOFF_DIR)/tru_func.sdc $(HANDOFF_DIR)/tru_shift.sdc \
                 $(HANDOFF_DIR)/tru_lane_budgets.sdc $(HANDOFF_DIR)/htree/htree.tcl $(HANDOFF_DIR)/htree/taps.rpt

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
              HANDOFF_MACRO_LEFS="$(HANDOFF_MACRO_LEFS)" HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIBS)"

HANDOFF_INPUTS := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_GDS) $(HANDOFF_LANE_DB) \
                  $(HANDOFF_LANE_LEF) $(HANDOFF_TAPS) $(HANDOFF_BUMPS)

# Inputs from the levels' folders are never prerequisites, since their own rules would rebuild them.
# A digest of their content stands in, rewritten only when it moves. A tap report older than the
# database it was taken on stops the hand-off.
$(HANDOFF_WORK)/inputs.digest: FORCE
	@mkdir -p $(@D)/logs
	@for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: missing $$input"; exit 1; }; \
	done
	@[ ! $(HANDOFF_TAPS_DB) -nt $(HANDOFF_TAPS) ] || \
	  { echo "handoff: $(HANDOFF_TAPS) is older than $(HANDOFF_TAPS_DB); run make top-taps"; exit 1; }
	@{ md5sum $(HANDOFF_INPUTS); echo '$(LAYOUT_RUN)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Session of the layout tool with its log and run time
define handoff_session
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_WORK)/logs
	@start=$$(date +%s); \
	$(HANDOFF_ENV) $(2) $(LAYOUT_RUN) flow/handoff/$(3).tcl > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/logs/times.txt
endef

# A view taken unchanged from the flow is linked where the file system allows, else copied.
handoff_take = mkdir -p $(@D) && rm -f $@ && { ln $(1) $@ 2>/dev/null || cp $(1) $@; }

HANDOFF_COMMON := flow/handoff/views.tcl flow/common/platform.tcl

# GDS, netlists and the H-tree
$(HANDOFF_DIR)/tru.gds: $(HANDOFF_WORK)/inputs.digest
	$(call handoff_take,$(HANDOFF_TOP_GDS))

$(HANDOFF_DIR)/tru.v: $(HANDOFF_WORK)/inputs.digest
	$(call handoff_take,$(HANDOFF_TOP_NETLIST))

$(HANDOFF_DIR)/tru_lane.v: $(HANDOFF_WORK)/inputs.digest flow/handoff/netlist.tcl
	$(call handoff_session,netlist,HANDOFF_LANE_DB=$(HANDOFF_LANE_DB) HANDOFF_NETLIST=$@,netlist)

$(HANDOFF_DIR)/tru_flat.v: $(HANDOFF_DIR)/tru.v $(HANDOFF_DIR)/tru_lane.v flow/handoff/flatten.tcl flow/common/platform.tcl
	$(call handoff_session,flatten,HANDOFF_FLAT_NETLIST=$@,flatten)

$(HANDOFF_DIR)/htree/htree.tcl: flow/top/htree.tcl
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/htree/taps.rpt: $(HANDOFF_WORK)/inputs.digest
	mkdir -p $(@D) && cp $(HANDOFF_TAPS) $@

# Parasitics, one extraction a level. ASAP7 has one set of extraction rules, so the three corners'
# files are links to that one.
$(HANDOFF_DIR)/spef/tru_SS.spef: $(HANDOFF_WORK)/inputs.digest flow/handoff/spef.tcl
	$(call handoff_session,spef_tru,HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$@,spef)
	for corner in TT FF; do ln -f $@ $(@D)/tru_$$corner.spef; done

$(HANDOFF_DIR)/spef/tru_lane_SS.spef: $(HANDOFF_WORK)/inputs.digest flow/handoff/spef.tcl
	$(call handoff_session,spef_tru_lane,HANDOFF_DB=$(HANDOFF_LANE_DB) HANDOFF_SPEF=$@,spef)
	for corner in TT FF; do ln -f $@ $(@D)/tru_lane_$$corner.spef; done

# Abstract
$(HANDOFF_DIR)/tru.lef: $(HANDOFF_WORK)/inputs.digest flow/handoff/abstract.tcl
	$(call handoff_session,abstract,HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) HANDOFF_LEF=$@,abstract)

# Constraints that stand alone, resolved on the whole block at SS, TT and FF together
HANDOFF_BLOCK := $(HANDOFF_DIR)/tru.v $(HANDOFF_DIR)/tru_lane.v $(HANDOFF_DIR)/spef/tru_SS.spef \
                 $(HANDOFF_DIR)/spef/tru_lane_SS.spef $(HANDOFF_COMMON)

$(HANDOFF_DIR)/tru_%.sdc: constraints/tru_%.sdc constraints/tru_lane_func.sdc flow/handoff/sdc.tcl $(HANDOFF_BLOCK)
	$(call handoff_session,sdc_$*,HANDOFF_SDC_LEVEL=tru HANDOFF_SDC_SOURCE=$< HANDOFF_SDC=$@ HANDOFF_SDC_DERATES=constraints/tru_lane_func.sdc,sdc)

$(HANDOFF_DIR)/tru_lane_budgets.sdc: constraints/tru_lane_func.sdc flow/handoff/sdc.tcl $(HANDOFF_DIR)/tru_lane.v \
                                     $(HANDOFF_DIR)/spef/tru_lane_SS.spef $(HANDOFF_COMMON)
	$(call handoff_session,sdc_lane_budgets,HANDOFF_SDC_LEVEL=tru_lane HANDOFF_SDC_SOURCE=$< HANDOFF_SDC=$@,sdc)

# Timing models and clock insertion, one session a corner
$(HANDOFF_LIBS): $(HANDOFF_DIR)/tru_%.lib: $(HANDOFF_DIR)/tru_func.sdc flow/handoff/model.tcl $(HANDOFF_BLOCK)
	$(call handoff_session,model_$*,HANDOFF_CORNER=$*,model)

# Checks of the views. Each writes its report whatever its verdict, and make handoff judges the reports.
$(HANDOFF_DIR)/abstract_check.txt: $(HANDOFF_DIR)/tru.lef $(HANDOFF_DIR)/tru.v $(HANDOFF_WORK)/inputs.digest \
                                   scripts/check_abstract.py doc/specification.rst doc/integration.rst
	python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/tru.lef --def $(HANDOFF_TOP_DEF) \
	  --netlist $(HANDOFF_DIR)/tru.v --lane-lef $(HANDOFF_LANE_LEF) --tech-lef $(HANDOFF_TECH_LEF) \
	  $(if $(HANDOFF_BUMPS),--bumps $(HANDOFF_BUMPS)) $(if $(HANDOFF_BUMP_ORIGIN),--bump-origin $(HANDOFF_BUMP_ORIGIN)) \
	  > $@ || true

$(HANDOFF_DIR)/budget_check.txt: $(HANDOFF_DIR)/tru_lane_budgets.sdc $(HANDOFF_DIR)/tru_lane.v \
                                 scripts/check_budgets.py scripts/check_abstract.py doc/specification.rst
	python3 scripts/check_budgets.py --sdc $(HANDOFF_DIR)/tru_lane_budgets.sdc --netlist $(HANDOFF_DIR)/tru_lane.v > $@ || true

HANDOFF_CHECKS := $(HANDOFF_DIR)/abstract_check.txt $(HANDOFF_DIR)/budget_check.txt

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(foreach input,$(HANDOFF_TOP_DB) $(HANDOFF_LANE_DB),--source $(input))

.PHONY: handoff handoff-bad-input FORCE
FORCE:

# Every view is written first. A check whose report does not end in a clean count then fails the target.
handoff: $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_CHECKS)
	@status=0; \
	for report in $(HANDOFF_CHECKS); do \
	  tail -1 $$report | grep -Eq ': [1-9][0-9]* passed, 0 failed$$' || status=1; \
	done; \
	echo "handoff: views in $(HANDOFF_DIR), listed in its MANIFEST; checks $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

handoff-bad-input: $(HANDOFF_DIR)/tru.lef $(HANDOFF_DIR)/tru.v $(HANDOFF_DIR)/tru_lane_budgets.sdc $(HANDOFF_DIR)/tru_lane.v
	HANDOFF_LEF=$(HANDOFF_DIR)/tru.lef HANDOFF_TOP_DEF=$(HANDOFF_TOP_DEF) HANDOFF_NETLIST=$(HANDOFF_DIR)/tru.v \
	HANDOFF_LANE_LEF=$(HANDOFF_LANE_LEF) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	HANDOFF_BUDGETS=$(HANDOFF_DIR)/tru_lane_budgets.sdc HANDOFF_LANE_NETLIST=$(HANDOFF_DIR)/tru_lane.v \
	HANDOFF_SCRATCH=$(HANDOFF_WORK)/bad bash scripts/check_abstract_fails.sh
