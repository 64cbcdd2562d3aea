#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a level's last netlist against the RTL
# ============================================================================
# Usage: tools/equiv.sh [--fault]
#   --fault  checks a copy of the netlist in which one AND2 has become an OR2,
#            and passes only if eqcheck proves the copy different
# Run by make equiv-LEVEL, which exports the settings of the level.

set -euo pipefail

cd "$(dirname "$0")/.."

fault=0
case "${1:-}" in
  --fault) fault=1 ;;
  "") ;;
  *) echo "usage: $0 [--fault]" >&2; exit 2 ;;
esac

top=$DESIGN_NAME
level=$(basename "$LEVEL_DIR")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-3600}
scan_outputs=scan_out
name=equiv_$level
[ "$fault" = 1 ] && name=${name}_fault

# eqcheck refuses paths through the build link, so the run folder is the
# resolved one.
mkdir -p build/equiv
work=$(readlink -f build/equiv)/$level
[ "$fault" = 1 ] && work=${work}_fault
rm -rf "$work"
mkdir -p "$work/in"
results=$(readlink -f build/equiv)/results.tsv
start=$(date +%s.%N)
netlist_source=none

elapsed() {
  echo "$(date +%s.%N) - $start" | bc
}

record() {
  printf '%s\t%s\t%s\t%s\t%.1f\n' "$(date -u +%Y-%m-%dT%H:%M:%SZ)" "$name" "$netlist_source" "$1" "$(elapsed)" >> "$results"
}

fail() {
  record FAIL
  printf 'FAIL %s %6.1f s  %s\n' "$name" "$(elapsed)" "$1"
  exit 1
}

# ----------------------------------------------------------------------------
# Last netlist of the flow
# ----------------------------------------------------------------------------
# The stages are walked in flow order for as long as each output is at least
# as new as the one before it, so that a file left over from an older run is
# never taken while the flow is being run again.
chain="1_synth.v 2_floorplan.odb 3_scan.odb 4_pdn.odb 5_place.odb 6_repair.odb 7_detail.odb
       8_cts.odb 9_groute.odb 10_droute.odb 11_eco.odb final.v"
last=""
for file in $chain; do
  path=$LEVEL_DIR/$file
  [ -f "$path" ] || break
  [ -n "$last" ] && [ "$path" -ot "$last" ] && break
  last=$path
done
[ -n "$last" ] || fail "no netlist in $LEVEL_DIR"
netlist_source=$last
echo "netlist $last"

case "$last" in
  *.v)
    cp "$last" "$work/written.v"
    ;;
  *.odb)
    EQUIV_DATABASE=$last EQUIV_NETLIST=$work/written.v \
      laypnr -threads "$threads" -no_splash -log "$work/netlist.log" -exit tools/equiv_netlist.tcl > /dev/null 2>&1 \
      || fail "the netlist of $last could not be written, see $work/netlist.log"
    ;;
esac

# The chains end on the scan outputs, which the RTL ties low, so the port
# leaves the copy and stays as a wire.
python3 - "$scan_outputs" "$work/written.v" "$work/in/net.v" <<'EOF' || fail "no port $scan_outputs in the netlist"
import re
import sys

port, source, target = sys.argv[1:]
text = open(source).read()

header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(1)
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

output = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
if wire.search(text):
    text, count = output.subn("", text, count=1)
else:
    text, count = output.subn(r"\1wire\2", text, count=1)
if count != 1:
    sys.exit(1)
open(target, "w").write(text)
EOF

# ----------------------------------------------------------------------------
# One gate changed
# ----------------------------------------------------------------------------
if [ "$fault" = 1 ]; then
  awk '
    !changed && $1 ~ /^AND2x2_ASAP7_75t_/ { print "changed " $2 " " $1 > "/dev/stderr"; sub(/AND2x2/, "OR2x2"); changed = 1 }
    { print }
    END { exit !changed }
  ' "$work/in/net.v" > "$work/in/net_fault.v" || fail "no AND2x2 in the netlist"
  mv "$work/in/net_fault.v" "$work/in/net.v"
fi

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# Hardened blocks and arrays are black boxes, and a box that the RTL does not
# declare takes its ports from its simulation model.
design_json=designs/$top.json
boxes=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("macros", [])))' "$design_json") \
  || fail "cannot read $design_json"
clocks=$(python3 -c 'import json, sys; print(", ".join("%r" % c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design_json") \
  || fail "no clocks in $design_json"

box_options=""
box_sources=""
for box in $boxes; do
  box_options="$box_options --blackbox $box"
  if ! grep -qs "^module $box\b" $RTL_FILES; then
    [ -f "models/$box.sv" ] || fail "no declaration of the box $box"
    box_sources="$box_sources models/$box.sv"
  fi
done

lib_options=""
for lib in $LIB_FILES; do
  lib_options="$lib_options --lib $lib"
done

gatesyn ref --top "$top" $lib_options $box_options --remove-port "$scan_outputs" --ignore-assertions \
  --threads "$threads" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES $box_sources \
  > "$work/ref.log" 2>&1 || fail "no reference, see $work/ref.log"
if grep -q "names no output" "$work/ref.log"; then
  fail "the reference has no port $scan_outputs, see $work/ref.log"
fi

cp -r "$LEVEL_DIR/stages" "$work/in/stages" || fail "no synthesis stages in $LEVEL_DIR/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
liberty=""
for lib in $LIB_FILES; do
  liberty="$liberty${liberty:+, }'$(readlink -f "$lib")'"
done
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/equiv_job.yaml.in > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Beyond its budget the checker answers 2, and the time-out stops a run that
# does not return at all.
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -h "Verdict:" "$work/run.log" | tail -n 1 | sed 's/.*Verdict: //' || true)
echo "$verdict" | cut -c1-160

if [ "$fault" = 0 ]; then
  if [ "$status" = 0 ] && echo "$verdict" | grep -q "^EQUIVALENT (exit 0)"; then
    record PASS
    printf 'PASS %s %6.1f s  %s\n' "$name" "$(elapsed)" "$work/run.log"
    exit 0
  fi
  grep -h "diagnosis" "$work/run.log" | head -5 || true
  fail "exit $status, see $work/run.log"
fi

# The changed copy must be proved different. No answer is no proof.
if [ "$status" = 1 ] && echo "$verdict" | grep -q "^NOT-EQUIVALENT"; then
  grep -h "diagnosis" "$work/run.log" | head -3 || true
  record PASS
  printf 'PASS %s %6.1f s  the changed gate was found  %s\n' "$name" "$(elapsed)" "$work/run.log"
  exit 0
fi
fail "exit $status, the changed gate was not found, see $work/run.log"
