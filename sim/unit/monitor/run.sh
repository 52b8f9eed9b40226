#!/bin/bash
# Carrier monitor unit testbench
set -u
cd "$(dirname "$0")/../../.."
out=${MONITOR_BUILD:-build/monitor}
mkdir -p "$out"

passed=0
failed=0

# Undeclared erasure run figures of the specification, section Carrier loss and return
figures="+longest=475 +clock_stop=78 +declared_at=79 +earliest=74"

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

echo "building tb_monitor"
binary="$out/tb_monitor/Vtb_monitor"
rm -f "$binary"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_monitor -Mdir "$out/tb_monitor" -j 2 \
  rtl/demod_pkg.sv $fifo rtl/shell/reset_sync.sv rtl/shell/event_sync.sv rtl/shell/rx_lane.sv \
  rtl/shell/lane_stepper.sv rtl/shell/marker_aligner.sv rtl/shell/rx_carrier.sv \
  rtl/core/pacer.sv rtl/core/carrier_monitor.sv rtl/core/demod_core.sv \
  rtl/core/carrier_pipeline.sv rtl/core/phase_estimator.sv rtl/core/fourth_power_estimator.sv \
  rtl/core/blind_phase_search.sv rtl/core/cordic_vectoring.sv rtl/core/window_sum.sv \
  rtl/core/drift_history.sv rtl/core/unwrap_detector.sv rtl/core/derotate_demap.sv rtl/core/span_buffer.sv \
  rtl/core/level_control.sv rtl/core/link_quality.sv rtl/core/carrier_registers.sv \
  sim/primitives/DELAYF.v sim/primitives/IDDRX1F.v \
  sim/unit/monitor/tb_monitor.sv > "$out/tb_monitor_build.log" 2>&1

# Clock stop, worst-case pattern, longer patterns and the pattern search
echo "running tb_monitor"
if [ -x "$binary" ]; then
  timeout 900 "$binary" $figures +search > "$out/tb_monitor.log" 2>&1
else
  echo "build failed" > "$out/tb_monitor.log"
fi
tally tb_monitor "$out/tb_monitor.log"

# The run length check must fail on an expected length one lower
name="tb_monitor with the longest run expected one entry shorter"
echo "running $name (must fail)"
if [ -x "$binary" ]; then
  timeout 900 "$binary" +longest=474 +clock_stop=78 +declared_at=79 +earliest=74 \
    > "$out/tb_monitor_short.out" 2>&1
fi
if grep -q '^FAIL worst-case pattern: longest undeclared run 475, expected 474' "$out/tb_monitor_short.out" 2>/dev/null; then
  echo "$name: failed as it must"
  passed=$((passed + 1))
else
  echo "FAIL $name: the check did not fail"
  failed=$((failed + 1))
fi

grep -h '^FAIL' "$out"/*.log
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
