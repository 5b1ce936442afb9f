# Scratch copy of a placed top whose east partitions stand 41 um from the west ones
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west_edge [[[$block findInst u_quad0] getBBox] xMax]
foreach name {u_quad1 u_quad3} {
  set inst [$block findInst $name]
  set shift [expr {$west_edge + 41 * $units - [[$inst getBBox] xMin]}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}
write_db $::env(OUT)
