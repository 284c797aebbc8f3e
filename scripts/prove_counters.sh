#!/usr/bin/env bash
# Proof that the byte-wise status counters of the core control count as a plain 32-bit increment
set -euo pipefail
cd "$(dirname "$0")/.."

variant=${1:-byte_carry}
scratch=${PROOF_SCRATCH:-build/proof/counters}/$variant
mkdir -p "$scratch"

# The miter runs the core control beside a reference copy whose counters are the plain increments
# (tuples + tuple_accept_q, batches + sent_valid_q), from the same inputs, and asserts that every output
# agrees. The counters reach the outputs through the status snapshot, so a wrong count shows on
# snap_tuples or snap_batches. The bench never counts past a byte, which is why this is proved.
# flag_late is a real fault that the proof must find: a byte flag set while the byte reads all ones
# instead of on the increment that makes it so, which carries one count late.
case $variant in
  byte_carry|flag_late) ;;
  *) echo "unknown variant $variant"; exit 2 ;;
esac

python3 - "$variant" "$scratch" <<'PYEOF'
import re, sys
variant, scratch = sys.argv[1:]

def edit(text, pattern, change, source):
    found = re.findall(pattern, text, flags=re.S)
    if len(found) != 1:
        sys.exit("%s no longer holds the lines that the proof changes: %r" % (source, pattern))
    return re.sub(pattern, lambda match: change, text, flags=re.S)

source = "rtl/top/tru_core_ctl.sv"
text = open(source).read()

# reference: the counters of release 1.2
reference = edit(text, r"  // counters\n.*?\n  end\n\n  // status snapshot",
                 "  // counters\n"
                 "  logic [31:0] tuples;\n"
                 "  logic [31:0] batches;\n\n"
                 "  always_ff @(posedge clk) begin\n"
                 "    if (rst || take_start) begin\n"
                 "      tuples <= '0;\n"
                 "      batches <= '0;\n"
                 "    end else begin\n"
                 "      tuples <= tuples + 32'(tuple_accept_q);\n"
                 "      batches <= batches + 32'(sent_valid_q);\n"
                 "    end\n"
                 "  end\n\n"
                 "  // status snapshot", source)
reference = reference.replace("module tru_core_ctl", "module tru_core_ctl_reference", 1)
open(scratch + "/reference.sv", "w").write(reference)

design = text
if variant == "flag_late":
    design = edit(design, r"tuples_full\[b\] <= tuples\[8\*b \+: 8\] == 8'hfe;",
                  "tuples_full[b] <= tuples[8*b +: 8] == 8'hff;", source)
open(scratch + "/design.sv", "w").write(design)

# miter: the ports of the module, read from its header
header = re.search(r"module tru_core_ctl\s+import tru_pkg::\*;\s*\((.*?)\);", text, flags=re.S).group(1)
ports = re.findall(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\])*)\s*(\w+)", header, flags=re.M)
if len(ports) < 20:
    sys.exit("read only %d ports from the header of %s" % (len(ports), source))
lines = ["module counters_miter", "  import tru_pkg::*;", "(", "  input logic clk,"]
inputs = [(kind, width, name) for kind, width, name in ports if kind == "input" and name != "clk"]
outputs = [(kind, width, name) for kind, width, name in ports if kind == "output"]
lines += ["  input logic %s %s," % (width, name) for _, width, name in inputs]
lines[-1] = lines[-1].rstrip(",")
lines += [");"]
lines += ["  logic %s design_%s, reference_%s;" % (width, name, name) for _, width, name in outputs]
for module, prefix in (("tru_core_ctl", "design"), ("tru_core_ctl_reference", "reference")):
    connections = ["    .clk (clk)"] + ["    .%s (%s)" % (name, name) for _, _, name in inputs]
    connections += ["    .%s (%s_%s)" % (name, prefix, name) for _, _, name in outputs]
    lines += ["  %s u_%s (" % (module, prefix), ",\n".join(connections), "  );"]
lines += ["  always_comb begin"]
lines += ["    assert (design_%s == reference_%s);" % (name, name) for _, _, name in outputs]
lines += ["  end", "endmodule", ""]
open(scratch + "/miter.sv", "w").write("\n".join(lines))
PYEOF

# miter to AIGER, every register starting at 0 as in the other proofs; the reset input is free
cat > "$scratch/miter.ys" <<EOF
read_slang --top counters_miter -Irtl rtl/tru_pkg.sv rtl/tru_sync.sv $scratch/design.sv $scratch/reference.sv $scratch/miter.sv
hierarchy -top counters_miter
proc
flatten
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
if ! yosys -q -l "$scratch/miter.log" "$scratch/miter.ys" > /dev/null 2>&1; then
  echo "NOT PROVED $variant: the miter did not build; see $scratch/miter.log"
  exit 1
fi

# signal correspondence, induction and PDR; a run cut off reports no verdict
(cd "$scratch" && timeout 1800 yosys-abc -c "read_aiger miter.aig; strash; dprove" > dprove.log 2>&1) || true
if grep -q 'Networks are equivalent' "$scratch/dprove.log"; then
  echo "PROVED $variant: the core control and its reference with plain counters give the same outputs; see $scratch/dprove.log"
  exit 0
fi
echo "NOT PROVED $variant: $(grep -E 'NOT EQUIVALENT|asserted in frame|UNDECIDED' "$scratch/dprove.log" | tr '\n' ' ')"
exit 1
