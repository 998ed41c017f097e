#!/usr/bin/env bash
# The project's whole sign-off, as `make signoff` runs it: every level built
# to GDS, the signoff command on each level, then the project's own checks.
# Each step runs to its end even when an earlier one failed. Steps that need
# different results run side by side: the tile's checks while the top is
# built, and the top's sign-off beside the netlist simulations. The table
# of steps, times and verdicts goes to build/signoff_summary.rst, rewritten
# after every step.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
make_cmd=${MAKE:-make}
cores=${NUM_CORES:-4}
# threads for the tile's build: the placer and router give the same layout
# only on the same count, so a release can pin it to that of a build that
# signed off, and give the top the rest
tile_cores=${TILE_NUM_CORES:-$cores}
# threads for the signoff command while a build or simulation runs beside it
side=$(( cores > 4 ? cores - 4 : 1 ))
logs=build/signoff_all
summary=build/signoff_summary.rst
rm -rf "$logs"
mkdir -p "$logs"
commit="$(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes')"
started=$(date -u '+%Y-%m-%d %H:%M UTC')

order=(tile_build top_build signoff_odn_tile scan_shift_tile signoff_odn_top measure_tile
  measure_top scan_shift_top mbist_netlist fourstate)

# the table, from the rows written so far; a step without a row has not ended
write_summary() {
  local tmp=$summary.$$ name seconds verdict
  {
    echo "Whole sign-off (make signoff)"
    echo "============================="
    echo
    echo "Written by scripts/signoff_all.sh, started $started at commit $commit,"
    echo "last written $(date -u '+%Y-%m-%d %H:%M UTC'), with NUM_CORES=$cores and $tile_cores"
    echo "threads for the tile's build. Logs in $logs."
    echo
    echo ".. list-table::"
    echo "   :header-rows: 1"
    echo
    echo "   * - step"
    echo "     - time (s)"
    echo "     - verdict"
    for name in "${order[@]}"; do
      if [ -f "$logs/$name.row" ]; then
        IFS='|' read -r seconds verdict < "$logs/$name.row"
      else
        seconds=""
        verdict="not ended"
      fi
      echo "   * - $name"
      echo "     - $seconds"
      echo "     - $verdict"
    done
  } > "$tmp"
  mv "$tmp" "$summary"
}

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
  echo "$((end - start))|$verdict" > "$logs/$name.row"
  write_summary
  echo "$name: $verdict, $((end - start)) s"
}

write_summary
step tile_build "$make_cmd" NUM_CORES="$tile_cores" tile-views tile-images

# the top is built while the tile is signed off and its chains are shifted
step top_build "$make_cmd" NUM_CORES="$cores" top-final top-images &
top=$!
{
  step signoff_odn_tile signoff run signoff/odn_tile.toml -j 2
  step scan_shift_tile "$make_cmd" scan-shift-tile scan-shift-tile-bad
} &
tile=$!
wait $top $tile

# the top's sign-off, then the measurements that read its power table,
# beside the simulations of the final netlists
{
  step signoff_odn_top signoff run signoff/odn_top.toml -j "$side"
  step measure_tile "$make_cmd" -k NUM_CORES=2 tile-measure tile-measure-bad
  step measure_top "$make_cmd" -k NUM_CORES=2 top-measure top-measure-bad
} &
signoff_top=$!
{
  step scan_shift_top "$make_cmd" scan-shift-top scan-shift-top-bad
  step mbist_netlist "$make_cmd" mbist-netlist mbist-netlist-bad
  step fourstate "$make_cmd" fourstate fourstate-bad fourstate-netlist
} &
sims=$!
wait $signoff_top $sims

write_summary
cat "$summary"
# the whole passes only when every step has ended with a pass
for name in "${order[@]}"; do
  [ -f "$logs/$name.row" ] || exit 1
  case $(cut -d '|' -f 2 "$logs/$name.row") in
    PASS|"SIGNOFF PASS") ;;
    *) exit 1 ;;
  esac
done
