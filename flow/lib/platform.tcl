# Platform views and stage databases

proc liberty_files {corner vt_names} {
    global platform
    set files {}
    foreach vt $vt_names {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    return $files
}

proc macro_liberty_files {} {
    global platform macros
    return [lmap macro $macros { set macro $platform/lib/NLDM/$macro.lib }]
}

proc read_libraries {corners} {
    global vt_names
    if {[llength $corners] > 1} {
        define_corners {*}[string tolower $corners]
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
        foreach file [concat [liberty_files $corner $vt_names] [macro_liberty_files]] {
            read_liberty {*}$option $file
        }
    }
}

proc read_platform {corners} {
    global platform tech_lef vt_tags macros
    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_libraries $corners
}

# Read a stage database with the platform's views
proc load_stage {stage corners} {
    global build cell_padding
    read_db $build/$stage.odb
    read_libraries $corners
    set_placement_padding -global -left $cell_padding -right $cell_padding
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}

# Read an SDC and stop on any warning that it raises, such as a name that matches nothing
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $file failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
    if {[llength $warnings]} {
        error "$file raises [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}
