#!/bin/sh
# Reset through the clock gates: the tile held in reset from an unknown start, as RTL, as the netlist
# under test and as a reference netlist of a build without inferred clock gates (release 1.1's).
#  - Every register that the reference netlist sets in reset is set in the netlist too: gate against
#    gate, so that the simulator's handling of unknowns is the same on both sides.
#  - Every register that the RTL's reset sets and that synthesis put behind a clock gate of its own
#    is set in the netlist: a gate for a register with a synchronous reset keeps the reset in its enable.
# Usage: tests/reset_gates/run.sh NETLIST REGISTERS.tsv REFERENCE_NETLIST (from the project root),
# with SIM and FLOW_HOME from make; REGISTERS.tsv is synthesis's register record of NETLIST.
set -e
netlist=$1
registers=$2
reference=$3
build=${BUILD:-build/reset_gates}
: "${SIM:?the simulator command, from the make include}" "${reference:?a reference netlist}"
rm -rf "$build" && mkdir -p "$build/rtl" "$build/netlist" "$build/reference" "$build/models"

# The kit's models are written for the R cells only, so the L and SL copies are renamed from them.
# Its clock gates have timing checks only, so a latch stands in for each gate of the netlists, and
# for the RTL's own root gate.
latch_gate() {
  cat <<MODEL
\`timescale 1ns/10ps
module $1 (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" |
      awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' > "$build/models/$vt-$(basename "$file")"
  done
done
for gate in $(grep -hoE "^ *ICG\w*_ASAP7_75t_(R|L|SL)\b" "$netlist" "$reference" | sort -u); do
  latch_gate "$gate" >> "$build/models/icg.v"
done
latch_gate ICGx1_ASAP7_75t_R > "$build/rtl/icg.v"
grep -hoE "^ *\w+ +\S+ +\(\);" "$netlist" "$reference" | awk '{ print $1 }' | sort -u |
  awk '{ print "module " $1 " ();\nendmodule" }' > "$build/models/physical.v"

python3 tests/reset_gates/probes.py "$registers" rtl "$build/rtl/probes.svh"
python3 tests/reset_gates/probes.py "$registers" netlist "$build/netlist/probes.svh"
python3 tests/reset_gates/probes.py "$registers" netlist "$build/reference/probes.svh" "$reference"
{
  echo "$build/rtl/icg.v"
  echo rtl/common/musca_pkg.sv
  ls rtl/common/*.sv rtl/tile/*.sv | grep -v musca_pkg.sv
  echo tests/reset_gates/musca_tile_reset_tb.sv
} > "$build/rtl/files.f"
for form in netlist reference; do
  {
    ls "$build"/models/*.v
    if [ $form = netlist ]; then echo "$netlist"; else echo "$reference"; fi
    echo tests/reset_gates/musca_tile_reset_tb.sv
  } > "$build/$form/files.f"
done
for form in rtl netlist reference; do
  $SIM -f "$build/$form/files.f" -I "$build/$form" --top musca_tile_reset_tb > "$build/$form/sim.log" 2>&1 || true
  grep -q "RESET GATES DONE" "$build/$form/sim.log" || { tail -5 "$build/$form/sim.log"; echo "RESET GATES FAIL: the $form run did not end"; exit 1; }
done
python3 - "$registers" "$build/rtl/sim.log" "$build/netlist/sim.log" "$build/reference/sim.log" <<'CHECK'
import re, sys
gated = {}
for line in open(sys.argv[1]):
    fields = line.rstrip("\n").split("\t")
    if line.startswith("#") or fields[1] != "kept":
        continue
    match = re.search(r"behind the clock gate (\S+)", fields[5])
    gated[fields[0]] = bool(match) and match.group(1) != "u_root_gate.u_icg"
rtl, netlist, reference = [dict(line.split()[1:3] for line in open(path) if line.startswith("REG ")) for path in sys.argv[2:]]
if not rtl or not set(rtl) == set(netlist) == set(reference) == set(gated):
    sys.exit("RESET GATES FAIL: the runs did not print the record's registers")
by_reference = [name for name, value in reference.items() if value == "1"]
by_rtl_gated = [name for name, value in rtl.items() if value == "1" and gated[name]]
lost = sorted({name for name in by_reference + by_rtl_gated if netlist[name] != "1"})
for name in lost[:20]:
    print(f"unknown in the netlist after reset: {name}")
print(f"reset_gates: {len(netlist)} registers, {sum(gated.values())} behind inferred clock gates; "
      f"{len(by_reference)} set in reset by the reference netlist, {sum(v == '1' for v in rtl.values())} by the RTL, "
      f"{len(by_rtl_gated)} of these behind inferred gates; {sum(v == '1' for v in netlist.values())} set by the netlist, "
      f"{len(lost)} missing")
bad = lost or not by_reference
print("RESET GATES FAIL" if bad else "RESET GATES PASS")
sys.exit(1 if bad else 0)
CHECK
