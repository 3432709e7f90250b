# Libraries, constraints and boundary slacks for the timing and power sessions of the checks

# Standard cells and SRAMs of one corner (ss, tt or ff)

proc read_corner_libraries {corner} {
    set platform $::env(PLATFORM_DIR)
    set process [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
        }
    }
    foreach sram {fakeram_256x128 fakeram_256x64} {
        read_liberty $platform/lib/NLDM/$sram.lib
    }
}

# Constraints of one mode, read on a built tree. The SPEF is read again afterwards by the
# caller, because a load that the SDC sets after the parasitics is otherwise timed wrongly.
proc read_mode_constraints {sdc mode} {
    set ::sdc_mode $mode
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack in ps through each tile boundary, keyed by group and tile.
# A side that no path passes reads "none". With split_ports, paths that start at a port of the
# top go under the group's name with "_port" added, as the slack plus the port's external arrival
# (setup) or minus it (hold). A port's budget counts from the mean clock arrival at the registers that
# the session sees, which differs between flat timing (tile flops included) and the views, so
# only these figures compare the two sessions on the same path.
proc boundary_slacks {{split_ports 0}} {
    set found {}
    for {set tile 0} {$tile < 16} {incr tile} {
        foreach group {link_in link_out scan_in scan_out rst_n} {
            set pins [get_pins -quiet "u_tile\\\[$tile\\\].u_tile/$group*"]
            if {![llength $pins]} { error "no pins u_tile\[$tile\].u_tile/$group" }
            set slacks {}
            set port_figures {}
            foreach side {max min} {
                set worst none
                set port_worst none
                foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count [expr {$split_ports ? 50 : 1}]] {
                    set slack [get_property $end slack]
                    set start [get_property $end startpoint]
                    if {$split_ports && [get_property $start is_port]} {
                        # Paths come worst first, and every path from one port starts at the same
                        # arrival, the port's budget after its reference, so the first one decides.
                        if {$port_worst ne "none"} continue
                        with_output_to_variable report {
                            report_checks -from $start -through $pins -path_delay $side -format full -digits 3
                        }
                        if {![regexp {(-?[\d.]+)\s+[v^]\s+input external delay} $report -> arrival]} {
                            error "boundary_slacks: no input external delay on the $side path from [get_full_name $start] through $group of tile $tile"
                        }
                        set figure [expr {$side eq "max" ? $slack + $arrival : $slack - $arrival}]
                        if {$port_worst eq "none" || $figure < $port_worst} { set port_worst $figure }
                        continue
                    }
                    if {$worst eq "none" || $slack < $worst} { set worst $slack }
                }
                lappend slacks $worst
                lappend port_figures $port_worst
            }
            dict set found [list $group $tile] $slacks
            if {$split_ports && $port_figures ne {none none}} {
                dict set found [list ${group}_port $tile] $port_figures
            }
        }
    }
    return $found
}

proc write_slacks {file slacks} {
    set out [open $file w]
    puts $out "group tile setup_ps hold_ps"
    dict for {key value} $slacks {
        puts $out "$key $value"
    }
    close $out
}
