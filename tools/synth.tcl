# Synthesis of one level, run by gatesyn from the Makefile (settings come from the environment)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries: the standard cells first, since the first Liberty sets the units, then the SRAMs
set_thread_count $::env(THREADS)
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
read_lef $::env(SYNTH_LEF)

# Scan flops are swapped in after the floorplan. Clock gates and latches come only from the wrappers
# that instantiate them, and three-state, delay, fill, antenna and pad cells are for the layout alone.
# sg13g2_dfrbp_2 stays out as it does in the OpenROAD platform of this kit.
set_dont_use -quiet {
    sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2 sg13g2_IOPad*
}

# Sources
read_rtl -top $top -ignore_assertions $::env(SYNTH_RTL)
foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
set_reset_inputs $::env(SYNTH_RESETS)

# Registers keep their names, values and polarity, so that the sign-off comparison with the RTL can
# pair them. In the partition that keeps 271 flops (2.9% of the padded area) that the free policy drops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# SYNTH_PERIOD builds for one shorter period in place of the SDC's clocks. The ECO of revision 1.1
# uses it: its cones join the routed adder of release 1.0, which was built slow where it had slack.
if {[info exists ::env(SYNTH_PERIOD)] && $::env(SYNTH_PERIOD) ne ""} {
    synthesize -provable -period $::env(SYNTH_PERIOD) -stages $out/stages
} else {
    synthesize -provable -stages $out/stages
}

# Reports
report_results > $out/synth.results
report_cell_usage > $out/synth.cells
report_estimate > $out/synth.estimate
write_netlist $out/synth.v

# Area as the layout will see it
# Every flop becomes its scan twin, and scan flops, clock gates and cells with five or more signal pins
# carry two sites of padding on each side.
set site_width 0.48
set row_height 3.78
set padding [expr {2 * 2 * $site_width * $row_height}]

set registers {}
foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [get_full_name $cell] 1
}

set instances 0
set buffers 0
set ties 0
set flops 0
set clock_gates 0
set padded 0
set macros 0
set area 0.0
set scan_area 0.0
set pin_count {}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro] || [get_property $cell liberty_cell] eq ""} {
        incr macros
        continue
    }
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    incr instances
    set area [expr {$area + $cell_area}]

    if {![dict exists $pin_count $master]} {
        dict set pin_count $master [llength [get_lib_pins $master/*]]
    }

    if {[dict exists $registers [get_full_name $cell]]} {
        incr flops
        incr padded
        regsub {^sg13g2_d} $master sg13g2_sd twin
        set scan_area [expr {$scan_area + [get_property [get_lib_cells $twin] area] + $padding}]
        continue
    }
    if {[string match sg13g2_*lgcp_* $master]} {
        incr clock_gates
        incr padded
        set cell_area [expr {$cell_area + $padding}]
    } elseif {[dict get $pin_count $master] >= 5} {
        incr padded
        set cell_area [expr {$cell_area + $padding}]
    }
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[string match sg13g2_tie* $master]} {
        incr ties
    }
    set scan_area [expr {$scan_area + $cell_area}]
}

set report [open $out/synth.area w]
puts $report [format "%-28s %10d" instances $instances]
puts $report [format "%-28s %10d" "logic cells" [expr {$instances - $buffers - $ties}]]
puts $report [format "%-28s %10d" flops $flops]
puts $report [format "%-28s %10d" "clock gates" $clock_gates]
puts $report [format "%-28s %10d" "padded cells" $padded]
puts $report [format "%-28s %10d" macros $macros]
puts $report [format "%-28s %10.0f" "cell area um2" $area]
puts $report [format "%-28s %10.0f" "with scan and padding um2" $scan_area]
puts $report [format "%-28s %10.1f" "per instance um2" [expr {$scan_area / max($instances, 1)}]]
puts $report [format "%-28s %10.0f" "rows at 66% um2" [expr {$scan_area / 0.66}]]
close $report
