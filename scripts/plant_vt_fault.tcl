read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# RVT and LVT cells turned SLVT until SLVT holds 40% of the standard cells
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    continue
  }
  if {$vt eq "SL"} {
    incr slvt
  } else {
    lappend cells $inst
  }
}
set wanted [expr {int(0.4 * ($slvt + [llength $cells])) - $slvt}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  regsub {_(R|L)$} [[$inst getMaster] getName] _SL name
  $inst swapMaster [$db findMaster $name]
  incr swapped
}
puts "fault: $swapped cells turned SLVT"
write_db $::env(FAULT_OUT)
