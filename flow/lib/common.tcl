# Flow procedures shared by the stages

source flow/$::env(BLOCK)/setup.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Take the SRAM views from the kit
# The flow platform's copy of the 512x64 Liberty gives A_DOUT a capacitance
# limit of 6.4e-14 in a library counted in picofarads, which no load meets;
# the kit's views give 0.064 pF, the end of the delay tables.
proc macro_view {kind name} {
    global kit
    return $kit/sg13g2_sram/$kind/$name
}

proc read_libraries {{corner_names {slow}}} {
    global corners macro_masters tech_lef cell_lef platform
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [macro_view lef $master.lef]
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
        read_liberty {*}$where $platform/lib/$cells.lib
        foreach master $macro_masters {
            read_liberty {*}$where [macro_view lib ${master}_$macros.lib]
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
