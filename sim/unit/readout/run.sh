#!/bin/sh
# Link quality and core register window unit test against the bit-exact model
#
# READOUT_CORE selects another copy of rtl/core, and MODEL_SOURCE another copy
# of the model.
set -eu

case "${1:-}" in
  qpsk) defines="" ;;
  16qam) defines="+define+DEMOD_16QAM" ;;
  *) echo "usage: $0 <qpsk|16qam> [seed]" >&2; exit 2 ;;
esac
variant=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
core=${READOUT_CORE:-$root/rtl/core}
model_source=${MODEL_SOURCE:-$root/model}
build="${READOUT_BUILD:-$root/build/unit_readout}/$variant"
model_build=$(realpath -m "${MODEL_BUILD:-$root/build/model}")
model=$model_build/libdemod_model.a
mkdir -p "$build"

command -v verilator >/dev/null || { echo "missing tool verilator" >&2; exit 1; }
for file in "$core/link_quality.sv" "$core/carrier_registers.sv" "$model_source/src/link_quality.h"; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done

echo "building the model library in $model_build"
make -s -C "$model_source" BUILD="$model_build" "$model" || { echo "model library build failed" >&2; exit 1; }

echo "building the $variant testbench in $build"
# shellcheck disable=SC2086
verilator --binary --timing --assert -j 2 -O2 $defines \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_readout -Mdir "$build/obj" -o tb_readout \
  -CFLAGS "-std=c++17 -O2" \
  "$root/rtl/demod_pkg.sv" "$core/link_quality.sv" "$core/carrier_registers.sv" \
  "$root/sim/unit/readout/tb_readout.sv" \
  "$model" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log" >&2
  echo "testbench build failed" >&2
  exit 1
}

echo "running the $variant testbench, seed $seed"
"$build/obj/tb_readout" +verilator+quiet "+seed=$seed" | tee "$build/run.log"

# Pass only on a clean summary line
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "no summary line in the run log" >&2
  exit 1
fi
case "$summary" in
  *" passed, 0 failed")
    [ "${summary%% passed*}" -gt 0 ] && exit 0 ;;
esac
exit 1
