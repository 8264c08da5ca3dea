#!/bin/sh
# Scan shift simulation of the scan-inserted netlist: a pattern goes through all eight chains and must come out
# intact. The run is repeated once with a wrong length for chain 0, which must fail, so a check that passes
# anything is seen. Arguments: the netlist and the chain lengths that the stitch wrote.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/asap7/rop_slice/base
netlist=${1:-$results/6_final.v}
chains=${2:-$results/scan_chains.txt}
out=$root/build/scan
mkdir -p "$out"
cd "$root"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain lengths $chains"
[ "$(grep -c '^+chain[0-7]=[0-9][0-9]*$' "$chains")" -eq 8 ] || fail "$chains does not give eight chain lengths"

# cell models
# Yosys turns the kit's Liberty into Verilog for the combinational cells, the flops and the lockup latch. The
# clock gates and the asynchronous flop of the reset synchronizer come from sim/, since read_liberty leaves them
# out or gets them wrong.
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=""
for flavor in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls $lib/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$file" ] || fail "no $group $flavor Liberty in $lib"
    case $file in
      *.gz) gzip -dc "$file" > "$out/${group}_${flavor}.lib" ;;
      *) cp "$file" "$out/${group}_${flavor}.lib" ;;
    esac
    liberty="$liberty $out/${group}_${flavor}.lib"
  done
done
if [ ! -f "$out/cells.v" ] || [ "$0" -nt "$out/cells.v" ]; then
  script=""
  for file in $liberty; do
    script="$script read_liberty -ignore_miss_func $file;"
  done
  yosys -q -p "$script delete ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "cell models failed"; }
fi

# physical cells carry no logic
grep -o '^ *[A-Za-z0-9_]*ASAP7_75t_[A-Z]* ' "$netlist" | sort -u | while read -r cell; do
  grep -q "^module $cell\b" "$out/cells.v" sim/*.v || echo "module $cell; endmodule"
done > "$out/physical.v"

iverilog -g2005 -o "$out/scan.vvp" -s scan_shift_tb "$netlist" "$out/cells.v" "$out/physical.v" sim/*.v \
  tests/scan/scan_shift_tb.v > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed"; }

lengths=$(cat "$chains" | tr '\n' ' ')
vvp -n "$out/scan.vvp" $lengths > "$out/run.log" 2>&1
grep -E "^SCAN" "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log" || fail "scan shift failed"

# a wrong length for chain 0 must fail
wrong=$(sed -n 's/^+chain0=//p' "$chains")
bad=$(echo "$lengths" | sed "s/+chain0=[0-9]*/+chain0=$((wrong - 1))/")
vvp -n "$out/scan.vvp" $bad +stop_early > "$out/bad.log" 2>&1
if grep -q "^SCAN FAIL" "$out/bad.log"; then
  echo "wrong chain length fails, as it must"
else
  fail "a wrong chain length was not caught"
fi
echo "2 passed, 0 failed"
