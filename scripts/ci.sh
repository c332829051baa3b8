#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing, with a pass count
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# One named step: its output goes to a log, its exit status is counted.
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass: $name"
  else
    failed=$((failed + 1))
    echo "FAIL: $name"
  fi
  tail -n 4 "build/ci/$name.log"
}

# A step in the background, whose status is counted once it is collected.
background() {
  local name=$1
  shift
  echo "=== $name (background)"
  ( if "$@" > "build/ci/$name.log" 2>&1; then echo 0; else echo 1; fi > "build/ci/$name.status" ) &
}

collect() {
  local name
  wait
  for name in "$@"; do
    if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
      echo "pass: $name"
    else
      failed=$((failed + 1))
      echo "FAIL: $name"
    fi
    tail -n 4 "build/ci/$name.log"
  done
}

# Negative setup or hold slack of the final stage fails unless the pending
# list names it with a figure at or below it.
slack_check() {
  scripts/slack_check.sh "$1" "build/$1/reports/final_summary.txt" signoff/pending
}

# Committed excerpts must name build files inside the repository (build/...).
# The sign-off command quotes a build folder outside the checkout by an
# absolute path, or by one that climbs out of the checkout to it, and either
# fails here.
excerpt_paths() {
  local folder=$1 status
  ls "$folder"/*.txt > /dev/null || return 1
  grep -nE "(^|[[:space:]\"'(=:,])(/[[:alnum:]_.-]+/|(\.\./)+[^[:space:]]*build)" "$folder"/*.txt
  status=$?
  [ "$status" -eq 1 ] && echo "no absolute or outside build path in $(ls "$folder"/*.txt | wc -l) excerpts of $folder"
  [ "$status" -eq 1 ]
}

# Sign-off checks of a routed level that need no timing run: legal
# placement and macros, supplies, routing with the router's DRC markers.
# The constraints are judged by the early run on the same DEF, and slack by
# the flow's own reports above. Failures that the pending list names leave
# a run open.
routed_checks="placement,macros,grid,routing"

# Function, beside the flow
background bench_btb_bank      signoff run signoff/btb_bank.toml      --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff_btb_bank
background bench_stonefish_btb signoff run signoff/stonefish_btb.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff_stonefish_btb

# Flow at full size to GDS and the bank's views
step flow_btb_bank       make gds-btb_bank abstract-btb_bank
step flow_stonefish_btb  make gds-stonefish_btb
step slack_cases         scripts/slack_cases.sh
step slack_btb_bank      slack_check btb_bank
step slack_stonefish_btb slack_check stonefish_btb

# Floorplan and scan targets, and the routed checks
step layout_btb_bank      env LEVEL=btb_bank      DEF=build/btb_bank/final.def      openroad -exit -no_init tests/check_layout.tcl
step layout_stonefish_btb env LEVEL=stonefish_btb DEF=build/stonefish_btb/final.def openroad -exit -no_init tests/check_layout.tcl
step early_btb_bank       signoff run signoff/btb_bank.toml      --early build/btb_bank/final.def      -j 4 --out build/ci/early_btb_bank
step early_stonefish_btb  signoff run signoff/stonefish_btb.toml --early build/stonefish_btb/final.def -j 4 --out build/ci/early_stonefish_btb
step routed_btb_bank      signoff run signoff/btb_bank.toml      --only $routed_checks -j 4 --out build/ci/routed_btb_bank
step routed_stonefish_btb signoff run signoff/stonefish_btb.toml --only $routed_checks -j 4 --out build/ci/routed_stonefish_btb

# Equivalence of the final netlists, the four-state reset run, scan shift
# through every chain and the MBIST record, each with its failing cases
step equiv_btb_bank      make equiv-btb_bank
step equiv_stonefish_btb make equiv-stonefish_btb
step reset_x             make reset-x
step scan_shift          make scan-shift scan-shift-bad
step mbist_record        make mbist-record mbist-record-bad

# Paths quoted in the committed excerpts
step excerpt_paths excerpt_paths runs/excerpts

collect bench_btb_bank bench_stonefish_btb

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
