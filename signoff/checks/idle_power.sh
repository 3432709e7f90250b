#!/bin/sh
# Idle against full-load standard-cell power of the whole engine, from the RTL workload's activity.
# Run from the project root by make, which gives SIM, PNR, both netlists and SPEFs, the top's SDC and OUT.
set -e
: "${SIM:?}" "${PNR:?}" "${TOP_NETLIST:?}" "${TOP_SPEF:?}" "${TILE_NETLIST:?}" "${TILE_SPEF:?}" "${TOP_SDC:?}" "${OUT:?}"
mkdir -p "$OUT/models" "$OUT/activity"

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
# The workload runs, and its toggles count, at the compute clock of the configuration that is checked.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
echo "idle_power: clk period $period ns from $design"
{
  ls "$OUT"/models/*.v
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
} > "$OUT/files.f"

# windows of the workload
$SIM -f "$OUT/files.f" --top musca_tb +test=workload +seed=1 +period_ns=$period > "$OUT/windows.log" 2>&1 || true
grep -q "BENCH PASS" "$OUT/windows.log" || { tail -5 "$OUT/windows.log"; echo "FAIL the workload did not pass"; exit 1; }
windows=$(sed -n 's/^FIGURE \(\(load\|idle\)_\(start\|end\)_ns\) \([0-9.]*\)$/+\1=\4/p' "$OUT/windows.log" | tr '\n' ' ')

# The same run again with the engine dumped in those windows only. It must place the windows where
# the first run did, since the dump is switched by time. The dump is about 900 MB and is deleted once read.
echo signoff/checks/engine_dump.sv >> "$OUT/files.f"
$SIM -f "$OUT/files.f" --top musca_tb --top musca_engine_dump +vcd_arrays +test=workload +seed=1 \
  +engine_vcd="$OUT/engine.vcd" +period_ns=$period $windows > "$OUT/sim.log" 2>&1 || true
grep -q "BENCH PASS" "$OUT/sim.log" || { tail -5 "$OUT/sim.log"; echo "FAIL the dumped workload did not pass"; exit 1; }
grep '_ns ' "$OUT/windows.log" > "$OUT/windows.txt"
grep '_ns ' "$OUT/sim.log" | cmp -s - "$OUT/windows.txt" || { echo "FAIL the dumped run moved the windows"; exit 1; }
status=0
python3 signoff/checks/engine_activity.py "$OUT/sim.log" "$OUT/engine.vcd" musca_tb.dut "$period" \
  "$TOP_NETLIST" "$TILE_NETLIST" "$OUT/activity" || status=$?
rm -f "$OUT/engine.vcd"
[ $status -eq 0 ]

GATE_SHARES="$OUT/gate_shares" ACTIVITY_DIR="$OUT/activity" TOP_NETLIST="$TOP_NETLIST" TOP_SPEF="$TOP_SPEF" TILE_NETLIST="$TILE_NETLIST" \
  TILE_SPEF="$TILE_SPEF" TOP_SDC="$TOP_SDC" $PNR signoff/checks/idle_power.tcl > "$OUT/power.log" 2>&1 || status=$?
grep -E '^(FIGURE|FAIL|idle_power)' "$OUT/power.log"
[ $status -eq 0 ] || tail -5 "$OUT/power.log"
exit $status
