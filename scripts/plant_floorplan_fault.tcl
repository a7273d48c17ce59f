read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# the first data macro of the snoop-data row turned round
foreach inst [$block getInsts] {
  if {[regexp {u_snoop_buffer\.g_data\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] now [$inst getOrient]"
  }
}

# a host pin moved to the south edge
set pin [lindex [[$block findBTerm host_snp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set length [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $length
puts "fault: host_snp_valid moved to the south edge"

write_db $::env(FAULT_OUT)
