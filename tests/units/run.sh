#!/usr/bin/env bash
# usage: tests/units/run.sh [wrappers|regs|factor ...], SIM=icarus for Icarus Verilog
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/units
sim=${SIM:-verilator}
mkdir -p "$build"

sources() {
  case $1 in
    wrappers) echo "tests/units/tb_rop_wrappers.sv rtl/rop_reset_sync.sv rtl/rop_clock_gate.sv rtl/rop_sram_256x64.sv sim/DFFASRHQNx1_ASAP7_75t_L.v sim/ICGx1_ASAP7_75t_L.v sim/fakeram_256x64.v" ;;
    regs) echo "rtl/rop_pkg.sv tests/units/tb_rop_regs.sv rtl/rop_regs.sv rtl/rop_reset_sync.sv sim/DFFASRHQNx1_ASAP7_75t_L.v" ;;
    factor) echo "rtl/rop_pkg.sv tests/units/tb_rop_factor.sv rtl/rop_factor.sv" ;;
    *) echo "unknown bench $1" >&2; return 1 ;;
  esac
}

arguments() {
  case $1 in
    factor) echo "+vectors=$root/tests/cases/units_factor/vectors.hex" ;;
    *) echo "" ;;
  esac
}

status=0
for bench in "${@:-wrappers regs factor}"; do
  for name in $bench; do
    files=$(sources "$name")
    log=$build/$name.$sim.log
    cd "$root"
    if [ "$sim" = icarus ]; then
      iverilog -g2012 -o "$build/$name.vvp" $files > "$build/$name.compile.log" 2>&1
      vvp -n "$build/$name.vvp" $(arguments "$name") > "$log" 2>&1 || true
    else
      verilator --binary --timing -Wno-fatal -j 4 --top-module "tb_rop_$name" -Mdir "$build/$name" $files > "$build/$name.compile.log" 2>&1
      "$build/$name/Vtb_rop_$name" +verilator+quiet $(arguments "$name") > "$log" 2>&1 || true
    fi

    # the summary must be the last line and report no failure
    summary=$(grep -v '\$finish' "$log" | tail -n 1)
    echo "$name ($sim): $summary"
    if ! [[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
      status=1
    fi
  done
done
exit $status
