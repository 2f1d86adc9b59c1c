# Badlands-CTR hand-off view settings

# Typical corner
# The flow times at the slow and fast corners only; the views add typical.
dict set corners typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}

# Capacitance of each corner's parasitics against the nominal rules
# The kit's extraction rules are nominal only. Sign-off takes the slow corner
# with 12% more capacitance and the fast corner with 12% less, about the
# spread of the kit's maximum and minimum rule sets, and the views do the same.
set rc_scale {slow 1.12 fast 0.88 typ 1.0}

# Fill cells, left out of the logical netlist
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Name each view by its cells' corner
proc corner_label {name} {
    global corners
    string map {sg13g2_stdcell_ ""} [lindex [dict get $corners $name] 0]
}
