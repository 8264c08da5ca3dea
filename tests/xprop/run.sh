#!/bin/sh
# Four-state check that no control output of rop_slice is unknown once reset has acted.
# An optional argument names a folder whose cell and SRAM models replace those in sim/.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
models=${1:-$root/sim}
out=$root/build/xprop
mkdir -p "$out"
cd "$root"

for tool in yosys iverilog vvp; do
  if ! command -v $tool >/dev/null; then
    echo "$tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Icarus does not parse every construct of the RTL, so yosys elaborates it first with the kit cells and the
# SRAM kept as instances. Its processes become multiplexers, which pass X on more often than the RTL does.
if ! yosys -q -p "read_verilog -lib $models/*.v; read_slang rtl/rop_pkg.sv $(ls rtl/*.sv | grep -v rop_pkg.sv | tr '\n' ' ') --top rop_slice; hierarchy -top rop_slice; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/rop_slice_elab.v" > "$out/yosys.log" 2>&1; then
  cat "$out/yosys.log"
  echo "elaboration failed"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! iverilog -g2012 -o "$out/xprop.vvp" -s rop_xprop_tb "$out/rop_slice_elab.v" "$models"/*.v \
    tests/xprop/rop_xprop_tb.sv > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1
grep -E "^(PASS|FAIL)" "$out/run.log"
passed=$(grep -c "^PASS" "$out/run.log")
failed=$(grep -c "^FAIL" "$out/run.log")

# all eight outputs must report, or the run counts as failed
if [ $((passed + failed)) -ne 8 ]; then
  tail -20 "$out/run.log"
  failed=$((8 - passed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
