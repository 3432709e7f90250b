#!/bin/sh
# Link latency of musca_top on the RTL; exits non-zero above the limit (default 18 cycles).
# Usage: tests/link_latency/run.sh [RTL_DIR] [LIMIT] (defaults rtl and 18), from the project root
set -e
rtl=${1:-rtl}
limit=${2:-18}
build=${BUILD:-build/link_latency}
mkdir -p "$build/models"
{
  echo "$build/models/ICGx1_ASAP7_75t_R.v"
  for ram in fakeram_256x128 fakeram_256x64; do echo "$FLOW_HOME/platforms/asap7/verilog/$ram.v"; done
  python3 -c 'import json; print("\n".join(json.load(open("designs/musca_top.json"))["files"]))' | sed "s|^rtl/|$rtl/|"
  echo tb/musca_est_source.sv
  echo tests/link_latency/musca_link_latency_tb.sv
} > "$build/files.f"

# the kit's clock gate model has timing checks only, so a plain latch stands in
cat > "$build/models/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

: "${SIM:?the simulator command, from the make include}"
$SIM -f "$build/files.f" --top musca_link_latency_tb +limit="$limit" > "$build/sim.log" 2>&1 || true
grep -E '^(tile|FIGURE|FAIL|ERROR|link_latency|[0-9]+ words)' "$build/sim.log" || tail -20 "$build/sim.log"
grep -q "^link_latency: pass" "$build/sim.log"
