# Placed netlists

source flow/lib/common.tcl
read_libraries
read_db $build/place.odb
write_verilog $build/place.v

# Drop the scan outputs for the equivalence check
# The RTL ties them low and the chains drive them, so they are compared in
# neither design.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "$scan_out\\\[*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build/place_equiv.v
