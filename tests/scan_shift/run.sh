#!/bin/sh
# Scan shift simulation of a stitched netlist; exits non-zero on a broken or miscounted chain.
# Usage: tests/scan_shift/run.sh "NETLISTS" TOP CHAINS (from the project root), the top's netlist
# first and then one for each hard macro in it, e.g.
#   tests/scan_shift/run.sh build/musca_tile/6_final.v musca_tile 2
#   tests/scan_shift/run.sh "build/musca_top/6_final.v build/musca_tile/6_final.v" musca_top 17
set -e
netlists=$1
top=$2
chains=$3
build=${BUILD:-build/scan_shift/$top}
mkdir -p "$build/models"
set -- $netlists

# chain lengths and polarity from the netlists' own connections. A chain that
# can't be traced gets length 0 and is still shifted, to show what it does.
traced=yes
python3 tests/scan_shift/trace_chains.py "$netlists" "$top" "$chains" > "$build/chains.txt" || traced=no
plusargs=$(awk '{printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3}' "$build/chains.txt")

# The kit's models are written for the R cells only, so the L and SL copies
# are renamed from them. Its clock gate has timing checks only, so a latch
# stands in for it. Flop outputs get 1 ns of delay because the models have
# none, and a clock that passes the gate and the placement's buffers arrives
# some deltas late, which lets a bit run through several flops in one edge.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -f "$build"/models/*.v
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" |
      awk '/^module ICGx1_/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' |
      sed 's/buf (QN, int_fwire_IQN);/buf #1 (QN, int_fwire_IQN);/' > "$build/models/$vt-$(basename "$file")"
  done
  cat > "$build/models/$vt-icg.v" <<MODEL
\`timescale 1ns/10ps
module ICGx1_ASAP7_75t_$vt (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done

# taps, fillers and decaps have no pins
grep -hoE "^ *\w+ +\S+ +\(\);" "$@" | awk '{ print $1 }' | sort -u |
  awk '{ print "module " $1 " ();\nendmodule" }' > "$build/models/physical.v"

# SRAM contents play no part in shift, so the kit's behavioural models do
for macro in $(grep -ho "^ *fakeram\w*" "$@" | sort -u); do
  cp "$FLOW_HOME/platforms/asap7/verilog/$macro.v" "$build/models/"
done

{
  ls "$build"/models/*.v
  for netlist in $netlists; do echo "$netlist"; done
  echo tests/scan_shift/musca_scan_tb.sv
} > "$build/files.f"

cfg_clock=
grep -q "input clk_cfg" "$1" && cfg_clock=-DCFG_CLOCK

: "${SIM:?the simulator command, from the make include}"
start=$(date +%s)
$SIM -f "$build/files.f" --top musca_scan_tb -DCHAINS="$chains" -DDUT="$top" $cfg_clock $plusargs > "$build/sim.log" 2>&1 || true
echo "shift simulation $(($(date +%s) - start)) s"
cat "$build/chains.txt"
grep -E "^chain|SCAN SHIFT" "$build/sim.log" | tail -$((chains + 12))
grep -q "SCAN SHIFT PASS" "$build/sim.log" && [ $traced = yes ]
