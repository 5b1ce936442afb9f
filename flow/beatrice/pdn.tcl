# Top power grid
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
set_threads

set macro_libs [list $sram_dir/lib/${buffer_macro}_$slow_corner.lib [partition_view slow]]
open_stage $::env(OUT_DIR)/scan.odb $::env(SDC) $macro_libs

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps
# The straps run on the partitions' own pitch and phase, so that they lie on
# the partitions' strap pins and join them wherever a partition sits.
set west_x [to_um [[[[block] findInst u_quad0] getBBox] xMin]]
set offset [expr {fmod($strap_offset + $west_x, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $offset -extend_to_boundary
# The rows of the west strip lie short of the first strap, so they get a
# narrow pair of their own. It stands 10 um off the west edge: at the edge its
# via stacks to the rails took the Metal2 and Metal3 tracks that the stream
# pins are reached by, and the router left shorts there.
set narrow 1.64
add_pdn_stripe -grid core -layer TopMetal1 -width $narrow -spacing $narrow -pitch $strap_pitch \
  -offset [expr {10.0 + $narrow / 2}] -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes over the output buffer
foreach inst [insts_of_master $buffer_macro] {
  add_macro_grid $inst 0
}

pdngen
step_vias_off_reserved_tracks 0 1
join_partition_straps

# The straps over the channel between the partition columns reach only its
# rows, and the rows kept under the north edge lie 870 um north of the rest,
# where only the partitions stand on either side. Those straps run over the
# die's height, as the partitions' own do, so that those rows join the grid.
proc join_column_straps {} {
  set die [[block] getDieArea]
  set x0 [[[[block] findInst u_quad0] getBBox] xMax]
  set x1 [[[[block] findInst u_quad1] getBBox] xMin]
  set count 0
  foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set done {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$shape xMin] < $x0 || [$shape xMax] > $x1 || [$shape getDY] < [$shape getDX]} {
          continue
        }
        set key [list [$shape xMin] [$shape xMax]]
        if {$key in $done} {
          continue
        }
        lappend done $key
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$die yMin] [$shape xMax] [$die yMax] STRIPE
        incr count
      }
    }
  }
  puts "channel straps carried over the die: $count"
}
join_column_straps

# Keep-outs on Metal5, after the grid as in the partition
reserve_metal5_tracks

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT_DIR)/pdn.odb
