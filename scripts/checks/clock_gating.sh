#!/usr/bin/env bash
# ============================================================================
# clock_gating.sh -- gated clock simulation of the top in Icarus
# ============================================================================

# Usage: clock_gating.sh OUT_DIR [PATCH]
# A PATCH is applied to a copy of the RTL first.

set -uo pipefail

out=$1
patch_file=${2:-}
time_limit=600

fail() {
  echo "FAIL clock_gating: $*"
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
bench=scripts/checks/clock_gating_tb.sv
for file in $sources $models $bench; do
  [[ -f $file ]] || fail "missing $file"
done

# Build
# Icarus prints "sorry" notes on the sensitivity of some always_comb
# blocks; they widen the sensitivity and change no result.
timeout "$time_limit" iverilog -g2012 -o "$out/gating.vvp" -s clock_gating_tb \
  $sources $models $bench > "$out/build.log" 2>&1
status=$?
(( status == 124 )) && fail "iverilog timed out after $time_limit s"
(( status == 0 )) || fail "iverilog failed (see $out/build.log)"
if grep -v ': sorry: constant selects in always_\* processes' "$out/build.log" | grep -q .; then
  grep -v ': sorry: constant selects in always_\* processes' "$out/build.log" | head -5
  fail "iverilog printed warnings or errors (see $out/build.log)"
fi

# Run
timeout "$time_limit" vvp -n "$out/gating.vvp" > "$out/sim.log" 2>&1
status=$?
(( status == 124 )) && fail "vvp timed out after $time_limit s"
(( status == 0 )) || fail "vvp exited with $status (see $out/sim.log)"

grep -E '^(power-on:|burst|downlink) ' "$out/sim.log"
grep '^GATING FAIL' "$out/sim.log"
if grep -q '^GATING FAIL' "$out/sim.log"; then
  fail "a gated clock or the power-on sequence missed (see $out/sim.log)"
fi
grep -q '^GATING PASS' "$out/sim.log" || fail "the simulation ended without a result (see $out/sim.log)"

grep '^GATING PASS' "$out/sim.log"
echo "PASS clock_gating"
