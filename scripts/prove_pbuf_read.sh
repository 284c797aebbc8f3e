#!/usr/bin/env bash
# Sequential equivalence of the page buffer against the mutants of bank 3's read enable
set -euo pipefail
cd "$(dirname "$0")/.."

variant=${1:-drain}
scratch=${PROOF_SCRATCH:-build/proof/pbuf_read}/$variant
mkdir -p "$scratch"

# mutant
# drain: bank 3 reads in drain too, as the default draw names it. always: bank 3 reads every cycle, as the
# draw of seed 2 names it. missing: bank 3 never reads, which must be told apart.
python3 - "$variant" rtl/lane/tru_lane_pbuf.sv "$scratch/mutant.sv" <<'EOF'
import sys
variant, source, target = sys.argv[1:]
text = open(source).read()
anchor = "      .read_enable  (read_issue && !drain),\n"
changes = {
    "drain": "      .read_enable  (bank == 3 ? read_issue : read_issue && !drain),\n",
    "always": "      .read_enable  (bank == 3 ? 1'b1 : read_issue && !drain),\n",
    "missing": "      .read_enable  (bank == 3 ? 1'b0 : read_issue && !drain),\n",
}
if variant not in changes:
    sys.exit("unknown variant " + variant)
if text.count(anchor) != 1:
    sys.exit("the page buffer no longer holds the line that the %s mutant changes" % variant)
text = text.replace("module tru_lane_pbuf", "module tru_lane_pbuf_mutant", 1).replace(anchor, changes[variant])
open(target, "w").write(text)
EOF

# miter
cat > "$scratch/miter.sv" <<'EOF'
module pbuf_miter
  import tru_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic              drain,
  input  logic              mrsp_valid,
  input  logic [TAG_W-1:0]  mrsp_tag,
  input  logic [LINE_W-1:0] mrsp_data,
  input  logic [ADDR_W-1:0] read_limit
);

  localparam int QUEUE_LINES = 8;
  localparam int OUT_W = 3 + QUEUE_LINES * LINE_W + ADDR_W;

  logic [OUT_W-1:0] original;
  logic [OUT_W-1:0] mutant;

  tru_lane_pbuf #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_original (
    .clk          (clk),
    .scan_en      (1'b0),
    .reset        (reset),
    .check_enable (1'b0),
    .start        (start),
    .drain        (drain),
    .mrsp_valid   (mrsp_valid),
    .mrsp_tag     (mrsp_tag),
    .mrsp_data    (mrsp_data),
    .read_limit   (read_limit),
    .line_read    (original[0]),
    .tag_error    (original[1]),
    .line_filled  (original[2]),
    .queue_data   (original[3 +: QUEUE_LINES*LINE_W]),
    .lines_done   (original[3+QUEUE_LINES*LINE_W +: ADDR_W])
  );

  tru_lane_pbuf_mutant #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_mutant (
    .clk          (clk),
    .scan_en      (1'b0),
    .reset        (reset),
    .check_enable (1'b0),
    .start        (start),
    .drain        (drain),
    .mrsp_valid   (mrsp_valid),
    .mrsp_tag     (mrsp_tag),
    .mrsp_data    (mrsp_data),
    .read_limit   (read_limit),
    .line_read    (mutant[0]),
    .tag_error    (mutant[1]),
    .line_filled  (mutant[2]),
    .queue_data   (mutant[3 +: QUEUE_LINES*LINE_W]),
    .lines_done   (mutant[3+QUEUE_LINES*LINE_W +: ADDR_W])
  );

  always_comb begin
    assert (original == mutant);
  end

  // Both copies must drive each macro's write port alike, and two reads of one macro in one cycle must
  // have one address, for the joined read words below to stand for one memory.
  for (genvar bank = 0; bank < 8; bank++) begin : g_port
    always_comb begin
      assert (u_original.g_bank[bank].u_ram.write_enable == u_mutant.g_bank[bank].u_ram.write_enable);
      if (u_original.g_bank[bank].u_ram.write_enable) begin
        assert (u_original.g_bank[bank].u_ram.write_addr == u_mutant.g_bank[bank].u_ram.write_addr);
        assert (u_original.g_bank[bank].u_ram.write_data == u_mutant.g_bank[bank].u_ram.write_data);
      end
      if (u_original.g_bank[bank].u_ram.read_enable && u_mutant.g_bank[bank].u_ram.read_enable) begin
        assert (u_original.g_bank[bank].u_ram.read_addr == u_mutant.g_bank[bank].u_ram.read_addr);
      end
    end
  end

endmodule
EOF

# Macro model for the proof: no storage, and a read loads this cycle's word, which is free. The words of
# bank b in both copies are joined after flattening, so any memory contents are covered, and so is the
# undefined word of a read that meets a write on its own line.
cat > "$scratch/macro.v" <<'EOF'
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);
  wire [63:0] word;
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= word;
  end
endmodule
EOF

# The proof's registers all take one clock, so the port gates reduce to their clock input. Each gate's enable
# is its port's own enable, which the macro model reads as well.
cat > "$scratch/gate.v" <<'EOF'
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  assign GCLK = CLK;
endmodule
EOF

# miter to AIGER, every register starting at 0 as in the mutant draw's own proofs
{
  echo "read_verilog $scratch/macro.v"
  echo "read_verilog $scratch/gate.v"
  echo "read_slang --top pbuf_miter -Irtl rtl/tru_pkg.sv rtl/tru_icg.sv rtl/tru_pb_ram.sv rtl/lane/tru_lane_pbuf.sv $scratch/mutant.sv $scratch/miter.sv"
  echo "hierarchy -top pbuf_miter"
  echo "proc"
  echo "flatten"
  for bank in 0 1 2 3 4 5 6 7; do
    echo "connect -set u_mutant.g_bank[$bank].u_ram.u_macro.word u_original.g_bank[$bank].u_ram.u_macro.word"
  done
  echo "setundef -undriven -anyseq"
  echo "setundef -zero -init"
  echo "async2sync"
  echo "chformal -lower"
  echo "delete t:\$print"
  echo "opt -fast"
  echo "techmap"
  echo "opt -fast"
  echo "dffunmap"
  echo "setundef -zero"
  echo "aigmap"
  echo "opt_clean"
  echo "stat"
  echo "write_aiger -zinit -B $scratch/miter.aig"
} > "$scratch/miter.ys"
yosys -q -l "$scratch/miter.log" "$scratch/miter.ys" > /dev/null 2>&1

# signal correspondence, induction and PDR
# The prover writes any unsolved miter into its working folder, so it runs in the scratch folder.
(cd "$scratch" && timeout 600 yosys-abc -c "read_aiger miter.aig; strash; dprove" > dprove.log 2>&1) || true
if grep -q 'Networks are equivalent' "$scratch/dprove.log"; then
  echo "PROVED $variant: the page buffer and its mutant give the same outputs; see $scratch/dprove.log"
  exit 0
fi
echo "NOT PROVED $variant: $(grep -iE 'not equivalent|asserted in frame|undecided' "$scratch/dprove.log" | tr '\n' ' ')"
exit 1
