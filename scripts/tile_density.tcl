# Cell density of each 20 um tile of a database (DENSITY_DB): cell area over the area that the macros leave,
# pins, and the share of each unit, by the first part of the instance name, in the cell area.
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set um [ord::microns_to_dbu 1]
set tile [expr {20 * $um}]

proc add {name key value} {
  upvar $name table
  if {[dict exists $table {*}$key]} {
    set value [expr {[dict get $table {*}$key] + $value}]
  }
  dict set table {*}$key $value
}

# cell area, pins and units, and the macros' area
set area {}
set pins {}
set units {}
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
      for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
        set x0 [expr {max($x * $tile, [$box xMin])}]
        set x1 [expr {min(($x + 1) * $tile, [$box xMax])}]
        set y0 [expr {max($y * $tile, [$box yMin])}]
        set y1 [expr {min(($y + 1) * $tile, [$box yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
          add blocked [list "$x $y"] [expr {double($x1 - $x0) * ($y1 - $y0) / $um / $um}]
        }
      }
    }
    continue
  }
  set key "[expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]"
  set size [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
  add area [list $key] $size
  add pins [list $key] [llength [$inst getITerms]]
  set unit [lindex [split [$inst getName] .] 0]
  regsub {\\?\[.*} $unit "" unit
  if {![regexp {^(u|g)_} $unit]} {
    set unit other
  }
  add units [list $key $unit] $size
}

puts "tile_x tile_y cell_um2 free_um2 density pins units_by_area_percent"
foreach key [lsort -dictionary [dict keys $area]] {
  set free [expr {400.0 - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
  set cell [dict get $area $key]
  set top {}
  foreach {unit size} [lrange [lsort -stride 2 -index 1 -real -decreasing [dict get $units $key]] 0 7] {
    lappend top [format "%s:%.0f" $unit [expr {100.0 * $size / $cell}]]
  }
  puts [format "%3d %3d %7.1f %6.1f %5.2f %6d %s" {*}$key $cell $free [expr {$free > 0 ? $cell / $free : 0}] \
    [dict get $pins $key] [join $top " "]]
}
