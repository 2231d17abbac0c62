#!/bin/bash
# usage: tests/scan/run.sh [netlist, build/flow/results/6_final.v by default]
set -eu
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL scan: $*"
  exit 1
}

netlist=${1:-build/flow/results/6_final.v}
for tool in yosys verilator python3 make; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench="tests/latency/sg13g2_slgcp_1.v tests/scan/scan_tb.sv"
for file in "$netlist" $liberty $models $bench tests/scan/chains.py; do
  [ -f "$file" ] || fail "missing $file"
done

out=build/scan
rm -rf "$out/obj" "$out/chains.svh" "$out/cells.v"
mkdir -p "$out"

# cell models
# The models are made from the Liberty functions, since Verilator cannot read the UDP tables of the
# kit's Verilog models. read_liberty makes no model for the clock gates, which come from the stand-in.
yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $liberty" \
  -p "write_verilog -noattr $out/cells.v" >/dev/null 2>&1 || fail "no cell models, see $out/cells.log"

# chains
# chains.py exits with 2 when it traced every chain but found a fault, which the verdict then carries.
trace=0
python3 tests/scan/chains.py "$netlist" "$out/chains.svh" >"$out/chains.log" 2>&1 || trace=$?
cat "$out/chains.log"
[ "$trace" -eq 0 ] || [ "$trace" -eq 2 ] || fail "cannot trace the chains of $netlist"

# Verilator rather than Icarus: with the kit's models at zero delay, Icarus can update a flop before
# a flop further down the clock tree samples it, and bits are lost behind the tree. Verilator settles
# the clock nets before it updates any flop.
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL --x-assign unique --x-initial unique --top-module scan_tb -Mdir "$out/obj" -I"$out" \
     "$netlist" "$out/cells.v" $models $bench >"$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "build failed, see $out/build.log"
fi

# Flops start from random values, as after power-up.
status=0
timeout 300 "$out/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+7 >"$out/run.log" 2>&1 || status=$?
grep -v '^- ' "$out/run.log" || true
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
if ! grep -q '^SCAN PASS' "$out/run.log"; then
  fail "$(sed -n 's/^SCAN FAIL //p' "$out/run.log" | grep . || echo "no verdict in $out/run.log")"
fi
[ "$trace" -eq 0 ] || fail "$(sed -n 's/^ERROR //p' "$out/chains.log" | head -1)"
flops=$(sed -n 's/^traced \([0-9]*\) of.*/\1/p' "$out/chains.log")
echo "PASS scan: 12 chains of $flops flops shift their patterns at their traced lengths"
