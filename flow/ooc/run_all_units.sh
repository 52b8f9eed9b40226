#!/usr/bin/env bash
# Out-of-context table of the core units

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: $0 -b build folder [-j parallel runs, at most 3] [-f MHz] [-s \"seeds\"] [-v \"variants\"] [unit ...]"
build=""
jobs=3
freq=120
seeds="1 2 3"
variants="qpsk 16qam"

while getopts "b:j:f:s:v:" option; do
  case $option in
    b) build=$(realpath -m "$OPTARG") ;;
    j) jobs=$OPTARG ;;
    f) freq=$OPTARG ;;
    s) seeds=$OPTARG ;;
    v) variants=$OPTARG ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ -n "$build" ] || { echo "$usage"; exit 2; }
[ "$jobs" -ge 1 ] && [ "$jobs" -le 3 ] || { echo "-j must be 1 to 3"; exit 2; }

# Take every module file of rtl/core unless units are named
units=${*:-$(cd "$root/rtl/core" && ls *.sv | sed 's/\.sv$//')}

# A missing tool fails the whole table
for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "missing tool $tool"; echo "0 passed, 1 failed"; exit 1; }
done
mkdir -p "$build"
echo "timing $(echo $units | wc -w) units alone at $freq MHz, variants $variants, seeds $seeds, $jobs at a time"

# Synthesize one unit, its submodules taken by file name from rtl/core
synthesize() {
  local unit=$1 variant=$2
  local shell_packages

  # The core top takes the receive side, and its I/O cells, from the shell
  shell_packages=$(ls "$root"/rtl/shell/*_pkg.sv 2>/dev/null | tr '\n' ' ')
  cells=$(yosys-config --datdir)/ecp5/cells_bb.v
  local dir=$build/$unit-$variant
  local define=""
  [ "$variant" = 16qam ] && define=-DDEMOD_16QAM
  mkdir -p "$dir"
  rm -f "$dir/netlist.json" "$dir/statistics.txt"
  TMPDIR=/tmp timeout 3600 yosys -q -l "$dir/yosys.log" -p "
    read_slang $define -v $cells $root/rtl/demod_pkg.sv $shell_packages $root/rtl/core/$unit.sv \
      -y $root/rtl/core -y $root/rtl/shell --libext .sv --top $unit
    synth_ecp5 -nowidelut -top $unit -json $dir/netlist.json
    tee -q -o $dir/statistics.txt stat
  " >/dev/null 2>&1
  echo "exit status $?" >"$dir/yosys.status"
  echo "synthesized $unit ($variant): $(tail -1 "$dir/yosys.status")"
}

# Place and route one unit on one seed
place_and_route() {
  local unit=$1 variant=$2 seed=$3
  local dir=$build/$unit-$variant
  local run=$dir/seed$seed
  mkdir -p "$run"
  rm -f "$run/report.json"
  if ! grep -q '^exit status 0$' "$dir/yosys.status" 2>/dev/null || [ ! -s "$dir/netlist.json" ]; then
    echo "skipped, synthesis failed" >"$run/nextpnr.status"
    echo "skipped $unit ($variant) seed $seed, synthesis failed"
    return
  fi
  timeout 3600 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --freq "$freq" --seed "$seed" --json "$dir/netlist.json" \
    --report "$run/report.json" --detailed-timing-report --log "$run/nextpnr.log" --quiet \
    >/dev/null 2>&1
  echo "exit status $?" >"$run/nextpnr.status"
  echo "placed and routed $unit ($variant) seed $seed: $(cat "$run/nextpnr.status")"
}

export -f synthesize place_and_route
export root build freq

# Synthesize every unit of every variant
for variant in $variants; do
  for unit in $units; do echo "$unit $variant"; done
done | xargs -P "$jobs" -L 1 bash -c 'synthesize "$0" "$1"'

# Place and route the largest netlists first, so the long runs overlap
for variant in $variants; do
  for unit in $units; do
    size=$(stat -c %s "$build/$unit-$variant/netlist.json" 2>/dev/null || echo 0)
    for seed in $seeds; do echo "$size $unit $variant $seed"; done
  done
done | sort -rn | cut -d' ' -f2- | xargs -P "$jobs" -L 1 bash -c 'place_and_route "$0" "$1" "$2"'

# Write the table, every failure as a row of its own
python3 "$root/flow/ooc/unit_table.py" --build "$build" --freq "$freq" --seeds $seeds \
  --variants $variants --units $units --out "$build/ooc-units.md" >"$build/tally.txt"
status=$?
cat "$build/ooc-units.md" "$build/tally.txt"
exit $status
