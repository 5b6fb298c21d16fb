#!/usr/bin/env bash
# ============================================================================
# power_up.sh -- the top's reset from given power-up states, in Icarus
# ============================================================================

# Usage: power_up.sh OUT_DIR [PATCH]
# A PATCH is applied to a copy of the RTL first. The bench is built once and
# run once for each trial: the listed power-up states 0 to 7 and drawn ones
# up to TRIALS-1.

set -uo pipefail

out=$1
patch_file=${2:-}
time_limit=600
trials=${POWER_UP_TRIALS:-48}

fail() {
  echo "FAIL power_up: $*"
  exit 1
}

for tool in iverilog vvp python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done

# RTL list
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
  || fail "cannot read the file list of design.json"
[[ -n $rtl ]] || fail "design.json lists no RTL"

rm -rf "$out"
mkdir -p "$out"

if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch $patch_file"
  mkdir -p "$out/src"
  for file in $rtl; do
    [[ -f $file ]] || fail "missing $file"
    mkdir -p "$out/src/$(dirname "$file")"
    cp "$file" "$out/src/$file"
  done
  patch -d "$out/src" -p1 --forward --batch < "$patch_file" > "$out/patch.log" 2>&1 \
    || fail "patch $patch_file does not apply (see $out/patch.log)"
  sources=$(for file in $rtl; do printf '%s ' "$out/src/$file"; done)
else
  sources=$rtl
fi

models="tb/models/ulbf_kit_cells.sv scripts/checks/fakeram_256x64.sv"
bench=scripts/checks/power_up_tb.sv
for file in $sources $models $bench; do
  [[ -f $file ]] || fail "missing $file"
done

# Build
# Icarus prints "sorry" notes on the sensitivity of some always_comb
# blocks; they widen the sensitivity and change no result.
timeout "$time_limit" iverilog -g2012 -o "$out/power_up.vvp" -s power_up_tb \
  $sources $models $bench > "$out/build.log" 2>&1
status=$?
(( status == 124 )) && fail "iverilog timed out after $time_limit s"
(( status == 0 )) || fail "iverilog failed (see $out/build.log)"
if grep -v ': sorry: constant selects in always_\* processes' "$out/build.log" | grep -q .; then
  grep -v ': sorry: constant selects in always_\* processes' "$out/build.log" | head -5
  fail "iverilog printed warnings or errors (see $out/build.log)"
fi

# Run
passed=0
for ((trial = 0; trial < trials; trial++)); do
  log=$out/trial_$trial.log
  timeout "$time_limit" vvp -n "$out/power_up.vvp" +trial=$trial > "$log" 2>&1
  status=$?
  (( status == 124 )) && fail "vvp timed out after $time_limit s in trial $trial"
  (( status == 0 )) || fail "vvp exited with $status in trial $trial (see $log)"
  grep '^trial ' "$log" >> "$out/trials.txt"
  if grep -q '^POWERUP FAIL' "$log"; then
    grep '^POWERUP FAIL' "$log" | head -4
  elif grep -q "^POWERUP PASS trial $trial\$" "$log"; then
    passed=$((passed + 1))
  else
    fail "trial $trial ended without a result (see $log)"
  fi
done

cat "$out/trials.txt"
(( passed == trials )) || fail "$((trials - passed)) of $trials power-up trials missed (see $out/trial_*.log)"
echo "PASS power_up: $trials power-up trials"
