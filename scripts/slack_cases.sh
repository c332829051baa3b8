#!/usr/bin/env bash
# ============================================================================
# slack_cases.sh
# Passing and failing cases of the flow slack check
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
cases=tests/cases/slack
status=0

# expect (pass|fail, summary, pending, text that the output must hold)
expect() {
  local want=$1 summary=$cases/$2 pending=$cases/$3 text=$4 output result
  output=$(scripts/slack_check.sh btb_bank "$summary" "$pending" 2>&1)
  if [ $? -eq 0 ]; then result=pass; else result=fail; fi
  if [ "$result" = "$want" ] && grep -q -- "$text" <<< "$output"; then
    echo "case $2 with $3: ${result}ed as expected ($text)"
  else
    echo "case $2 with $3: ${result}ed, expected $want with '$text'"
    printf '%s\n' "$output"
    status=1
  fi
}

expect fail setup_beyond_row.txt  pending_row.txt       "beyond row flow_setup_btb_bank (-32.1 ps)"
expect pass setup_within_row.txt  pending_row.txt       "within row flow_setup_btb_bank (-32.1 ps)"
expect fail setup_within_row.txt  pending_no_figure.txt "gives no negative figure"
expect fail setup_within_row.txt  pending_hold_row.txt  "no row flow_setup_btb_bank"
expect fail hold_unlisted.txt     pending_row.txt       "no row flow_hold_btb_bank"
expect pass hold_unlisted.txt     pending_hold_row.txt  "within row flow_hold_btb_bank (-5.0 ps)"
expect fail hold_unreadable.txt   pending_hold_row.txt  "hold_wns_ps unreadable"
expect fail absent.txt            pending_row.txt       "missing"

[ $status -eq 0 ] && echo "slack cases: every case as expected"
exit $status
