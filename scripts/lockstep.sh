#!/usr/bin/env bash
# Lockstep simulation of the RTL top against its final netlists, and its self-test
#
#   scripts/lockstep.sh [--design JSON] [--top NETLIST] [--site NETLIST] [--jobs N] [--only PLUSARGS]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${LOCKSTEP_WORK:-$root/build/lockstep}
design=design.json
top=build/mce_top/6_final.v
site=build/mce_site/6_final.v
jobs=2
only=""
started=$(date +%s)

fail() {
  echo "lockstep: FAIL, $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --site) site=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# tools and inputs
for tool in verilator make c++ python3 md5sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$design" ] || fail "no design file $design"
for file in "$top" "$site"; do
  [ -s "$file" ] || fail "no netlist $file"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work/netlists" || fail "cannot create $work"

# Both builds read copies, since a rerun of either level may replace its
# netlist while this runs.
cp "$top" "$work/netlists/mce_top.v" && cp "$site" "$work/netlists/mce_site.v" || fail "cannot copy the netlists"
md5sum "$top" "$site" > "$work/netlists.md5"
cmp -s "$top" "$work/netlists/mce_top.v" && cmp -s "$site" "$work/netlists/mce_site.v" \
  || fail "a netlist changed while it was copied"

# build NAME [harness options]
build() {
  local name=$1
  shift
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 scripts/lockstep_harness.py --design "$design" --top "$work/netlists/mce_top.v" \
    --site "$work/netlists/mce_site.v" --out "$dir/src" "$@" > "$dir/harness.log" 2>&1 \
    || fail "no harness for $name ($(tail -1 "$dir/harness.log"))"
  verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module mce_tb --prefix Vbench -o bench \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j "$jobs" \
    -f "$dir/src/include.f" --Mdir "$dir/obj" -f "$dir/src/sources.f" > "$dir/build.log" 2>&1 \
    || fail "Verilator could not read the $name sources (see $dir/build.log)"
  make -s -C "$dir/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$dir/compile.log" 2>&1 \
    || fail "the $name simulator did not compile (see $dir/compile.log)"
  [ -x "$dir/obj/bench" ] || fail "no simulator in $dir/obj"
}

# run DIR START PLUSARGS: one bench run, and its result line in DIR/results
run() {
  local dir=$1 start=$2 plusargs=$3
  local reset=0
  [ "$start" = ones ] && reset=1
  local log
  log=$dir/run.$(echo "$plusargs" | tr -d '+' | tr ' =' ',-').$start.log
  # shellcheck disable=SC2086
  timeout 3600 "$dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+$reset $plusargs > "$log" 2>&1
  local status=$?
  local summary bench
  summary=$(grep -E '^LOCKSTEP: [0-9]+ differences over' "$log" | tail -1)
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  local verdict=PASS
  if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$bench" != "BENCH PASS" ]; then
    verdict=FAIL
  elif ! echo "$summary" | grep -q '^LOCKSTEP: 0 differences'; then
    verdict=DIFFER
  fi
  local points
  points=$(grep -E '^LOCKSTEP: .* differs in' "$log" | sed -E 's/^LOCKSTEP: ([^ ]+) differs in ([0-9]+) samples.*/\1 (\2)/' \
    | head -8 | tr '\n' ' ')
  echo "$verdict $start $plusargs: ${summary#LOCKSTEP: }; ${bench:-no bench verdict, exit $status}${points:+; $points}" \
    >> "$dir/results"
}

# runs DIR START...: every plusarg set of the bench from each start, JOBS at a time
runs() {
  local dir=$1
  shift
  rm -f "$dir/results"
  local start plusargs launched=0
  for start in "$@"; do
    while IFS= read -r plusargs; do
      [ -n "$plusargs" ] || continue
      [ -z "$only" ] || [ "$plusargs" = "$only" ] || continue
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      run "$dir" "$start" "$plusargs" &
      launched=$((launched + 1))
    done < "$dir/src/plusargs.txt"
  done
  wait
  [ $launched -gt 0 ] || fail "no bench run in $dir"
  [ "$(wc -l < "$dir/results")" -eq $launched ] || fail "$launched runs started in $dir, but not all gave a result"
}

# sum of one figure over the result lines
total() {
  sed -nE "s/.*: ([0-9]+) differences over ([0-9]+) core_clk and ([0-9]+) hclk edges, ([0-9]+) idle.*/\\$2/p" "$1" \
    | awk '{ sum += $1 } END { print sum + 0 }'
}

# lockstep on the final netlists
build final
echo "lockstep: built in $(( $(date +%s) - started )) s, $(tail -1 "$work/final/harness.log" | cut -d' ' -f2-)"
sed 's/^/lockstep: netlist /' "$work/netlists.md5"
runs "$work/final" zeros ones
sort -k2,2r -k3 "$work/final/results" | sed 's/^/  /'
count=$(wc -l < "$work/final/results")
passed=$(grep -c '^PASS' "$work/final/results")
differences=$(total "$work/final/results" 1)
core_edges=$(total "$work/final/results" 2)
host_edges=$(total "$work/final/results" 3)
idle=$(total "$work/final/results" 4)

# self-test
# One output buffer of the partition netlist is made an inverter. The runs
# must then report differences, and the bench, which follows the RTL, must
# still pass.
inverted='grid_rd_data[0]'
selftest_run='+test=clean +then=reset_egress'
build selftest --invert "$inverted"
only=$selftest_run runs "$work/selftest" zeros
sed 's/^/  selftest: /' "$work/selftest/results"
selftest=FAIL
grep -q "^DIFFER zeros $selftest_run:" "$work/selftest/results" && selftest=PASS

elapsed=$(( $(date +%s) - started ))
if [ "$passed" -eq "$count" ] && [ "$selftest" = PASS ]; then
  echo "lockstep: PASS, $passed of $count runs with no difference over $core_edges core_clk and $host_edges hclk edges" \
    "($idle idle m_axis_tdata samples differ), and the self-test caught an inverted $inverted, in $elapsed s"
  exit 0
fi
echo "lockstep: FAIL, $passed of $count runs passed with $differences differences over $core_edges core_clk edges," \
  "self-test $selftest, in $elapsed s (see $work)"
exit 1
