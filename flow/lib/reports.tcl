# Stage reports

proc design_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    list $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

proc report_stage {name} {
    global reports
    set file $reports/$name.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -min >> $file
    lassign [design_figures] cells cell_area macro_area utilization
    set summary [format "%s: setup wns %.3f tns %.2f, hold wns %.3f, cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
        $name [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        $cells $cell_area $macro_area $utilization]
    set out [open $file a]
    puts $out $summary
    puts "report: $summary"
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        if {$scene_name eq "default"} {
            continue
        }
        set line [format "%s %s: setup wns %.3f, hold wns %.3f" $name $scene_name \
            [sta::worst_slack -max -scene $scene_name] [sta::worst_slack -min -scene $scene_name]]
        puts $out $line
        puts "report: $line"
    }
    close $out
}
