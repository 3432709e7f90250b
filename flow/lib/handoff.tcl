# Hand-off netlists and constraints of a level, from its routed database

proc write_handoff {design out_dir mode} {
    file mkdir $out_dir

    # netlists, once: with every cell, and with the physical-only cells taken out
    if {$mode eq "func"} {
        write_verilog $out_dir/$design.v
        set physical {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
                lappend physical $master
            }
        }
        write_verilog -remove_cells [lsort -unique $physical] $out_dir/${design}_logic.v
    }

    # constraints of the mode, read again once extracted, so that the port budgets count from this
    # layout's mean clock arrival
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp -digits 3 $out_dir/${design}_$mode.sdc
}
