set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
suppress_message ORD 2011
read_verilog $::env(FAULT_NETLIST)
link_design dsb
set block [ord::get_db_block]

# the scan input of a flop halfway down the name list moved to the flop's own data net
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set scan_in [$flop findITerm SI]
set data [[$flop findITerm D] getNet]
$scan_in disconnect
$scan_in connect $data
puts "fault: SI of [$flop getName] moved to [$data getName]"
write_verilog $::env(FAULT_OUT)
