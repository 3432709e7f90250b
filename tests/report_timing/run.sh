#!/bin/sh
# Report timing of musca_top on the RTL, for the figures that the README and
# the interface give: first words of reports that follow each other, a
# report's first word after its last estimate beat, and with the report
# stream held, the first pass word and the curve reads counted from the edge
# that takes the previous report's last word. Exits non-zero if a run fails
# or a figure is missing.
# Usage: tests/report_timing/run.sh RTL_DIR TB_DIR (from the project root, with SIM and FLOW_HOME from make)
set -e
rtl=${1:?RTL directory}
tb=${2:?testbench directory}
tests=${TESTS:-test=workload,seed=1 test=held,seed=1 test=config,seed=3}
build=${BUILD:-build/report_timing}
mkdir -p "$build/models"
{
  echo "$build/models/ICGx1_ASAP7_75t_R.v"
  for ram in fakeram_256x128 fakeram_256x64; do echo "$build/models/$ram.v"; done
  python3 -c 'import json; print("\n".join(json.load(open("designs/musca_top.json"))["files"]))' | sed "s|^rtl/|$rtl/|"
  for file in musca_est_source musca_port_checker musca_report_checker musca_tb; do echo "$tb/$file.sv"; done
  echo tests/report_timing/musca_report_timing_probe.sv
} > "$build/files.f"

# The kit's SRAM model ORs a write into the old word, which leaves the zero bits of every word
# written after power-up unknown, so the copies write the word whole, as the macro does.
for ram in fakeram_256x128 fakeram_256x64; do
  model=$FLOW_HOME/platforms/asap7/verilog/$ram.v
  [ -s "$model" ] || { echo "FAIL report timing: no model of $ram"; exit 1; }
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$model" > "$build/models/$ram.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$build/models/$ram.v" ||
    { echo "FAIL report timing: the write of $model is not the one expected"; exit 1; }
done

# the kit's clock gate model has timing checks only, so a plain latch stands in
cat > "$build/models/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

: "${SIM:?the simulator command, from the make include}"
logs=""
for run in $tests; do
  name=$(echo "$run" | tr ',=' '__')
  plusargs=$(echo "$run" | sed 's/^/+/; s/,/ +/g')
  $SIM -f "$build/files.f" --top musca_tb --top musca_report_timing_probe $plusargs > "$build/$name.log" 2>&1 || true
  logs="$logs $run@$build/$name.log"
done
status=0
python3 tests/report_timing/figures.py $logs > "$build/report_timing.txt" || status=$?
cat "$build/report_timing.txt"
exit $status
