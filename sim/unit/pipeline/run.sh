#!/bin/sh
# Carrier pipeline unit test
#
# The default test drives the unwrap and slip detector from the model's
# estimator trace. With "pipeline" it drives carrier_pipeline, estimator
# included, with pacer entries. PIPELINE_REVISION selects the model revision
# (default 3, release 1.3), and PIPELINE_CORE another copy of rtl/core.
set -eu

case "${1:-}" in
  qpsk) defines="" ;;
  16qam) defines="+define+DEMOD_16QAM" ;;
  *) echo "usage: $0 <qpsk|16qam> [pipeline]" >&2; exit 2 ;;
esac
variant=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
core=${PIPELINE_CORE:-$root/rtl/core}
revision=${PIPELINE_REVISION:-3}

case "${2:-}" in
  "")
    build="${PIPELINE_BUILD:-$root/build/unit_pipeline}/$variant"
    sources="$core/drift_history.sv $core/unwrap_detector.sv $core/derotate_demap.sv $core/span_buffer.sv"
    ;;
  pipeline)
    build="${PIPELINE_BUILD:-$root/build/unit_pipeline}/${variant}_pipeline"
    defines="$defines +define+FULL_PIPELINE"
    sources="-y $core +libext+.sv"
    ;;
  *) echo "usage: $0 <qpsk|16qam> [pipeline]" >&2; exit 2 ;;
esac
mkdir -p "$build"

model_build=${MODEL_BUILD:-$root/build/model}
echo "building the model library in $model_build"
make -s -C "$root/model" BUILD="$model_build" "$model_build/libdemod_model.a"

echo "building the $variant testbench"
# shellcheck disable=SC2086
verilator --binary --timing --assert -j 2 -O2 $defines \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_pipeline -Mdir "$build/obj" -o tb_pipeline \
  "$root/rtl/demod_pkg.sv" $sources \
  "$root/sim/unit/pipeline/tb_pipeline.sv" \
  "$model_build/libdemod_model.a" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log" >&2
  echo "testbench build failed" >&2
  exit 1
}

echo "running the $variant testbench at model revision $revision"
"$build/obj/tb_pipeline" "+revision=$revision" | tee "$build/run.log"

# Pass only on a clean summary line
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "no summary line in the run log" >&2
  exit 1
fi
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
