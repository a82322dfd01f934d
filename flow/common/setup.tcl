# the layout tool's own commands under plain names
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc read_physical_views {} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}

# corners: slow, fast, or both; with one, its libraries are read as the only corner
proc load_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib $::env(LIB_FILES_[string toupper $corner]) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    set_dont_use $::env(DONT_USE)
}

proc save_stage {} {
    write_db $::env(OUT_DB)
    write_def $::env(OUT_DEF)
}

proc report_file {name} {
    return [file join $::env(REPORT_DIR) $name]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# instances of one master, in the dictionary order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Worst setup and hold slack of the paths from scan_en in shift mode at each loaded corner, as a
# line of the report. The flow times the functional mode, so the shift SDC is read for this alone.
proc report_shift_enable {file corners} {
    read_sdc [file join [file dirname $::env(SDC_FILE)] $::env(LEVEL)_shift.sdc]
    set enable [get_ports $::scan_enable_port]
    set channel [open $file a]
    foreach corner $corners {
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -from $enable -path_delay $side -corner $corner -group_path_count 1]
            if {![llength $paths]} {
                error "no timed path from $::scan_enable_port in shift mode at the $corner corner"
            }
            lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        }
        puts $channel [format "shift %s %s: setup WNS %.2f ps, hold WNS %.2f ps" $::scan_enable_port $corner {*}$slacks]
    }
    close $channel
}
