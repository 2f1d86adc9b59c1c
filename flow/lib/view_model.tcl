# Timing model of the routed block at one corner

source flow/lib/common.tcl
source flow/$::env(BLOCK)/views.tcl
source flow/lib/port_figures.tcl
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)
set label [corner_label $corner]

# Load this corner alone
# With the slow corner loaded as well, a fast model takes slow-corner
# figures: once 0.36 ns less clock-to-output, and later the slow minimum
# period (7.52 ns for 3.22 ns) and operating conditions.
read_libraries [list $corner]
read_db $build/$::env(VIEW_STAGE).odb
read_spef $views/${top}_$label.spef

# Read the functional constraints without port drivers
# No driver's delay may enter the model's arcs, because the chip's own
# drivers come on top of them.
set ::clock_tree_built 1
read_sdc $work/sdc/[file tail [dict get $mode_sdc func]]

write_timing_model -library_name ${top}_$label -cell_name $top $views/${top}_$label.lib
puts [format "views: model %s written, setup wns %.3f, hold wns %.3f" $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Report each clock's mean arrival at its registers
foreach clock [all_clocks] {
    puts [format "views: %s %s arrives at its registers %.3f ns after the port on average" \
        $label [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# Record the flat figures that the model must reproduce
write_port_figures $work/flat_$corner.tsv
puts "views: flat port figures in $work/flat_$corner.tsv"
