#!/usr/bin/env bash
# Faults planted in copies of the level control and readout RTL, which the level tests must catch
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/level-faults}")
shift $(( $# > 0 ? 1 : 0 ))
images=${*:-qpsk 16qam}
image_option=$images
[ "$(echo $images | wc -w)" -gt 1 ] && image_option=both
parallel=${LEVEL_FAULT_JOBS:-2}
selected=${LEVEL_FAULTS:-}

# Name, test, file, the failure it must give, then the sed expressions that plant it
faults=(
  "slow_rise@level_step_ramp@rtl/core/level_control.sv@FAIL .*(core output entry|GAIN|gain moved)@s/(scaled_magnitude + 16'd16) >> 5;/(scaled_magnitude + 16'd16) >> 6;/"
  "no_start@level_start@rtl/core/level_control.sv@FAIL .*(GAIN|core output entry)@s/next_code  <= clamp_code(18'(signed'(gain_start)));/next_code  <= '0;/"
  "no_reacquire@level_fade@rtl/core/level_control.sv@FAIL .*(GAIN|core output entry)@/^        fast_count <= 8'(FAST_BLOCKS);\$/s/8'(FAST_BLOCKS)/fast_count/"
  "no_freeze@level_host@rtl/core/level_control.sv@FAIL .*(GAIN|core output entry)@s/update_freeze <= freeze;/update_freeze <= 1'b0;/"
  "swapped_controls@level_host@rtl/core/carrier_registers.sv@FAIL .*LEVEL_CONTROL [0-9]+ written@s/{manual, freeze} <= write_data\[1:0\]/{freeze, manual} <= write_data[1:0]/"
  "live_error_sum@snapshot_boundary@rtl/core/carrier_registers.sv@FAIL .*word 11 of block@s/ERROR_SUM: read_data <= latched_error_sum;/ERROR_SUM: read_data <= snapshot_error_sum;/"
  "clip_high_only@clipped_input@rtl/core/link_quality.sv@FAIL .*(CLIPPED|word 10 of block)@s/return value == 8'h80 || value == 8'h7F;/return value == 8'h7F;/"
)

# Copy the RTL beside links to the testbench and model, and plant one fault
plant() {
  local name=$1 file=$2
  shift 2
  local tree=$work/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$root/rtl" "$tree/rtl"
  ln -s "$root/sim" "$tree/sim"
  ln -s "$root/model" "$tree/model"
  for expression in "$@"; do
    sed -i "$expression" "$tree/$file"
  done
  if cmp -s "$root/$file" "$tree/$file"; then
    echo "$name: the planted line was not found in $file"
    return 1
  fi
  echo "$name: planted in a copy of $file"
  diff "$root/$file" "$tree/$file" | sed 's/^/  /'
}

# Build and run the test of each fault, a few side by side
caught=0
missed=0
for fault in "${faults[@]}"; do
  IFS='@' read -r -a fields <<< "$fault"
  name=${fields[0]}
  test=${fields[1]}
  [ -z "$selected" ] || [[ " $selected " == *" $name "* ]] || continue
  if plant "$name" "${fields[2]}" "${fields[@]:4}"; then
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do sleep 5; done
    echo "running $test on the copy with $name"
    bash "$work/$name/sim/run_top.sh" -b "$work/$name/build" -j 2 -i "$image_option" "$test" \
      > "$work/$name/run.log" 2>&1 &
  else
    missed=$((missed + 1))
  fi
done
wait

# Each run must fail on every image, with the message of its fault
for fault in "${faults[@]}"; do
  IFS='@' read -r -a fields <<< "$fault"
  name=${fields[0]}
  test=${fields[1]}
  pattern=${fields[3]}
  [ -z "$selected" ] || [[ " $selected " == *" $name "* ]] || continue
  [ -f "$work/$name/run.log" ] || continue
  for image in $images; do
    log=$work/$name/build/$image/$test.log
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
    if [ -n "$result" ] && ! echo "$result" | grep -q ' 0 failed$' && grep -qE "$pattern" "$log"; then
      echo "$image $name ($test) caught: $result"
      grep -m 1 -E "$pattern" "$log" | cut -c 1-170 | sed 's/^/  /'
      caught=$((caught + 1))
    else
      echo "$image $name ($test) MISSED: ${result:-no result line}, see $log"
      missed=$((missed + 1))
    fi
  done
done
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
