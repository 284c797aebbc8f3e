# Flat timing of tru across both levels: the top's netlist with each lane's own, each with its parasitics

FLAT_DIR := $(BUILD)/flat
FLAT_THREADS ?= 2

# The top's final netlist and parasitics once its final stage has written both. Until then a netlist is
# written from the routed database, to go with the routed parasitics.
FLAT_TOP_FINAL := $(and $(wildcard $(BUILD)/top/6_final.v),$(wildcard $(BUILD)/top/6_final.spef))
FLAT_TOP_DB ?= $(BUILD)/top/7_route.odb
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_FINAL),$(BUILD)/top/6_final.v,$(FLAT_DIR)/inputs/tru_route.v)
FLAT_TOP_SPEF ?= $(if $(FLAT_TOP_FINAL),$(BUILD)/top/6_final.spef,$(BUILD)/top/7_route.spef)
FLAT_LANE_NETLIST ?= $(BUILD)/lane/6_final.v
FLAT_LANE_SPEF ?= $(BUILD)/lane/6_final.spef
FLAT_SDC_func ?= constraints/tru_func.sdc
FLAT_SDC_shift ?= constraints/tru_shift.sdc

FLAT_MACROS := fakeregfile_128x64 fakeregfile_64x64
FLAT_MACRO_LEFS := $(foreach macro,$(FLAT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FLAT_MACRO_LIBS := $(foreach macro,$(FLAT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/reports/$(run).rpt)

# Inputs from the other levels' folders are never prerequisites, since their own rules would rebuild
# them. A digest of their content stands in, rewritten only when it moves.
FLAT_OUTSIDE := $(filter-out $(FLAT_DIR)/%,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)) \
                $(if $(filter $(FLAT_DIR)/%,$(FLAT_TOP_NETLIST)),$(FLAT_TOP_DB))
FLAT_OWN_NETLIST := $(filter $(FLAT_DIR)/%,$(FLAT_TOP_NETLIST))
FLAT_TOP_ORIGIN := $(if $(FLAT_OWN_NETLIST),$(FLAT_TOP_DB),$(FLAT_TOP_NETLIST))

FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MACRO_LEFS="$(FLAT_MACRO_LEFS)" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
           FLAT_TOP_NETLIST=$(FLAT_DIR)/inputs/tru.v FLAT_LANE_NETLIST=$(FLAT_DIR)/inputs/tru_lane.v \
           FLAT_TOP_SPEF=$(FLAT_DIR)/inputs/tru.spef FLAT_LANE_SPEF=$(FLAT_DIR)/inputs/tru_lane.spef \
           FLAT_TOP_ORIGIN=$(FLAT_TOP_ORIGIN) FLAT_LANE_ORIGIN=$(FLAT_LANE_NETLIST) \
           FLAT_TOP_SPEF_ORIGIN=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF_ORIGIN=$(FLAT_LANE_SPEF) FLAT_REPORTS=$(FLAT_DIR)/reports

# Fill and tap cells have no signal pins. They are left out, which takes a million instances off the link.
FLAT_STRIP = sed -E '/^ +(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d'

.PHONY: flat-timing flat-timing-bad-input FORCE
FORCE:

$(FLAT_DIR)/inputs.digest: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(FLAT_OUTSIDE); echo '$(LAYOUT) $(FLAT_TOP_NETLIST)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_DIR)/inputs/tru_route.v: $(FLAT_DIR)/inputs.digest flow/flat/netlist.tcl
	@mkdir -p $(@D) $(FLAT_DIR)/logs
	FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_NETLIST=$@ $(LAYOUT_RUN) flow/flat/netlist.tcl > $(FLAT_DIR)/logs/netlist.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/netlist.log; exit 1; }

$(FLAT_DIR)/inputs/tru.v: $(FLAT_DIR)/inputs.digest $(FLAT_OWN_NETLIST)
	@mkdir -p $(@D)
	$(FLAT_STRIP) $(FLAT_TOP_NETLIST) > $@

$(FLAT_DIR)/inputs/tru_lane.v: $(FLAT_DIR)/inputs.digest
	@mkdir -p $(@D)
	$(FLAT_STRIP) $(FLAT_LANE_NETLIST) > $@

# The parasitics are copied once, so that all four sessions read the same files even while the levels'
# own flows write new ones.
$(FLAT_DIR)/inputs/tru.spef: $(FLAT_DIR)/inputs.digest
	@mkdir -p $(@D)
	cp $(FLAT_TOP_SPEF) $@

$(FLAT_DIR)/inputs/tru_lane.spef: $(FLAT_DIR)/inputs.digest
	@mkdir -p $(@D)
	cp $(FLAT_LANE_SPEF) $@

# One session for each mode and corner
$(FLAT_DIR)/reports/%.rpt: $(FLAT_DIR)/inputs/tru.v $(FLAT_DIR)/inputs/tru_lane.v \
                           $(FLAT_DIR)/inputs/tru.spef $(FLAT_DIR)/inputs/tru_lane.spef \
                           flow/flat/timing.tcl flow/common/platform.tcl $(FLAT_SDC_func) $(FLAT_SDC_shift)
	@mkdir -p $(FLAT_DIR)/logs
	@echo "flat: $*"
	@start=$$(date +%s); \
	$(FLAT_ENV) FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	FLAT_SDC=$(FLAT_SDC_$(firstword $(subst _, ,$*))) \
	$(LAYOUT_RUN) flow/flat/timing.tcl > $(FLAT_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/$*.log; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" | tee -a $(FLAT_DIR)/logs/times.txt

$(FLAT_REPORTS) $(FLAT_DIR)/inputs/tru_route.v: THREADS = $(FLAT_THREADS)

flat-timing: $(FLAT_REPORTS)
	@set -o pipefail; \
	python3 scripts/check_clock_targets.py $(FLAT_REPORTS) | tee $(FLAT_DIR)/reports/judge.txt; status=$$?; \
	echo "$$(date -u '+%Y-%m-%d %H:%M UTC') flat timing of $(FLAT_TOP_ORIGIN) with $(FLAT_LANE_NETLIST):" \
	  "$$(tail -1 $(FLAT_DIR)/reports/judge.txt)" >> $(FLAT_DIR)/STATUS; \
	exit $$status

flat-timing-bad-input: $(FLAT_REPORTS)
	bash scripts/check_flat_fails.sh $(FLAT_REPORTS)
