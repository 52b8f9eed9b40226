#!/usr/bin/env bash
# Detector statistics of release 1.3
#
# Usage: model/run_detector_stats.sh [OUTPUT_FOLDER] [GROUP...]
# GROUP is one of inject13 false13 inject11 steps steps12 wait drops seed2 linewidth inject12
# check12 (all of them but check12 when none is given). THREADS sets the worker threads (3).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/stats13}
shift || true
mkdir -p "$out"
out=$(cd "$out" && pwd)
groups=("$@")
[ ${#groups[@]} -eq 0 ] && groups=(inject13 false13 inject11 steps steps12 wait drops seed2 linewidth inject12)
threads=${THREADS:-3}

# Build the model from clean
echo "building the model in $out/model"
rm -rf "$out/model"
mkdir -p "$out/logs"
make -s -C "$root/model" BUILD="$out/model" >"$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL: model build"; exit 1; }
tool=$out/model/demod_model

# Collect the runs as name and arguments
names=()
commands=()
add() {
  names+=("$1")
  shift
  commands+=("$*")
}

offsets=(-1.25e-4 0 1.25e-4)
inject_common="--mode inject --slips 10000 --chunks 50 --threads $threads"
false_common="--mode false --symbols 1000000000 --chunks 60 --threads $threads"
realistic="--erasures --burst-longest 475 --burst-spacing 1000000 --declare-after 78"

for group in "${groups[@]}"; do
  case $group in
    inject13|inject11|inject12)
      revision=1.${group#inject1}
      for variant in qpsk qam16; do
        for offset in "${offsets[@]}"; do
          add "inject-$revision-$variant-$offset" --variant $variant --point all $inject_common --seed 1 \
            --offset $offset --revision $revision
        done
      done ;;
    check12)
      # One release 1.2 point, to show that the merge left revision 1.2 unchanged
      add "inject-1.2-qam16-3-0" --variant qam16 --point 3 $inject_common --seed 1 --offset 0 --revision 1.2 ;;
    false13)
      for offset in "${offsets[@]}"; do
        add "false-qpsk-0-$offset" --variant qpsk --point 0 $false_common --seed 1 --offset $offset
        add "false-qam16-3-$offset" --variant qam16 --point 3 $false_common --seed 1 --offset $offset
      done ;;
    steps)
      # Square-wave offset steps at the input requirements' limits, and fades
      # with a 2.5 kHz change across each, from both 10 kHz offsets towards 0
      for offset in -1.25e-4 1.25e-4; do
        toward=$([ "${offset#-}" = "$offset" ] && echo - || echo)
        add "steps-qpsk-0-$offset" --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 6 \
          --threads $threads --seed 1 --offset $offset --offset-step ${toward}3.125e-5 --offset-step-period 262144
        add "steps-qam16-3-$offset" --variant qam16 --point 3 --mode false --symbols 100000000 --chunks 6 \
          --threads $threads --seed 1 --offset $offset --offset-step ${toward}5e-5 --offset-step-period 262144
        add "fades-qpsk-0-$offset" --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 6 \
          --threads $threads --seed 1 --offset $offset --offset-step ${toward}3.125e-5 --offset-step-period 2000000 \
          --erasures --drops-at-steps --drop-length 80000 --burst-longest 475 --burst-spacing 1000000 --declare-after 78
        add "fades-qam16-3-$offset" --variant qam16 --point 3 --mode false --symbols 100000000 --chunks 6 \
          --threads $threads --seed 1 --offset $offset --offset-step ${toward}3.125e-5 --offset-step-period 2000000 \
          --erasures --drops-at-steps --drop-length 80000 --burst-longest 475 --burst-spacing 1000000 --declare-after 78
      done ;;
    steps12)
      # The same steps with revision 1.2, for comparison
      for offset in -1.25e-4 1.25e-4; do
        toward=$([ "${offset#-}" = "$offset" ] && echo - || echo)
        add "steps12-qam16-3-$offset" --variant qam16 --point 3 --mode false --symbols 100000000 --chunks 6 \
          --threads $threads --seed 1 --offset $offset --offset-step ${toward}5e-5 --offset-step-period 262144 \
          --revision 1.2
      done ;;
    wait)
      # A drift term that waits for IDLE instead of being dropped
      for variant_point in "qpsk 0" "qam16 3"; do
        set -- $variant_point
        add "wait-$1-$2" --variant $1 --point $2 $inject_common --seed 1 --offset 0 --drift-armed wait
      done ;;
    drops)
      for point in 0 1 2; do
        add "drops-qpsk-$point" --variant qpsk --point $point --mode false --symbols 1000000000 --chunks 3 \
          --threads $threads --seed 1 --offset 0 $realistic --drop-spacing 100000000
      done
      for point in 0 1 2 3; do
        add "drops-qam16-$point" --variant qam16 --point $point --mode false --symbols 1000000000 --chunks 3 \
          --threads $threads --seed 1 --offset 0 $realistic --drop-spacing 100000000
      done ;;
    seed2)
      for offset in "${offsets[@]}"; do
        add "seed2-inject-qpsk-0-$offset" --variant qpsk --point 0 $inject_common --seed 2 --offset $offset
        add "seed2-inject-qam16-3-$offset" --variant qam16 --point 3 $inject_common --seed 2 --offset $offset
        add "seed2-false-qpsk-0-$offset" --variant qpsk --point 0 $false_common --seed 2 --offset $offset
        add "seed2-false-qam16-3-$offset" --variant qam16 --point 3 $false_common --seed 2 --offset $offset
      done ;;
    linewidth)
      for linewidth in 9e-6 1e-5; do
        add "linewidth-false-$linewidth" --variant qam16 --point 3 $false_common --seed 1 --linewidth $linewidth
        add "linewidth-inject-$linewidth" --variant qam16 --point 3 $inject_common --seed 1 --linewidth $linewidth
      done ;;
    *)
      echo "FAIL: unknown group $group"
      exit 1 ;;
  esac
done

# Run each, and check that every point gave its result lines
failed=0
summary=$out/summary.txt
: >"$summary"
for index in "${!names[@]}"; do
  name=${names[$index]}
  log=$out/logs/$name.log
  echo "run $((index + 1)) of ${#names[@]}: $name"
  start=$SECONDS
  if ! "$tool" stats ${commands[$index]} >"$log" 2>&1; then
    echo "FAIL: $name exited with an error (see $log)"
    failed=$((failed + 1))
    continue
  fi
  expected=1
  case " ${commands[$index]} " in *" --point all "*) expected=$([[ $name == *qam16* ]] && echo 4 || echo 3) ;; esac
  results=$(grep -c '^RESULT ' "$log" || true)
  if [ "$results" -ne "$expected" ]; then
    echo "FAIL: $name gave $results result lines, expected $expected"
    failed=$((failed + 1))
    continue
  fi

  # Summarize every result, failing on a line that does not parse
  if ! awk -v name="$name" '
    /^RESULT inject/ {
      if (!match($0, /point=[0-9]+ slips=[0-9]+ localized=[0-9]+/)) exit 1
      split(substr($0, RSTART, RLENGTH), f, /[= ]/)
      point = f[2]; slips = f[4]; localized = f[6]; pending = 1; spread = "none"; refused = "-"; blind = "-"
      next
    }
    pending && /k0 - k0_true of the localized slips: range/ { spread = $(NF - 2) " to " $NF }
    pending && /blind zone\), judged apart:/ { match($0, /judged apart: [0-9]+/); blind = substr($0, RSTART + 14, RLENGTH - 14) }
    pending && /^  refused block sums/ { refused = $4 " (" $(NF - 1) " elsewhere)" }
    pending && /^  reference runs:/ {
      printf "%s point %s: localized %s of %s, missed %d, spread %s, blind zone %s, refused %s\n", name, point, localized, slips, slips - localized, spread, blind, refused
      pending = 0; done++
    }
    /^RESULT false/ {
      if (!match($0, /point=[0-9]+ symbols=[0-9]+ exposed=[0-9]+ decisions=[0-9]+ natural=[0-9]+ false=[0-9]+ bound95=[0-9.e+-]+/)) exit 1
      split(substr($0, RSTART, RLENGTH), f, /[= ]/)
      line = sprintf("%s point %s: symbols %s, decisions %s, natural %s, false %s, bound %s", name, f[2], f[4], f[8], f[10], f[12], f[14])
      falsepending = 1; next
    }
    falsepending && /^  natural slips/ { match($0, /corrected [0-9]+/); line = line ", natural corrected " substr($0, RSTART + 10, RLENGTH - 10) }
    falsepending && /^  refused block sums/ { line = line ", refused " $4 }
    falsepending && /^  erasure bursts/ { match($0, /drops [0-9]+/); line = line ", drops " substr($0, RSTART + 6, RLENGTH - 6) }
    falsepending && /^  time/ { print line; falsepending = 0; done++ }
    END { if (done == 0 || pending || falsepending) exit 1 }
  ' "$log" >>"$summary"; then
    echo "FAIL: $name has a result that does not parse"
    failed=$((failed + 1))
    continue
  fi
  echo "  done in $((SECONDS - start)) s: $(grep -c "^$name " "$summary") results"
done

echo "summary in $summary"
cat "$summary"
if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed of ${#names[@]} runs"
  exit 1
fi
echo "PASS: ${#names[@]} runs"
