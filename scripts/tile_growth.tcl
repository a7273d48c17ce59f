# Cell area that one stage added to each 20 um tile, from the databases before (DB_A) and after (DB_B) it:
# new clock gates, clock buffers, hold buffers and other cells, size changes of kept ones and removed ones, in um2.
set cells {}
foreach {tag path} [list a $::env(DB_A) b $::env(DB_B)] {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set um [[$db getTech] getDbUnitsPerMicron]
  set tile [expr {20 * $um}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict set cells $tag [$inst getName] [list "[expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]" \
      [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}] [$master getName]]
  }
}

set growth {}
proc add {key kind value} {
  upvar growth growth
  set entry "$key $kind"
  if {[dict exists $growth $entry]} {
    set value [expr {[dict get $growth $entry] + $value}]
  }
  dict set growth $entry $value
}

dict for {name now} [dict get $cells b] {
  lassign $now key area master
  if {![dict exists $cells a $name]} {
    set leaf [lindex [split $name .] end]
    if {[string match ICG* $master]} {
      set kind clock_gate
    } elseif {[regexp {^(clkbuf|delaybuf|clkload)} $name]} {
      set kind clock_buffer
    } elseif {[string match hold* $leaf]} {
      set kind hold_buffer
    } else {
      set kind other
    }
    add $key new_$kind $area
  } elseif {$master ne [lindex [dict get $cells a $name] 2]} {
    add $key resized [expr {$area - [lindex [dict get $cells a $name] 1]}]
  }
}
dict for {name was} [dict get $cells a] {
  if {![dict exists $cells b $name]} {
    add [lindex $was 0] removed [expr {-[lindex $was 1]}]
  }
}

puts "tile_x tile_y kind um2"
foreach entry [lsort -dictionary [dict keys $growth]] {
  puts [format "%s %.1f" $entry [dict get $growth $entry]]
}
