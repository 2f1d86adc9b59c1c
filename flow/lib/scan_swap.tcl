# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable] getNet]

# Swap each flop for its scan twin and tie its scan enable
# The twins have two more pins, which dbInst swapMaster refuses, so each flop
# is made anew under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable
    incr swapped
}

# Count what is left unscanned
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    if {[$master isSequential] && [$master findMTerm SCD] eq "NULL"} {
        puts "scan: not scanned [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan: swapped $swapped flops, $plain sequential cells left without scan"
