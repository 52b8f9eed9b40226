#!/usr/bin/env bash
# Full-length simulation runs of both images

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build=$repo/build/long/top
jobs=3
image_option=both
capture_timeout=14400
plants=0

while getopts "j:b:i:t:f" option; do
  case $option in
    j) jobs=$OPTARG ;;
    b) build=$(realpath -m "$OPTARG") ;;
    i) image_option=$OPTARG ;;
    t) capture_timeout=$OPTARG ;;
    f) plants=1 ;;
    *) echo "usage: $0 [-j jobs] [-b build folder] [-i qpsk|16qam|both] [-t capture time-out in s] [-f]"; exit 2 ;;
  esac
done
case $image_option in both) images="qpsk 16qam" ;; *) images=$image_option ;; esac

start_time=$(date +%s)
mkdir -p "$build"

# Planted faults: short runs on the binaries of the last full run, each of
# which must fail on its own check. A clean short run of each test must pass.
if [ "$plants" -eq 1 ]; then
  image=${images%% *}
  binary=$build/$image/obj/demod_tb
  if [ ! -x "$binary" ]; then
    echo "no $image binary in $build, run the long runs first"
    echo "0 passed, 1 failed"
    exit 1
  fi
  mkdir -p "$build/plants"
  link_short="+test=long_link +long_symbols=20000 +dropout_ns=20000"
  capture_short="+test=long_capture +capture_symbols=20000 +capture_windows=1"

  # Name, expected message (- for a clean run), time-out in s, plusargs
  cat >"$build/plants/list.txt" <<LIST
clean_link|-|1800|$link_short
round_decisions|model decisions for one slip|1800|$link_short +long_fault=round_decisions
rate|FAIL  payload rate|1800|$link_short +long_fault=rate
decisions|decisions for [0-9]+ injected slips|1800|$link_short +long_fault=decisions
k0|more than 32 from|1800|$link_short +long_fault=k0
lost|LLRs lost or wrong|1800|$link_short +long_fault=lost
bad_model|\(up\): .*[1-9][0-9]* LLRs lost or wrong|1800|$link_short +model_llr_scale=15
erasures|erasures on a carrier that stayed up|1800|$link_short +long_fault=erasures
traffic|real symbols compared, [0-9]+ required|1800|$link_short +long_fault=traffic
dropout|ended before the carrier was dropped|1800|$link_short +long_fault=dropout
clean_capture|-|1800|$capture_short
hram_ready|HyperRAM not ready|1800|$capture_short +long_fault=hram_ready
arm|capture not armed|1800|$capture_short +long_fault=arm
running_length|FAIL  CAPTURE_LENGTH [0-9]+ while|1800|$capture_short +long_fault=running_length
status|after the capture|1800|$capture_short +long_fault=status
full|full bit|1800|$capture_short +long_fault=full
length|entries tapped between arm and stop|1800|$capture_short +long_fault=length
memory_full|with the memory full|1800|$capture_short +long_fault=memory_full
words|words written for|1800|$capture_short +long_fault=words
bursts|write bursts for|1800|$capture_short +long_fault=bursts
write_rate|FAIL  write rate|1800|$capture_short +long_fault=write_rate
tcsm|FAIL  CS_N low|1800|$capture_short +long_fault=tcsm
fifo_peak|FIFO peak [0-9]+, more than two bursts|1800|$capture_short +long_fault=fifo_peak
window|FAIL  capture symbols|1800|$capture_short +long_fault=window
read_error|read error, CAPTURE_STATUS|1800|$capture_short +long_fault=read_error
time_out|gave no result|20|$capture_short
LIST

  # Run one line of the list and judge it
  plant_run() {
    local name=${1%%|*} rest=${1#*|}
    local pattern=${rest%%|*}
    rest=${rest#*|}
    local limit=${rest%%|*} arguments=${rest#*|}
    local log=$build/plants/$name.log
    local begin result verdict
    begin=$(date +%s)
    (cd "$build/$image" && timeout "$limit" "$binary" +seed=1 $arguments) >"$log" 2>&1
    echo "exit status $?" >>"$log"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$result" ] || ! grep -q '^exit status 0$' "$log"; then
      result="${result:-no result line}, gave no result"
    fi
    if [ "$pattern" = - ]; then
      case $result in *" 0 failed") verdict=passed ;; *) verdict=failed ;; esac
    elif grep -qE -- "$pattern" "$log" || [[ $pattern == "gave no result" && $result == *"gave no result" ]]; then
      verdict=caught
    else
      verdict=missed
    fi
    echo "$name: $verdict ($result, $(( $(date +%s) - begin )) s)"
  }
  export -f plant_run
  export build image binary

  echo "planted faults on the $image binary, $jobs at a time"
  tr '\n' '\0' <"$build/plants/list.txt" | xargs -0 -P "$jobs" -n 1 bash -c 'plant_run "$0"' \
    | tee "$build/plants/summary.txt"
  total=$(wc -l <"$build/plants/list.txt")
  good=$(grep -cE ': (passed|caught) ' "$build/plants/summary.txt")
  echo "wall clock $(( $(date +%s) - start_time )) s"
  echo "$good passed, $(( total - good )) failed"
  [ "$good" -eq "$total" ]
  exit
fi
echo "long runs of $images in $build, $jobs jobs, started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
if head=$(git -C "$repo" rev-parse --short HEAD 2>/dev/null); then
  echo "HEAD $head, $(git -C "$repo" status --porcelain | wc -l) changed files in the working tree"
else
  echo "$repo is not a git checkout"
fi

# Run one capture and print its result line, as the top-level runner does
run_capture() {
  local image=$1
  local binary=$build/$image/obj/demod_tb
  local log=$build/$image/long_capture.log
  local begin result
  begin=$(date +%s)
  if [ ! -x "$binary" ]; then
    echo "0 passed, 1 failed (no binary)" >"$log"
  else
    (cd "$build/$image" && timeout "$capture_timeout" "$binary" +test=long_capture +seed=1) >"$log" 2>&1
    echo "exit status $?" >>"$log"
  fi
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$result" ] || ! grep -q '^exit status 0$' "$log"; then
    result="${result:-0 passed, 0 failed}, crashed or gave no result"
  fi
  echo "$image long_capture: $result ($(( $(date +%s) - begin )) s)" >"$build/$image/long_capture.result"
}

# Run the 16QAM link run at the noisy point (qam16-noisy, point 3)
run_noisy_link() {
  local binary=$build/16qam/obj/demod_tb
  local log=$build/16qam/long_link_noisy.log
  local begin result
  begin=$(date +%s)
  if [ ! -x "$binary" ]; then
    echo "0 passed, 1 failed (no binary)" >"$log"
  else
    (cd "$build/16qam" && timeout 1800 "$binary" +test=long_link +op=3 +seed=1) >"$log" 2>&1
    echo "exit status $?" >>"$log"
  fi
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$result" ] || ! grep -q '^exit status 0$' "$log"; then
    result="${result:-0 passed, 0 failed}, crashed or gave no result"
  fi
  echo "16qam long_link_noisy: $result ($(( $(date +%s) - begin )) s)" >"$build/16qam/long_link_noisy.result"
}

# Build both images and run the link tests through the top-level runner. The
# captures start as soon as the binaries exist, one now and the others when
# the link runs have freed their cores. The 16QAM link run at the noisy point
# takes a freed core beside the last capture, so it adds no wall time.
link_jobs=$(( jobs - 1 ))
[ "$link_jobs" -lt 1 ] && link_jobs=1
echo "building, then the link runs"
bash "$repo/sim/run_top.sh" -b "$build" -j "$link_jobs" -i "$image_option" long_link >"$build/link.log" 2>&1 &
link_pid=$!

while kill -0 "$link_pid" 2>/dev/null && ! grep -q '^build took' "$build/link.log"; do sleep 5; done
grep -E 'testbench (built|did not build)|^build took' "$build/link.log"

capture_pids=()
waiting=""
first=1
for image in $images; do
  if [ "$first" -eq 1 ] && [ "$jobs" -gt "$link_jobs" ]; then
    echo "capture of $image started"
    run_capture "$image" &
    capture_pids+=($!)
    first=0
  else
    waiting="$waiting $image"
  fi
done

wait "$link_pid"
grep -E '^(qpsk|16qam) long_link:' "$build/link.log"
for image in $waiting; do
  echo "capture of $image started"
  run_capture "$image" &
  capture_pids+=($!)
done
noisy=0
case " $images " in *" 16qam "*) noisy=1 ;; esac
if [ "$noisy" -eq 1 ]; then
  echo "16QAM link run at the noisy point started"
  run_noisy_link &
  capture_pids+=($!)
fi
for pid in "${capture_pids[@]}"; do wait "$pid"; done

# Figures of every run
{
  grep -E '^(qpsk|16qam) long_link:' "$build/link.log"
  for image in $images; do
    cat "$build/$image/long_capture.result" 2>/dev/null || echo "$image long_capture: 0 passed, 0 failed, crashed or gave no result"
  done
  if [ "$noisy" -eq 1 ]; then
    cat "$build/16qam/long_link_noisy.result" 2>/dev/null \
      || echo "16qam long_link_noisy: 0 passed, 0 failed, crashed or gave no result"
  fi
} >"$build/summary-long.txt"

for image in $images; do
  tests="long_link long_capture"
  [ "$image" = 16qam ] && tests="$tests long_link_noisy"
  for test in $tests; do
    log=$build/$image/$test.log
    echo "== $image $test"
    if [ ! -f "$log" ]; then
      echo "no log"
      continue
    fi
    grep -E 'payload rate|latency carrier|slips injected|LLRs lost|capture ended|write rate|HyperRAM bus|command FIFO peak|capture window at|FAIL' "$log" | head -60
    simulated=$(grep -oE '^ *[0-9]+\.[0-9]+ us' "$log" | tail -1 | tr -d ' us')
    wall=$(grep -E "^$image $test:" "$build/summary-long.txt" | grep -oE '\(([0-9]+) s\)' | tr -dc '0-9')
    echo "simulated ${simulated:-?} us in ${wall:-?} s of wall clock"
    grep -E 'Verilator: \$finish at' "$log"
  done
done

# Total, a missing or crashed result counting as a failure
cat "$build/summary-long.txt"
runs=$(wc -l <"$build/summary-long.txt")
expected=$(( 2 * $(echo $images | wc -w) + noisy ))
clean=$(grep -cE ': [0-9]+ passed, 0 failed \(' "$build/summary-long.txt")
passed=$(grep -oE '[0-9]+ passed' "$build/summary-long.txt" | awk '{ s += $1 } END { print s + 0 }')
failed=$(grep -oE '[0-9]+ failed' "$build/summary-long.txt" | awk '{ s += $1 } END { print s + 0 }')
broken=$(grep -c 'crashed or gave no result' "$build/summary-long.txt")
missing=$(( expected > runs ? expected - runs : 0 ))
echo "$clean of $expected runs clean"
echo "wall clock $(( $(date +%s) - start_time )) s"
echo "$passed passed, $((failed + broken + missing)) failed"
[ $((failed + broken + missing)) -eq 0 ] && [ "$clean" -eq "$expected" ]
