#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state reset check of the top in Poppy
# ============================================================================
# Usage: tools/reset_xcheck.sh [--broken | --netlist DIR]
#   --broken       runs a copy of the RTL in which close_turn of the tag
#                  output has lost its reset, and passes only if the bench
#                  fails on it
#   --netlist DIR  runs DIR/final.v with the slice's final.v and the kit's
#                  cell models instead of the RTL
#   SOURCE_ROOT=DIR       takes rtl/ and models/ from DIR
#   SLICE_DIR=DIR         takes the slice's netlist from DIR instead of
#                         build/slice
#   PASS_LIMIT_RESET=N    limit in passes that reset must set (the package's)
#   RESET_XCHECK_OUT=DIR  writes the run into DIR instead of build/verif/...

set -euo pipefail

cd "$(dirname "$0")/.."
source tools/cell_models.sh

usage="usage: $0 [--broken | --netlist DIR]"
broken=0
netlist_dir=""
case "${1:-}" in
  --broken) [ $# = 1 ] || { echo "$usage" >&2; exit 2; }; broken=1 ;;
  --netlist) [ $# = 2 ] || { echo "$usage" >&2; exit 2; }; netlist_dir=$2 ;;
  "") ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

threads=${THREADS:-4}
source_root=${SOURCE_ROOT:-.}
slice_dir=${SLICE_DIR:-build/slice}
out=${RESET_XCHECK_OUT:-build/verif/reset_xcheck}
mkdir -p "$out"

title=reset_xcheck
[ -n "$netlist_dir" ] && title=reset_xcheck_netlist
start=$(date +%s.%N)

fail() {
  printf 'FAIL %s %6.1f s  %s\n' "$title" "$(echo "$(date +%s.%N) - $start" | bc)" "$1"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The package goes first. Poppy starts every register and memory at X.
[ -f "$source_root/rtl/tasu_pkg.sv" ] || fail "$source_root/rtl/tasu_pkg.sv not found"
rtl="$source_root/rtl/tasu_pkg.sv $(ls "$source_root"/rtl/*.sv | grep -v '/tasu_pkg.sv$' | tr '\n' ' ')"
design="$rtl $(ls "$source_root"/models/*.sv | tr '\n' ' ')"
name=good

if [ "$broken" = 1 ]; then
  name=broken
  mkdir -p "$out/broken"
  copy=$out/broken/tasu_tag_output.sv
  python3 - "$source_root/rtl/tasu_tag_output.sv" "$copy" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"if \(reset\) begin\s*close_turn <= 1'b0;\s*end else if \(close_emit\) begin"
changed, count = re.subn(pattern, "if (close_emit) begin", text)
if count != 1:
    sys.exit("the reset of close_turn was not found in " + sys.argv[1])
open(sys.argv[2], "w").write(changed)
EOF
  design=$(echo "$design" | sed "s#$source_root/rtl/tasu_tag_output.sv#$copy#")
fi

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The slices run as their netlist too, so the whole reset tree is at gate
# level. The bench reads the pass limit from the outputs of its four flops,
# which the netlist names on its own.
options=""
if [ -n "$netlist_dir" ]; then
  name=netlist
  for file in "$netlist_dir/final.v" "$slice_dir/final.v"; do
    [ -f "$file" ] || fail "$file not found"
  done
  models=$(cell_models "$out/cells") || fail "kit cell models not found"
  design="$models models/fakeregfile_128x64.sv $source_root/rtl/tasu_pkg.sv $netlist_dir/final.v $slice_dir/final.v"
  probe=$(python3 - "$netlist_dir/final.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
top = text[text.index("module tasu_top"):]
top = top[:top.index("endmodule")]
bits = {}
for flop in re.finditer(r"\\u_frag_input\.pass_limit\[(\d)\]\S* +\(([^;]*)\);", top):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", flop.group(2)))
    if "QN" in pins:
        bits[int(flop.group(1))] = "~dut." + pins["QN"]
    elif "Q" in pins:
        bits[int(flop.group(1))] = "dut." + pins["Q"]
if sorted(bits) != [0, 1, 2, 3] or not all(re.fullmatch(r"~?dut\.\w+", bit) for bit in bits.values()):
    sys.exit(f"the four pass limit flops with plainly named outputs were not found: {bits}")
print("{" + ",".join(bits[bit] for bit in (3, 2, 1, 0)) + "}")
EOF
  ) || fail "no pass limit flops in $netlist_dir/final.v"
  echo "INFO pass limit register read as $probe"
  options="-nospecify -D PASS_LIMIT_PROBE=$probe"
fi

[ -n "${PASS_LIMIT_RESET:-}" ] && options="$options +pass_limit_reset=$PASS_LIMIT_RESET"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log=$out/$name.log
status=0
poppy sim $options $design tests/reset_xcheck_tb.sv --top reset_xcheck_tb --seed 1 \
  --threads "$threads" --cache "$out/cache" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

passed=0
if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  passed=1
fi

if [ "$broken" = 0 ]; then
  grep -h "^INFO" "$log" || true
  if [ "$passed" = 1 ]; then
    printf 'PASS %s %6.1f s  %s\n' "$title" "$seconds" "$log"
    exit 0
  fi
  grep -h "BENCH FAIL" "$log" || tail -n 5 "$log"
  printf 'FAIL %s %6.1f s  %s\n' "$title" "$seconds" "$log"
  exit 1
fi

# The copy must fail on an unknown output, not on anything else.
if [ "$passed" = 0 ] && grep -q "BENCH FAIL.*unknown" "$log"; then
  grep -h "BENCH FAIL" "$log"
  printf 'PASS reset_xcheck_broken %6.1f s  the lost reset was found  %s\n' "$seconds" "$log"
  exit 0
fi
tail -n 5 "$log"
printf 'FAIL reset_xcheck_broken %6.1f s  the lost reset was not found  %s\n' "$seconds" "$log"
exit 1
