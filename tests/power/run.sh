#!/bin/sh
# Clock activity of the workload run on the RTL, idle window against load window.
# Usage: SIM="..." SIM_DUMP="..." tests/power/run.sh (from the project root); the make
# include in tools/ gives the simulator command and its VCD option.
set -e
build=${BUILD:-build/power}
mkdir -p "$build/models"
: "${SIM:?the simulator command, from the make include}"
: "${SIM_DUMP:?the simulator option that writes a VCD, from the make include}"

# the kit's clock gate model has timing checks only, so a plain latch stands in
cat > "$build/models/ICGx1_ASAP7_75t_R.v" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# The kit's fakeram model ORs a write into the old word, so plain memories stand in.
for size in 256x128:128 256x64:64; do
  name=fakeram_${size%:*}
  width=${size#*:}
  cat > "$build/models/$name.v" <<MODEL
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
{
  echo "$build/models/ICGx1_ASAP7_75t_R.v"
  echo "$build/models/fakeram_256x128.v"
  echo "$build/models/fakeram_256x64.v"
  python3 -c 'import json; print("\n".join(json.load(open("designs/musca_top.json"))["files"]))'
  python3 -c 'import json; print("\n".join(json.load(open("designs/musca_top.json"))["bench"]["files"]))'
} > "$build/files.f"

# The dump of the whole run is about 2.6 GB, so it is deleted once read.
$SIM -f "$build/files.f" --top musca_tb $SIM_DUMP "$build/workload.vcd" +test=workload +seed=1 > "$build/sim.log" 2>&1
grep -q "BENCH PASS" "$build/sim.log"
status=0
python3 tests/power/activity.py "$build/sim.log" "$build/workload.vcd" > "$build/activity.txt" || status=$?
rm -f "$build/workload.vcd"
tail -3 "$build/activity.txt"
exit $status
