# Block synthesis

set top $::env(TOP)
set netlist [lindex $argv 0]
set stages [lindex $argv 1]
set reports [lindex $argv 2]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# Read the slow corner, macros last
# Cells come from the flow platform, as sign-off reads them, and SRAMs from
# the kit, whose 512x64 views have the right A_DOUT capacitance limit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology for wire estimates
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that only layout may place
# Scan flops come in by swap after the floorplan, delay cells only from hold
# repair, and the plain clock gate never, since every gate needs its scan enable.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp
    sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16
}

# Keep every register of the source
# The sign-off RTL check pairs registers by name and cannot follow merged or
# dropped constant registers, and equivalence needs the stored polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach {name value} $::env(PARAMETERS) {
    lappend parameters -parameter $name=$value
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC)

# Build
synthesize -stages $stages
report_results
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_timing.rpt
write_netlist $netlist
