# Flow procedures shared by the stages

source flow/$::env(BLOCK)/setup.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

proc view_file {kind name} {
    global kit platform
    set file $platform/$kind/$name
    if {![file exists $file]} {
        set file $kit/sg13g2_sram/$kind/$name
    }
    return $file
}

proc read_libraries {{corner_names {slow}}} {
    global corners macro_masters tech_lef cell_lef
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [view_file lef $master.lef]
    }
    if {[llength $corner_names] > 1} {
        define_corners {*}$corner_names
    }
    foreach name $corner_names {
        lassign [dict get $corners $name] cells macros
        set where {}
        if {[llength $corner_names] > 1} {
            set where [list -corner $name]
        }
        read_liberty {*}$where [view_file lib $cells.lib]
        foreach master $macro_masters {
            read_liberty {*}$where [view_file lib ${master}_$macros.lib]
        }
    }
}

proc set_parasitics_model {} {
    global platform
    source $platform/setRC.tcl
}

proc read_mode {mode} {
    global mode_sdc
    read_sdc [dict get $mode_sdc $mode]
}

proc load_stage {name {corner_names {slow}}} {
    global build dont_use
    read_libraries $corner_names
    read_db $build/$name.odb
    read_mode func
    set_parasitics_model
    set_dont_use $dont_use
}

proc save_stage {name {def 0}} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
    if {$def} {
        write_def $build/$name.def
    }
    puts "stage: saved $build/$name.odb"
}
