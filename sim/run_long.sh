#!/usr/bin/env bash
# Full-length simulation runs of both images

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build=$repo/build/long/top
jobs=3
image_option=both
seeds="1 2 3"
capture_timeout=14400
link_timeout=3600
plants=0

while getopts "j:b:i:s:t:f" option; do
  case $option in
    j) jobs=$OPTARG ;;
    b) build=$(realpath -m "$OPTARG") ;;
    i) image_option=$OPTARG ;;
    s) seeds=$OPTARG ;;
    t) capture_timeout=$OPTARG ;;
    f) plants=1 ;;
    *) echo "usage: $0 [-j jobs] [-b build folder] [-i qpsk|16qam|both] [-s \"link seeds\"]" \
         "[-t capture time-out in s] [-f]"; exit 2 ;;
  esac
done
case $image_option in both) images="qpsk 16qam" ;; *) images=$image_option ;; esac

start_time=$(date +%s)
mkdir -p "$build"

# Run one line of a run list (name|pattern|time-out|plusargs) on one image.
# A pattern of - expects a clean run, any other pattern a planted fault that
# the log must show. A crash, a time-out or a missing result line is a failure.
run_one() {
  local image=$1 line=$2
  local name=${line%%|*} rest=${line#*|}
  local pattern=${rest%%|*}
  rest=${rest#*|}
  local limit=${rest%%|*} arguments=${rest#*|}
  local binary=$build/$image/obj/demod_tb
  local log=$build/$image/$name.log
  local begin result verdict
  begin=$(date +%s)
  if [ ! -x "$binary" ]; then
    echo "0 passed, 1 failed (no binary)" >"$log"
  else
    (cd "$build/$image" && timeout "$limit" "$binary" $arguments) >"$log" 2>&1
    echo "exit status $?" >>"$log"
  fi
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$result" ] || ! grep -q '^exit status 0$' "$log"; then
    result="${result:-0 passed, 0 failed}, crashed or gave no result"
  fi
  if [ "$pattern" = - ]; then
    echo "$image $name: $result ($(( $(date +%s) - begin )) s)"
    return
  fi
  if grep -qE -- "$pattern" "$log" || [[ $pattern == "gave no result" && $result == *"gave no result" ]]; then
    verdict=caught
  else
    verdict=missed
  fi
  echo "$image $name: $verdict ($result, $(( $(date +%s) - begin )) s)"
}
export -f run_one
export build

# Planted faults: short runs on the binaries of the last full run, each of
# which must fail on its own check. A clean short run of each test must pass.
if [ "$plants" -eq 1 ]; then
  image=${images%% *}
  if [ ! -x "$build/$image/obj/demod_tb" ]; then
    echo "no $image binary in $build, run the long runs first"
    echo "0 passed, 1 failed"
    exit 1
  fi
  mkdir -p "$build/plants"
  # Round 0 of the short link run, its only round, makes the worst-case
  # pattern, except in the plant of a plain stall
  link_short="+test=long_link +seed=2 +long_symbols=20000 +dropout_ns=20000 +drop_round=1 +level_step_us=200 +level_step_db=1 +long_stall_round=0"
  capture_short="+test=long_capture +seed=1 +capture_symbols=20000 +capture_windows=1 +hyperram_worst_refresh"
  backlog_short="$capture_short +capture_hold_us=10"

  cat >"$build/plants/list.txt" <<LIST
plant_clean_link|-|1800|$link_short
plant_drift_wait|drift term valid from entry [0-9]+, more than|1800|$link_short +long_fault=drift_wait
plant_round_decisions|model decisions for one slip|1800|$link_short +long_fault=round_decisions
plant_rate|FAIL  payload rate|1800|$link_short +long_fault=rate
plant_decisions|decisions for [0-9]+ injected slips|1800|$link_short +long_fault=decisions
plant_k0|more than 32 from|1800|$link_short +long_fault=k0
plant_lost|LLRs lost or wrong|1800|$link_short +long_fault=lost
plant_bad_model|\(up, .*[1-9][0-9]* LLRs lost or wrong|1800|$link_short +model_llr_scale=15
plant_erasures|erasures on a carrier that stayed up|1800|$link_short +long_fault=erasures
plant_traffic|real symbols compared, [0-9]+ required|1800|$link_short +long_fault=traffic
plant_dropout|ended before the carriers were dropped|1800|$link_short +long_fault=dropout
plant_offset|drift term -?[0-9]+, not within|1800|$link_short +long_fault=offset
plant_together|not down together|1800|$link_short +long_fault=together
plant_stall|the stall of [0-9]+ entries was declared|1800|${link_short% +long_stall_round=0} +long_fault=stall
plant_spread|latency spread [0-9.]+ ns above|1800|$link_short +long_fault=spread
plant_level|not within 1 dB of the level error|1800|$link_short +long_fault=level
plant_level_step|gain moved -?[0-9.]+ dB for a level step|1800|$link_short +long_fault=level_step
plant_level_settle|after a level step, limit|1800|$link_short +level_settle_us=20
plant_long_stall|worst-case pattern of [0-9]+ entries was declared|1800|$link_short +long_fault=long_stall
plant_long_stall_missing|which stalls with the worst-case monitor pattern|1800|${link_short% +long_stall_round=0}
plant_clean_capture|-|1800|$capture_short
plant_hram_ready|HyperRAM not ready|1800|$capture_short +long_fault=hram_ready
plant_arm|capture not armed|1800|$capture_short +long_fault=arm
plant_running_length|FAIL  CAPTURE_LENGTH [0-9]+ while|1800|$capture_short +long_fault=running_length
plant_status|after the capture|1800|$capture_short +long_fault=status
plant_full|full bit|1800|$capture_short +long_fault=full
plant_length|entries tapped between arm and stop|1800|$capture_short +long_fault=length
plant_memory_full|with the memory full|1800|$capture_short +long_fault=memory_full
plant_words|words written for|1800|$capture_short +long_fault=words
plant_bursts|write bursts for|1800|$capture_short +long_fault=bursts
plant_write_rate|FAIL  write rate|1800|$capture_short +long_fault=write_rate
plant_tcsm|FAIL  CS_N low|1800|$capture_short +long_fault=tcsm
plant_fifo_peak|FIFO peak [0-9]+, more than two bursts|1800|$capture_short +long_fault=fifo_peak
plant_fifo_depth|that leave room|1800|$capture_short +long_fault=fifo_depth
plant_collisions|refresh collisions in [0-9]+ write bursts|1800|$capture_short +long_fault=collisions
plant_refresh_time|refresh not covered by the first latency count|1800|$capture_short +hyperram_refresh_ns=70
plant_window|FAIL  capture symbols|1800|$capture_short +long_fault=window
plant_read_error|read error, CAPTURE_STATUS|1800|$capture_short +long_fault=read_error
plant_clean_backlog|-|1800|$backlog_short
plant_backlog|backlog of [0-9]+ entries after|1800|$backlog_short +long_fault=backlog
plant_highest_rate|highest write rate|1800|$backlog_short +long_fault=highest_rate
plant_backlog_depth|that leave room|1800|$backlog_short +long_fault=fifo_depth
plant_time_out|gave no result|20|$capture_short
LIST

  echo "planted faults on the $image binary, $jobs at a time"
  tr '\n' '\0' <"$build/plants/list.txt" | xargs -0 -P "$jobs" -n 1 bash -c "run_one $image \"\$0\"" \
    | tee "$build/plants/summary.txt"
  total=$(wc -l <"$build/plants/list.txt")
  good=$(grep -cE ': (caught \(|[0-9]+ passed, 0 failed \()' "$build/plants/summary.txt")
  echo "wall clock $(( $(date +%s) - start_time )) s"
  echo "$good passed, $(( total - good )) failed"
  [ "$good" -eq "$total" ]
  exit
fi

echo "long runs of $images in $build, $jobs jobs, link seeds $seeds, started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
if head=$(git -C "$repo" rev-parse --short HEAD 2>/dev/null); then
  echo "HEAD $head, $(git -C "$repo" status --porcelain | wc -l) changed files in the working tree"
else
  echo "$repo is not a git checkout"
fi

# Build both images through the top-level runner, with its basic test as a
# smoke run of each binary
echo "building, with the basic test of each image"
bash "$repo/sim/run_top.sh" -b "$build" -j "$jobs" -i "$image_option" basic >"$build/build.log" 2>&1
grep -E 'testbench (built|did not build)|^build took|^(qpsk|16qam) basic:' "$build/build.log"

# List the runs, the longest first. Each image captures the memory full at
# a seed of its own and drains a backlog of the controller in a short capture,
# both with a refresh collision at every HyperRAM transaction. The link runs
# take every operating point at every seed.
capture_full="+test=long_capture +hyperram_worst_refresh"
capture_backlog="+test=long_capture +seed=1 +hyperram_worst_refresh +capture_symbols=400000 +capture_hold_us=10"
{
  for image in $images; do
    case $image in qpsk) capture_seed=2 ;; *) capture_seed=3 ;; esac
    echo "$image|long_capture_seed$capture_seed|-|$capture_timeout|$capture_full +seed=$capture_seed"
  done
  for image in $images; do
    echo "$image|long_capture_backlog|-|$link_timeout|$capture_backlog"
  done
  for seed in $seeds; do
    for image in $images; do
      case $image in qpsk) points="0 1 2" ;; *) points="0 1 2 3" ;; esac
      for point in $points; do
        echo "$image|long_link_point${point}_seed$seed|-|$link_timeout|+test=long_link +op=$point +seed=$seed"
      done
    done
  done
} >"$build/runs.txt"
echo "running $(wc -l <"$build/runs.txt") long runs, $jobs at a time"
tr '\n' '\0' <"$build/runs.txt" | xargs -0 -P "$jobs" -n 1 bash -c 'run_one "${0%%|*}" "${0#*|}"' \
  | tee "$build/summary-long.txt"
grep -E '^(qpsk|16qam) basic:' "$build/build.log" >>"$build/summary-long.txt"

# Figures of every run
while IFS='|' read -r image name rest; do
  log=$build/$image/$name.log
  echo "== $image $name"
  if [ ! -f "$log" ]; then
    echo "no log"
    continue
  fi
  grep -E 'residual offsets|level errors|level step|GAIN|worst-case monitor pattern|payload rate|latency carrier|slips injected|LLRs lost|up again|dropout, DROP_COUNT|stalls of the longest|quadrants against|drift term|capture ended|write rate|HyperRAM bus|HyperRAM refresh|command FIFO peak|backlog after|capture window at|FAIL' "$log" | head -120
  simulated=$(grep -oE '^ *[0-9]+\.[0-9]+ us' "$log" | tail -1 | tr -d ' us')
  wall=$(grep -E "^$image $name:" "$build/summary-long.txt" | grep -oE '\(([0-9]+) s\)' | tr -dc '0-9')
  echo "simulated ${simulated:-?} us in ${wall:-?} s of wall clock"
  grep -E 'Verilator: \$finish at' "$log"
done <"$build/runs.txt"

# Total, a missing or crashed result counting as a failure
cat "$build/summary-long.txt"
expected=$(( $(wc -l <"$build/runs.txt") + $(echo $images | wc -w) ))
runs=$(wc -l <"$build/summary-long.txt")
clean=$(grep -cE ': [0-9]+ passed, 0 failed \(' "$build/summary-long.txt")
passed=$(grep -oE '[0-9]+ passed' "$build/summary-long.txt" | awk '{ s += $1 } END { print s + 0 }')
failed=$(grep -oE '[0-9]+ failed' "$build/summary-long.txt" | awk '{ s += $1 } END { print s + 0 }')
broken=$(grep -c 'crashed or gave no result' "$build/summary-long.txt")
missing=$(( expected > runs ? expected - runs : 0 ))
echo "$clean of $expected runs clean"
echo "wall clock $(( $(date +%s) - start_time )) s"
echo "$passed passed, $((failed + broken + missing)) failed"
[ $((failed + broken + missing)) -eq 0 ] && [ "$clean" -eq "$expected" ]
