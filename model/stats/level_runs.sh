#!/bin/sh
# Level statistics of release 1.3
#
# Usage: model/stats/level_runs.sh [output folder] [threads]
# Builds the model from a clean folder, runs every level run and fails when
# a run fails or leaves no RESULT line, or when no run ran. Set RUNS to a space-separated list
# of run names to repeat only those, and LEVEL_GROUPS to a list of range, search
# clear and start to run only those groups (all four by default).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/level-stats}
threads=${2:-3}
groups=${LEVEL_GROUPS:-range search clear start}
mkdir -p "$out"
out=$(cd "$out" && pwd)
model=$out/model/demod_model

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
index=0
count=0
skipped=0
ran=" "

# Run one command into its log and check its RESULT or BER line. A run left
# out by RUNS counts as skipped, never as passed.
run() {
  name=$1
  shift
  index=$((index + 1))
  if [ -n "${RUNS:-}" ] && ! echo " $RUNS " | grep -q " $name "; then
    skipped=$((skipped + 1))
    return
  fi
  count=$((count + 1))
  ran="$ran$name "
  echo "[$index] $name: $*"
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

# Print a figure of one log, or fail when it is missing
figure() {
  value=$(sed -n "$2" "$out/$1.log" 2>/dev/null | head -1)
  if [ -z "$value" ]; then
    echo "    FAILED, no figure in $1.log" >&2
    return 1
  fi
  echo "$value"
}
ber_of() { figure "$1" 's/^operating point: BER \([0-9.e+-]*\).*/\1/p'; }
corrected_of() { figure "$1" 's/^RESULT inject .*corrected=[0-9]* (\([0-9.]*\)%).*/\1/p'; }
false_of() { figure "$1" 's/^RESULT false .* false=\([0-9]*\) .*/\1/p'; }

# Step outwards from an edge until the first level that misses a bar. The
# false-slip runs here have 10^8 symbols, so a level that keeps at most one
# false slip is reported as held over 10^8 only. The run names are kept in
# level_name, because run sets name.
search() {
  variant=$1
  side=$2
  shift 2
  [ -f "$out/ber-$variant-0.log" ] || run ber-$variant-0 ber $base --symbols 20000000 --chunks 4 --seed 1 --gain-db 0
  reference=$(ber_of ber-$variant-0) || { failed=$((failed + 1)); return; }
  for gain in "$@"; do
    level_name=search-$variant-$gain
    run $level_name-ber ber $base --symbols 20000000 --chunks 4 --seed 1 --gain-db $gain
    ber=$(ber_of $level_name-ber) || { failed=$((failed + 1)); return; }
    if awk -v b="$ber" -v r="$reference" 'BEGIN { exit !(b > 1.1 * r) }'; then
      echo "FIRST MISSED $variant $side: $gain dB, BER $ber against $reference at 0 dB"
      return
    fi
    run $level_name-inject stats $base $inject --gain-db $gain --offset 0
    corrected=$(corrected_of $level_name-inject) || { failed=$((failed + 1)); return; }
    if awk -v c="$corrected" 'BEGIN { exit !(c < 99) }'; then
      echo "FIRST MISSED $variant $side: $gain dB, $corrected% of injected slips corrected"
      return
    fi
    run $level_name-false stats $base --mode false --symbols 100000000 --chunks 10 --seed 1 --gain-db $gain --offset 0
    false_count=$(false_of $level_name-false) || { failed=$((failed + 1)); return; }
    if [ "$false_count" -gt 1 ]; then
      echo "FIRST MISSED $variant $side: $gain dB, $false_count false slips in 10^8"
      return
    fi
    echo "HELD $variant $side: $gain dB, BER $ber, $corrected% corrected, $false_count false slips in 10^8"
  done
  echo "FIRST MISSED $variant $side: none up to $gain dB"
}

for variant in qpsk qam16; do
  if [ $variant = qpsk ]; then point=0; low=$qpsk_low; high=$qpsk_high; else point=3; low=$qam16_low; high=$qam16_high; fi
  base="--variant $variant --point $point"

  # BER at 0 dB and across the range, the loop's own 0 dB against release 1.2
  case " $groups " in *" range "*)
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
  ;; esac

  # First missed level below and above the range
  case " $groups " in *" search "*)
    if [ $variant = qpsk ]; then
      search qpsk below -11 -12 -13 -14 -15 -16 -17 -18 -20
      search qpsk above 1.5 2 2.5 3 3.5 4
    else
      search qam16 below -9 -10 -11 -12 -13 -14
      search qam16 above 1 1.5 2
    fi
  ;; esac

  # Clear sky at the range's edges and at 0 dB, with injected slips at the edges
  case " $groups " in *" clear "*)
  for es_n0 in 25 30; do
    for gain in $low 0 $high; do
      run ber-$variant-clear$es_n0-$gain ber $base --es-n0 $es_n0 --symbols 20000000 --chunks 4 --seed 1 --gain-db $gain
      run false-$variant-clear$es_n0-$gain stats $base --es-n0 $es_n0 --mode false --symbols 100000000 --chunks 10 \
        --seed 1 --gain-db $gain
      if [ $gain != 0 ]; then
        run inject-$variant-clear$es_n0-$gain stats $base --es-n0 $es_n0 $inject --gain-db $gain --offset 0
      fi
    done
  done
  ;; esac

  # GAIN_START at the level that the readout gives and 2 dB either side of it,
  # against 0 dB, at the 16QAM edges. The start is kept in gain_start, because
  # run sets start.
  case " $groups " in *" start "*)
  if [ $variant = qam16 ]; then
    for gain_start in 0 6 8 10; do
      for es_n0 in 25 30; do
        run start-ber-qam16-clear$es_n0-$low-$gain_start ber $base --es-n0 $es_n0 --symbols 20000000 --chunks 4 --seed 1 \
          --gain-db $low --gain-start $gain_start
        run start-false-qam16-clear$es_n0-$low-$gain_start stats $base --es-n0 $es_n0 --mode false --symbols 100000000 \
          --chunks 10 --seed 1 --gain-db $low --gain-start $gain_start
      done
      run start-ber-qam16-$low-$gain_start ber $base --symbols 20000000 --chunks 4 --seed 1 --gain-db $low --gain-start $gain_start
      run start-inject-qam16-$low-$gain_start stats $base $inject --gain-db $low --offset 0 --gain-start $gain_start
      run start-false-qam16-$low-$gain_start stats $base $false --gain-db $low --offset 0 --gain-start $gain_start
    done
    for gain_start in 0 6; do
      run start-ber-qam16-clear25--6-$gain_start ber $base --es-n0 25 --symbols 20000000 --chunks 4 --seed 1 \
        --gain-db -6 --gain-start $gain_start
      run start-false-qam16-clear25--6-$gain_start stats $base --es-n0 25 --mode false --symbols 100000000 --chunks 10 \
        --seed 1 --gain-db -6 --gain-start $gain_start
    done
    for gain_start in 0 -0.5; do
      run start-ber-qam16-$high-$gain_start ber $base --symbols 20000000 --chunks 4 --seed 1 --gain-db $high --gain-start $gain_start
      run start-false8-qam16-$high-$gain_start stats $base --mode false --symbols 100000000 --chunks 10 --seed 1 \
        --gain-db $high --offset 0 --gain-start $gain_start
      run start-ber-qam16-clear25-$high-$gain_start ber $base --es-n0 25 --symbols 20000000 --chunks 4 --seed 1 \
        --gain-db $high --gain-start $gain_start
      run start-false-qam16-clear25-$high-$gain_start stats $base --es-n0 25 --mode false --symbols 100000000 --chunks 10 \
        --seed 1 --gain-db $high --gain-start $gain_start
    done
    run start-inject-qam16-$high--0.5 stats $base $inject --gain-db $high --offset 0 --gain-start -0.5
    run start-false-qam16-$high--0.5 stats $base $false --gain-db $high --offset 0 --gain-start -0.5
    for gain_start in 0 8; do
      run start-level-qam16-$low-$gain_start level $base --symbols 4000000 --gain-db $low --tolerance 64 --gain-start $gain_start
    done
  fi
  ;; esac
done

# A name in RUNS that no run carries fails, so that a mistyped name cannot
# pass as a run
for name in ${RUNS:-}; do
  if ! echo "$ran" | grep -q " $name "; then
    echo "FAILED, no run is named $name"
    failed=$((failed + 1))
  fi
done

echo "$count runs, $failed failed, $skipped skipped"
[ $failed -eq 0 ] && [ $count -gt 0 ]
