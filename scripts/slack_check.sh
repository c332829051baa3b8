#!/usr/bin/env bash
# ============================================================================
# slack_check.sh
# Flow slack of a level against the pending list
# ============================================================================
# Usage: slack_check.sh LEVEL SUMMARY PENDING
#
# Negative setup or hold WNS of the final stage fails unless the pending
# list has a row flow_<kind>_<level> whose figure (second field, in ps) is
# at or below it. A row passes no miss larger than its own figure, and a row
# without a figure passes nothing.
set -uo pipefail

level=$1
summary=$2
pending=$3

[ -s "$summary" ] || { echo "FAIL  missing $summary"; exit 1; }
[ -f "$pending" ] || { echo "FAIL  missing $pending"; exit 1; }

status=0
for kind in setup hold; do
  value=$(awk -v key="${kind}_wns_ps" '$1 == key {print $2}' "$summary")
  if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL  ${kind}_wns_ps unreadable in $summary: '$value'"
    status=1
    continue
  fi
  if awk -v value="$value" 'BEGIN {exit !(value >= 0)}'; then
    echo "pass  $level ${kind}_wns_ps $value"
    continue
  fi

  key="flow_${kind}_${level}"
  rows=$(awk -v key="$key" '$1 == key' "$pending")
  if [ -z "$rows" ]; then
    echo "FAIL  $level ${kind}_wns_ps $value, no row $key in $pending"
    status=1
    continue
  fi
  if [ "$(printf '%s\n' "$rows" | wc -l)" -ne 1 ]; then
    echo "FAIL  $level ${kind}_wns_ps $value, more than one row $key in $pending"
    status=1
    continue
  fi
  listed=$(printf '%s\n' "$rows" | awk '{print $2}')
  if ! [[ "$listed" =~ ^-[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL  $level ${kind}_wns_ps $value, row $key gives no negative figure in ps: '$listed'"
    status=1
    continue
  fi
  if awk -v value="$value" -v listed="$listed" 'BEGIN {exit !(value >= listed)}'; then
    echo "listed $level ${kind}_wns_ps $value, within row $key ($listed ps)"
  else
    echo "FAIL  $level ${kind}_wns_ps $value, beyond row $key ($listed ps)"
    status=1
  fi
done
exit $status
