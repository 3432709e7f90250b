#!/bin/sh
# SRAM clock check: every macro is clocked exactly in the cycles in which its chip enable is high.
# Usage: tests/sram_clock/run.sh NETLIST DESIGN_JSON OUT (from the project root, with SIM from the
# make include), as make check-sram-clock runs it.
set -e
netlist=$1
design=$2
out=$3
: "${SIM:?the simulator command, from the make include}"
[ -s "$netlist" ] || { echo "FAIL sram clock: no netlist $netlist"; exit 1; }
[ -s "$design" ] || { echo "FAIL sram clock: no design file $design"; exit 1; }
rm -rf "$out"
mkdir -p "$out/models"

# design file
eval "$(python3 - "$design" <<'READ'
import json, sys
design = json.load(open(sys.argv[1]))
print(f"top={design['top']}")
print(f"bench_top={design['bench']['top']}")
print(f"period={design['clocks'][0]['period_ns']}")
READ
)"
echo "sram_clock: $netlist, clk period $period ns from $design"

# The kit's models are written for the R cells only, so the L and SL copies are renamed from
# them. Its clock gates have timing checks only, so a latch stands in for every size. Flop
# outputs get 50 ps of delay because the models have none, and a clock that passes the tree's
# buffers arrives some deltas late, which would let a bit run through two flops in one edge.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
gates=$(sed -n 's/^module \(ICG\w*\)_ASAP7_75t_R\b.*/\1/p' "$stdcell"/asap7sc7p5t_SEQ_*.v)
[ -n "$gates" ] || { echo "FAIL sram clock: no clock gate in the kit's models"; exit 1; }
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" |
      awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' |
      sed 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' > "$out/models/$vt-$(basename "$file")"
  done
  for gate in $gates; do
    cat <<MODEL
\`timescale 1ns/10ps
module ${gate}_ASAP7_75t_$vt (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
  done > "$out/models/$vt-icg.v"
done

# taps, fillers and decaps have no pins
grep -hoE "^ *\w+ +\S+ +\(\);" "$netlist" | awk '{ print $1 }' | sort -u |
  awk '{ print "module " $1 " ();\nendmodule" }' > "$out/models/physical.v"

# The kit's SRAM model ORs a write into the old word, so the copies write the word whole, as the
# macro does.
for macro in $(grep -ho "^ *fakeram\w*" "$netlist" | sort -u); do
  model=$FLOW_HOME/platforms/asap7/verilog/$macro.v
  [ -s "$model" ] || { echo "FAIL sram clock: no model of $macro"; exit 1; }
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$model" > "$out/models/$macro.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$out/models/$macro.v" ||
    { echo "FAIL sram clock: the write of $model is not the one expected"; exit 1; }
done

# macros by master, and the probe bound into the top
python3 tests/sram_clock/sram_clock.py bind "$netlist" "$top" "$out/macros.txt" "$out/probe_bind.sv"

# The tiles run from the design's RTL, so every RTL file that defines a module of the netlist is left out.
{
  ls "$out"/models/*.v
  echo "$netlist"
  python3 - "$design" "$netlist" <<'FILES'
import json, re, sys
design = json.load(open(sys.argv[1]))
defined = set(re.findall(r"^\s*module\s+(\w+)", open(sys.argv[2]).read(), re.M))
for path in design["files"]:
    if not defined & set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)):
        print(path)
print("\n".join(design["bench"]["files"]))
FILES
  echo tests/sram_clock/musca_sram_clock_probe.sv
  echo "$out/probe_bind.sv"
} > "$out/files.f"

start=$(date +%s)
status=0
$SIM -f "$out/files.f" --top "$bench_top" +test=workload +seed=1 +period_ns="$period" \
  +sram_clock_log="$out/cycles.txt" > "$out/sim.log" 2>&1 || status=$?
echo "sram_clock: workload simulation $(($(date +%s) - start)) s, exit status $status"
[ $status -eq 0 ] || { tail -5 "$out/sim.log"; echo "FAIL sram clock: the simulation ended with status $status"; exit 1; }
python3 tests/sram_clock/sram_clock.py summary "$out/sim.log" "$out/cycles.txt" "$out/macros.txt" "$period"
