#!/usr/bin/env bash
# Landing checks, run by 'make ci'. Independent groups run side by side, each
# with a fixed thread count, and every step's log goes to build/ci.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# one step: name, then the command; the status file records the outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$out/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$out/$name.status"
  fi
}

# signoff exits 0 on PARTIAL and OPEN, so its last line is checked as well
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log.out" 2>&1
  local code=$?
  cat "$log.out"
  [ $code -eq 0 ] || return 1
  tail -1 "$log.out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || return 1
}

# model and cheap simulations
cheap() {
  step model_selftest python3 model/mce_model.py --selftest
  for case_dir in tests/cases/*/expect.mem; do
    local case_name
    case_name=$(basename "$(dirname "$case_dir")")
    step "model_case_$case_name" python3 model/mce_model.py --case "$(dirname "$case_dir")"
  done
  step xcheck_rtl scripts/xcheck.sh
  step xcheck_selftest scripts/xcheck.sh --selftest
  step scan_selftest scripts/scan_shift_sim.sh --selftest
  step bench_selftest make --no-print-directory bench-selftest NUM_CORES=2
}

# function checks at both levels
function_checks() {
  step signoff_function_top signoff_step "$out/signoff_function_top" \
    run signoff/mce_top.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_top
  step signoff_function_site signoff_step "$out/signoff_function_site" \
    run signoff/mce_site.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_site
}

# line and branch coverage at both levels, side by side
coverage_checks() {
  step signoff_coverage_top signoff_step "$out/signoff_coverage_top" \
    run signoff/mce_top.toml --only coverage -j 2 --out build/signoff/ci_cov_top &
  step signoff_coverage_site signoff_step "$out/signoff_coverage_site" \
    run signoff/mce_site.toml --only coverage -j 2 --out build/signoff/ci_cov_site &
  wait
}

# the partition through global placement, with the gates on its database,
# then its placed views and the top's netlist for the top's early run
partition_flow() {
  step site_global_place make --no-print-directory mce_site-global-place NUM_CORES=4
  step site_placement_gate scripts/check_placed.sh build/mce_site/3_3_place_gp.odb \
    constraints/mce_site.func.sdc constraints/mce_site.shift.sdc
  step site_floorplan_check make --no-print-directory check-floorplan
  step site_early signoff_step "$out/site_early" \
    run signoff/mce_site.toml --early build/mce_site/3_3_place_gp.odb --out build/signoff/ci_site_early
  step site_scan_shift make --no-print-directory scan-sim &
  step placement_gate_selftest scripts/check_placed.sh --selftest build/mce_site/3_3_place_gp.odb \
    constraints/mce_site.func.sdc
  step report_selftests make --no-print-directory check-selftest
  step site_views make --no-print-directory mce_site-abstract NUM_CORES=4
  step top_synth make --no-print-directory mce_top-synth NUM_CORES=4 \
    TOP_SITE_VIEWS=build/mce_site SITE_VIEWS_READY=build/mce_site/mce_site.lef
  step top_early signoff_step "$out/top_early" \
    run signoff/mce_top.toml --early build/mce_top/1_synth.v --out build/signoff/ci_top_early
  wait
}

cheap &
function_checks &
coverage_checks &
partition_flow &
wait

passed=0
failed=0
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  read -r verdict seconds < "$status"
  printf '%-28s %s %5ss\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- last lines of $out/$name.log"
    tail -25 "$out/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
