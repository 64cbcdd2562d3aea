#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state reset check of the top RTL in Poppy
# ============================================================================
# Usage: tools/reset_xcheck.sh [--broken]
#   --broken  runs a copy of the RTL in which close_turn of the tag output
#             has lost its reset, and passes only if the bench fails on it

set -euo pipefail

cd "$(dirname "$0")/.."

broken=0
case "${1:-}" in
  --broken) broken=1 ;;
  "") ;;
  *) echo "usage: $0 [--broken]" >&2; exit 2 ;;
esac

threads=${THREADS:-4}
out=build/verif/reset_xcheck
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The package goes first. Poppy starts every register and memory at X.
rtl="rtl/tasu_pkg.sv $(ls rtl/*.sv | grep -v '/tasu_pkg.sv$' | tr '\n' ' ')"
name=good

if [ "$broken" = 1 ]; then
  name=broken
  mkdir -p "$out/broken"
  copy=$out/broken/tasu_tag_output.sv
  python3 - rtl/tasu_tag_output.sv "$copy" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"if \(reset\) begin\s*close_turn <= 1'b0;\s*end else if \(close_emit\) begin"
changed, count = re.subn(pattern, "if (close_emit) begin", text)
if count != 1:
    sys.exit("the reset of close_turn was not found in " + sys.argv[1])
open(sys.argv[2], "w").write(changed)
EOF
  rtl=$(echo "$rtl" | sed "s#rtl/tasu_tag_output.sv#$copy#")
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log=$out/$name.log
start=$(date +%s.%N)
status=0
poppy sim $rtl models/*.sv tests/reset_xcheck_tb.sv --top reset_xcheck_tb --seed 1 \
  --threads "$threads" --cache "$out/cache" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

passed=0
if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  passed=1
fi

if [ "$broken" = 0 ]; then
  grep -h "^INFO" "$log" || true
  if [ "$passed" = 1 ]; then
    printf 'PASS reset_xcheck %6.1f s  %s\n' "$seconds" "$log"
    exit 0
  fi
  grep -h "BENCH FAIL" "$log" || tail -n 5 "$log"
  printf 'FAIL reset_xcheck %6.1f s  %s\n' "$seconds" "$log"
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
