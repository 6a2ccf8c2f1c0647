#!/usr/bin/env bash
# Miter proof that the site_prb_avg mutant m091 equals the design
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${FORMAL_WORK:-$root/build/formal/prb_avg}
limit=${FORMAL_TIMEOUT:-900}
cases=tests/cases/mutants
source=rtl/site/site_prb_avg.sv
mutants="m091_prb_avg_reset bad_prb_avg_end_reset"

# tools
for tool in yosys yosys-abc yosys-smtbmc sby z3 python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "prb_avg proof: FAIL, $tool not found"
    exit 1
  fi
done

for folder in design $mutants; do
  rm -rf "${work:?}/$folder"
  mkdir -p "$work/$folder"
done

# One copy of the block as the miter reads it: the buffer as registers, and
# each register X driving an output X that the logic reads back as input X.i.
build_copy() {
  local file=$1 copy=$2 folder=$3
  yosys -q -l "$folder/$copy.log" -p "
    read_slang --top site_prb_avg -j 1 --ignore-assertions --ignore-timing $file
    hierarchy -top site_prb_avg
    proc
    memory -nomap
    memory_map
    opt_clean
    select -assert-none t:\$mem* t:\$*latch* t:\$sr
    expose -dff -cut
    opt_clean
    rename site_prb_avg prb_avg_$copy
    write_rtlil $folder/$copy.il
    write_json $folder/$copy.json
  " > /dev/null
}

# copies and miters
if ! build_copy $source design "$work/design"; then
  echo "prb_avg proof: FAIL, the design copy did not build (see $work/design/design.log)"
  exit 1
fi

for name in $mutants; do
  folder=$work/$name
  sed -f "$cases/$name.sed" $source > "$folder/site_prb_avg.sv"
  changed=$(diff $source "$folder/site_prb_avg.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "prb_avg proof: FAIL, $name changes $changed lines of site_prb_avg.sv instead of one"
    exit 1
  fi
  if ! build_copy "$folder/site_prb_avg.sv" mutant "$folder"; then
    echo "prb_avg proof: FAIL, the copy of $name did not build (see $folder/mutant.log)"
    exit 1
  fi

  cp "$work/design/design.il" "$work/design/design.json" "$folder/"
  cp formal/prb_avg_miter.sv "$folder/miter.sv"
  if ! python3 formal/pair_prb_avg.py "$folder/design.json" "$folder/mutant.json" \
      $cases/prb_avg_marks.separate "$folder/copies.vh" > "$folder/pair.log"; then
    cat "$folder/pair.log"
    echo "prb_avg proof: FAIL, $name could not be paired"
    exit 1
  fi

  # Each cover becomes an assertion of its negation, which its own reach run
  # must fail. The conversion takes one cover a line.
  : > "$folder/covers.vh"
  if [ -r "$cases/$name.cover" ]; then
    sed -E 's/^( *)cover \((.*)\);$/\1assert (!(\2));/' "$cases/$name.cover" | grep '^ *assert' \
      > "$folder/covers.list"
    if [ "$(grep -c '^ *cover' "$cases/$name.cover")" -ne "$(wc -l < "$folder/covers.list")" ]; then
      echo "prb_avg proof: FAIL, a cover of $name is not on one line"
      exit 1
    fi
  fi
done

# One sby run in a mutant's folder, leaving sby's verdict, exit status and
# time in result, status and seconds
run_sby() {
  local folder=$1 run=$2 task=$3 defines=$4
  sed "s/@TIMEOUT@/$limit/; s/@DEFINES@/$defines/" formal/prb_avg_proof.sby > "$folder/$run.sby"
  (cd "$folder" && timeout $((limit + 120)) sby -f -j 1 -d $run $run.sby $task > $run.log 2>&1)
  status=$?
  result=$(awk '{print $1}' "$folder/$run/status" 2>/dev/null)
  seconds=$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$/\1/p' "$folder/$run.log")
}

# A run that must fail has to fail on one of the miter's output comparisons.
# These runs leave out the lemmas for that reason.
expect_differ() {
  local label=$1 log=$2 where
  where=$(sed -n 's/.*failed assertion .* at \(miter.sv:[0-9]*\).* step \([0-9]*\)$/\1, step \2/p' "$log" | head -n 1)
  if [ "$result:$status" = FAIL:2 ] && [ -n "$where" ]; then
    echo "prb_avg proof: $label differs from the design, caught at $where in ${seconds:-?} s"
  else
    echo "prb_avg proof: $label expected to differ, sby gave ${result:-nothing} (exit $status) ${where:+at $where}"
    failed=1
  fi
}

failed=0
mutant=$work/m091_prb_avg_reset

# proof
run_sby "$mutant" proof proof "-DRESET_CYCLES=32 -DLEMMAS"
if [ "$result:$status" = PASS:0 ]; then
  echo "prb_avg proof: m091_prb_avg_reset equal to the design with resets of 32 cycles, PASS in ${seconds:-?} s"
else
  echo "prb_avg proof: m091_prb_avg_reset expected equal, sby gave ${result:-nothing} (exit $status)"
  failed=1
fi

# reach, a run for each cover
# PDR with --keep-going stalls on the deeper covers while it takes turns
# with the others, so each cover runs on its own.
number=0
while read -r cover; do
  number=$((number + 1))
  echo "$cover" > "$mutant/covers.vh"
  run_sby "$mutant" reach$number reach -DRESET_CYCLES=32
  step=$(sed -n 's/.*failed assertion .* at covers.vh:.* step \([0-9]*\)$/\1/p' "$mutant/reach$number.log" | head -n 1)
  if [ "$result:$status" = FAIL:2 ] && [ -n "$step" ]; then
    echo "prb_avg proof: m091_prb_avg_reset reached cover $number at step $step in ${seconds:-?} s"
  else
    echo "prb_avg proof: m091_prb_avg_reset did not reach cover $number, sby gave ${result:-nothing} (exit $status)"
    failed=1
  fi
done < "$mutant/covers.list"
if [ $number -eq 0 ]; then
  echo "prb_avg proof: m091_prb_avg_reset has no covers"
  failed=1
fi
: > "$mutant/covers.vh"

# cases that must fail
# The short reset ends before the mutant's est_step has shifted out.
run_sby "$mutant" short proof -DRESET_CYCLES=4
expect_differ "m091_prb_avg_reset with resets of 4 cycles" "$mutant/short.log"

run_sby "$work/bad_prb_avg_end_reset" proof proof -DRESET_CYCLES=32
expect_differ "bad_prb_avg_end_reset with resets of 32 cycles" "$work/bad_prb_avg_end_reset/proof.log"

if [ $failed -ne 0 ]; then
  echo "prb_avg proof: FAIL"
  exit 1
fi
echo "prb_avg proof: PASS"
