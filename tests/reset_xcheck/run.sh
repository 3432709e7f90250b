#!/bin/sh
# Four-state reset check of musca_top; exits non-zero on any unknown control output.
# Usage: tests/reset_xcheck/run.sh [RTL_DIR] (default rtl), from the project root
set -e
rtl=${1:-rtl}
build=${BUILD:-build/reset_xcheck}
mkdir -p "$build"
{
  echo "$build/models/ICGx1_ASAP7_75t_R.v"
  for ram in fakeram_256x128 fakeram_256x64; do echo "$FLOW_HOME/platforms/asap7/verilog/$ram.v"; done
  echo "$rtl/common/musca_pkg.sv"
  ls "$rtl"/common/*.sv "$rtl"/tile/*.sv "$rtl"/top/*.sv | grep -v musca_pkg.sv
  echo tests/reset_xcheck/musca_reset_tb.sv
} > "$build/files.f"

# the kit's clock gate model has timing checks only, so a plain latch stands in
mkdir -p "$build/models"
cat > "$build/models/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

: "${SIM:?the simulator command, from the make include}"
$SIM -f "$build/files.f" --top musca_reset_tb > "$build/sim.log" 2>&1 || true
tail -3 "$build/sim.log"
grep -q "RESET XCHECK PASS" "$build/sim.log"
