# Finishing stage

source flow/lib/common.tcl
set ::clock_tree_built 1
load_stage route {slow fast} {func shift}
source flow/lib/reports.tcl

# Fill the rows
# Decap cells break Metal1 spacing next to routed wires, so only fill cells go in.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# Extract and time
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage finish

save_stage finish 1
write_def $build/final.def
write_verilog $build/final.v
