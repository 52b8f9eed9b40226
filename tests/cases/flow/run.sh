#!/usr/bin/env bash
# Flow script tests
set -u

cd "$(dirname "$0")/../../.."
cases=tests/cases/flow
work=${FLOW_TEST_WORK:-build/flow/test}
results=${1:-}
mkdir -p "$work"
export TMPDIR=/tmp
passed=0
failed=0

# Record one outcome
outcome() {
  local name=$1 status=$2
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
    echo "[flow-tools] PASS $name"
  else
    failed=$((failed + 1))
    echo "[flow-tools] FAIL $name"
  fi
  if [ -n "$results" ]; then
    mkdir -p "$results"
    echo "$status 0" > "$results/flow-$name"
  fi
}

# Expect a command to succeed or to fail
expect_pass() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then outcome "$name" pass; else
    outcome "$name" fail; tail -n 20 "$work/$name.log" | sed 's/^/    /'; fi
}

expect_fail() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    outcome "$name" fail; echo "    the check passed a bad input"
  else
    outcome "$name" pass; echo "    failed as intended: $(grep -m1 -iE 'fail|error|missing' "$work/$name.log" | cut -c1-150)"
  fi
}

# Expect a command to fail and to give the reason in its output
expect_fail_with() {
  local name=$1 reason=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    outcome "$name" fail; echo "    the check passed a bad input"
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    outcome "$name" fail; echo "    failed without the reason '$reason':"; tail -n 20 "$work/$name.log" | sed 's/^/    /'
  else
    outcome "$name" pass; echo "    failed as intended: $(grep -m1 -- "$reason" "$work/$name.log" | sed 's/^ *//' | cut -c1-150)"
  fi
}

# Build the two-domain design, clean, with an unsynchronized single bit and
# with a binary bus crossing bit by bit
for variant in good bad bus; do
  defines=""
  [ "$variant" = bad ] && defines="-D BAD_CROSSING"
  [ "$variant" = bus ] && defines="-D BAD_BUS"
  echo "[flow-tools] synthesis and place and route of two_domains ($variant)"
  yosys -q -p "read_slang $defines --top two_domains $cases/two_domains.sv; \
    synth_ecp5 -top two_domains -nowidelut -json $work/$variant.json" > "$work/synth-$variant.log" 2>&1 \
    || { echo "[flow-tools] yosys failed, see $work/synth-$variant.log"; exit 1; }
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 1 --seed 1 --placer static \
    --json "$work/$variant.json" --lpf $cases/two_domains.lpf --report "$work/$variant-report.json" \
    --detailed-timing-report --write "$work/$variant-routed.json" > "$work/pnr-$variant.log" 2>&1 \
    || { echo "[flow-tools] nextpnr failed, see $work/pnr-$variant.log"; exit 1; }
done

# Summary report on good and damaged inputs
expect_pass report-good python3 flow/report.py --report "$work/good-report.json" \
  --netlist "$work/good-routed.json" --log "$work/pnr-good.log" --out "$work/good-summary.md"
python3 - "$work" <<'EOF'
import json, sys
work = sys.argv[1]
report = json.load(open(f"{work}/good-report.json"))
del report["fmax"]
json.dump(report, open(f"{work}/no-fmax-report.json", "w"))
netlist = json.load(open(f"{work}/good-routed.json"))
cells = next(iter(netlist["modules"].values()))["cells"]
ram = next(cell for cell in cells.values() if cell["type"] == "DP16KD")
del ram["attributes"]["NEXTPNR_BEL"]
json.dump(netlist, open(f"{work}/unplaced-routed.json", "w"))
report = json.load(open(f"{work}/good-report.json"))
del report["detailed_net_timings"]
json.dump(report, open(f"{work}/no-nets-report.json", "w"))
EOF
expect_fail report-missing-fmax python3 flow/report.py --report "$work/no-fmax-report.json" \
  --netlist "$work/good-routed.json"
expect_fail report-unplaced-ram python3 flow/report.py --report "$work/good-report.json" \
  --netlist "$work/unplaced-routed.json"
expect_fail report-missing-report python3 flow/report.py --report "$work/absent.json" \
  --netlist "$work/good-routed.json"

# Worst shell and core paths on the core clock
expect_pass worst-paths python3 $cases/worst_paths_case.py good
expect_fail worst-paths-no-core-clock python3 $cases/worst_paths_case.py no-core-clock
expect_fail worst-paths-no-core-path python3 $cases/worst_paths_case.py no-core-path

# Crossing check on the clean design, on both faulty ones and on damaged
# lists and reports
check_crossings() {
  python3 flow/crossings.py --report "$work/$1-report.json" --netlist "$work/$1-routed.json" \
    --synthesized "$work/$1.json" "${@:2}"
}
clean_list=$cases/two_domains_crossings.rst
fault_list=$cases/two_domains_faults.rst
expect_pass crossings-good check_crossings good --list $clean_list --out "$work/good-crossings.md"
if [ "$(grep -c '^| T[0-9] | clk_a | clk_b | .* | ok |$' "$work/good-crossings.md")" -eq 6 ] &&
   grep -q '^| T1 | clk_a | clk_b | Gray | 1 | 4 of 4 | skew .* | 6.25 ns by step (step 6.25, period 11.11) | ok |$' \
     "$work/good-crossings.md" &&
   grep -q '^| T4 | clk_a | clk_b | reset synchronizer | 1 | 2 of 2 |' "$work/good-crossings.md" &&
   grep -q '^None.$' "$work/good-crossings.md"; then
  outcome crossings-listed pass
else
  outcome crossings-listed fail
fi
expect_fail_with crossings-unsynchronized "flag_b is not followed by a second stage" \
  check_crossings bad --list $clean_list --list $fault_list
expect_fail_with crossings-unsynchronized-unlisted "unlisted: clk_a -> clk_b into flag_b" \
  check_crossings bad --list $clean_list
expect_fail_with crossings-bus-bit-by-bit "4 bits of count_a cross bit by bit into count_sync1" \
  check_crossings bus --list $clean_list --list $fault_list
expect_fail_with crossings-bus-unlisted "unlisted: clk_a -> clk_b into count_sync1" \
  check_crossings bus --list $clean_list
expect_fail_with crossings-entry-not-found "F1: not found in the routed netlist" \
  check_crossings good --list $clean_list --list $fault_list

# A held word whose bound the list sets below its routed delay
sed 's/^     - 22.2 ns$/     - 0.1 ns/' $clean_list > "$work/tight-crossings.rst"
if [ "$(diff $clean_list "$work/tight-crossings.rst" | grep -c '^>')" -ne 1 ]; then
  outcome crossings-bound-exceeded fail; echo "    the held bound of T3 was not found in $clean_list"
else
  expect_fail_with crossings-bound-exceeded "word_b: routed arrival .* exceeds the 0.10 ns bound" \
    check_crossings good --list "$work/tight-crossings.rst"
fi

# A Gray pointer whose skew lies between its step interval (one clk_a
# period) and the clk_b period, made by delaying one bit in the report
rm -f "$work/gray-skew-report.json"
python3 - "$work" <<'EOF'
import json, sys
work = sys.argv[1]
report = json.load(open(f"{work}/good-report.json"))
endpoints = [endpoint for net in report["detailed_net_timings"] if net["net"] == "gray_a[1]"
             for endpoint in net["endpoints"] if endpoint["cell"].startswith("gray_sync1")]
if len(endpoints) != 1:
    sys.exit(f"expected one route from gray_a[1] into gray_sync1, found {len(endpoints)}")
endpoints[0]["delay"] = [delay + 8.0 for delay in endpoints[0]["delay"]]
arrivals = [endpoint["delay"] for net in report["detailed_net_timings"] for endpoint in net["endpoints"]
            if endpoint["cell"].startswith("gray_sync1") and endpoint["port"] == "M"]
skew = max(max(delay) for delay in arrivals) - min(min(delay) for delay in arrivals)
if not 6.25 < skew < 11.11:
    sys.exit(f"skew {skew:.2f} ns is not between 6.25 and 11.11 ns")
print(f"[flow-tools] Gray skew {skew:.2f} ns in gray-skew-report.json")
json.dump(report, open(f"{work}/gray-skew-report.json", "w"))
EOF
if [ -f "$work/gray-skew-report.json" ]; then
  expect_fail_with crossings-gray-skew-above-step "gray_sync1: routed skew .* exceeds the 6.25 ns bound set by the step" \
    python3 flow/crossings.py --report "$work/gray-skew-report.json" --netlist "$work/good-routed.json" \
    --synthesized "$work/good.json" --list $clean_list
else
  outcome crossings-gray-skew-above-step fail; echo "    no report with a delayed Gray bit"
fi

# A Gray entry bounded by the period alone, without its step interval
sed '/^   \* - T1$/,/^   \* - T2$/s/^     - step 1 cycle$/     - period/' $clean_list > "$work/no-step-crossings.rst"
if [ "$(diff $clean_list "$work/no-step-crossings.rst" | grep -c '^>')" -ne 1 ]; then
  outcome crossings-gray-without-step fail; echo "    the step interval of T1 was not found in $clean_list"
else
  expect_fail_with crossings-gray-without-step "entry T1: a Gray entry needs the step interval" \
    check_crossings good --list "$work/no-step-crossings.rst"
fi

# A list table that has lost a cell, and a report without net timing
sed '/^   \* - T3$/,/^   \* - T4$/{/^     - held$/d}' $clean_list > "$work/broken-crossings.rst"
expect_fail_with crossings-unparsable-list "row 3: 7 cells, expected 8" \
  check_crossings good --list "$work/broken-crossings.rst"
expect_fail_with crossings-missing-net-timing "report has no 'detailed_net_timings' section" \
  python3 flow/crossings.py --report "$work/no-nets-report.json" --netlist "$work/good-routed.json" \
  --list $clean_list
expect_fail_with crossings-other-build "not in the synthesized netlist" \
  python3 flow/crossings.py --report "$work/bad-report.json" --netlist "$work/bad-routed.json" \
  --synthesized "$work/good.json" --list $clean_list
expect_fail_with crossings-missing-report "cannot read report" \
  python3 flow/crossings.py --report "$work/absent.json" --netlist "$work/good-routed.json" --list $clean_list

# Device check of a packed design and of one packed for another package
expect_pass device-good bash -c "nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $work/good.json \
  --lpf $cases/two_domains.lpf --pack-only --write $work/good-packed.json > $work/pack-good.log 2>&1 &&
  python3 flow/check_device.py $work/good-packed.json"
expect_fail device-wrong-grade bash -c "nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $work/good.json \
  --lpf $cases/two_domains.lpf --pack-only --write $work/grade7-packed.json > $work/pack-grade7.log 2>&1 &&
  python3 flow/check_device.py $work/grade7-packed.json"

# LUT4 mapping of the synthesized netlist, with and without -nowidelut
for option in -nowidelut ""; do
  name=lut4; [ -z "$option" ] && name=widelut
  yosys -q -p "read_slang --top wide_mux $cases/wide_mux.sv; synth_ecp5 -top wide_mux $option \
    -json $work/wide-$name.json" > "$work/synth-wide-$name.log" 2>&1 &&
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$work/wide-$name.json" --pack-only \
    --write "$work/wide-$name-packed.json" > "$work/pack-wide-$name.log" 2>&1
done
expect_pass device-lut4-mapping python3 flow/check_device.py "$work/wide-lut4-packed.json" \
  --netlist "$work/wide-lut4.json"
expect_fail device-wide-lut-mapping python3 flow/check_device.py "$work/wide-widelut-packed.json" \
  --netlist "$work/wide-widelut.json"

# Stage runner reruns on content, not dates
stage_dir=$work/stage
rm -rf "$stage_dir"
mkdir -p "$stage_dir"
echo one > "$stage_dir/input.txt"
run_stage() {
  python3 flow/stage.py --name copy --stamp "$stage_dir/copy.stamp" --in "$stage_dir/input.txt" \
    --out "$stage_dir/output.txt" -- cp "$stage_dir/input.txt" "$stage_dir/output.txt"
}
first=$(run_stage)
second=$(run_stage)
touch "$stage_dir/input.txt"
third=$(run_stage)
echo two > "$stage_dir/input.txt"
fourth=$(run_stage)
echo damaged > "$stage_dir/output.txt"
fifth=$(run_stage)
if [[ $first == *done* && $second == *"up to date"* && $third == *"up to date"* && $fourth == *done* &&
      $fifth == *done* ]] && [ "$(cat "$stage_dir/output.txt")" = two ]; then
  outcome stage-content-hash pass
else
  outcome stage-content-hash fail
  printf '    %s\n' "$first" "$second" "$third" "$fourth" "$fifth"
fi
expect_fail stage-missing-input python3 flow/stage.py --name copy --stamp "$stage_dir/other.stamp" \
  --in "$stage_dir/absent.txt" -- true

# Placement regions on the shell stand-in with its shell units kept, on the
# same stand-in flattened, and on a design that lacks the shell
keep_shell="setattr -mod -set keep_hierarchy 1 unit_standin\$*receive unit_standin\$*frame_builder \
  unit_standin\$*output_fifo unit_standin\$*host.*"
expect_pass regions-shell bash -c "yosys -q -p 'read_slang --best-effort-hierarchy --top shell_regions \
  $cases/shell_regions.sv; hierarchy -top shell_regions; $keep_shell; \
  synth_ecp5 -top shell_regions -nowidelut -json $work/shell.json' &&
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 1 --seed 1 --placer static \
  --json $work/shell.json --lpf $cases/shell_regions.lpf --pre-place constraints/regions.py \
  --write $work/shell-routed.json > $work/pnr-shell.log 2>&1 &&
  python3 $cases/check_regions.py $work/shell-routed.json"
expect_fail_with regions-flat-shell "is not a kept module instance" bash -c "yosys -q -p 'read_slang \
  --top shell_regions $cases/shell_regions.sv; synth_ecp5 -top shell_regions -nowidelut -json $work/shell-flat.json' &&
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 1 --placer static --json $work/shell-flat.json \
  --lpf $cases/shell_regions.lpf --pre-place constraints/regions.py --no-route"
expect_fail regions-no-shell nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 1 --placer static \
  --json "$work/good.json" --lpf $cases/two_domains.lpf --pre-place constraints/regions.py --no-route

# Line coverage of a bench that never reaches the counter's wrap
echo "[flow-tools] Verilator line coverage of coverage_counter"
rm -rf "$work/coverage"
verilator --binary --coverage-line --timing -Wno-fatal --top-module coverage_bench \
  $cases/coverage_counter.sv -Mdir "$work/coverage" > "$work/coverage-build.log" 2>&1 &&
  "$work/coverage/Vcoverage_bench" +verilator+coverage+file+"$work/coverage/counter.dat" > "$work/coverage-run.log" 2>&1
expect_pass coverage-summary python3 flow/coverage.py --prefix $cases/ --minimum 80 \
  --out "$work/coverage/summary.md" "$work/coverage/counter.dat"
expect_fail coverage-below-minimum python3 flow/coverage.py --prefix $cases/ --minimum 100 \
  --out "$work/coverage/strict.md" "$work/coverage/counter.dat"
expect_fail coverage-missing-data python3 flow/coverage.py --out "$work/coverage/none.md" "$work/coverage/absent.dat"

# Receive capture timing on a complete SDF, on one without a lane and on one
# with the zero clock network that nextpnr writes
python3 $cases/rx_capture_sdf.py "$work/rx-complete.sdf" > /dev/null
python3 $cases/rx_capture_sdf.py --drop 'rx_data[6]' "$work/rx-no-lane.sdf" > /dev/null
python3 $cases/rx_capture_sdf.py --zero-network "$work/rx-zero-network.sdf" > /dev/null
check_capture() { python3 flow/rx_capture_timing.py --launch-ps 1237:1237 --sdf "$work/rx-$1.sdf" --out "$work/rx-$1.md"; }
expect_pass rx-capture-complete check_capture complete
if grep -q '^| rx_marker\[0\] | .* | 2080 to 2180 | 3212 | -1340 | 1872 |$' "$work/rx-complete.md"; then
  outcome rx-capture-window pass; else outcome rx-capture-window fail; fi
expect_fail_with rx-capture-missing-lane "rx_data\[6\]: no input cell" check_capture no-lane
expect_fail_with rx-capture-zero-network "absent: clock network (0 ps" check_capture zero-network

# Planted-bug table handling
expect_pass mutation-operators python3 tests/cases/flow/test_mutation.py

echo "[flow-tools] $passed passed, $failed failed"
[ "$failed" -eq 0 ]
