# Cells whose centre lies in one box (SPOT, x0 y0 x1 y1 in um) of a database: their area and masters.
read_db $::env(SPOT_DB)
set block [ord::get_db_block]
set um [ord::microns_to_dbu 1]
lassign $::env(SPOT) x0 y0 x1 y1

set masters {}
set area 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    continue
  }
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $um / $um}]
}

puts [format "cell area %.1f um2 of %.1f um2" $area [expr {($x1 - $x0) * ($y1 - $y0)}]]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts "$name $count"
}
