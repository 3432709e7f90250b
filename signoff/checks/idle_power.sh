#!/bin/sh
# Idle against full-load power of the routed tile, from the RTL workload's activity.
# Run from the project root by make, which gives SIM, PNR, the tile's netlist and SPEF, and OUT.
set -e
: "${SIM:?}" "${PNR:?}" "${TILE_NETLIST:?}" "${TILE_SPEF:?}" "${OUT:?}"
mkdir -p "$OUT/models"

# The kit's clock gate model has timing checks only, and its fakeram ORs a write into the old
# word, so plain models stand in for both.
cat > "$OUT/models/ICGx1_ASAP7_75t_R.v" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
for size in 256x128:128 256x64:64; do
  name=fakeram_${size%:*}
  width=${size#*:}
  cat > "$OUT/models/$name.v" <<MODEL
\`timescale 1ns/1ps
module $name (output reg [$((width - 1)):0] rd_out, input [7:0] addr_in, input we_in, input [$((width - 1)):0] wd_in, input clk, input ce_in);
  reg [$((width - 1)):0] mem [0:255];
  always @(posedge clk) if (ce_in) begin
    if (we_in) mem[addr_in] <= wd_in;
    rd_out <= mem[addr_in];
  end
endmodule
MODEL
done
design=${DESIGN_JSON:-designs/musca_top.json}
{
  ls "$OUT"/models/*.v
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
  echo signoff/checks/tile_dump.sv
} > "$OUT/files.f"

# workload on the RTL, tile 0 dumped; the dump is about 200 MB and is deleted once read
$SIM -f "$OUT/files.f" --top musca_tb --top musca_tile_dump +vcd_arrays +test=workload +seed=1 \
  +tile_vcd="$OUT/tile.vcd" > "$OUT/sim.log" 2>&1 || true
grep -q "BENCH PASS" "$OUT/sim.log" || { tail -5 "$OUT/sim.log"; echo "FAIL the workload did not pass"; exit 1; }
status=0
python3 signoff/checks/tile_activity.py "$OUT/sim.log" "$OUT/tile.vcd" "musca_tb.dut.u_tile[0].u_tile" 0.9042 \
  "$TILE_NETLIST" "$OUT/activity.txt" || status=$?
rm -f "$OUT/tile.vcd"
[ $status -eq 0 ]

TILE_ACTIVITY="$OUT/activity.txt" TILE_NETLIST="$TILE_NETLIST" TILE_SPEF="$TILE_SPEF" \
  $PNR signoff/checks/idle_power.tcl > "$OUT/power.log" 2>&1 || status=$?
grep -E '^(FIGURE|FAIL|idle_power)' "$OUT/power.log"
exit $status
