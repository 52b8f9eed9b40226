#!/usr/bin/env bash
# Faults planted in copies of the core RTL, which the assertions on the
# registered core resets must catch. The assertions are the same code in
# both images, so the QPSK image alone is run unless images are named.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/reset-faults}")
shift $(( $# > 0 ? 1 : 0 ))
images=${*:-qpsk}
image_option=$images
[ "$(echo $images | wc -w)" -gt 1 ] && image_option=both

# Name, test, file, the assertion message it must give, then the sed
# expressions that plant it
faults=(
  "entry_in_unit_reset@basic@rtl/core/demod_core.sv@carrier_pipeline: entry in the registered reset cycle@s/^      \.in_valid(level_valid),\$/      .in_valid(level_valid || stage_rst \&\& !core_rst),/"
  "window_clear_held@core_window@rtl/core/demod_core.sv@demod_core: window write in the delayed reg_rst cycle@s/window_reg_rst <= reg_rst;/window_reg_rst <= reg_rst || window_reg_rst;/"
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

caught=0
missed=0
for fault in "${faults[@]}"; do
  IFS='@' read -r -a fields <<< "$fault"
  name=${fields[0]}
  test=${fields[1]}
  if plant "$name" "${fields[2]}" "${fields[@]:4}"; then
    echo "running $test on the copy with $name"
    bash "$work/$name/sim/run_top.sh" -b "$work/$name/build" -j 2 -i "$image_option" "$test" \
      > "$work/$name/run.log" 2>&1 &
  else
    missed=$((missed + 1))
  fi
done
wait

# Each run must give the assertion's message and must not be clean
for fault in "${faults[@]}"; do
  IFS='@' read -r -a fields <<< "$fault"
  name=${fields[0]}
  test=${fields[1]}
  message=${fields[3]}
  [ -f "$work/$name/run.log" ] || continue
  for image in $images; do
    log=$work/$name/build/$image/$test.log
    line=$(grep -E "^$image $test: " "$work/$name/build/summary.txt" 2>/dev/null | tail -1)
    if [ -n "$line" ] && ! echo "$line" | grep -qE ': [0-9]+ passed, 0 failed \(' && grep -qF "$message" "$log"; then
      echo "$image $name ($test) caught: ${line#*: }"
      grep -m 1 -F "$message" "$log" | cut -c 1-170 | sed 's/^/  /'
      caught=$((caught + 1))
    else
      echo "$image $name ($test) MISSED: ${line:-no result line}, see $log"
      missed=$((missed + 1))
    fi
  done
done
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
