#!/usr/bin/env bash
# Unchanged-shell check tests
set -u

cd "$(dirname "$0")/../../.."
cases=tests/cases/shell
work=${SHELL_TEST_WORK:-build/shell-test}
mkdir -p "$work"
passed=0
failed=0

# Record one outcome
outcome() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "[shell] PASS $1"
  else
    failed=$((failed + 1))
    echo "[shell] FAIL $1"
  fi
}

# Expect the check to pass, or to fail naming a unit
expect() {
  local name=$1 want=$2 text=$3
  shift 3
  local status=0
  python3 flow/check_shell.py "$@" > "$work/$name.log" 2>&1 || status=$?
  if [ "$want" = pass ] && [ "$status" -eq 0 ]; then
    outcome "$name" pass
  elif [ "$want" = fail ] && [ "$status" -eq 1 ] && grep -q -- "$text" "$work/$name.log"; then
    outcome "$name" pass
  else
    outcome "$name" fail
    sed 's/^/    /' "$work/$name.log"
  fi
}

# Fingerprint the tiny netlist
committed=$work/fingerprints.txt
if python3 flow/shell_fingerprint.py --out "$committed" tiny=$cases/tiny.json; then
  outcome fingerprint-file pass
else
  outcome fingerprint-file fail
fi

# Compare names changed and order shuffled, line by line
python3 flow/shell_fingerprint.py tiny=$cases/tiny.json > "$work/tiny.txt"
python3 flow/shell_fingerprint.py tiny=$cases/tiny_renamed.json > "$work/renamed.txt"
if cmp -s "$work/tiny.txt" "$work/renamed.txt"; then
  outcome renamed-same-fingerprints pass
else
  outcome renamed-same-fingerprints fail
  diff "$work/tiny.txt" "$work/renamed.txt" | sed 's/^/    /'
fi

# Check unchanged netlists
expect unchanged pass "" --fingerprints "$committed" --netlist tiny=$cases/tiny.json
expect renamed pass "" --fingerprints "$committed" --netlist tiny=$cases/tiny_renamed.json

# Check one-gate changes inside the kept unit
for change in init swap added removed; do
  expect "one-gate-$change" fail "shell unit tiny_top.unit (counter) moved" \
    --fingerprints "$committed" --netlist tiny=$cases/tiny_$change.json
done

# Check a change outside the unit, which moves the whole netlist only
expect core-change fail "whole netlist tiny_top (tiny_top) moved" \
  --fingerprints "$committed" --netlist tiny=$cases/tiny_core.json
if grep -q "tiny_top.unit (counter) unchanged" "$work/core-change.log"; then
  outcome core-change-keeps-unit pass
else
  outcome core-change-keeps-unit fail
fi

# Check inputs that cannot be read
expect missing-netlist fail "is missing" --fingerprints "$committed" --netlist tiny=$work/absent.json
expect missing-fingerprints fail "is missing" --fingerprints "$work/absent.txt" --netlist tiny=$cases/tiny.json
sed '3s/ unit / module /' "$committed" > "$work/garbled.txt"
expect garbled-fingerprints fail "cannot parse" --fingerprints "$work/garbled.txt" --netlist tiny=$cases/tiny.json
grep -v " design " "$committed" > "$work/no-design.txt"
expect no-whole-netlist fail "no whole netlist" --fingerprints "$work/no-design.txt" --netlist tiny=$cases/tiny.json
expect other-image fail "netlists were given for" --fingerprints "$committed" --netlist other=$cases/tiny.json

# Check the shell constraints dumps
expect constraints-equal pass "" --constraints qpsk=$cases/dump_qpsk.txt --constraints 16qam=$cases/dump_16qam.txt
expect constraints-moved fail "region qspi X60-100 Y1-31" \
  --constraints qpsk=$cases/dump_qpsk.txt --constraints 16qam=$cases/dump_moved.txt
expect constraints-cut fail "cut short" --constraints qpsk=$cases/dump_qpsk.txt --constraints 16qam=$cases/dump_cut.txt
expect constraints-missing fail "is missing" \
  --constraints qpsk=$cases/dump_qpsk.txt --constraints 16qam=$work/absent.txt
expect constraints-one fail "two images" --constraints qpsk=$cases/dump_qpsk.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
