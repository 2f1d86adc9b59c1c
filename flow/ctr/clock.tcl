# Badlands-CTR clock trees

# Find the ring domain's test clock mux
# The tree builder may put buffers between the port and the mux, so the mux
# is found first.
set block [ord::get_db_block]
set ring_mux ""
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    if {[[$iterm getInst] findITerm S] ne "NULL"} {
        set ring_mux [$iterm getInst]
    }
}
if {$ring_mux eq ""} {
    error "clock: no test clock mux on ring_clk"
}

# Build both trees from the test clock muxes
# IHP's Liberty limits fanout to 8, clock nets included, so sink clusters hold
# eight registers at most. The skew bound keeps the port registers of each
# domain within the sign-off port-skew window of 300 ps.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -max_skew 0.2 \
    -apply_ndr none

# Read the constraints again against the built tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode [dict get $mode_sdc $mode]
}
estimate_parasitics -placement

# Delay the ring tree to the core tree's insertion
# In shift mode scan_clk drives both trees through their muxes, so the ring
# tree's shorter insertion shows as skew on every path between the domains
# and on the scan ports. Buffers at the ring tree's root take up the
# difference, measured in shift mode at the slow corner; the ring domain's
# 50 ns period pays nothing for them.
proc shift_insertion_gap {ring_pins} {
    set ring_sum 0.0
    set core_sum 0.0
    set ring_count 0
    set core_count 0
    set_mode shift
    set latencies [dict get [::clock_arrival::sinks scan_clk] shift_slow]
    set_mode func
    dict for {pin latency} $latencies {
        if {[dict exists $ring_pins [get_full_name $pin]]} {
            set ring_sum [expr {$ring_sum + $latency}]
            incr ring_count
        } else {
            set core_sum [expr {$core_sum + $latency}]
            incr core_count
        }
    }
    expr {$core_sum / $core_count - $ring_sum / $ring_count}
}

set ring_pins {}
foreach pin [dict keys [dict get [::clock_arrival::sinks ring_clk] func_slow]] {
    dict set ring_pins [get_full_name $pin] 1
}
set ring_root [[$ring_mux findITerm X] getNet]
lassign [$ring_mux getLocation] mux_x mux_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
set count 0
set gap [shift_insertion_gap $ring_pins]
puts [format "clock: ring tree %.3f ns ahead of the core tree in shift mode" $gap]
while {$gap > 0.06 && $count < 40} {
    set step [expr {max(1, int($gap / 0.12 * 0.7))}]
    for {set k 0} {$k < $step} {incr k} {
        insert_buffer -net $ring_root -buffer_cell sg13g2_buf_4 \
            -buffer_name ring_clock_delay -net_name ring_clock_delay -location $location
        incr count
    }
    estimate_parasitics -placement
    set gap [shift_insertion_gap $ring_pins]
}
puts [format "clock: %d buffers at the ring tree's root, ring tree %.3f ns ahead in shift mode" $count $gap]
