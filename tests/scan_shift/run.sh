#!/bin/sh
# Scan shift simulation of a stitched netlist; exits non-zero on a broken or miscounted chain.
# Usage: tests/scan_shift/run.sh NETLIST TOP CHAINS (from the project root), e.g.
#   tests/scan_shift/run.sh build/musca_tile/3_place.v musca_tile 2
set -e
netlist=$1
top=$2
chains=$3
build=${BUILD:-build/scan_shift/$top}
mkdir -p "$build/models"

# chain lengths and polarity from the netlist's own connections
python3 tests/scan_shift/trace_chains.py "$netlist" "$chains" > "$build/chains.txt"
plusargs=$(awk '{printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3}' "$build/chains.txt")

# The kit's models are written for the R cells only, so the L and SL copies
# are renamed from them. Its clock gate has timing checks only, so a latch
# stands in for it. Flop outputs get 1 ns of delay because the models have
# none, and a clock that passes the gate and the placement's buffers arrives
# some deltas late, which lets a bit run through several flops in one edge.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" | grep -v "^\`timescale" |
      awk '/^module ICGx1_/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' |
      sed 's/buf (QN, int_fwire_IQN);/buf #1 (QN, int_fwire_IQN);/' > "$build/models/$vt-$(basename "$file")"
  done
  cat > "$build/models/$vt-icg.v" <<MODEL
module ICGx1_ASAP7_75t_$vt (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module TAPCELL_ASAP7_75t_$vt ();
endmodule
MODEL
done
cfg_clock=
grep -q "input clk_cfg" "$netlist" && cfg_clock=-DCFG_CLOCK

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module musca_scan_tb \
  -DCHAINS="$chains" -DDUT="$top" $cfg_clock -Mdir "$build/obj" -o Vscan \
  "$build"/models/*.v "$netlist" tests/scan_shift/musca_scan_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/Vscan" $plusargs > "$build/sim.log" 2>&1 || true
cat "$build/chains.txt"
grep -E "^chain|SCAN SHIFT" "$build/sim.log" | tail -$((chains + 12))
grep -q "SCAN SHIFT PASS" "$build/sim.log"
