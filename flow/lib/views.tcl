# Abstract, netlists and parasitics of the routed block

source flow/lib/common.tcl
source flow/$::env(BLOCK)/views.tcl
set views $::env(VIEWS)
file mkdir $views
read_libraries {slow}
read_db $build/$::env(VIEW_STAGE).odb

# Write the abstract
# Every layer that the block uses is blocked over the whole outline, so the
# chip routes over it on TopMetal2 alone and reaches the supply pins from there.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Write the netlists
# The logical netlist leaves the fill cells out. The one with supply
# connections keeps every instance, for the chip's layout-versus-schematic.
write_verilog -remove_cells $fill_cells $views/$top.v
write_verilog -include_pwr_gnd $views/$top.pg.v

# Extract as the finishing stage does, with the couplings kept
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/views_nominal.spef

# Scale the capacitance for each corner
# The SPEF unit line carries the scale, so the values stay those of the
# extraction.
set in [open $build/views_nominal.spef]
set text [read $in]
close $in
file delete $build/views_nominal.spef
foreach name $::env(VIEW_CORNERS) {
    set scale [dict get $rc_scale $name]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "views: no capacitance unit line in the extracted SPEF"
    }
    set file $views/${top}_[corner_label $name].spef
    set out [open $file w]
    puts -nonewline $out $scaled
    close $out
    puts "views: wrote $file, capacitance scaled by $scale"
}
