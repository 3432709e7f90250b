#!/bin/bash
# Stand-in for the top's survivor "test enable inverted at pin SE of a tile's root clock gate".
# It shows that the pin is the cell's test pin and that, in every tile of the elaborated top, it is
# wired to the scan_en port with no logic between, so that with scan_en held at 0 the mutant only
# raises that one test pin. Usage: root_gate_test_pin.sh SOURCE_ROOT OUT
set -euo pipefail

src=$1
out=$2
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
mkdir -p "$out"

# the gate's SE is its test pin
awk '/cell *\( *"?ICGx1_ASAP7_75t_R"? *\)/,/^  }/' "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    | awk '/pin *\( *SE *\)/ { inside = 1 } inside && /clock_gate_test_pin *: *true/ { found = 1 } END { exit !found }' \
    || { echo "root gate: SE of ICGx1_ASAP7_75t_R is not marked as the clock gate's test pin"; exit 1; }

# every tile's root gate takes scan_en straight from the port
{
    echo "read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    echo "read_liberty -lib $lib_dir/fakeram_256x128.lib"
    echo "read_liberty -lib $lib_dir/fakeram_256x64.lib"
    echo "read_slang --top musca_top $(cd "$src" && ls rtl/common/musca_pkg.sv rtl/common/musca_clock_gate.sv \
        rtl/common/musca_sync.sv rtl/tile/*.sv rtl/top/*.sv | sed "s|^|$src/|" | tr '\n' ' ')"
    echo "hierarchy -top musca_top"
    echo "opt_clean"
    for tile in $(seq 0 15); do
        echo "select -assert-count 1 musca_top/c:u_tile[$tile].u_tile.u_root_gate.u_icg %ci1:+ICGx1_ASAP7_75t_R[SE] musca_top/i:scan_en %i"
    done
} > "$out/root_gate.ys"

if ! yosys -q -l "$out/root_gate.log" -s "$out/root_gate.ys" > /dev/null 2>&1; then
    grep -E "ERROR|Assertion" "$out/root_gate.log" | head -3
    echo "root gate: a tile's root gate test pin is not the scan_en port"
    exit 1
fi
echo "root gate: SE is the test pin, and scan_en reaches it in all 16 tiles with no logic between"
