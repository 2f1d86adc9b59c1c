# Badlands-CTR block settings

set top ctr_top
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries
# Take the cells' views from the flow platform, as sign-off does: its
# technology LEF names the via rules that the written DEF refers to.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Extraction rules, as sign-off extracts
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Constraints by mode
set mode_sdc {
    func constraints/ctr_func.sdc
    shift constraints/ctr_shift.sdc
}

# Cells that layout leaves alone
set dont_use {
    sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16
}

# Ports that carry no data: clocks, resets and test controls
set control_ports {clk ring_clk scan_clk rst_n ring_rst_n test_mode scan_en scan_in scan_out}

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Tracks on the cells' grid
# The kit's own tracks miss the cells' 0.48 um site grid, which slows the
# router, so every routing layer takes 0.48 um across and 0.42 um along rows.
set tracks {
    Metal1 {0.0 0.48 0.0 0.42}
    Metal2 {0.0 0.48 0.0 0.42}
    Metal3 {0.0 0.48 0.0 0.42}
    Metal4 {0.0 0.48 0.0 0.42}
    Metal5 {0.0 0.48 0.0 0.42}
    TopMetal1 {1.46 2.28 1.46 2.28}
}

# Scan flops and chains
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_domains {clk ring_clk}

# Grid
set followpin_width 0.44
set m5_width 2.0
set m5_pitch 60.48
set m5_offset 17.01
set tm1_width 4.0
set tm1_pitch 100.8
set tm1_offset 25.2
set sram_m5_width 2.0
set sram_m5_pitch 20.0
set sram_m5_offset 5.0

# Placement
set place_density 0.62
set max_displacement {200 100}

# Setup slack that repair aims for at the slow corner
# Repair stops at zero by default; the block's target is the slack of
# release 2.0's sign-off, +0.914 ns, so the repairs aim a little above it.
set setup_margin 1.0

# Hold margin at the fast corner
# Hold repair keeps 1 ns of setup slack where it pads. Else it pads the input
# stem of smp_valid, which also feeds the port clock gate, and that path
# becomes the worst setup path of the block.
set hold_margin 0.1
set hold_setup_margin 1.0

# Hold margin on the extracted routes
# Only the sign-off corners' capacitance scale (0.88 at the fast corner)
# lies between these wires and sign-off's.
set routed_hold_margin 0.05

# Port buffers of the clk data ports
# The chip times these ports against the block's mean clock arrival. With
# the short tree the west data inputs kept 0.17 ns of hold margin and the
# east outputs changed 0.17 ns after the edge at the fast corner, against
# the 0.2 ns that the chip is given. Hold repair had already made most input
# buffers sg13g2_dlygate4sd2_1, so the data inputs take sd3 cells (about
# 0.13 ns more at the fast corner) and the outputs sd2 cells (about 0.08 ns
# more); both have over 2 ns of setup to spare. smp_valid takes only the
# shortest delay cell, because its path into the port clock gate's enable
# holds the block's worst setup slack with an sd3 cell (+0.848 ns), while
# with its buffer alone its hold margin fell to 0.18 ns on the layout of
# release 2.4, where its capture registers take the clock 0.02 ns after
# the mean.
set hold_port_buffers {
    {smp_i* smp_q*} sg13g2_dlygate4sd3_1
    {sym_*} sg13g2_dlygate4sd2_1
    {smp_valid} sg13g2_dlygate4sd1_1
}

# Cells that hold repair may not use: the buffers, so that a hold miss takes
# one delay cell where a pair of buffers would give the same delay
set hold_barred {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
