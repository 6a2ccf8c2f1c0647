#!/usr/bin/env bash
# Miter proofs of the site_ingress mutants in tests/cases/mutants against the design
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${FORMAL_WORK:-$root/build/formal}
limit=${FORMAL_TIMEOUT:-7200}
jobs=${FORMAL_JOBS:-3}
cases=tests/cases/mutants
models="ideal skew"
synchronizers="u_core_request_sync u_read_gray_sync u_header_read_gray_sync u_site_request_sync u_write_gray_sync"

# tools
for tool in yosys yosys-abc yosys-smtbmc sby z3 python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "mutant proofs: FAIL, $tool not found"
    exit 1
  fi
done

mkdir -p "$work"
for model in $models; do
  rm -rf "${work:?}/$model"
done

# One copy of the unit as the miter reads it. The macro becomes ports named
# macro_*, each register X drives an output X that the logic reads back as
# input X.i, and the registers move to the global clock with the copy's
# clocks as enables. The skew model's synchronizers take their late choices
# and their step clock at ports named *_late and *_step.
build_copy() {
  local model=$1 source=$2 copy=$3 folder=$4
  local sync=rtl/lib/mce_sync.sv late=""
  if [ "$model" = skew ]; then
    sync=formal/mce_sync_skew.sv
    for instance in $synchronizers; do
      late="$late
    rename $instance.late ${instance}_late
    rename $instance.step ${instance}_step"
    done
  fi
  yosys -q -l "$folder/$copy.log" -p "
    read_verilog -lib formal/macro_box.v
    read_slang --top site_ingress -j 1 --ignore-assertions --ignore-timing $sync \
      rtl/lib/mce_reset_sync.sv rtl/lib/mce_regfile_64x64.sv $source
    hierarchy -top site_ingress
    proc
    flatten
    expose -evert t:fakeregfile_64x64
    expose -input w:*.late w:*.step
    cd site_ingress
    rename u_buffer.u_macro.wclk macro_wclk
    rename u_buffer.u_macro.wen_in macro_wen
    rename u_buffer.u_macro.waddr_in macro_waddr
    rename u_buffer.u_macro.wdata_in macro_wdata
    rename u_buffer.u_macro.wmask_in macro_wmask
    rename u_buffer.u_macro.rclk macro_rclk
    rename u_buffer.u_macro.ren_in macro_ren
    rename u_buffer.u_macro.raddr_in macro_raddr
    rename u_buffer.u_macro.rdata_out macro_rdata $late
    cd ..
    setattr -unset hdlname site_ingress/w:*_late site_ingress/w:*_step
    expose -dff -cut
    techmap -map formal/clock_enable.v t:\$dff t:\$aldff
    select -assert-none t:\$*dff* t:\$*latch* t:\$sr t:\$mem*
    opt_clean
    rename site_ingress ingress_$copy
    write_rtlil $folder/$copy.il
    write_json $folder/$copy.json
  " > /dev/null
}

# copies, miters and proof configurations
declare -A verdicts
runs=()
for model in $models; do
  mkdir -p "$work/$model/design"
  if ! build_copy $model rtl/site/site_ingress.sv design "$work/$model/design"; then
    echo "mutant proofs: FAIL, the $model design copy did not build (see $work/$model/design/design.log)"
    exit 1
  fi
done

column=0
for model in $models; do
  column=$((column + 1))
  while read -r line; do
    set -- ${line%%#*}
    [ $# -eq 0 ] && continue
    name=$1
    shift $column
    verdict=$1
    [ "$verdict" = - ] && continue
    folder=$work/$model/$name
    mkdir -p "$folder"

    sed -f "$cases/$name.sed" rtl/site/site_ingress.sv > "$folder/site_ingress.sv"
    changed=$(diff rtl/site/site_ingress.sv "$folder/site_ingress.sv" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
      echo "mutant proofs: FAIL, $name changes $changed lines of site_ingress.sv instead of one"
      exit 1
    fi
    if ! build_copy $model "$folder/site_ingress.sv" mutant "$folder"; then
      echo "mutant proofs: FAIL, the $model copy of $name did not build (see $folder/mutant.log)"
      exit 1
    fi

    cp "$work/$model/design/design.il" "$work/$model/design/design.json" formal/miter.sv "$folder/"
    separate=$cases/$name.separate
    [ -r "$separate" ] || separate=/dev/null
    if ! python3 formal/pair_copies.py "$folder/design.json" "$folder/mutant.json" "$separate" \
        "$folder/copies.vh" > "$folder/pair.log"; then
      cat "$folder/pair.log"
      echo "mutant proofs: FAIL, $name could not be paired"
      exit 1
    fi

    # Each cover becomes an assertion of its negation, which the run must
    # fail. The conversion takes one cover a line.
    : > "$folder/covers.vh"
    if [ "$verdict" = equal ] && [ -r "$cases/$name.cover" ]; then
      sed -E 's/^( *)cover \((.*)\);$/\1assert (!(\2));/' "$cases/$name.cover" > "$folder/covers.vh"
      if grep -q '^ *cover' "$folder/covers.vh"; then
        echo "mutant proofs: FAIL, a cover of $name is not on one line"
        exit 1
      fi
    fi
    sed "s/@TIMEOUT@/$limit/" formal/mutant_proof.sby > "$folder/proof.sby"

    verdicts[$model/$name]=$verdict
    runs+=("$model/$name proof")
    if [ -s "$folder/covers.vh" ]; then
      runs+=("$model/$name reach")
    fi
  done < "$cases/verdicts"
done

# The engines are single-threaded, so each run takes one core. Each run has
# its own work folder, which holds its own status database.
for run in "${runs[@]}"; do
  set -- $run
  (
    cd "$work/$1"
    timeout $((limit + 300)) sby -f -d $2 proof.sby $2 > $2.log 2>&1
    echo $? > $2.status
  ) &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# verdicts
failed=0
for run in "${runs[@]}"; do
  set -- $run
  folder=$work/$1
  expected=${verdicts[$1]}
  result=$(awk '{print $1}' "$folder/$2/status" 2>/dev/null)
  status=$(cat "$folder/$2.status")
  seconds=$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$/\1/p' "$folder/$2.log")
  if [ $2 = reach ]; then
    covers=$(grep -c '^ *assert' "$folder/covers.vh")
    reached=$(grep -c 'summary: *failed assertion .*covers.vh' "$folder/$2.log")
    if [ "$result:$status" = FAIL:2 ] && [ "$reached" -eq "$covers" ]; then
      echo "mutant proofs: $1 reached all $covers covers in ${seconds:-?} s"
    else
      echo "mutant proofs: $1 reached $reached of $covers covers, sby gave ${result:-nothing} (exit $status)"
      failed=1
    fi
  elif [ "$expected:$result:$status" = equal:PASS:0 ]; then
    echo "mutant proofs: $1 equal to the design, PASS in ${seconds:-?} s"
  elif [ "$expected:$result:$status" = differ:FAIL:2 ]; then
    echo "mutant proofs: $1 differs from the design, caught in ${seconds:-?} s"
  else
    echo "mutant proofs: $1 expected $expected, sby gave ${result:-nothing} (exit $status)"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "mutant proofs: FAIL"
  exit 1
fi
echo "mutant proofs: PASS"
