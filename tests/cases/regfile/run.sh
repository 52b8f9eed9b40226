#!/usr/bin/env bash
# Event counter and output FIFO reset skew benches, and the bad inputs they must catch
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/regfile-cases}")
cases=$root/tests/cases/regfile
rm -rf "$build"
mkdir -p "$build"

passed=0
failed=0

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Copy the RTL, apply one substitution to a file of the copy, and fail if
# it changed nothing
plant() {
  name=$1 file=$2 pattern=$3
  rm -rf "$build/$name"
  cp -r "$root/rtl" "$build/$name"
  sed -i "$pattern" "$build/$name/$file"
  if cmp -s "$root/rtl/$file" "$build/$name/$file"; then
    echo "$name: the planted line was not found in rtl/$file"
    return 1
  fi
}

# Compile a bench against an RTL tree: name, top, RTL tree
compile() {
  name=$1 top=$2 rtl=$3
  case $top in
    counter_bench) sources="$rtl/demod_pkg.sv $rtl/shell/sync_bits.sv $rtl/shell/register_file.sv" ;;
    reset_skew_bench) sources="$rtl/demod_pkg.sv $rtl/shell/sync_bits.sv $rtl/shell/fifo_reset_side.sv
                               $rtl/shell/dc_fifo.sv $rtl/shell/event_sync.sv $rtl/shell/output_fifos.sv" ;;
  esac
  iverilog -g2012 -o "$build/$name.vvp" -s "$top" $sources "$cases/$top.sv" > "$build/$name.compile.log" 2>&1
}

# Run one bench: name, expected outcome (pass, or a pattern the failing log
# must hold), plusargs
run() {
  name=$1 expect=$2
  shift 2
  echo "== $name"
  if [ ! -f "$build/$name.vvp" ]; then
    echo "   FAIL: did not compile, see $build/$name.compile.log"
    failed=$((failed + 1))
    return
  fi
  vvp -n "$build/$name.vvp" "$@" > "$build/$name.log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" | tail -n 1)
  errors=$(grep -c "ERROR" "$build/$name.log")
  grep -E "^[0-9]+ (reads|entries)" "$build/$name.log" | sed 's/^/   /'
  echo "   ${summary:-no summary line}, $errors assertion errors"
  if [ -z "$summary" ]; then
    echo "   FAIL: no summary line"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if echo "$summary" | grep -q ' 0 failed$' && [ "$errors" -eq 0 ]; then
      passed=$((passed + 1))
    else
      echo "   FAIL: the bench must pass, see $build/$name.log"
      failed=$((failed + 1))
    fi
  elif grep -qE "$expect" "$build/$name.log"; then
    echo "   caught as it must be: $(grep -m 1 -E "$expect" "$build/$name.log" | cut -c 1-110)"
    passed=$((passed + 1))
  else
    echo "   FAIL: \"$expect\" not in $build/$name.log"
    failed=$((failed + 1))
  fi
}

# Counter bench on the RTL, then with four planted faults
compile counter counter_bench "$root/rtl"
run counter pass

plant event_dropped shell/register_file.sv \
  "s/flushed_event   <= |(flush_select & has_events);/flushed_event   <= 1'b0;/" \
  && compile event_dropped counter_bench "$build/event_dropped"
run event_dropped "^FAIL .*counter [0-9]+ read"

plant no_forwarding shell/register_file.sv "s/forward_hit     <= writeback_same;/forward_hit     <= 1'b0;/" \
  && compile no_forwarding counter_bench "$build/no_forwarding"
run no_forwarding "^FAIL .*counter [0-9]+ read"

plant sweep_late shell/register_file.sv "s/sweep_select <= COUNTERS'(1);/sweep_select <= COUNTERS'(2);/" \
  && compile sweep_late counter_bench "$build/sweep_late"
run sweep_late "ERROR.*flush select 0x[0-9a-f]+ is not counter"

plant never_cleared shell/register_file.sv "s/if (core_rst || flush_select\[i\])/if (core_rst)/" \
  && compile never_cleared counter_bench "$build/never_cleared"
run never_cleared "ERROR.*pre-counters 0x[0-9a-f]+ wrapped"

# Reset skew bench, then a write in the cycle after the core reset, and a
# marked entry early enough to leave
compile reset_skew reset_skew_bench "$root/rtl"
run reset_skew pass
cp "$build/reset_skew.vvp" "$build/early_write.vvp"
run early_write "ERROR.*wrote an entry in the cycle after the core reset" +early_write
cp "$build/reset_skew.vvp" "$build/marked_early.vvp"
run marked_early "^FAIL .*written in the first cycle of a core reset left" +mark_before=2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
