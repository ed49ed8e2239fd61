# Hand-off views of the final layout, for the corner or mode in the environment
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views_dir $::env(VIEWS_DIR)
set threads [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]
file mkdir $views_dir

if {[info exists ::env(VIEWS_CORNER)]} {
    set views_corner $::env(VIEWS_CORNER)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    source flow/views_libs.tcl
    read_db $build/final/vox.odb
    set_thread_count $threads

    set ::clock_tree_built 1
    read_sdc constraints/vox_views.sdc
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    dict for {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }

    # The router's own timer settings for the models, kept with the tools
    source $::env(VIEWS_TIMER)

    # Parasitics. The extraction rules hold a single model, so both corners
    # get the same wires.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views_dir/vox_$corner_tag.spef
    read_spef $views_dir/vox_$corner_tag.spef

    # Timing model
    write_timing_model -library_name vox_$corner_tag -cell_name vox $views_dir/vox_$corner_tag.lib

    if {$views_corner eq "slow"} {
        # LEF abstract. Every layer in use is obstructed over the whole block,
        # and the obstructions above M7 and on the implant layers are then
        # taken out, so that the supply straps on M8 and M9 stay open to the
        # top's grid.
        set obstructed {M1 M2 M3 M4 M5 M6 M7}
        write_abstract_lef -bloat_occupied_layers $views_dir/vox.lef
        set file [open $views_dir/vox.lef]
        set lines [split [read $file] \n]
        close $file
        set kept {}
        set found {}
        set in_obstruction 0
        set keep 1
        foreach line $lines {
            if {$line eq "  OBS"} {
                set in_obstruction 1
            } elseif {$in_obstruction && $line eq "  END"} {
                set in_obstruction 0
                set keep 1
            } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
                set keep [expr {$layer in $obstructed}]
                if {$keep} {
                    lappend found $layer
                }
            }
            if {$keep} {
                lappend kept $line
            }
        }
        if {[lsort -unique $found] ne [lsort $obstructed]} {
            error "views: the abstract obstructs only [lsort -unique $found] of $obstructed"
        }
        set file [open $views_dir/vox.lef w]
        puts -nonewline $file [join $kept \n]
        close $file
    }
} elseif {[info exists ::env(VIEWS_MODE)]} {
    # Both corners are loaded, so that the register that each port budget
    # counts from is the one nearest the mean clock arrival at both.
    set mode $::env(VIEWS_MODE)
    source flow/load.tcl
    read_db $build/final/vox.odb
    set_thread_count $threads

    # The clock arrivals that place the port budgets come from the slow
    # corner's SPEF, which holds the same wires as the fast one.
    read_spef $views_dir/vox_SS.spef

    set ::clock_tree_built 1
    read_sdc constraints/vox_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/vox_$mode.sdc

    # write_sdc names the slow corner's library in every set_driving_cell,
    # which a session at the fast corner can't find, so the name is taken
    # out and the cell is found in the library that is read.
    set file [open $views_dir/vox_$mode.sdc]
    set sdc [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $sdc {\1} sdc
    set file [open $views_dir/vox_$mode.sdc w]
    puts -nonewline $file $sdc
    close $file
} else {
    error "views: set VIEWS_CORNER to slow or fast, or VIEWS_MODE to func, shift or bist"
}
