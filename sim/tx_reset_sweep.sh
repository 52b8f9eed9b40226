#!/usr/bin/env bash
# Transmit reset sweep over one frame

set -u

usage="usage: $0 -b build folder of run_top.sh [-i qpsk|16qam|both] [-j jobs] [-s step ns] [-n points] [-r seed]"
build=""
images="qpsk 16qam"
jobs=3
step=7
points=62
seed=1

while getopts "b:i:j:s:n:r:" option; do
  case $option in
    b) build=$(realpath -m "$OPTARG") ;;
    i) case $OPTARG in both) images="qpsk 16qam" ;; *) images=$OPTARG ;; esac ;;
    j) jobs=$OPTARG ;;
    s) step=$OPTARG ;;
    n) points=$OPTARG ;;
    r) seed=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
[ -n "$build" ] || { echo "$usage"; exit 2; }

# Check the binaries first, a missing one fails the sweep
for image in $images; do
  if [ ! -x "$build/$image/obj/demod_tb" ]; then
    echo "no $image testbench in $build, build it with sim/run_top.sh -b $build -i $image reset_tx"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

out=$build/tx-reset-sweep-seed$seed
mkdir -p "$out"
echo "sweeping the transmit reset over $points points, $step ns apart, on $images, seed $seed, $jobs at a time"

# Run reset_tx once per offset; a crash, a time-out or no result line fails
run_point() {
  local image=$1 offset=$2
  local log=$out/$image-$offset.log
  local result first
  (cd "$build/$image" && timeout 900 ./obj/demod_tb +test=reset_tx +seed="$seed" +tx_reset_offset_ns="$offset") \
    >"$log" 2>&1
  echo "exit status $?" >>"$log"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$result" ] || ! grep -q '^exit status 0$' "$log"; then
    result="${result:-0 passed, 0 failed}, crashed or gave no result"
  fi
  first=$(grep -m1 ' FAIL ' "$log" | sed 's/^ *//; s/  */ /g')
  echo "$image $offset: $result${first:+ | $first}"
}

export -f run_point
export build out seed

for image in $images; do
  for ((k = 0; k < points; k++)); do echo "$image $((k * step))"; done
done | xargs -P "$jobs" -L 1 bash -c 'run_point "$0" "$1"' | tee "$out/summary.txt"

# Count clean points per image
total_failed=0
for image in $images; do
  runs=$(grep -c "^$image " "$out/summary.txt")
  clean=$(grep "^$image " "$out/summary.txt" | grep -cE ': [0-9]+ passed, 0 failed$')
  echo "$image: $clean of $runs points clean"
  total_failed=$((total_failed + runs - clean))
done
total=$(wc -l <"$out/summary.txt")
echo "$((total - total_failed)) passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "$total" -gt 0 ]
