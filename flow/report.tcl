source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
read_stage $stage
estimate_parasitics -placement
set prefix $::env(BUILD_DIR)/reports/$stage

# worst and total negative slack of each path group at the slow corner
set file [open ${prefix}_groups.txt w]
puts $file [format "%-12s %10s %12s %9s" group "wns (ps)" "tns (ps)" failing]
foreach group [sta::path_group_names] {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $file [format "%-12s %10.1f %12.1f %9d" $group $worst $total $failing]
}
close $file

report_checks -path_delay max -group_path_count 10 -format end > ${prefix}_endpoints.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} > ${prefix}_paths.txt

# the ten worst paths of the design, start and end
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set file [open ${prefix}_worst.txt w]
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $file [format "%8.1f  %s -> %s" {*}$path]
}
close $file

# cells by Vt flavour, and area
set counts {R 0 L 0 SL 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
    incr cells
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set file [open ${prefix}_cells.txt w]
puts $file [format "%d cells, %.0f um2, macros %.0f um2, utilization %.1f%%" $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $counts {
  puts $file [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $file

foreach name {groups worst cells} {
  puts "== $name"
  puts [read [set file [open ${prefix}_$name.txt]]]
  close $file
}
