#!/usr/bin/env bash
# Clock plan checks against planted faults
#
# Each PLL fault is planted by sed in a copy of rtl/shell/clock_reset.sv and
# each clock route fault in a netlist written by routes.py, from the clock
# nets of the routed netlist given as the second argument or from its own.
# Every fault must fail its check with the message given, and the unchanged
# inputs must pass.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/clock-checks}")
routed=${2:-}
python=${PYTHON:-python3}
source_file=$root/rtl/shell/clock_reset.sv
mkdir -p "$work"
passed=0
failed=0

# Record one outcome
outcome() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
    sed 's/^/    /' "$work/$1.log" | tail -n 12
  fi
}

# Expect a pass, or a failure whose output matches a pattern
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$pattern" = pass ]; then
    [ $status -eq 0 ] && grep -q 'PASS' "$work/$name.log" && outcome "$name" pass || outcome "$name" fail
  else
    [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.log" && outcome "$name" pass || outcome "$name" fail
  fi
}

# PLL faults: name, message, then the sed expression on the instance's lines
pll_faults=(
  "core-vco-high@core_pll: VCO 1260.000 MHz outside@/) core_pll (/,/EHXPLLL/ s/\.CLKOP_DIV(7)/.CLKOP_DIV(14)/"
  "tx-vco-low@tx_pll: VCO 300.000 MHz outside@/) tx_pll (/,/EHXPLLL/ s/\.CLKOP_DIV(2)/.CLKOP_DIV(1)/"
  "hram-frequency@hram_pll: CLKOP runs at 141.667 MHz@/) hram_pll (/,/EHXPLLL/ s/\.CLKFB_DIV(16)/.CLKFB_DIV(17)/"
  "hram-phase@hram_pll: CLKOS phase 108.0 degrees@/) hram_pll (/,/EHXPLLL/ s/\.CLKOS_FPHASE(2)/.CLKOS_FPHASE(4)/"
  "core-missing@core_pll: no EHXPLLL instance@s/) core_pll (/) core_clock_pll (/"
)

# The PLL names follow their parameter lists, so plant on a reversed copy
expect plls-committed pass "$python" "$root/constraints/check_plls.py" --source "$source_file"
for fault in "${pll_faults[@]}"; do
  IFS='@' read -r name pattern expression <<< "$fault"
  copy=$work/$name.sv
  tac "$source_file" | sed "$expression" | tac > "$copy"
  if cmp -s "$source_file" "$copy"; then
    echo "planted line not found" > "$work/plls-$name.log"
    outcome "plls-$name" fail
    continue
  fi
  expect "plls-$name" "$pattern" "$python" "$root/constraints/check_plls.py" --source "$copy"
done

# Clock route faults on a written netlist
"$python" "$root/tests/cases/clocks/routes.py" --out "$work/routes" ${routed:+--from "$routed"} > "$work/routes-written.log" 2>&1 || {
  echo "routes.py failed" >> "$work/routes-written.log"
  outcome routes-written fail
}
if [ -f "$work/routes/good.json" ]; then
  expect routes-good pass "$python" "$root/constraints/check_clock_routes.py" "$work/routes/good.json"
  while IFS='@' read -r name pattern; do
    expect "routes-$name" "$pattern" "$python" "$root/constraints/check_clock_routes.py" "$work/routes/$name.json"
  done < <("$python" "$root/tests/cases/clocks/routes.py" --list)
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
