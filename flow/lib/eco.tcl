# ECO stage

source flow/lib/common.tcl
set ::clock_tree_built 1
load_stage finish {slow fast} {func shift}
source flow/lib/reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Open the routed design for edits
remove_fillers
extract_parasitics -for_timing -ext_model_file $rcx_rules
global_route -start_incremental

source flow/$::env(BLOCK)/eco.tcl

# Legalize and reroute only the touched nets
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage eco
save_stage eco 1
