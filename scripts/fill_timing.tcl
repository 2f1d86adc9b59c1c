# Worst slack of one corner and one mode

foreach library $env(LIBERTY) {
    read_liberty $library
}
read_verilog $env(NETLIST)
link_design $env(TOP)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)

# Write the worst endpoints and the worst path of each check
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format end -digits 3 > $env(PATHS)
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format end -digits 3 >> $env(PATHS)
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {cap slew} -digits 3 >> $env(PATHS)
report_checks -path_delay min -sort_by_slack -group_path_count 1 -fields {cap slew} -digits 3 >> $env(PATHS)

puts [format "slack: setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
