# Floorplan stage

source flow/lib/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_modes func
set_dont_use $dont_use

source flow/$::env(BLOCK)/floorplan.tcl
source flow/lib/scan_swap.tcl

report_design_area
save_stage floorplan
