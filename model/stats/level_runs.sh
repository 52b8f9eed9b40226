#!/bin/sh
# Level statistics of release 1.3
#
# Usage: model/stats/level_runs.sh [output folder] [threads]
# Builds the model from a clean folder, runs every level run and fails when
# a run fails or leaves no RESULT line. Set RUNS to a space-separated list
# of run names to repeat only those.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/level-stats}
threads=${2:-3}
model=$out/model/demod_model
mkdir -p "$out"

# Build the model from clean
echo "building the model in $out/model"
rm -rf "$out/model"
make -s -C "$root/model" BUILD="$out/model" all >"$out/build.log" 2>&1 || { echo "model build failed"; exit 1; }
"$out/model/unit_tests" >"$out/unit_tests.log" 2>&1 || { echo "model unit tests failed"; exit 1; }
tail -1 "$out/unit_tests.log"

# Level range and set point of each variant
qpsk_low=-10
qpsk_high=1
qam16_low=-8
qam16_high=0.5
inject="--mode inject --slips 10000 --chunks 50 --seed 1"
false="--mode false --symbols 1000000000 --chunks 60 --seed 1"
failed=0
count=0

# Run one command into its log and check its RESULT or BER line
run() {
  name=$1
  shift
  count=$((count + 1))
  if [ -n "${RUNS:-}" ] && ! echo " $RUNS " | grep -q " $name "; then return; fi
  echo "[$count] $name: $*"
  start=$(date +%s)
  "$model" "$@" --threads "$threads" >"$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "    FAILED, exit $status"
    failed=$((failed + 1))
  elif ! grep -q -E '^(RESULT|operating point:)' "$out/$name.log"; then
    echo "    FAILED, no result line"
    failed=$((failed + 1))
  else
    grep -E '^RESULT|^operating point:|false slips|natural slips' "$out/$name.log" | head -4 | sed 's/^/    /'
    echo "    $(($(date +%s) - start)) s"
  fi
}

for variant in qpsk qam16; do
  if [ $variant = qpsk ]; then point=0; low=$qpsk_low; high=$qpsk_high; else point=3; low=$qam16_low; high=$qam16_high; fi
  base="--variant $variant --point $point"

  # BER at 0 dB and across the range, the loop's own 0 dB against release 1.2
  for gain in 0 -20 -18 -16 -14 -13 -12 -11 -10 -9 -8 -6 -4 -2 -1 0.5 1 1.5 2 2.5 3; do
    run ber-$variant-$gain ber $base --symbols 20000000 --chunks 4 --seed 1 --gain-db $gain
  done
  run ber-$variant-0-revision-1.2 ber $base --symbols 20000000 --chunks 4 --seed 1 --revision 1.2

  # Both bars at the edges, at 0 and +-10 kHz
  for gain in $low $high; do
    for offset in 0 -1.25e-4 1.25e-4; do
      run inject-$variant-$gain-$offset stats $base $inject --gain-db $gain --offset $offset
      run false-$variant-$gain-$offset stats $base $false --gain-db $gain --offset $offset
    done
  done

  # Both bars at 0 dB with the gain stage in the path
  run inject-$variant-0-0 stats $base $inject --offset 0
  run false-$variant-0-0 stats $base $false --offset 0

  # Ramp of 10 dB/s across the range, and 1 dB steps every 10 ms below the upper edge
  ramp="--level-ramp 10 --level-low $low --level-high $high"
  run inject-$variant-ramp stats $base --mode inject --slips 10000 --chunks 4 --seed 1 $ramp
  run false-$variant-ramp stats $base --mode false --symbols 1000000000 --chunks 4 --seed 1 $ramp
  step="--gain-db $high --level-step -1 --level-step-period 800000"
  run inject-$variant-steps stats $base $inject $step
  run false-$variant-steps stats $base $false $step

  # Settling after the reset, 1 dB steps and 3 dB level changes across 1 ms fades
  run level-$variant-settling level $base --symbols 40000000 --gain-db $high --level-step -1 \
    --level-step-period 800000 --fade-every 4000000 --fade-length 80000 --fade-step -3 --tolerance 64

  # Clear sky at the range's edges and at 0 dB
  for es_n0 in 25 30; do
    for gain in $low 0 $high; do
      run ber-$variant-clear$es_n0-$gain ber $base --es-n0 $es_n0 --symbols 20000000 --chunks 4 --seed 1 --gain-db $gain
      run false-$variant-clear$es_n0-$gain stats $base --es-n0 $es_n0 --mode false --symbols 100000000 --chunks 10 \
        --seed 1 --gain-db $gain
    done
  done
done

echo "$count runs, $failed failed"
[ $failed -eq 0 ]
