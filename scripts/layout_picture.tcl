# Layout picture of the finished block
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# Read the views and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $def_file

# Draw cells, macros and the two grid metals, without routing detail
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4 TopVia1} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 700 {*}$options $png_file
puts "picture: wrote $png_file"
