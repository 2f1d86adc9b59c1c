# Badlands-CTR floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set halo 20.0
set scan_gap 40.0
set margin_x 10.08
set margin_y 11.34
set utilization 0.52
set aspect 2.0

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Find the memories by master and name
set fb0 [find_macro {u_fb0$}]
set fb1 [find_macro {u_fb1$}]
set fb2 [find_macro {u_fb2$}]
set fb3 [find_macro {u_fb3$}]
set cp [find_macro {u_cp$}]
lassign [size_of $fb0] fb_width fb_height
lassign [size_of $cp] cp_width cp_height

# Measure cell and macro area
# Flops are counted at the area of their scan twins, which replace them
# before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the core
# The south strip sets the least width: the power SRAM, two frame buffer
# SRAMs, three halos and the scan pin gap. Where the measured area would make
# the core taller than 2:1 at that width, the core widens to 2:1 and the
# south strip's channel west of the frame buffers takes the difference. The
# height then gives the utilization.
set least_width [expr {$cp_width + 2 * $fb_width + 3 * $halo + $scan_gap}]
set area_width [expr {sqrt($aspect * ($cell_area + $macro_area) / $utilization)}]
set core_width [snap [expr {max($least_width, $area_width)}] $site_width]
set core_height [snap [expr {($cell_area + $macro_area) / $utilization / $core_width}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc grid_x {x} {
    expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-9) * $::site_width}
}

proc grid_y {y} {
    expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-9) * $::row_height}
}

# Place the north strip at the east edge, pins down
set fb1_x [grid_x [expr {$core_right - $fb_width}]]
set fb0_x [grid_x [expr {$fb1_x - $halo - $fb_width}]]
set north_y [grid_y [expr {$core_top - $fb_height}]]
place_macro -macro_name [$fb1 getName] -location [list $fb1_x $north_y] -orientation R0 -exact
place_macro -macro_name [$fb0 getName] -location [list $fb0_x $north_y] -orientation R0 -exact

# Place the south strip at the east edge, pins up
set fb3_x $fb1_x
set fb2_x $fb0_x
place_macro -macro_name [$fb3 getName] -location [list $fb3_x $core_bottom] -orientation MX -exact
place_macro -macro_name [$fb2 getName] -location [list $fb2_x $core_bottom] -orientation MX -exact

# Place the power SRAM in the south-west corner, pins up
place_macro -macro_name [$cp getName] -location [list $core_left $core_bottom] -orientation MX -exact

foreach inst [list $fb0 $fb1 $fb2 $fb3 $cp] {
    $inst setPlacementStatus FIRM
}

# Cut rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep logic out of the scan pin channel
# The channel east of the power SRAM only carries the scan ports' wires, and
# logic there would choke its mouth.
set channel_left [expr {$core_left + $cp_width + $halo}]
set channel_right [expr {$channel_left + $scan_gap}]
set strip_top [expr {$core_bottom + $fb_height + $halo}]
create_blockage -region [list $channel_left $core_bottom $channel_right $strip_top] -soft

# Tracks
foreach {layer pitches} $tracks {
    lassign $pitches x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Pins by edge
# Samples and the core clock enter west and symbols leave east, both within
# the band between the strips. The ring sits north, west of the north strip,
# and the scan ports use the channel on the south edge.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set band_bottom [expr {$core_bottom + $fb_height + $halo}]
set band_top [expr {$north_y - $halo}]
set west [port_names {clk rst_n smp_*}]
set east [port_names {sym_*}]
set north [port_names {ring_*}]
set south [port_names {scan_* test_mode}]
set_io_pin_constraint -pin_names $west -region "left:$band_bottom-$band_top"
set_io_pin_constraint -pin_names $east -region "right:$band_bottom-$band_top"
set_io_pin_constraint -pin_names $north -region "top:[expr {$core_left + $halo}]-[expr {$fb0_x - $halo}]"
set_io_pin_constraint -pin_names $south -region "bottom:[expr {$channel_left + 2.0}]-[expr {$channel_right - 2.0}]"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
