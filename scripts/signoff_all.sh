#!/usr/bin/env bash
# The project's whole sign-off, as `make signoff` runs it: every level built
# to GDS, the signoff command on each level, then the project's own checks.
# Each step runs to its end even when an earlier one failed, and the table
# of steps, times and verdicts goes to build/signoff_summary.rst.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
make_cmd=${MAKE:-make}
cores=${NUM_CORES:-4}
logs=build/signoff_all
summary=build/signoff_summary.rst
mkdir -p "$logs"

rows=()
failed=0

# step NAME COMMAND...: the verdict is the signoff command's last line, or
# PASS or FAIL from the exit status of anything else
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start end status verdict
  start=$(date +%s)
  "$@" > "$log" 2>&1
  status=$?
  end=$(date +%s)
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    if [ $status -eq 0 ]; then verdict=PASS; else verdict="FAIL (exit $status)"; fi
  fi
  case $verdict in
    PASS|"SIGNOFF PASS") ;;
    *) failed=$((failed + 1)) ;;
  esac
  rows+=("$name|$((end - start))|$verdict")
  echo "$name: $verdict, $((end - start)) s"
}

step tile_build "$make_cmd" NUM_CORES="$cores" tile-views tile-images
step top_build "$make_cmd" NUM_CORES="$cores" top-final top-images
step signoff_odn_tile signoff run signoff/odn_tile.toml -j "$cores"
step signoff_odn_top signoff run signoff/odn_top.toml -j "$cores"
step fourstate "$make_cmd" fourstate fourstate-bad fourstate-netlist
step scan_shift_tile "$make_cmd" scan-shift-tile scan-shift-tile-bad
step scan_shift_top "$make_cmd" scan-shift-top scan-shift-top-bad
step mbist_netlist "$make_cmd" mbist-netlist mbist-netlist-bad
step measure_tile "$make_cmd" -k NUM_CORES="$cores" tile-measure tile-measure-bad
step measure_top "$make_cmd" -k NUM_CORES="$cores" top-measure top-measure-bad

{
  echo "Whole sign-off (make signoff)"
  echo "============================="
  echo
  echo "Written by scripts/signoff_all.sh on $(date -u '+%Y-%m-%d %H:%M UTC'), commit"
  echo "$(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes'). Logs in $logs."
  echo
  echo ".. list-table::"
  echo "   :header-rows: 1"
  echo
  echo "   * - step"
  echo "     - time (s)"
  echo "     - verdict"
  for row in "${rows[@]}"; do
    IFS='|' read -r name seconds verdict <<< "$row"
    echo "   * - $name"
    echo "     - $seconds"
    echo "     - $verdict"
  done
} > "$summary"
cat "$summary"
[ $failed -eq 0 ]
