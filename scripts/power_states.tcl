# Power states: extraction and power analysis

source flow/ctr/setup.tcl
set work $::env(POWER_WORK)
set step $::env(POWER_STEP)

# Read the typical views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_def $work/layout.def

# Extract the routed wires with the kit's rules
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $work/layout.spef
    puts "power: wrote $work/layout.spef"
    exit
}

# Time the functional mode on the built clock tree
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
if {$::env(POWER_PARASITICS) eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $work/layout.spef
}

# Read one state's activity
set state $::env(POWER_STATE)
read_vcd -scope ctr_tb/dut $work/$state.vcd
report_activity_annotation > $work/${state}_annotation.txt

# Report the design's power and each instance's
report_power -digits 6 > $work/${state}_power.txt
report_power -digits 6 -format json > $work/${state}_power.json
set scene [sta::cmd_scene]
set out [open $work/${state}_instances.tsv w]
puts $out "instance\tcell\tinternal\tswitching\tleakage\ttotal"
foreach inst [sta::network_leaf_instances] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {$total > 0.0} {
        puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total] "\t"]
    }
}
close $out
puts "power: reported $state"
