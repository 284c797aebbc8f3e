# Equivalence of each level's last netlist to its RTL

EQ_DIR ?= $(BUILD)/eq
EQ_WALL ?= 1200

EQ_LANE_NETLIST ?= $(BUILD)/lane/6_final.v
EQ_LANE_BOX_LIBS = $(LANE_MACRO_LIBS)

# The top is proved with the lanes as black boxes. Until the top's final stage writes its netlist, one is
# written from the routed database.
EQ_TOP_ROUTED ?= $(BUILD)/top/7_route.odb
EQ_TOP_EXPORT = $(EQ_DIR)/export/7_route.v
EQ_TOP_NETLIST ?= $(or $(wildcard $(BUILD)/top/6_final.v),$(EQ_TOP_EXPORT))
EQ_TOP_BOX_LIBS ?= $(wildcard $(BUILD)/lane/views/tru_lane_SS.lib)

# the net whose driver is inverted in the bad input
EQ_BAD_NET ?= ret_data[0]

EQ_RUN = env SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) EQ_WALL=$(EQ_WALL) PLATFORM_DIR=$(PLATFORM_DIR) \
         bash tools/equiv.sh

.PHONY: equiv equiv-lane equiv-top equiv-bad-input equiv-lane-synth equiv-top-synth

equiv: equiv-lane equiv-top

# The hints come from a synthesis of the same RTL with the flow's own script, in a folder of the check's own,
# so the check needs nothing from the flow's build folders but the netlist.
equiv-lane-synth:
	@mkdir -p $(EQ_DIR)
	@$(MAKE) --no-print-directory lane-synth LANE_DIR=$(EQ_DIR)/lane_synth > $(EQ_DIR)/lane_synth.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/lane_synth.log; exit 1; }

equiv-top-synth:
	@mkdir -p $(EQ_DIR)
	@$(MAKE) --no-print-directory top-synth TOP_BUILD=$(EQ_DIR)/top_synth > $(EQ_DIR)/top_synth.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/top_synth.log; exit 1; }

equiv-lane: equiv-lane-synth
	@echo "equiv: $(EQ_LANE_NETLIST) against the lane RTL"
	@EQ_WORK=$(EQ_DIR)/lane EQ_TOP=tru_lane EQ_NETLIST=$(EQ_LANE_NETLIST) EQ_STAGES=$(EQ_DIR)/lane_synth/stages \
	 EQ_RTL="$(LANE_RTL)" EQ_CLOCKS=clk EQ_BLACKBOXES="$(LANE_MACROS)" EQ_BOX_LIBS="$(EQ_LANE_BOX_LIBS)" \
	 $(EQ_RUN)

# Only the written netlist is made here, so this target never runs the top's flow.
equiv-top: equiv-top-synth $(filter $(EQ_TOP_EXPORT),$(EQ_TOP_NETLIST))
	@echo "equiv: $(EQ_TOP_NETLIST) against the top RTL"
	@EQ_WORK=$(EQ_DIR)/top EQ_TOP=tru EQ_NETLIST=$(EQ_TOP_NETLIST) EQ_STAGES=$(EQ_DIR)/top_synth/stages \
	 EQ_RTL="$(TOP_RTL)" EQ_CLOCKS="clk pclk" EQ_BLACKBOXES=tru_lane EQ_BOX_LIBS="$(EQ_TOP_BOX_LIBS)" \
	 $(EQ_RUN)

$(EQ_TOP_EXPORT): $(EQ_TOP_ROUTED)
	@mkdir -p $(EQ_DIR)/export
	@printf 'read_db %s\nwrite_verilog %s\n' $(EQ_TOP_ROUTED) $@.new > $(EQ_DIR)/export/write_netlist.tcl
	@$(LAYOUT_RUN) $(EQ_DIR)/export/write_netlist.tcl > $(EQ_DIR)/export/write_netlist.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/export/write_netlist.log; exit 1; }
	@mv $@.new $@

# The lane's netlist with one gate inverted must be found not equal.
equiv-bad-input: equiv-lane-synth
	@echo "equiv: $(EQ_LANE_NETLIST) with the driver of $(EQ_BAD_NET) inverted, against the lane RTL"
	@EQ_WORK=$(EQ_DIR)/bad_input EQ_TOP=tru_lane EQ_NETLIST=$(EQ_LANE_NETLIST) EQ_STAGES=$(EQ_DIR)/lane_synth/stages \
	 EQ_RTL="$(LANE_RTL)" EQ_CLOCKS=clk EQ_BLACKBOXES="$(LANE_MACROS)" EQ_BOX_LIBS="$(EQ_LANE_BOX_LIBS)" \
	 EQ_ALTER='$(EQ_BAD_NET)' $(EQ_RUN)
