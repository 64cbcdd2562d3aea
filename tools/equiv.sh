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

# Settings of the level. Another build folder is checked with its own
# LEVEL_DIR, RTL_FILES and DESIGN_JSON (designs/DESIGN_NAME.json by default),
# and its run folder and result then take the build folder's name.
for setting in DESIGN_NAME LEVEL_DIR RTL_FILES LIB_FILES; do
  if [ -z "${!setting:-}" ]; then
    echo "FAIL equiv: $setting is not set" >&2
    exit 1
  fi
done

top=$DESIGN_NAME
level=$(basename "$LEVEL_DIR")
design_json=${DESIGN_JSON:-designs/$top.json}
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
# never taken while the flow is being run again. A folder without the whole
# chain (a change made on the routed netlist alone) ends the walk at its
# first gap, so EQUIV_NETLIST names the netlist there instead.
chain="1_synth.v 2_floorplan.odb 3_scan.odb 4_pdn.odb 5_place.odb 6_repair.odb 7_detail.odb
       8_cts.odb 9_groute.odb 10_droute.odb 11_eco.odb final.v"
last=""
if [ -n "${EQUIV_NETLIST:-}" ]; then
  [ -f "$EQUIV_NETLIST" ] || fail "no netlist $EQUIV_NETLIST"
  last=$EQUIV_NETLIST
else
  for file in $chain; do
    path=$LEVEL_DIR/$file
    [ -f "$path" ] || break
    [ -n "$last" ] && [ "$path" -ot "$last" ] && break
    last=$path
  done
fi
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

# ----------------------------------------------------------------------------
# Counterexample
# ----------------------------------------------------------------------------
# A proved difference is printed with its first point, the values of both
# designs there in the last frame of the waves, and the witness's inputs from
# the report, each run of bus bits as one hex word. The waves in
# difference.vcd hold the inputs and registers of both designs in every
# frame. When the witness is partial, the waves may not show the two values
# apart, and the line says so. The diagnosis is left out, because it comes
# from an unchecked pairing of registers: on the planted faults it named
# cells far from the change and gave values that the waves contradict.
proved=0
if [ "$status" = 1 ] && echo "$verdict" | grep -q "^NOT-EQUIVALENT"; then
  if python3 - "$work/report.json" "$work/difference.vcd" <<'EOF'
import json
import re
import sys
import textwrap
from pathlib import Path

report = json.load(open(sys.argv[1]))
waves = Path(sys.argv[2])
difference = report["comparison"]["differences"][0]
point = difference["golden"]
names = {"golden": point, "candidate": difference["candidate"]}

values = {}
if waves.is_file():
    codes = {}
    scope = None
    with waves.open() as file:
        for line in file:
            words = line.split()
            if words[:1] == ["$scope"]:
                scope = words[2]
            elif words[:1] == ["$var"] and words[4] == names.get(scope):
                codes[words[3]] = scope
            elif words[:1] == ["$enddefinitions"]:
                break
        for line in file:
            words = line.split()
            if len(words) == 1 and words[0][1:] in codes:
                values[codes[words[0][1:]]] = words[0][0]
            elif len(words) == 2 and words[0].startswith("b") and words[1] in codes:
                values[codes[words[1]]] = words[0][1:]
shown = len(values) == 2 and values["golden"] != values["candidate"]
print(f"NOT-EQUIVALENT at {point} in frame {difference['frames']}"
      + (f": RTL {values['golden']}, netlist {values['candidate']}" if shown else ""))
if names["candidate"] != point:
    print(f"  netlist point {names['candidate']}")
if not shown:
    print("  the waves do not show the two values apart")

buses = {}
for name, value in difference["witness"].items():
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    buses.setdefault(base, {})[index] = value
words = []
for base in sorted(buses):
    bits = buses[base]
    if None in bits:
        words.append(f"{base}\xa0{bits[None]}")
        continue
    runs = []
    for index in sorted(bits):
        if runs and index == runs[-1][-1] + 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    for run in runs:
        number = sum(bits[index] << (index - run[0]) for index in run)
        width = len(run)
        words.append(f"{base}[{run[-1]}:{run[0]}]\xa0{width}'h{number:0{(width + 3) // 4}x}" if width > 1
                     else f"{base}[{run[0]}]\xa0{number}")
partial = "" if difference.get("witness_complete") else ", partial"
inputs = textwrap.fill(", ".join(words), 100, initial_indent=f"  inputs ({len(difference['witness'])} bits{partial}): ",
                       subsequent_indent="    ")
print(inputs.replace("\xa0", " "))
EOF
  then
    proved=1
  else
    echo "no counterexample in $work/report.json"
  fi
  if [ -f "$work/difference.vcd" ]; then
    echo "  waves: $work/difference.vcd"
  fi
fi

if [ "$fault" = 0 ]; then
  if [ "$status" = 0 ] && echo "$verdict" | grep -q "^EQUIVALENT (exit 0)"; then
    record PASS
    printf 'PASS %s %6.1f s  %s\n' "$name" "$(elapsed)" "$work/run.log"
    exit 0
  fi
  [ "$proved" = 1 ] || grep -h "diagnosis" "$work/run.log" | head -5 || true
  fail "exit $status, see $work/run.log"
fi

# The changed copy must be proved different. No answer is no proof.
if [ "$proved" = 1 ]; then
  record PASS
  printf 'PASS %s %6.1f s  the changed gate was found  %s\n' "$name" "$(elapsed)" "$work/run.log"
  exit 0
fi
fail "exit $status, the changed gate was not found, see $work/run.log"
