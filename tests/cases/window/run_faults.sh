#!/usr/bin/env bash
# Faults planted in copies of the register file, which the core window test must catch
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/window-faults}")
shift $(( $# > 0 ? 1 : 0 ))
images=${*:-qpsk 16qam}
image_option=$images
[ "$(echo $images | wc -w)" -gt 1 ] && image_option=both
file=rtl/shell/register_file.sv

# Name, the failure it must give, then the sed expressions that plant it
faults=(
  "carrier|FAIL  window strobes read [01]+ write [01]+, the request|s/request_address\[9:6\] == 4'(c + 1)/request_address[9:6] == 4'(4 - c)/"
  "reset|write, -1 cycles after the core reset\)|s/assign core_register_write = {4{write_enable}}/assign core_register_write = {4{request_valid \&\& write_request}}/"
  "late|reads [0-9a-f]+, the core drove|s/take_core\[c\] ? core_register_read_data\[c\]/take_core[c] ? core_read_late[c]/|/^  \/\/ Merge the core windows$/i\  logic [3:0][31:0] core_read_late;|/^  \/\/ Merge the core windows$/i\  always_ff @(posedge core_clk) core_read_late <= core_register_read_data;"
)

# Copy the RTL beside links to the testbench and model, and plant one fault
plant() {
  local name=$1
  shift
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

# Build and run the test of each fault side by side
caught=0
missed=0
names=()
for fault in "${faults[@]}"; do
  IFS='|' read -r -a fields <<< "$fault"
  name=${fields[0]}
  if plant "$name" "${fields[@]:2}"; then
    names+=("$name")
    bash "$work/$name/sim/run_top.sh" -b "$work/$name/build" -j 1 -i "$image_option" core_window \
      > "$work/$name/run.log" 2>&1 &
  else
    missed=$((missed + 1))
  fi
done
echo "running the core window test on ${#names[@]} planted copies"
wait

# Each run must fail on every image, with the message of its fault
for fault in "${faults[@]}"; do
  IFS='|' read -r -a fields <<< "$fault"
  name=${fields[0]}
  pattern=${fields[1]}
  [ -f "$work/$name/run.log" ] || continue
  for image in $images; do
    log=$work/$name/build/$image/core_window.log
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
    if [ -n "$result" ] && ! echo "$result" | grep -q ' 0 failed$' && grep -qE "$pattern" "$log"; then
      echo "$image $name caught: $result"
      grep -m 1 -E "$pattern" "$log" | cut -c 1-160 | sed 's/^/  /'
      caught=$((caught + 1))
    else
      echo "$image $name MISSED: ${result:-no result line}, see $log"
      missed=$((missed + 1))
    fi
  done
done
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
