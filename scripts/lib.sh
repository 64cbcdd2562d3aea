#!/usr/bin/env bash
# ============================================================================
# lib.sh : result lines and counts for the check runners
# ============================================================================
# Sourced by test.sh and layout_checks.sh. A check whose name is a key of
# signoff/pending and that misses prints OPEN and does not count as failed; a
# pending key whose check passes is a stale row and fails.

passed=0
failed=0
open=0
out=${out:-build/test}
mkdir -p "$out"

pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

report() {
  local name=$1
  local status=$2
  local note=$3
  local reason
  if [ "$status" -eq 0 ]; then
    if reason=$(pending_reason "$name"); then
      echo "FAIL $name passes, so its row in signoff/pending must go"
      failed=$((failed + 1))
    else
      echo "PASS $name$note"
      passed=$((passed + 1))
    fi
  elif reason=$(pending_reason "$name"); then
    echo "OPEN $name (pending: $reason)"
    open=$((open + 1))
  else
    echo "FAIL $name (log in $out/$name.log)"
    tail -n 5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

check() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  report "$name" $? ""
}

# Passes when a check ends with status 1 and marks each of the items, given
# as ITEM|ITEM, as missed.
misses() {
  local name=$1
  local items=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local item
  local found=1
  while IFS= read -r item; do
    grep -q -- "^$item .*MISS\$" "$out/$name.log" || found=0
  done <<< "${items//|/$'\n'}"
  if [ "$status" -eq 1 ] && [ "$found" -eq 1 ]; then
    report "$name" 0 " (seen to miss $items)"
  else
    echo "status $status, expected 1 with $items missed" >> "$out/$name.log"
    report "$name" 1 ""
  fi
}

summary() {
  echo "$open open: listed in signoff/pending"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
