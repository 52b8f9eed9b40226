#!/usr/bin/env bash
# Release runs
set -u

build=$1
jobs=$2
make_flags=(--no-print-directory BUILD="$build")
logs=$build/logs
results=$build/results
mkdir -p "$logs" "$results"
read -r committed_seed other_seeds <<< "$(make -s --no-print-directory release-seeds)"
release_start=$(date +%s)

# Run one step with its log, recording pass or fail and its time
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "[release] $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $(( $(date +%s) - start ))" > "$results/$name"
    echo "[release] $name passed in $(( $(date +%s) - start )) s"
  else
    echo "fail $(( $(date +%s) - start ))" > "$results/$name"
    echo "[release] $name FAILED in $(( $(date +%s) - start )) s, see $logs/$name.log"
  fi
}

# Keep at most one job per core
limit() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# Synthesize both images side by side
for variant in qpsk 16qam; do
  step "synth-$variant" make "${make_flags[@]}" synth VARIANT=$variant &
done
wait

# Compare the shell units and the QPSK netlist with the committed fingerprints
step shell-netlists make "${make_flags[@]}" check-shell-netlists

# Place and route every seed of both images, with the long runs beside them
for variant in qpsk 16qam; do
  for seed in $committed_seed $other_seeds; do
    limit
    step "pnr-$variant-seed$seed" make "${make_flags[@]}" pnr VARIANT=$variant SEED=$seed &
  done
done

# Build the model library once, because every simulation links it
step model make --no-print-directory model

# Run the simulations beside place and route, each in a build folder of its own
step long-sim make "${make_flags[@]}" long-sim &
step coverage make "${make_flags[@]}" coverage SIM_JOBS=4 &
step netlist-sim-qpsk make "${make_flags[@]}" netlist-sim VARIANT=qpsk &
step netlist-sim-16qam make "${make_flags[@]}" netlist-sim VARIANT=16qam &
step four-state make "${make_flags[@]}" four-state &
wait

# Compare the shell constraints of both images on the committed seed
step shell-constraints make "${make_flags[@]}" check-shell-constraints

# Plant the clock route faults into the routed clock nets of the committed seed
for variant in qpsk 16qam; do
  step "clock-checks-$variant" bash tests/cases/clocks/run.sh "$build/clock-checks/$variant" \
    "$build/$variant/seed$committed_seed/routed.json"
done

# Run the tests that the fault runners plant into, then the planted inputs, each of which must fail
step fault-tests bash sim/run_top.sh -b "$build/faults/top" -j "$jobs" -i both \
  noisy_slips noisy_natural_slip index_wrap llr_scale_change
step faults-noisy bash tests/cases/noisy/run_faults.sh "$build/faults/top" &
step faults-limits bash tests/cases/limits/run_faults.sh "$build/faults/top" &
step faults-window bash tests/cases/window/run_faults.sh "$build/faults/window" &
step faults-benches13 bash tests/cases/benches13/run_faults.sh "$build/faults/benches13" &
step faults-level bash tests/cases/level/run_faults.sh "$build/faults/level" &
step faults-reset bash tests/cases/reset/run_faults.sh "$build/faults/reset" &
wait

# Judge timing closure: the committed seed and at least one other for each image
summary=$build/release.md
{
  echo "# Release runs"
  echo
  echo "| Step | Result | Seconds |"
  echo "|---|---|---:|"
  for path in "$results"/*; do
    read -r status elapsed < "$path"
    echo "| $(basename "$path") | $status | $elapsed |"
  done
  echo
} > "$summary"
failed=0
for variant in qpsk 16qam; do
  met_other=0
  for seed in $other_seeds; do
    grep -q '^pass' "$results/pnr-$variant-seed$seed" 2>/dev/null && met_other=1
  done
  if ! grep -q '^pass' "$results/pnr-$variant-seed$committed_seed" 2>/dev/null; then
    echo "The $variant image fails timing on the committed seed $committed_seed." >> "$summary"
    failed=1
  fi
  if [ "$met_other" -eq 0 ]; then
    echo "The $variant image fails timing on every one of the seeds $other_seeds." >> "$summary"
    failed=1
  fi
  for seed in $committed_seed $other_seeds; do
    for report in summary.md crossings.md clock_routes.txt; do
      [ -f "$build/$variant/seed$seed/$report" ] && { echo; cat "$build/$variant/seed$seed/$report"; } >> "$summary"
    done
  done
done

# Figures of the simulation runs
{
  echo
  echo "## Simulation figures"
  echo
  for log in "$logs"/long-sim.log "$logs"/netlist-sim-qpsk.log "$logs"/netlist-sim-16qam.log "$logs"/four-state.log \
    "$logs"/fault-tests.log "$logs"/faults-noisy.log "$logs"/faults-limits.log "$logs"/faults-benches13.log "$logs"/faults-reset.log \
    "$logs"/clock-checks-qpsk.log "$logs"/clock-checks-16qam.log; do
    echo "$(basename "$log" .log): $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" 2>/dev/null | tail -n 1)"
  done
  [ -f "$build/coverage/record.md" ] && { echo; cat "$build/coverage/record.md"; }
} >> "$summary"
for path in "$results"/*; do
  grep -q '^pass' "$path" || { [[ $(basename "$path") == pnr-* ]] || failed=1; }
done

cat "$summary"
echo "[release] finished in $(( $(date +%s) - release_start )) s, summary in $summary"
passed=$(grep -l '^pass' "$results"/* | wc -l)
total=$(ls "$results" | wc -l)
echo "$passed passed, $((total - passed)) failed"
exit "$failed"
