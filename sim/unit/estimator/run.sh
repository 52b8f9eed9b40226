#!/bin/sh
# Phase estimator unit test against the bit-exact model

set -eu

if [ $# -lt 1 ]; then
  echo "usage: $0 <qpsk|16qam> [seed] [entries] [model revision, 0, 1 or 2]" >&2
  exit 2
fi

variant=$1
seed=${2:-1}
count=${3:-20000}
revision=${4:-2}

case $variant in
  qpsk)  define= ;;
  16qam) define=-DDEMOD_16QAM ;;
  *) echo "unknown variant $variant" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${ESTIMATOR_BUILD:-$root/build/estimator}/sim_$variant
model_build=${MODEL_BUILD:-$root/build/model}
model=$model_build/libdemod_model.a

command -v verilator >/dev/null || { echo "missing tool verilator" >&2; exit 1; }

# Bring the model library up to date
echo "building the model library in $model_build"
make -s -C "$root/model" BUILD="$model_build" "$model" || { echo "model library build failed" >&2; exit 1; }
[ -f "$model" ] || { echo "missing model library $model" >&2; exit 1; }

# Build the testbench
echo "building the $variant testbench in $build"
mkdir -p "$build"
verilator --binary --timing -j 2 \
  $define \
  --top-module tb_phase_estimator \
  --Mdir "$build/obj" -o tb_phase_estimator \
  -CFLAGS "-std=c++17 -O2" \
  -LDFLAGS "$model -lstdc++ -lm" \
  "$root/rtl/demod_pkg.sv" \
  "$root/rtl/core/window_sum.sv" \
  "$root/rtl/core/cordic_vectoring.sv" \
  "$root/rtl/core/fourth_power_estimator.sv" \
  "$root/rtl/core/blind_phase_search.sv" \
  "$root/rtl/core/phase_estimator.sv" \
  "$root/sim/unit/estimator/tb_phase_estimator.sv" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log" >&2; exit 1; }

# Run and judge by the summary line
echo "running the $variant testbench, seed $seed, model revision $revision"
log=$build/run_seed$seed.log
"$build/obj/tb_phase_estimator" +verilator+quiet +seed="$seed" +count="$count" +revision="$revision" | tee "$log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
case $summary in
  *" passed, 0 failed")
    passed=${summary%% passed*}
    if [ "$passed" -gt 0 ]; then
      exit 0
    fi
    ;;
esac
echo "FAILED: $summary" >&2
exit 1
