#!/usr/bin/env bash
# Proofs that two mutants of the command handshake never change a command that the core takes, with both clocks
set -euo pipefail
cd "$(dirname "$0")/.."

# both survivors when no variant is named
if [ $# -eq 0 ]; then
  status=0
  for survivor in armed_reset length_copy; do
    bash "$0" "$survivor" || status=1
  done
  exit $status
fi

variant=$1
scratch=${PROOF_SCRATCH:-build/proof/command_handshake}/$variant
mkdir -p "$scratch"

# Each mutant changes one register. The miter runs the unchanged register file, core control and reset
# pipeline, and beside them a shadow of that register with the mutant's logic, fed from the same signals.
# The assertion is the condition under which the shadow cannot change any other register or output.
#
# armed_reset: survivor 93 of the top's draw with seed 2, cmd_armed reset to 1. Outside reset cmd_armed is
#   read only while the synchronized request is high, so the shadow must agree then. In reset the mutant can
#   take a command and load the configuration copy, which nothing reads before the next cfg_start loads it
#   again. That part is not proved here.
# length_copy: survivor 98 of the same draw, cmd_length loaded in every pclk cycle except a CMD write. The
#   core reads cmd_length only on taking a START, so the shadow must agree then.
# request_kept and length_late are real faults that the proof must find: a register file that keeps a
#   command across a core reset (with the armed_reset shadow), and cmd_length loaded a pclk cycle after the
#   CMD write (as the length_copy shadow).
case $variant in
  armed_reset|request_kept) check=armed ;;
  length_copy|length_late) check=length ;;
  *) echo "unknown variant $variant"; exit 2 ;;
esac

# probes on internal signals, and the register-file fault
python3 - "$variant" "$scratch" <<'PYEOF'
import sys
variant, scratch = sys.argv[1:]

def edit(text, anchor, change, source):
    if text.count(anchor) != 1:
        sys.exit("%s no longer holds the line that the proof changes: %r" % (source, anchor))
    return text.replace(anchor, change)

source = "rtl/top/tru_apb_regs.sv"
text = open(source).read()
text = edit(text, "  input  logic                          core_rst\n);",
            "  input  logic                          core_rst,\n"
            "  output logic [LANES-1:0][ADDR_W-1:0]  probe_col_length,\n"
            "  output logic                          probe_cmd_write\n);", source)
text = edit(text, "  // command request\n",
            "  assign probe_col_length = col_length;\n"
            "  assign probe_cmd_write = write_ok && cmd_reg;\n\n  // command request\n", source)
if variant == "request_kept":
    text = edit(text, "    end else if (cmd_ack_sync || core_rst_sync) begin\n      cmd_req <= 1'b0;\n",
                "    end else if (cmd_ack_sync) begin\n      cmd_req <= 1'b0;\n", source)
open(scratch + "/tru_apb_regs_probed.sv", "w").write(text.replace("module tru_apb_regs", "module tru_apb_regs_probed", 1))

source = "rtl/top/tru_core_ctl.sv"
text = open(source).read()
text = edit(text, "  output logic                          error_any\n);",
            "  output logic                          error_any,\n"
            "  output logic                          probe_cmd_req_sync,\n"
            "  output logic                          probe_cmd_armed,\n"
            "  output logic                          probe_take_start\n);", source)
text = edit(text, "  // input registers\n",
            "  assign probe_cmd_req_sync = cmd_req_sync;\n"
            "  assign probe_cmd_armed = cmd_armed;\n"
            "  assign probe_take_start = take_start;\n\n  // input registers\n", source)
open(scratch + "/tru_core_ctl_probed.sv", "w").write(text.replace("module tru_core_ctl", "module tru_core_ctl_probed", 1))
PYEOF

cat > "$scratch/miter.sv" <<EOF
module handshake_miter (
  input  logic           clk,
  input  logic           pclk,
  input  logic           rst_n,
  input  logic           presetn,
  input  logic [11:0]    paddr,
  input  logic           psel,
  input  logic           penable,
  input  logic           pwrite,
  input  logic [31:0]    pwdata,
  input  logic [31:0]    lane_error,
  input  logic [7:0]     tag_error,
  input  logic           count_error,
  input  logic           order_error,
  input  logic           sent_valid,
  input  logic [3:0]     sent_count,
  input  logic           tuple_accept,
  input  logic           lines_idle,
  input  logic           credits_idle
);

  // design
  logic         core_rst;
  logic         rst_ctl;
  logic         apb_rst_n;
  logic [5:0]   unused_resets;
  logic [7:0]   unused_lane_resets;

  logic         cmd_req;
  logic         cmd_ack;
  logic         cmd_start;
  logic         cmd_stop;
  logic         cmd_enable;
  logic [7:0]   cmd_mask;
  logic [255:0] cmd_base;
  logic [255:0] cmd_length;
  logic [319:0] cmd_first_row;
  logic [15:0]  cmd_width;
  logic         sts_req;
  logic         sts_ack;
  logic [2:0]   snap_state;
  logic [13:0]  snap_error;
  logic [31:0]  snap_tuples;
  logic [31:0]  snap_batches;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [255:0] col_length;
  logic         cmd_write;

  logic         cfg_start;
  logic         cfg_drain;
  logic [7:0]   cfg_active;
  logic [255:0] cfg_base;
  logic [255:0] cfg_length;
  logic [319:0] cfg_first_row;
  logic [15:0]  cfg_width;
  logic         admit_open;
  logic         request_open;
  logic         error_any;
  logic         cmd_req_sync;
  logic         cmd_armed;
  logic         take_start;

  tru_reset_ctl u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .core_rst   (core_rst),
    .rst_ctl    (rst_ctl),
    .rst_admit  (unused_resets[0]),
    .rst_retire (unused_resets[1]),
    .rst_out    (unused_resets[2]),
    .rst_req    (unused_resets[3]),
    .rst_south  (unused_resets[4]),
    .lane_rst_n (unused_lane_resets),
    .apb_rst_n  (apb_rst_n)
  );

  tru_apb_regs_probed u_apb (
    .*,
    .probe_col_length (col_length),
    .probe_cmd_write  (cmd_write)
  );

  tru_core_ctl_probed u_ctl (
    .*,
    .rst                (rst_ctl),
    .probe_cmd_req_sync (cmd_req_sync),
    .probe_cmd_armed    (cmd_armed),
    .probe_take_start   (take_start)
  );

  // environment
  // Clocks in func mode (specification, section Targets): clk at 714 ps and pclk at 10 ns, so every pclk
  // period holds 14 or 15 rising edges of clk, in any phase.
  // Resets (interface specification, section Resets): rst_n low for at least 64 clk and 4 pclk cycles,
  // presetn low for at least 4 pclk cycles, overlapping in any way. One edge less is allowed for each,
  // because an edge at the very start of the low time may sample either level. Both start low.
  // APB3 (interface specification, section APB): an access phase follows a setup phase, or an access phase
  // that pready held, with the same address, direction and data.
  localparam int PERIOD_MIN = 14;
  localparam int PERIOD_MAX = 15;
  localparam int CORE_RESET_CLK = 63;
  localparam int CORE_RESET_PCLK = 3;
  localparam int APB_RESET_PCLK = 3;

  logic         rst_n_past;
  logic         presetn_past;
  logic [3:0]   period_edges;
  logic [6:0]   core_reset_clk;
  logic [2:0]   core_reset_pclk;
  logic [2:0]   apb_reset_pclk;
  logic         setup_past;
  logic [44:0]  transfer_past;
  logic         violated;

  logic [4:0]   period_next;
  logic         access;
  logic         violation;

  assign period_next = 5'(period_edges) + 5'(clk);
  assign access = psel && penable;

  always_comb begin
    violation = !(clk || pclk) || period_next > 5'(PERIOD_MAX);
    if (pclk && period_next < 5'(PERIOD_MIN)) begin
      violation = 1'b1;
    end
    if (rst_n && !rst_n_past && (core_reset_clk < 7'(CORE_RESET_CLK) || core_reset_pclk < 3'(CORE_RESET_PCLK))) begin
      violation = 1'b1;
    end
    if (presetn && !presetn_past && apb_reset_pclk < 3'(APB_RESET_PCLK)) begin
      violation = 1'b1;
    end
    if (pclk && access && (!setup_past || transfer_past != {paddr, pwrite, pwdata})) begin
      violation = 1'b1;
    end
  end

  always @(\$global_clock) begin
    rst_n_past <= rst_n;
    presetn_past <= presetn;
    violated <= violated || violation;

    if (pclk) begin
      period_edges <= '0;
    end else begin
      period_edges <= period_next[3:0];
    end

    if (rst_n_past) begin
      core_reset_clk <= '0;
      core_reset_pclk <= '0;
    end else begin
      if (clk && core_reset_clk != 7'h7F) begin
        core_reset_clk <= core_reset_clk + 1'b1;
      end
      if (pclk && core_reset_pclk != 3'h7) begin
        core_reset_pclk <= core_reset_pclk + 1'b1;
      end
    end
    if (presetn_past) begin
      apb_reset_pclk <= '0;
    end else if (pclk && apb_reset_pclk != 3'h7) begin
      apb_reset_pclk <= apb_reset_pclk + 1'b1;
    end

    // what the register file saw at the last pclk edge
    if (pclk) begin
      setup_past <= psel && (!penable || !pready);
      transfer_past <= {paddr, pwrite, pwdata};
    end
  end

  // shadow of the mutated register
  logic         shadow_armed;
  logic [255:0] shadow_length;
  logic         cmd_written;
  logic         agree;

  always @(\$global_clock) begin
    if (clk) begin
      if (rst_ctl || !cmd_req_sync) begin
        shadow_armed <= 1'b1;
      end
    end
    if (pclk) begin
      cmd_written <= cmd_write;
      if ("$variant" == "length_late" ? cmd_written : !cmd_write) begin
        shadow_length <= col_length;
      end
    end
  end

  generate
    if ("$check" == "armed") begin : g_armed
      assign agree = rst_ctl || !cmd_req_sync || shadow_armed == cmd_armed;
    end else begin : g_length
      assign agree = !take_start || shadow_length == cmd_length;
    end
  endgenerate

  always_comb begin
    assert (violated || violation || agree);
  end

endmodule
EOF

# A clock input of the miter is high in each step that has a rising edge of that clock, so every flop
# becomes a register of the global step with its clock as enable. Edges of both clocks may share a step.
cat > "$scratch/edges.v" <<'EOF'
module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(CLK ? D : Q), .Q(Q));
endmodule
EOF

# miter to AIGER, every register starting at 0
cat > "$scratch/miter.ys" <<EOF
read_slang -Irtl rtl/tru_pkg.sv rtl/tru_sync.sv rtl/tru_reset_sync.sv rtl/top/tru_reset_ctl.sv $scratch/tru_apb_regs_probed.sv $scratch/tru_core_ctl_probed.sv
read_verilog -formal -sv $scratch/miter.sv
hierarchy -top handshake_miter
proc
flatten
techmap -map $scratch/edges.v t:\$dff
select -assert-none t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$dlatch
chformal -lower
delete t:\$print
opt -fast
memory_map
techmap
opt -fast
setundef -zero -init
setundef -undriven -anyseq
aigmap
opt_clean
write_aiger -zinit -B $scratch/miter.aig
EOF
if ! yosys -q -l "$scratch/miter.log" "$scratch/miter.ys" > /dev/null 2>&1; then
  echo "NOT PROVED $variant: the miter did not build; see $scratch/miter.log"
  exit 1
fi

# property directed reachability, with a time limit that ends as undecided
(cd "$scratch" && yosys-abc -c "read_aiger miter.aig; strash; dc2; pdr -T ${PROOF_SECONDS:-300}" > pdr.log 2>&1) || true
if grep -q 'Property proved' "$scratch/pdr.log"; then
  echo "PROVED $variant: the $check shadow agrees wherever it is read; see $scratch/pdr.log"
  exit 0
fi
echo "NOT PROVED $variant: $(grep -E 'Output .* was asserted|UNDECIDED|Property' "$scratch/pdr.log" | tr '\n' ' ')"
exit 1
