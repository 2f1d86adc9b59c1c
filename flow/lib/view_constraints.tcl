# Constraints of one mode as the routed block resolves them

source flow/lib/common.tcl
source flow/$::env(BLOCK)/views.tcl
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)

# Load the slow corner and its parasitics
read_libraries {slow}
read_db $build/$::env(VIEW_STAGE).odb
read_spef $views/${top}_[corner_label slow].spef

# Write the mode's constraints
# The port budgets name the register nearest the mean clock arrival, which
# the written file keeps as a reference pin.
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
write_sdc $views/${top}_$mode.sdc

# Record the slack that the netlist, parasitics and constraints must reproduce
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $::env(VIEW_WORK)/slack_$mode.tsv w]
puts $out [join [list $mode [format %.4f $setup] [format %.4f $hold]] \t]
close $out
puts [format "views: %s at the slow corner: setup wns %.3f, hold wns %.3f" $mode $setup $hold]
