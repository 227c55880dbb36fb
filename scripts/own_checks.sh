#!/bin/bash
# The project's own layout checks, in order, stopping at the first failure
set -euo pipefail

usage() {
  cat <<'EOF'
usage: scripts/own_checks.sh [--selftest] [--spef-dir DIR] [DATABASE]

Runs on DATABASE (default build/skc/final.odb): the scan shift simulation,
the X check on the synthesized netlist and on the layout netlist, the clock
report at the slow and the fast corner with sign-off's SPEF of each, and the
utilization check. Prints one line for each and stops with exit 1 at the
first that fails. Logs go to build/own/.

  --selftest       run each check with its own self-test as well
  --spef-dir DIR   sign-off's SPEF files (default build/signoff/skc/parasitics)
EOF
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
database=$root/build/skc/final.odb
selftest=""
spef_dir=$root/build/signoff/skc/parasitics
while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=--selftest; shift ;;
    --spef-dir) spef_dir=$(realpath "$2"); shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) database=$(realpath "$1"); shift ;;
  esac
done

logs=$root/build/own
mkdir -p $logs
cd $root
if [ ! -f $database ]; then
  echo "own checks: FAIL, no $database"
  exit 1
fi

check() {
  local name=$1 verdict=$2
  shift 2
  local start=$SECONDS
  local status=0
  "$@" > $logs/$name.log 2>&1 || status=$?
  local line detail
  line=$(grep -E "^$verdict (PASS|FAIL)" $logs/$name.log | tail -1 || true)
  if [ $status = 0 ] && [[ $line == "$verdict PASS"* ]]; then
    detail=${line#"$verdict PASS"}
    detail=${detail#: }
    echo "own check $name: PASS in $((SECONDS - start)) s${detail:+, $detail}"
  else
    echo "own check $name: FAIL (exit $status) in $((SECONDS - start)) s: ${line:-no verdict}, see $logs/$name.log"
    exit 1
  fi
}

selftest_env=$([ -n "$selftest" ] && echo 1 || echo 0)

check scan SCAN scripts/scan_shift.sh $selftest $database
check xcheck_synth XCHECK scripts/xcheck.sh $selftest build/skc/synth.v
check xcheck_layout XCHECK scripts/xcheck.sh $database
for corner in slow fast; do
  spefs=($(ls $spef_dir/*$corner*.spef 2>/dev/null || true))
  if [ ${#spefs[@]} != 1 ]; then
    echo "own check clock_$corner: FAIL, ${#spefs[@]} sign-off SPEF files for the $corner corner in $spef_dir"
    exit 1
  fi
  check clock_$corner CLOCK env DATABASE=$database CORNER=$corner SPEF=${spefs[0]} SELFTEST=$selftest_env \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl
  grep -h "^CLOCK $corner insertion" $logs/clock_$corner.log
done
check utilization UTILIZATION env DATABASE=$database SELFTEST=$selftest_env \
  openroad -no_init -no_splash -exit scripts/utilization.tcl
grep -h '^UTILIZATION floorplan' $logs/utilization.log
echo "own checks: PASS"
