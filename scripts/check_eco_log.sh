#!/usr/bin/env bash
# Fails when an ECO round's repair judged a net without parasitics (EST-0027)
set -euo pipefail

check() {
  local log=$1
  if [ ! -s "$log" ]; then
    echo "check_eco_log: no log at $log" >&2
    return 1
  fi
  if grep -n "EST-0027" "$log" >&2; then
    echo "check_eco_log: $log: a repair ran on nets without parasitics" >&2
    return 1
  fi
  echo "check_eco_log: $log: every repaired net had parasitics"
}

if [ "${1:-}" = --selftest ]; then
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT
  printf '[INFO RSZ-0094] Found 3 endpoints with setup violations.\n' > "$scratch/good.log"
  printf '[WARNING EST-0027] no estimated parasitics. Using wire load models.\n' > "$scratch/bad.log"
  check "$scratch/good.log" >/dev/null || { echo "check_eco_log: selftest: a clean log failed" >&2; exit 1; }
  if check "$scratch/bad.log" 2>/dev/null; then
    echo "check_eco_log: selftest: a log with EST-0027 passed" >&2
    exit 1
  fi
  if check "$scratch/missing.log" 2>/dev/null; then
    echo "check_eco_log: selftest: a missing log passed" >&2
    exit 1
  fi
  echo "check_eco_log: selftest passed"
  exit 0
fi

[ $# -eq 1 ] || { echo "usage: check_eco_log.sh LOG | --selftest" >&2; exit 2; }
check "$1"
