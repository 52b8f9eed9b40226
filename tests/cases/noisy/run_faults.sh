#!/usr/bin/env bash
# Bad inputs of the noisy-point tests, which must fail
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/sim/top}")
binary=$build/16qam/obj/demod_tb

# Test, plusarg and the failure it must give. The natural symbol is one short of the
# slip that releases 1.1 and 1.2 give on their channel (symbol 122164).
faults="noisy_slips|+noisy_fault=k0|FAIL  carrier [0-3] slip [0-9]+: k0 [0-9]+ sign -?1, not within 32
noisy_slips|+noisy_fault=window|FAIL  carrier [0-3] entry [0-9]+: LLR [0-9a-f]+ outside every slip window
noisy_slips|+noisy_fault=correction|FAIL  carrier [0-3] slip [0-9]+: correction at kd
noisy_natural_slip|+noisy_fault=k0|FAIL  carrier [0-3]: natural slip at entry [0-9]+ not localized
noisy_natural_slip|+noisy_fault=point|FAIL  carrier [0-3]: no natural slip in the channel phase
noisy_natural_slip|+natural_symbol=122163|FAIL  carrier [0-3]: natural slip at symbol [0-9]+, the model's search found"

if [ ! -x "$binary" ]; then
  echo "no 16qam testbench binary in $build, build it with sim/run_top.sh -i 16qam -b $build"
  echo "0 passed, 1 failed"
  exit 1
fi

caught=0
missed=0
while IFS='|' read -r test plusarg pattern; do
  name=${plusarg#+}
  log=$build/16qam/fault-$test-${name%%=*}-${name#*=}.log
  echo "16qam $test $plusarg"
  (cd "$build/16qam" && timeout 1800 "$binary" +test="$test" +seed=1 "$plusarg") >"$log" 2>&1
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -n "$result" ] && ! echo "$result" | grep -q ' 0 failed$' && grep -qE "$pattern" "$log"; then
    echo "  caught: $result"
    caught=$((caught + 1))
  else
    echo "  MISSED: ${result:-no result line}, see $log"
    missed=$((missed + 1))
  fi
done <<< "$faults"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
