# Slack of every port of the top, timed on its Liberty view alone, as chip integration reads it
read_liberty $::env(CELL_LIBERTY)
read_liberty $::env(VIEW)

# A wrapper that carries every port of the view straight to the chip
set cell [get_lib_cells $::env(LIBRARY)/beatrice]
set ports {}
set connections {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {\[} $name] || [get_property $pin direction] ni {input output}} {
    continue
  }
  set bits [get_lib_pins -quiet $::env(LIBRARY)/beatrice/$name\[*\]]
  set range ""
  if {[llength $bits]} {
    set indexes [lmap bit $bits {regsub {.*\[(\d+)\]$} [get_name $bit] {\1}}]
    set range "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] "
  }
  lappend ports "  [get_property $pin direction] $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper $::env(WORK)/wrapper.v
set file [open $wrapper w]
puts $file "module wrapper ([join [lmap port $ports {lindex $port end}] {, }]);"
puts $file "[join $ports ";\n"];"
puts $file "  beatrice u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design wrapper

# The derates apply to the view's delay arcs as to any cell. Its check arcs
# hold the derated paths inside, and the timer does not derate checks again.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set file [open $::env(PORTS) w]
foreach object [get_ports *] {
  puts $file [list [get_full_name $object] [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $file
report_checks -path_delay min_max -format end
