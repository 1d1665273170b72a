# Setup timing of a placed stage in one mode

source flow/settings.tcl
source flow/load.tcl
set mode $::env(TIMING_MODE)
read_libraries
read_db $::env(TIMING_DB)
read_sdc constraints/$mode.sdc
source $wire_rc_file
set_thread_count $thread_count
estimate_parasitics -placement

# Worst slack of each path group
set report [open $::env(TIMING_REPORT) w]
puts $report "mode $mode, slow corner, placement parasitics"
foreach end [find_timing_paths -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    puts $report [format "wns %-12s %8.3f ns at %s" [$end path_group_name] $slack [get_full_name [$end pin]]]
    puts [format "%s: %s worst setup slack %.3f ns" $mode [$end path_group_name] $slack]
}
puts $report [format "tns %.3f ns" [total_negative_slack -max]]
close $report

# Worst paths of every group
report_checks -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_REPORT)
