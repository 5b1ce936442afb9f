# Slack of every port of the top, timed flat, for the comparison with its timing views
set check_name "port timing flat $::env(CORNER)"
set load_only 1
source scripts/flat_timing.tcl

# Through every port, worst setup and hold slack
set file [open $::env(PORTS) w]
foreach object [get_ports *] {
  puts $file [list [get_full_name $object] [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $file
close $report
