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

# Negative slack of a stage fails unless the pending list names it.
slack_check() {
  local level=$1
  local stage=$2
  local summary
  for summary in build/$level/reports/${stage}_func_summary.txt build/$level/reports/${stage}_mbist_summary.txt; do
    [ -s "$summary" ] || { echo "missing $summary"; return 1; }
    local wns
    wns=$(awk '$1 == "setup_wns_ps" {print $2}' "$summary")
    [ -n "$wns" ] || { echo "no setup_wns_ps in $summary"; return 1; }
    echo "$summary setup_wns_ps $wns"
    if awk -v value="$wns" 'BEGIN {exit !(value < 0)}'; then
      grep -q "^flow_setup_${level}_${stage} " signoff/pending 2>/dev/null || return 1
    fi
  done
}

# Function
step bench_btb_bank      signoff run signoff/btb_bank.toml      --only lock,design,bench,mutants -j 4 --out build/ci/signoff_btb_bank
step bench_stonefish_btb signoff run signoff/stonefish_btb.toml --only lock,design,bench,mutants -j 4 --out build/ci/signoff_stonefish_btb

# Flow at full size
step flow_btb_bank       make place-btb_bank
step flow_stonefish_btb  make place-stonefish_btb
step slack_btb_bank      slack_check btb_bank place
step slack_stonefish_btb slack_check stonefish_btb place

# Constraints, taps, floorplan and scan targets on the placed designs
step early_btb_bank      signoff run signoff/btb_bank.toml      --early build/btb_bank/place.def      -j 4 --out build/ci/early_btb_bank
step early_stonefish_btb signoff run signoff/stonefish_btb.toml --early build/stonefish_btb/place.def -j 4 --out build/ci/early_stonefish_btb
step layout_btb_bank      env LEVEL=btb_bank      DEF=build/btb_bank/place.def      openroad -exit -no_init tests/check_layout.tcl
step layout_stonefish_btb env LEVEL=stonefish_btb DEF=build/stonefish_btb/place.def openroad -exit -no_init tests/check_layout.tcl

# Equivalence of the last netlists, and the four-state reset run
step equiv_btb_bank      make equiv-btb_bank
step equiv_stonefish_btb make equiv-stonefish_btb
step reset_x             make reset-x

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
