#!/usr/bin/env bash
# The project's own reports on the final databases of both levels, and their self-test on bad copies
#
#   scripts/final_reports.sh              every report, into BUILD/reports
#   scripts/final_reports.sh --selftest   every bad copy must make its report fail, into BUILD/checks
#   BUILD (build), THREADS (2), TOP (the top's final files, BUILD/mce_top), REPORTS (BUILD/reports)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}
threads=${THREADS:-2}
python=${PYTHON:-python3}
site=$build/mce_site
top=${TOP:-$build/mce_top}
cases=tests/cases/checks
export TOP_NETLIST=$top/6_final.v TOP_SPEF=$top/6_final.spef
export SITE_NETLIST=$site/6_final.v SITE_SPEF=$site/6_final.spef

clock_report() {
  ODB=$1 SDC=constraints/mce_site.func.sdc SPEF=${3-$SITE_SPEF} CORNER=$2 \
    openroad -exit -no_splash -threads "$threads" scripts/clock_report.tcl
}

clock_report_top() {
  ODB=$1 SDC=constraints/mce_top.func.sdc SPEF=${3-$TOP_SPEF} CORNER=$2 LIB_FILES=${4-$site/mce_site_$2.lib} \
    openroad -exit -no_splash -threads "$threads" scripts/clock_report.tcl
}

floorplan() {
  "$python" scripts/check_floorplan.py --legal --level "$1" --config "flow/$1/config.mk" \
    --pins "flow/pins/$1.pins" --odb "$2"
}

vt_share() {
  ODB=$1 openroad -exit -no_splash -threads 1 scripts/vt_share.tcl
}

gray_report() {
  ODB=$1 SDC=constraints/mce_site.func.sdc SPEF=${2-$SITE_SPEF} \
    openroad -exit -no_splash -threads "$threads" scripts/gray_report.tcl
}

if [ "${1:-}" != "--selftest" ]; then
  out=${REPORTS:-$build/reports}
  mkdir -p "$out"
  failed=0
  total=0

  # one report: name, the pattern of its verdict line, then the command
  report() {
    local name=$1 verdict=$2 start=$SECONDS
    shift 2
    total=$((total + 1))
    "$@" > "$out/$name.rpt" 2>&1
    local status=$?
    local line
    line=$(grep -E "$verdict" "$out/$name.rpt" | tail -1)
    if [ $status -ne 0 ] || [ -z "$line" ] || ! echo "$line" | grep -q ': PASS'; then
      failed=$((failed + 1))
      printf 'FAIL  %-20s %s (exit %s, %s s)\n' "$name" "${line:-no verdict}" "$status" "$((SECONDS - start))"
    else
      printf 'pass  %-20s %s (%s s)\n' "$name" "$line" "$((SECONDS - start))"
    fi
  }

  report flat_timing '^flat_timing: (PASS|FAIL) in' env OUT="$out/flat" THREADS="$threads" scripts/flat_timing.sh
  report clock_site_slow '^clock_report:' clock_report "$site/6_final.odb" slow
  report clock_site_fast '^clock_report:' clock_report "$site/6_final.odb" fast
  report clock_top_slow '^clock_report:' clock_report_top "$top/6_final.odb" slow
  report clock_top_fast '^clock_report:' clock_report_top "$top/6_final.odb" fast
  report floorplan_site '^check_floorplan:' floorplan mce_site "$site/6_final.odb"
  report floorplan_top '^check_floorplan:' floorplan mce_top "$top/6_final.odb"
  report vt_site '^vt_share:' vt_share "$site/6_final.odb"
  report vt_top '^vt_share:' vt_share "$top/6_final.odb"
  report gray_site '^gray_report:' gray_report "$site/6_final.odb"
  if [ $failed -ne 0 ]; then
    echo "final_reports: FAIL, $failed of $total reports (see $out)"
    exit 1
  fi
  echo "final_reports: PASS, $total reports"
  exit 0
fi

# self-test
out=$build/checks
mkdir -p "$out"
missed=0
total=0

# one bad input: name, the pattern its report must print, then the command, which must fail
expect_fault() {
  local name=$1 pattern=$2
  shift 2
  total=$((total + 1))
  "$@" > "$out/$name.rpt" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$out/$name.rpt"; then
    echo "caught  $name: $(grep -E "$pattern" "$out/$name.rpt" | head -1)"
  else
    echo "MISSED  $name (exit $status, see $out/$name.rpt)"
    missed=$((missed + 1))
  fi
}

# a bad copy of a database: the case's name, its source
make_bad() {
  ODB_IN=$2 ODB_OUT=$out/$1.odb NETLIST_OUT=$out/$1.v \
    openroad -exit -no_splash -threads 1 "$cases/$1.tcl" > "$out/$1.log" 2>&1 && return 0
  total=$((total + 1))
  missed=$((missed + 1))
  echo "MISSED  $1: could not build the bad copy (see $out/$1.log)"
  return 1
}

# The bad copies carry no parasitics for what they add, so the partition's
# reports estimate them from placement.
if make_bad clock_late_sink "$site/6_final.odb"; then
  expect_fault clock_late_sink '^  FAULT skew' clock_report "$out/clock_late_sink.odb" slow ""
fi
if LIB_IN=$site/mce_site_slow.lib LIB_OUT=$out/clock_late_partition.lib \
    openroad -exit -no_splash -threads 1 "$cases/clock_late_partition.tcl" > "$out/clock_late_partition.log" 2>&1; then
  expect_fault clock_late_partition '^  FAULT insertion' \
    clock_report_top "$top/6_final.odb" slow "$TOP_SPEF" "$out/clock_late_partition.lib"
else
  total=$((total + 1))
  missed=$((missed + 1))
  echo "MISSED  clock_late_partition: could not build the bad view (see $out/clock_late_partition.log)"
fi
if make_bad site_crowded "$site/6_final.odb"; then
  expect_fault site_crowded '^FAIL  utilization' floorplan mce_site "$out/site_crowded.odb"
fi
if make_bad channel_wide "$top/6_final.odb"; then
  expect_fault channel_wide '^FAIL  channel' floorplan mce_top "$out/channel_wide.odb"
fi
if make_bad vt_to_slvt "$site/6_final.odb"; then
  expect_fault vt_to_slvt '^vt_share: FAIL' vt_share "$out/vt_to_slvt.odb"
fi
if make_bad gray_slow_bit "$site/6_final.odb"; then
  expect_fault gray_slow_bit '^  FAULT delay' gray_report "$out/gray_slow_bit.odb" ""
fi
if [ -f "$out/gray_slow_bit.v" ]; then
  expect_fault flat_gray_slow_bit '^FAULT gray bus .* delay' \
    env SITE_NETLIST="$out/gray_slow_bit.v" OUT="$out/flat_gray_slow_bit" MODES=func CORNERS=slow \
    THREADS="$threads" scripts/flat_timing.sh
fi
if make_bad flat_late_partition "$top/6_final.odb"; then
  expect_fault flat_late_partition '^FAULT core_clk insertion' \
    env TOP_NETLIST="$out/flat_late_partition.v" OUT="$out/flat_late_partition" MODES=func CORNERS=slow \
    THREADS="$threads" scripts/flat_timing.sh
fi
if make_bad flat_weak_driver "$site/6_final.odb"; then
  expect_fault flat_weak_driver '^FAULT slew over the limit on [0-9]+ pins .*worst u_site' \
    env SITE_NETLIST="$out/flat_weak_driver.v" OUT="$out/flat_weak_driver" MODES=func CORNERS=slow \
    THREADS="$threads" scripts/flat_timing.sh
fi
expect_fault flat_missing_spef '^flat_timing: ERROR func slow: cannot read SITE_SPEF' \
  env SITE_SPEF="$out/no_such.spef" OUT="$out/flat_missing_spef" MODES=func CORNERS=slow scripts/flat_timing.sh

if [ $missed -ne 0 ]; then
  echo "final_reports selftest: FAIL, $missed of $total bad inputs passed"
  exit 1
fi
echo "final_reports selftest: PASS, $total of $total bad inputs caught"
