# Placement stage

source flow/lib/common.tcl
load_stage pdn
source flow/lib/reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally, timing-driven
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source flow/lib/scan_stitch.tcl

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
buffer_direct_inputs

# Buffer the scan enable
# Case analysis holds scan_en, so the repair below would leave its net
# unbuffered. Freeing it for the repair gives it a tree under the fanout limit.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]

report_stage place_global
save_stage place_global
write_verilog $build/place_global.v

# Legalize
detailed_placement -max_displacement $max_displacement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_stage place
save_stage place 1
