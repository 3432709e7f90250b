# Static drop of the top's grid on a placed (or later) database, before any sign-off run can judge it:
# each tile at the power of its own sign-off workload (GRID_TILE_POWER_MW), each SRAM at the
# specification's 3 mW, the top's own cells at the timer's power with its default activity, and the
# supplies ideal over the top straps, as sign-off takes them. Fails over GRID_LIMIT_PCT.

set block [ord::get_db_block]
estimate_parasitics -placement
set tile_power [expr {$::env(GRID_TILE_POWER_MW) * 1e-3}]
set sram_power 3e-3
set tiles 0
set srams 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
        incr tiles
    } elseif {$master in $sram_masters} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
        incr srams
    }
}
if {$tiles != 16 || $srams != 8} {
    error "grid_check: $tiles tiles and $srams SRAMs found, 16 and 8 expected"
}
with_output_to_variable power { report_power -digits 4 }
puts $power
set supply 0.7
set worst 0.0
foreach net {VDD VSS} {
    with_output_to_variable result { analyze_power_grid -net $net -source_type STRAPS }
    puts $result
    if {![regexp -line {Worst[a-z ]*(?:drop|IR drop)[^:]*:\s*([-\d.eE+]+)\s*(mV|V)?} $result -> drop unit]} {
        error "grid_check: no worst drop in the report of $net"
    }
    if {$unit eq "V" || $unit eq ""} { set drop [expr {$drop * 1e3}] }
    set percent [expr {100.0 * $drop / ($supply * 1e3)}]
    puts [format "FIGURE grid_drop_%s_pct %.3f (%.2f mV of %.0f mV)" $net $percent $drop [expr {$supply * 1e3}]]
    set worst [expr {max($worst, $percent)}]
}
if {$worst > $::env(GRID_LIMIT_PCT)} {
    puts [format "grid_check: FAIL drop %.3f%% over %s%%" $worst $::env(GRID_LIMIT_PCT)]
    exit 1
}
puts [format "grid_check: pass, drop %.3f%% within %s%%" $worst $::env(GRID_LIMIT_PCT)]
set databases_written 1
