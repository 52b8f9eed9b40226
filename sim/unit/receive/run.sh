#!/bin/bash
# Receive unit testbenches
set -u
cd "$(dirname "$0")/../../.."
out=build/receive
mkdir -p "$out"

passed=0
failed=0

# Run one testbench log and add its closing counts
tally() {
  local name=$1 log=$2
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "FAIL $name: no result line"
    failed=$((failed + 1))
    return
  fi
  echo "$name: $line"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

fifo="rtl/shell/sync_bits.sv rtl/shell/fifo_reset_side.sv rtl/shell/dc_fifo.sv"

# Dual-clock FIFO at the clock ratios of its users, the output FIFO
# (90 to 150 MHz) also counting the entries that a reader reset flushes
for setup in "6250 11111 4 0" "11111 6667 4 0" "11111 7500 4 0" "20000 11111 9 0" "6250 11111 9 0" \
             "11111 6667 4 1" "11111 6667 9 1"; do
  set -- $setup
  name="dc_fifo_tb write ${1} ps read ${2} ps depth 2^${3}"
  [ "$4" = 1 ] && name="$name, flushed entries counted"
  echo "running $name"
  if iverilog -g2012 -Pdc_fifo_tb.WR_PERIOD="$1" -Pdc_fifo_tb.RD_PERIOD="$2" -Pdc_fifo_tb.DEPTH_LOG2="$3" \
       -Pdc_fifo_tb.COUNT_FLUSHED="$4" -o "$out/dc_fifo_tb.vvp" $fifo sim/unit/receive/dc_fifo_tb.sv; then
    timeout 600 vvp -n "$out/dc_fifo_tb.vvp" > "$out/dc_fifo_tb.log" 2>&1
  else
    echo "build failed" > "$out/dc_fifo_tb.log"
  fi
  tally "$name" "$out/dc_fifo_tb.log"
done

# The flushed-entry check must fail on a FIFO that does not count them
name="dc_fifo_tb flushed-entry check against a FIFO without the count"
echo "running $name (must fail)"
if iverilog -g2012 -Pdc_fifo_tb.WR_PERIOD=11111 -Pdc_fifo_tb.RD_PERIOD=6667 -Pdc_fifo_tb.DEPTH_LOG2=4 \
     -Pdc_fifo_tb.COUNT_FLUSHED=1 -Pdc_fifo_tb.DUT_COUNT_FLUSHED=0 \
     -o "$out/dc_fifo_tb_bad.vvp" $fifo sim/unit/receive/dc_fifo_tb.sv; then
  timeout 600 vvp -n "$out/dc_fifo_tb_bad.vvp" > "$out/dc_fifo_tb_bad.out" 2>&1
fi
if grep -q '^FAIL reader reset' "$out/dc_fifo_tb_bad.out" 2>/dev/null; then
  echo "$name: failed as it must"
  passed=$((passed + 1))
else
  echo "FAIL $name: the check did not fail"
  failed=$((failed + 1))
fi

# Pacer behind the input FIFO
echo "running pacer_tb"
if iverilog -g2012 -o "$out/pacer_tb.vvp" $fifo rtl/core/pacer.sv sim/unit/receive/pacer_tb.sv; then
  timeout 600 vvp -n "$out/pacer_tb.vvp" > "$out/pacer_tb.log" 2>&1
else
  echo "build failed" > "$out/pacer_tb.log"
fi
tally pacer_tb "$out/pacer_tb.log"

# Event count crossing
echo "running event_sync_tb"
if iverilog -g2012 -o "$out/event_sync_tb.vvp" rtl/shell/sync_bits.sv rtl/shell/event_sync.sv \
     sim/unit/receive/event_sync_tb.sv; then
  timeout 600 vvp -n "$out/event_sync_tb.vvp" > "$out/event_sync_tb.log" 2>&1
else
  echo "build failed" > "$out/event_sync_tb.log"
fi
tally event_sync_tb "$out/event_sync_tb.log"

# Four carriers through demod_core
echo "running receive_tb"
if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module receive_tb -Mdir "$out/receive_tb" -j 2 \
     rtl/demod_pkg.sv $fifo rtl/shell/reset_sync.sv rtl/shell/event_sync.sv rtl/shell/rx_lane.sv \
     rtl/shell/lane_stepper.sv rtl/shell/marker_aligner.sv rtl/shell/rx_carrier.sv \
     rtl/core/pacer.sv rtl/core/carrier_monitor.sv rtl/core/demod_core.sv \
     rtl/core/carrier_pipeline.sv rtl/core/phase_estimator.sv rtl/core/fourth_power_estimator.sv \
     rtl/core/blind_phase_search.sv rtl/core/cordic_vectoring.sv rtl/core/window_sum.sv \
     rtl/core/drift_history.sv rtl/core/unwrap_detector.sv rtl/core/derotate_demap.sv rtl/core/span_buffer.sv \
     rtl/core/level_control.sv rtl/core/link_quality.sv rtl/core/carrier_registers.sv \
     sim/primitives/DELAYF.v sim/primitives/IDDRX1F.v \
     sim/unit/receive/receive_source.sv sim/unit/receive/receive_tb.sv > "$out/receive_tb_build.log" 2>&1; then
  timeout 1200 "$out/receive_tb/Vreceive_tb" > "$out/receive_tb.log" 2>&1
else
  echo "build failed" > "$out/receive_tb.log"
fi
tally receive_tb "$out/receive_tb.log"

grep -h '^FAIL' "$out"/*.log
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
