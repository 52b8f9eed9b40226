#!/usr/bin/env bash
# Top-level simulation of both images

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${SIM_BUILD:-$repo/build/sim/top}
jobs=6
images="qpsk 16qam"
seed=1
coverage=""
netlist=""

# The long tests come first, so they overlap the short tests
default_tests="dropout_long fade_return noisy_natural_slip snapshot_boundary clipped_input basic slip slip_overlap reset_rx reset_core reset_tx
reset_hram dropout_short deskew ppm200 core_reset_access marker_burst capture reset_hram_capture qspi_abort
index_wrap llr_scale_change reset_together lane_cfg_stepping lane_apply_down
bit_slip_apply core_reset_capture dropout_acquire capture_read_error noisy_slips
offset_slips undeclared_stall blind_zone core_window level_step_ramp level_start level_fade level_host
level_deep_start"

# Tests of the 16QAM image only, skipped on the QPSK image
qam16_tests="noisy_slips noisy_natural_slip"

while getopts "j:i:s:b:c:n:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    i) case $OPTARG in both) images="qpsk 16qam" ;; *) images=$OPTARG ;; esac ;;
    s) seed=$OPTARG ;;
    b) build=$(realpath -m "$OPTARG") ;;
    c) coverage=$(realpath -m "$OPTARG") ;;
    n) netlist=$(realpath -m "$OPTARG") ;;
    *) echo "usage: $0 [-j jobs] [-i qpsk|16qam|both] [-s seed] [-b build folder] [-c coverage folder]" \
         "[-n netlist] [test ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
tests=${*:-$default_tests}

start_time=$(date +%s)

# Build the model library in this run's folder, so that a run never links a
# library that another run is building or that an older checkout left
mkdir -p "$build"
echo "building the model library"
if ! make -s -C "$repo/model" BUILD="$build/model" >"$build/model.log" 2>&1; then
  echo "model build failed, see $build/model.log"
fi
library=$build/model/libdemod_model.a

# Pick the design: the RTL, or a netlist with the ECP5 cell models. A coverage
# or netlist build has a folder of its own, so the normal binaries stay as they
# are. The netlist names its top module demod_netlist (see the Makefile).
suffix=""
options=()
design=("$repo/rtl/demod_pkg.sv" "$repo/rtl/shell/capture_pkg.sv")
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "netlist $netlist is missing"; echo "0 passed, 1 failed"; exit 1; }
  [ $(echo $images | wc -w) -eq 1 ] || { echo "a netlist run takes one image"; echo "0 passed, 1 failed"; exit 1; }
  # The project's DP16KD comes before the empty one of cells_sim.v, and
  # Verilator keeps the first of two modules with one name (MODDUP)
  cells=$(yosys-config --datdir)/ecp5
  suffix=-netlist
  options=(+define+DEMOD_NETLIST -Wno-MODDUP +incdir+"$cells")
  design+=("$repo/sim/tb/demod_top_netlist.sv" "$netlist" "$repo/sim/primitives/DP16KD.v"
    "$repo/sim/primitives/MULT18X18D.v" -v "$cells/cells_sim.v" -v "$(yosys-config --datdir)/simcells.v")
else
  design+=($(ls "$repo"/rtl/shell/*.sv | grep -v capture_pkg.sv) "$repo"/rtl/core/*.sv "$repo"/rtl/top/*.sv)
fi
if [ -n "$coverage" ]; then
  suffix=$suffix-coverage
  options+=(--coverage-line)
  mkdir -p "$coverage"
fi

# Build one image
build_image() {
  local image=$1
  local dir=$build/$image$suffix
  local define=""
  [ "$image" = 16qam ] && define="+define+DEMOD_16QAM"
  mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-SYNCASYNCNET --output-split 20000 --output-split-cfuncs 2000 \
    --top-module demod_tb -Mdir "$dir/obj" -o demod_tb $define "${options[@]}" \
    +incdir+"$repo/sim/tb" -y "$repo/sim/primitives" "${design[@]}" \
    "$repo/sim/models/qspi_host.sv" "$repo/sim/models/hyperram_model.sv" \
    "$repo/sim/tb/demod_model_dpi.sv" "$repo/sim/tb/carrier_source.sv" "$repo/sim/tb/demod_tb.sv" \
    "$repo/sim/tb/channel_dpi.cpp" -CFLAGS "-I$repo/model/src" \
    -LDFLAGS "$library" -j "$build_jobs" >"$dir/build.log" 2>&1
}

# Share the jobs between the images being built
image_count=$(echo $images | wc -w)
build_jobs=$(( jobs / image_count ))
[ "$build_jobs" -lt 1 ] && build_jobs=1

pids=()
for image in $images; do
  echo "building the $image testbench"
  build_image "$image" &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

for image in $images; do
  if [ -x "$build/$image$suffix/obj/demod_tb" ]; then
    echo "$image testbench built"
  else
    echo "$image testbench did not build, see $build/$image$suffix/build.log"
    tail -20 "$build/$image$suffix/build.log"
  fi
done
build_time=$(date +%s)
echo "build took $((build_time - start_time)) s"

# Run one test and print its result line. A crash, a hang past 30 minutes
# or a missing result line counts as a failure.
run_test() {
  local image=$1 test=$2
  local binary=$build/$image$suffix/obj/demod_tb
  local log=$build/$image$suffix/$test.log
  local coverage_file=${coverage:+"+verilator+coverage+file+$coverage/$image-$test.dat"}
  local begin result
  begin=$(date +%s)
  if [ ! -x "$binary" ]; then
    echo "0 passed, 1 failed (no binary)" >"$log"
  else
    (cd "$build/$image$suffix" && timeout 1800 "$binary" +test="$test" +seed="$seed" $coverage_file) >"$log" 2>&1
    echo "exit status $?" >>"$log"
  fi
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$result" ] || ! grep -q '^exit status 0$' "$log"; then
    result="${result:-0 passed, 0 failed}, crashed or gave no result"
  fi
  echo "$image $test: $result ($(( $(date +%s) - begin )) s)"
}

export -f run_test
export build seed suffix coverage

# List the runs, each image with its own tests
run_list=$(for test in $tests; do
  for image in $images; do
    case " $qam16_tests " in *" $test "*) [ "$image" = 16qam ] || continue ;; esac
    echo "$image $test"
  done
done)
echo "running $(echo "$run_list" | grep -c .) tests of $(echo $images | wc -w) images, $jobs at a time"
echo "$run_list" | grep . | xargs -P "$jobs" -L 1 bash -c 'run_test "$0" "$1"' | tee "$build/summary$suffix.txt"

# Total, a missing or crashed result counting as a failure
runs=$(wc -l <"$build/summary$suffix.txt")
clean=$(grep -cE ': [0-9]+ passed, 0 failed \(' "$build/summary$suffix.txt")
passed=$(grep -oE '[0-9]+ passed' "$build/summary$suffix.txt" | awk '{ s += $1 } END { print s + 0 }')
failed=$(grep -oE '[0-9]+ failed' "$build/summary$suffix.txt" | awk '{ s += $1 } END { print s + 0 }')
broken=$(grep -c 'crashed or gave no result' "$build/summary$suffix.txt")
echo "$clean of $runs runs clean"
echo "wall clock $(( $(date +%s) - start_time )) s"
echo "$passed passed, $((failed + broken)) failed"
[ $((failed + broken)) -eq 0 ] && [ "$clean" -eq "$runs" ] && [ "$runs" -gt 0 ]
