#!/usr/bin/env bash
# Faults planted in copies of rtl/core, which the release 1.3 unit benches must catch
#
# Every bench also runs on the unchanged copy. A fault is caught when its
# target scenario fails with more mismatches than on the unchanged copy, so
# a fault still counts on a core whose bench already fails, and the summary
# names that case.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/benches13-faults}")
variant=${2:-qpsk}
jobs=${JOBS:-3}
base=$(realpath -m "${FAULT_BASE:-$root/rtl/core}")
benches=${BENCHES:-level readout pipeline}

# Name, bench, target scenario, file, then the sed expressions that plant it,
# separated by @
faults=(
  "level-saturation@level@extreme input@level_control.sv@s/out_q <= rounded_q > 10'd127 ? 8'h7F : rounded_q\[7:0\];/out_q <= rounded_q > 10'd127 ? 8'h7E : rounded_q[7:0];/"
  "level-freeze@level@freeze and manual at block ends@level_control.sv@s/else if (!update_freeze)/else if (1'b1)/"
  "level-step-wrap@level@fast-mode step wrap@level_control.sv@s/logic \[15:0\] rounded_magnitude;/logic [10:0] rounded_magnitude;/@s/rounded_magnitude <= update_fast ? (scaled_magnitude + 16'd1) >> 1 : (scaled_magnitude + 16'd16) >> 5;/rounded_magnitude <= update_fast ? 11'((scaled_magnitude + 16'd1) >> 1) : 11'((scaled_magnitude + 16'd16) >> 5);/@s/if (rounded_magnitude > 16'(STEP_LIMIT))/if (rounded_magnitude > 11'(STEP_LIMIT))/"
  "readout-clipped@readout@clipped counts and error sums@link_quality.sv@s/return value == 8'h80 || value == 8'h7F;/return value == 8'h80;/"
  "readout-gain-word@readout@register window@carrier_registers.sv@s/GAIN: read_data <= {14'd0, held, fast, gain};/GAIN: read_data <= {14'd0, fast, held, gain};/"
  "readout-latch@readout@snapshot latch at block ends@carrier_registers.sv@s/if (read \&\& address == SNAPSHOT_BLOCK) begin/if (read \&\& (address == SNAPSHOT_BLOCK || address == LEVEL)) begin/"
  "drift-armed@pipeline@drift term due while armed@unwrap_detector.sv@s/assign armed_step = c2_step;/assign armed_step = c2_step_drift;/@s/assign drift_apply = c2_valid \&\& c2_apply \&\& !armed;/assign drift_apply = c2_valid \&\& c2_apply;/@s/assign drift_drop = c2_valid \&\& c2_apply \&\& armed;/assign drift_drop = 1'b0;/"
  "drift-outlier@pipeline@undecided slip in the blind zone@drift_history.sv@s/REFUSE_LIMIT = 33'(N) <<< 11;/REFUSE_LIMIT = 33'(N) <<< 13;/"
)

# Copy the core and plant the expressions in one file
plant() {
  local name=$1 file=$2
  shift 2
  local tree=$work/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$base" "$tree/core"
  for expression in "$@"; do
    cp "$tree/core/$file" "$tree/before.sv"
    sed -i "$expression" "$tree/core/$file"
    if cmp -s "$tree/before.sv" "$tree/core/$file"; then
      echo "$name: the planted line was not found in $file ($expression)"
      return 1
    fi
  done
  if [ -n "$file" ] && cmp -s "$base/$file" "$tree/core/$file"; then
    echo "$name: nothing planted in $file"
    return 1
  fi
  if [ -n "$file" ]; then
    echo "$name: planted in a copy of $file"
    diff "$base/$file" "$tree/core/$file" | sed 's/^/  /'
  fi
}

# Run one bench on a copy of the core
run_bench() {
  local name=$1 bench=$2
  local tree=$work/$name
  case $bench in
    level) LEVEL_CORE=$tree/core LEVEL_BUILD=$tree/build bash "$root/sim/unit/level/run.sh" "$variant" ;;
    readout) READOUT_CORE=$tree/core READOUT_BUILD=$tree/build bash "$root/sim/unit/readout/run.sh" "$variant" ;;
    pipeline) PIPELINE_CORE=$tree/core PIPELINE_BUILD=$tree/build bash "$root/sim/unit/pipeline/run.sh" "$variant" ;;
  esac > "$tree/run.log" 2>&1
}

# Mismatches of a scenario in a log: 0 on a pass, -1 if the scenario is missing
scenario_mismatches() {
  local log=$1 scenario=$2
  awk -v name="scenario $scenario:" '
    index($0, name) == 1 { inside = 1; next }
    inside && /^scenario / { exit }
    inside && /^  pass$/ { print 0; found = 1; exit }
    inside && /^  FAIL \(/ { sub(/^  FAIL \(/, ""); print $1 + 0; found = 1; exit }
    END { if (!found) print -1 }' "$log"
}

# Build the model library once, so the parallel runs only read it
model_build=$(realpath -m "${MODEL_BUILD:-$root/build/model}")
export MODEL_BUILD=$model_build
echo "building the model library in $model_build"
make -s -C "$root/model" BUILD="$model_build" "$model_build/libdemod_model.a" || exit 1

# Unchanged copies for each bench, then every fault, a few at a time
mkdir -p "$work"
names=()
for bench in $benches; do
  plant "unchanged-$bench" "" && names+=("unchanged-$bench|$bench")
done
missed=0
for fault in "${faults[@]}"; do
  IFS='@' read -r -a fields <<< "$fault"
  case " $benches " in *" ${fields[1]} "*) ;; *) continue ;; esac
  if plant "${fields[0]}" "${fields[3]}" "${fields[@]:4}"; then
    names+=("${fields[0]}|${fields[1]}")
  else
    missed=$((missed + 1))
  fi
done
echo "running ${#names[@]} bench runs, $jobs at a time, $variant"
for entry in "${names[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 1; done
  run_bench "${entry%%|*}" "${entry##*|}" &
done
wait

# Judge each fault against the unchanged copy of its bench
caught=0
for fault in "${faults[@]}"; do
  IFS='@' read -r -a fields <<< "$fault"
  name=${fields[0]} bench=${fields[1]} scenario=${fields[2]}
  case " $benches " in *" $bench "*) ;; *) continue ;; esac
  [ -f "$work/$name/run.log" ] || { echo "$name MISSED: no run"; missed=$((missed + 1)); continue; }
  before=$(scenario_mismatches "$work/unchanged-$bench/run.log" "$scenario")
  after=$(scenario_mismatches "$work/$name/run.log" "$scenario")
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name/run.log" | tail -1)
  if [ "$before" -ge 0 ] && [ "$after" -gt "$before" ]; then
    note=""
    [ "$before" -gt 0 ] && note=" (the unchanged core already fails it)"
    echo "$name caught: '$scenario' $before mismatches unchanged, $after planted$note; $summary"
    grep -m 1 "mismatch:" <(sed -n "/^scenario $scenario:/,/^scenario /p" "$work/$name/run.log") | cut -c 1-160
    caught=$((caught + 1))
  else
    echo "$name MISSED: '$scenario' $before mismatches unchanged, $after planted; ${summary:-no result line}, see $work/$name/run.log"
    missed=$((missed + 1))
  fi
done
for bench in $benches; do
  echo "unchanged $bench bench: $(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/unchanged-$bench/run.log" | tail -1)"
done
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
