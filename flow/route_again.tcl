# The router resumed on an earlier routing stage's wires, from round RESUME_FIRST of its schedule to round
# RESUME_LAST, for a machine on which one run of the router cannot end inside a session.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_resume.tcl
read_stage $::env(RESUME_FROM)
set reports $::env(BUILD_DIR)/reports
set stage $::env(RESUME_TO)

# Nets whose wires are destroyed first, so that the resumed run routes them anew: a net on which an earlier
# run stopped without an access point. A name that the block lacks stops the stage.
foreach name [split [string trim $::env(ROUTE_CLEAR)]] {
  if {$name eq ""} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "route_again: ROUTE_CLEAR names net $name, which the block lacks"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route_again: wires of $name destroyed before the run"
}

route_resumed $::env(RESUME_FIRST) $::env(RESUME_LAST) $reports/${stage}_drc.rpt

set violations [drt::detailed_route_num_drvs]
set file [open $reports/${stage}_drc.txt w]
puts $file "detailed route: $violations violations"
close $file
if {$violations > 0} {
  puts "route_again: WARNING $violations violations left, listed in $reports/${stage}_drc.rpt"
}

check_antennas -report_file $reports/${stage}_antennas.txt

write_db $::env(BUILD_DIR)/$stage.odb
