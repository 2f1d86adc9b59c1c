# Timing model read back against the flat figures

source flow/lib/port_figures.tcl
set top $env(TOP)
set views $env(VIEWS)
set work $env(VIEW_WORK)
set corner $env(VIEW_CORNER)
set library $env(VIEW_LIBRARY)

read_liberty $library
set cell [get_lib_cells */$top]
if {[llength $cell] != 1} {
    error "views: no cell $top in $library"
}

# Wrap the model in a top of its own
# Each port of the cell becomes a port of the same name and width.
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $widths $base] ? max($bit + 1, [dict get $widths $base]) : $bit + 1}]
        dict set widths $base $width
        dict set directions $base [get_property $pin direction]
    } elseif {![dict exists $widths $name]} {
        dict set widths $name 0
        dict set directions $name [get_property $pin direction]
    }
}
set wrapper $work/wrapper_$corner.v
set out [open $wrapper w]
puts $out "module wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
}
puts $out "  $top u_block ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design wrapper
puts "views: $corner model has [dict size $widths] ports, [llength [get_ports *]] bits"

# Clock the model as the flat run was clocked
# The block's own uncertainty, derates and output load apply, so the figures
# compare like for like. The model's delay arcs carry no derate, while its
# setup and hold arcs already hold the block's. Port delays are zero on each
# port's own clock, which turns slack into the required or arrival time.
set in [open $work/flat_$corner.tsv]
set rows [lmap line [split [string trim [read $in]] \n] {split $line \t}]
close $in
foreach row $rows {
    lassign $row kind name period source
    if {$kind eq "clock"} {
        create_clock -name $name -period $period [get_ports $source]
    }
}
set ::clock_tree_built 1
source $work/sdc/$env(BLOCK)_common.sdc
foreach row $rows {
    lassign $row kind name max_clock max_figure min_clock min_figure
    if {$kind eq "input" && $max_clock ne "-"} {
        set_input_delay 0 -clock $max_clock [get_ports $name]
    } elseif {$kind eq "output" && $max_clock ne "-"} {
        set_output_delay 0 -clock $max_clock [get_ports $name]
    }
}

write_port_figures $work/model_$corner.tsv
puts "views: model port figures in $work/model_$corner.tsv"
