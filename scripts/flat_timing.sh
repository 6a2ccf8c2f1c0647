#!/usr/bin/env bash
# Flat timing in every mode and corner, one sta session each
#
#   scripts/flat_timing.sh                  the final netlists and SPEF under build/
#   TOP_SPEF=... SITE_NETLIST=... scripts/flat_timing.sh    other inputs, as flat_timing.tcl reads them
#   THREADS (2), OUT (build/flat_timing), MODES (func shift), CORNERS (slow fast), TIMEOUT (s, 3600)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-2}
out=${OUT:-build/flat_timing}
export OUT=$out
mkdir -p "$out"

# With several corners in one session, generated and divided clocks take the
# slow corner's latency at the fast one too, so every corner gets a session.
sessions=0
failed=0
for mode in ${MODES:-func shift}; do
  for corner in ${CORNERS:-slow fast}; do
    sessions=$((sessions + 1))
    log=$out/${mode}_${corner}.log
    start=$SECONDS
    MODE=$mode CORNER=$corner timeout "${TIMEOUT:-3600}" \
      sta -no_init -no_splash -exit -threads "$threads" scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    verdict=$(grep '^flat_timing: ' "$log" | tail -1)
    if [ -z "$verdict" ]; then
      verdict="flat_timing: ERROR $mode $corner: no verdict, exit $status after $((SECONDS - start)) s (see $log)"
    fi
    grep -E '^(FAULT|note:|setup|hold|core_clk|gray)' "$log"
    echo "$verdict"
    if [ $status -ne 0 ] || [ "${verdict#flat_timing: PASS}" = "$verdict" ]; then
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL in $failed of $sessions sessions"
  exit 1
fi
echo "flat_timing: PASS in $sessions sessions"
