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
set core_width 2256.96
set core_height 1130.22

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

# Keep the outline of the first RTL freeze
# The outline was set once, at 52% utilization and 2:1, and the chip's
# floorplan holds its abstract, so later RTL keeps the core and reports its
# utilization against it. The south strip still sets the least width: the
# power SRAM, two frame buffer SRAMs, three halos and the scan pin gap.
set least_width [expr {$cp_width + 2 * $fb_width + 3 * $halo + $scan_gap}]
if {$core_width < $least_width} {
    error "floorplan: core width $core_width is below the south strip's $least_width um"
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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

# Place the pins where release 1.2 has them
# The chip's floorplan holds release 1.2's abstract, so every pin keeps its
# layer, place and order along its edge. Samples and the core clock enter
# west and symbols leave east, within the band between the strips, the ring
# sits north, west of the north strip, and the scan ports use the channel on
# the south edge. The table is written by scripts/pin_table.py from release
# 1.2's routed DEF.
set table [open flow/$::env(BLOCK)/pins.tsv]
set placed {}
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] edge name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: the pin table's $name is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set placed $name $edge
}
close $table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        error "floorplan: port [$bterm getName] has no row in the pin table"
    }
}
puts "floorplan: [dict size $placed] pins placed from the pin table"
