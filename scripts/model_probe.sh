#!/bin/bash
# Model probe: builds the bench once and runs the codel and reentry runs and random seeds 1 to 40 with the
# reference model's scrub schedule changed by +probe_scrub (none, off, shift_1, shift_16, shift_256 and
# no_skip), to show which wrong schedules the bench tells apart. It is a probe and reports what failed; it
# fails itself only if the build fails, if a change is not taken up by the model, or if the specified
# schedule fails a run.
#
#   scripts/model_probe.sh SOURCE OUT JOBS
#
# SOURCE holds rtl/ and tb/ of one revision (the second revision's copy under build/ for the re-entry rule),
# OUT is emptied, and JOBS runs go side by side. PROBE_SCHEDULES, if set, replaces the list of schedules.
set -u
source_dir=$1
out=$2
jobs=${3:-4}
variants=${PROBE_SCHEDULES:-"none off shift_1 shift_16 shift_256 no_skip"}

rm -rf "$out" && mkdir -p "$out" || exit 1
files="$(ls "$source_dir"/tb/models/*.v "$source_dir"/rtl/*.sv) $source_dir/tb/gulbene_tm_model.sv $source_dir/tb/gulbene_tm_tb.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module gulbene_tm_tb -Mdir "$out/obj" \
  -j "$jobs" $files > "$out/build.log" 2>&1 || { echo "model-probe: the build failed (see $out/build.log)"; exit 1; }

run_one() {
  local variant=$1 run=$2 args
  case $run in
    random-*) args="+test=random +seed=${run#random-}" ;;
    *) args="+test=$run" ;;
  esac
  [ "$variant" = none ] || args="$args +probe_scrub=$variant"
  local log=$out/$variant.$run.log
  "$out/obj/Vgulbene_tm_tb" $args +period_ns=12.8 > "$log" 2>&1
  if [ "$variant" != none ] && ! grep -q "^MODEL PROBE scrub $variant" "$log"; then
    echo "$variant $run UNTAKEN"
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$variant $run pass"
  else
    echo "$variant $run FAIL"
  fi
}
export -f run_one
export out

runs="codel reentry $(seq -f 'random-%g' 1 40)"
for variant in $variants; do for run in $runs; do echo "$variant $run"; done; done |
  xargs -P "$jobs" -n 2 bash -c 'run_one "$0" "$1"' > "$out/runs.txt"

printf "%-10s %6s %6s  %s\n" schedule runs failed "failed runs" | tee "$out/summary.txt"
for variant in $variants; do
  total=$(grep -c "^$variant " "$out/runs.txt")
  failed=$(grep "^$variant .* FAIL$" "$out/runs.txt" | awk '{print $2}' | sort -V | tr '\n' ' ')
  printf "%-10s %6d %6d  %s\n" "$variant" "$total" "$(echo $failed | wc -w)" "$failed" | tee -a "$out/summary.txt"
done
status=0
if grep -q " UNTAKEN$" "$out/runs.txt"; then
  echo "model-probe: a run did not take up its schedule change"
  status=1
fi
if grep -q "^none .* FAIL$" "$out/runs.txt"; then
  echo "model-probe: the specified schedule fails a run"
  status=1
fi
exit $status
