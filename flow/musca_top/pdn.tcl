# Power grid: M1 and M2 rails, M5 in the logic, M6 and M7 over everything, M7 as the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the top's own straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $grid_width -spacing $grid_spacing -pitch $grid_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $supply_width -spacing $supply_spacing -pitch $supply_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 are spread to a 78 nm pitch, because the default array breaks the
# kit's V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps across their M4 rails
define_pdn_grid -name sram -macro -cells $sram_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# tiles: their M5 supply straps meet the top's M6
define_pdn_grid -name tile -macro -cells $tile_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
