#!/usr/bin/env bash
# usage: tests/fma/run.sh [vector file], RTL=<dir> to take rop_fma.sv and rop_lane.sv from elsewhere
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/fma
rtl=${RTL:-$root/rtl}
vectors=${1:-$root/tests/cases/fma_vectors.hex}
mkdir -p "$build"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module tb_rop_lane -Mdir "$build/obj" \
  rtl/rop_pkg.sv rtl/rop_clock_gate.sv sim/ICGx1_ASAP7_75t_L.v "$rtl/rop_fma.sv" "$rtl/rop_lane.sv" tests/fma/tb_rop_lane.sv \
  > "$build/compile.log" 2>&1 || { tail -n 20 "$build/compile.log"; echo "fma: compile failed"; exit 1; }
"$build/obj/Vtb_rop_lane" +verilator+quiet +vectors="$vectors" > "$build/run.log" 2>&1 || true

# the summary must be the last line and report no failure
grep '^FAIL' "$build/run.log" | head -n 20 || true
summary=$(grep -v '\$finish' "$build/run.log" | tail -n 1)
echo "fma: $summary"
[[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]
