# lbuf metal fix: final database

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the base with the changed nets spliced in
read_views
read_def $build/mfix/spliced.def
read_constraints 0
set mfix $build/mfix
check_supplies

# Check the antenna rules on the rerouted nets, which no repair may touch now
set reports $mfix/final/reports
file mkdir $reports
check_antennas -report_file $reports/antenna.rpt

# Time the extracted layout, with the fix's paths on their own
stage_parasitics $reports
report_stage $reports final
report_checks -path_delay max -through [get_nets mfix_*] -group_path_count 5 > $reports/fix.setup.rpt
report_checks -path_delay min -through [get_nets mfix_*] -group_path_count 5 > $reports/fix.hold.rpt
save_stage $mfix/final lbuf
