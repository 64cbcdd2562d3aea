#!/usr/bin/env bash
# ============================================================================
# lib.sh : result lines and counts for the check runners
# ============================================================================
# Sourced by test.sh, layout_checks.sh, eco_checks.sh and grade_checks.sh. A
# check whose name is a key of signoff/pending and that misses prints OPEN and
# does not count as failed; a pending key whose check passes is a stale row
# and fails. A key CHECK.ITEM lists one item of a check that prints a line
# ending in MISS for each item that it misses, with the item's words before
# the first two spaces and each space written as _ in the key. Such a check
# is open when it ended with status 1 and each item that it missed has a row;
# a row whose item did not miss is stale and fails. Keys hold no colon, which
# marks the sign-off's own rows.

passed=0
failed=0
open=0
out=${out:-build/test}
mkdir -p "$out"

pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

# Keys CHECK.ITEM of signoff/pending for one check, a line each
pending_items() {
  [ -f signoff/pending ] || return 0
  awk -v key="$1" 'index($1, key ".") == 1 { print $1 }' signoff/pending
}

# Items that a check's log marks as missed, as keys CHECK.ITEM
missed_items() {
  sed -n 's/MISS$//p' "$2" | awk -v key="$1" -F '  +' '{ item = $1; gsub(/ /, "_", item); print key "." item }' |
    sort -u
}

report() {
  local name=$1
  local status=$2
  local note=$3
  local log=${4:-}
  local reason rows missed key reasons
  rows=$(pending_items "$name")
  if [ "$status" -eq 0 ]; then
    if reason=$(pending_reason "$name"); then
      echo "FAIL $name passes, so its row in signoff/pending must go"
      failed=$((failed + 1))
    elif [ -n "$rows" ]; then
      echo "FAIL $name passes, so its rows $(echo $rows) in signoff/pending must go"
      failed=$((failed + 1))
    else
      echo "PASS $name$note"
      passed=$((passed + 1))
    fi
  elif reason=$(pending_reason "$name"); then
    echo "OPEN $name (pending: $reason)"
    open=$((open + 1))
  elif [ -n "$rows" ] && [ -n "$log" ] && [ "$status" -eq 1 ] &&
       missed=$(missed_items "$name" "$log") && [ -n "$missed" ] &&
       [ -z "$(comm -23 <(echo "$missed") <(echo "$rows" | sort -u))" ]; then
    if [ -n "$(comm -13 <(echo "$missed") <(echo "$rows" | sort -u))" ]; then
      echo "FAIL $name: rows $(comm -13 <(echo "$missed") <(echo "$rows" | sort -u) | tr '\n' ' ')in signoff/pending did not miss, so they must go"
      failed=$((failed + 1))
    else
      reasons=""
      for key in $missed; do
        reasons+="${reasons:+; }$key: $(pending_reason "$key")"
      done
      echo "OPEN $name (pending: $reasons)"
      open=$((open + 1))
    fi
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
  report "$name" $? "" "$out/$name.log"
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

# Passes when a check ends with status 1 and prints the text given.
catches() {
  local name=$1
  local text=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 1 ] && grep -qF -- "$text" "$out/$name.log"; then
    report "$name" 0 " (seen to print $text)"
  else
    echo "status $status, expected 1 with $text" >> "$out/$name.log"
    report "$name" 1 ""
  fi
}

# Runs the functions named as jobs side by side, each with counts of its own
# and its lines in a file, prints the lines job by job once all have ended
# and adds up the counts. A job that ends without its closing count has
# crashed, and counts as a failed check.
run_jobs() {
  local jobs=("$@")
  local job counts job_passed job_failed job_open
  local -A pids
  for job in "${jobs[@]}"; do
    (
      passed=0
      failed=0
      open=0
      "$job"
      echo "job counts $passed $failed $open"
    ) > "$out/job_$job.txt" 2>&1 &
    pids[$job]=$!
  done

  for job in "${jobs[@]}"; do
    wait "${pids[$job]}"
    counts=$(grep '^job counts ' "$out/job_$job.txt" | tail -n 1)
    grep -v '^job counts ' "$out/job_$job.txt"
    if [ -z "$counts" ]; then
      echo "FAIL job $job ended without its count (lines in $out/job_$job.txt)"
      failed=$((failed + 1))
    else
      read -r _ _ job_passed job_failed job_open <<< "$counts"
      passed=$((passed + job_passed))
      failed=$((failed + job_failed))
      open=$((open + job_open))
    fi
  done
}

summary() {
  echo "$open open: listed in signoff/pending"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
