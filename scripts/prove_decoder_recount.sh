#!/usr/bin/env bash
# Sequential equivalence of the run decoder against one mutant of its recount enable
set -euo pipefail
cd "$(dirname "$0")/.."

variant=${1:-survivor}
scratch=${PROOF_SCRATCH:-build/proof/decoder_recount}/$variant
mkdir -p "$scratch"

# mutant
# survivor: the match of 'if (first_valid && !flush)' in PAGE_TEST stuck at 1 for recount alone, as the
# mutant draw of seed 1 names it. missing: PAGE_TEST never recounts, which must be told apart.
python3 - "$variant" rtl/lane/tru_lane_decoder.sv "$scratch/mutant.sv" <<'EOF'
import sys
variant, source, target = sys.argv[1:]
text = open(source).read()
if variant == "survivor":
    anchor = "        PAGE_TEST: begin\n          if (first_valid && !flush) begin\n"
    change = "        PAGE_TEST: begin\n          recount <= !first_below && !first_beyond;\n          if (first_valid && !flush) begin\n"
elif variant == "missing":
    anchor = "              recount <= 1'b1;\n              run_start <= '0;\n"
    change = "              run_start <= '0;\n"
else:
    sys.exit("unknown variant " + variant)
if text.count(anchor) != 1:
    sys.exit("the decoder no longer holds the line that the %s mutant changes" % variant)
text = text.replace("module tru_lane_decoder", "module tru_lane_decoder_mutant", 1).replace(anchor, change)
open(target, "w").write(text)
EOF

# miter
# The page buffer supplies lines_done and line_filled, whose relation the recount relies on. Its macros are
# cut, so line data is arbitrary, and the cursor's first-row inputs are free.
cat > "$scratch/miter.sv" <<'EOF'
module recount_miter
  import tru_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic              drain,
  input  logic              active,
  input  logic [1:0]        width_code,
  input  logic [ROW_W-1:0]  first_row,
  input  logic [ADDR_W-1:0] stream_length,
  input  logic              mrsp_valid,
  input  logic [TAG_W-1:0]  mrsp_tag,
  input  logic [LINE_W-1:0] mrsp_data,
  input  logic              first_valid,
  input  logic              first_in_run,
  input  logic              first_below,
  input  logic              first_beyond,
  input  logic [15:0]       first_offset
);

  localparam int QUEUE_LINES = 8;
  localparam int OUT_W = ADDR_W + 3 + 4 * ROW_W + 16 + 16 + 17 + 1 + VALUE_W + 3 + 3;

  logic [QUEUE_LINES-1:0][LINE_W-1:0] queue_data;
  logic [ADDR_W-1:0]                  lines_done;
  logic                               line_filled;
  logic                               line_read;
  logic                               tag_error;
  logic [OUT_W-1:0]                   original;
  logic [OUT_W-1:0]                   mutant;

  tru_lane_pbuf #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_pbuf (
    .clk          (clk),
    .scan_en      (1'b0),
    .reset        (reset),
    .check_enable (1'b0),
    .start        (start),
    .drain        (drain),
    .mrsp_valid   (mrsp_valid),
    .mrsp_tag     (mrsp_tag),
    .mrsp_data    (mrsp_data),
    .read_limit   (original[ADDR_W-1:0]),
    .line_read    (line_read),
    .tag_error    (tag_error),
    .queue_data   (queue_data),
    .lines_done   (lines_done),
    .line_filled  (line_filled)
  );

  tru_lane_decoder #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_original (
    .clk            (clk),
    .reset          (reset),
    .start          (start),
    .drain          (drain),
    .active         (active),
    .width_code     (width_code),
    .first_row      (first_row),
    .stream_length  (stream_length),
    .queue_data     (queue_data),
    .lines_done     (lines_done),
    .line_filled    (line_filled),
    .read_limit     (original[ADDR_W-1:0]),
    .first_valid    (first_valid),
    .first_in_run   (first_in_run),
    .first_below    (first_below),
    .first_beyond   (first_beyond),
    .first_offset   (first_offset),
    .flush          (original[ADDR_W]),
    .fetch_enable   (original[ADDR_W+1]),
    .cursor_enable  (original[ADDR_W+2]),
    .page_first     (original[ADDR_W+3 +: ROW_W]),
    .page_end       (original[ADDR_W+3+ROW_W +: ROW_W]),
    .run_end        (original[ADDR_W+3+2*ROW_W +: ROW_W]),
    .queue_end      (original[ADDR_W+3+3*ROW_W +: ROW_W]),
    .run_base       (original[ADDR_W+3+4*ROW_W +: 16]),
    .line_mask      (original[ADDR_W+19+4*ROW_W +: 16]),
    .queue_limit    (original[ADDR_W+35+4*ROW_W +: 17]),
    .repeat_run     (original[ADDR_W+52+4*ROW_W]),
    .repeat_value   (original[ADDR_W+53+4*ROW_W +: VALUE_W]),
    .data_start_low (original[ADDR_W+53+4*ROW_W+VALUE_W +: 3]),
    .error_page     (original[ADDR_W+56+4*ROW_W+VALUE_W]),
    .error_run      (original[ADDR_W+57+4*ROW_W+VALUE_W]),
    .error_beyond   (original[ADDR_W+58+4*ROW_W+VALUE_W])
  );

  tru_lane_decoder_mutant #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_mutant (
    .clk            (clk),
    .reset          (reset),
    .start          (start),
    .drain          (drain),
    .active         (active),
    .width_code     (width_code),
    .first_row      (first_row),
    .stream_length  (stream_length),
    .queue_data     (queue_data),
    .lines_done     (lines_done),
    .line_filled    (line_filled),
    .read_limit     (mutant[ADDR_W-1:0]),
    .first_valid    (first_valid),
    .first_in_run   (first_in_run),
    .first_below    (first_below),
    .first_beyond   (first_beyond),
    .first_offset   (first_offset),
    .flush          (mutant[ADDR_W]),
    .fetch_enable   (mutant[ADDR_W+1]),
    .cursor_enable  (mutant[ADDR_W+2]),
    .page_first     (mutant[ADDR_W+3 +: ROW_W]),
    .page_end       (mutant[ADDR_W+3+ROW_W +: ROW_W]),
    .run_end        (mutant[ADDR_W+3+2*ROW_W +: ROW_W]),
    .queue_end      (mutant[ADDR_W+3+3*ROW_W +: ROW_W]),
    .run_base       (mutant[ADDR_W+3+4*ROW_W +: 16]),
    .line_mask      (mutant[ADDR_W+19+4*ROW_W +: 16]),
    .queue_limit    (mutant[ADDR_W+35+4*ROW_W +: 17]),
    .repeat_run     (mutant[ADDR_W+52+4*ROW_W]),
    .repeat_value   (mutant[ADDR_W+53+4*ROW_W +: VALUE_W]),
    .data_start_low (mutant[ADDR_W+53+4*ROW_W+VALUE_W +: 3]),
    .error_page     (mutant[ADDR_W+56+4*ROW_W+VALUE_W]),
    .error_run      (mutant[ADDR_W+57+4*ROW_W+VALUE_W]),
    .error_beyond   (mutant[ADDR_W+58+4*ROW_W+VALUE_W])
  );

  always_comb begin
    assert (original == mutant);
  end

endmodule
EOF

cat > "$scratch/boxes.v" <<'EOF'
(* blackbox *)
module fakeregfile_128x64 (
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out
);
endmodule
EOF

# The proof's registers all take one clock, so the port gates reduce to their clock input.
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
# The zero start is set before the first optimization, which would otherwise fold registers without a
# reset as undefined.
cat > "$scratch/miter.ys" <<EOF
read_verilog -sv -lib $scratch/boxes.v
read_verilog $scratch/gate.v
read_slang --top recount_miter -Irtl rtl/tru_pkg.sv rtl/tru_icg.sv rtl/tru_pb_ram.sv rtl/lane/tru_lane_pbuf.sv rtl/lane/tru_lane_decoder.sv $scratch/mutant.sv $scratch/miter.sv
hierarchy -top recount_miter
proc
flatten
cutpoint -blackbox
setundef -undriven -anyseq
setundef -zero -init
async2sync
chformal -lower
delete t:\$print
opt -fast
memory_map
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean
write_aiger -zinit -B $scratch/miter.aig
EOF
yosys -q -l "$scratch/miter.log" "$scratch/miter.ys" > /dev/null 2>&1

# signal correspondence, induction and PDR
# The counterexample of the missing recount lies 11 frames deep and took 432 s on an idle machine, and more
# than 600 s beside a release run, so the search gets 1,800 s. A run cut off there reports no verdict.
# The prover writes any unsolved miter into its working folder, so it runs in the scratch folder.
(cd "$scratch" && timeout 1800 yosys-abc -c "read_aiger miter.aig; strash; dprove" > dprove.log 2>&1) || true
if grep -q 'Networks are equivalent' "$scratch/dprove.log"; then
  echo "PROVED $variant: the decoder and its mutant give the same outputs; see $scratch/dprove.log"
  exit 0
fi
echo "NOT PROVED $variant: $(grep -E 'NOT EQUIVALENT|asserted in frame|UNDECIDED' "$scratch/dprove.log" | tr '\n' ' ')"
exit 1
