source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
read_stage $stage
estimate_parasitics -placement
set prefix $::env(BUILD_DIR)/reports/$stage

# worst and total negative slack of each path group at the slow corner
set file [open ${prefix}_groups.txt w]
puts $file [format "%-12s %10s %12s %9s" group "wns (ps)" "tns (ps)" failing]
foreach group [sta::path_group_names] {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    set worst [expr {min($worst, $slack)}]
  }
  puts $file [format "%-12s %10.1f %12.1f %9d" $group $worst $total $failing]
}
close $file

report_checks -path_delay max -group_path_count 10 -format end > ${prefix}_endpoints.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} > ${prefix}_paths.txt

# the ten worst paths of the design, start and end
set file [open ${prefix}_worst.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack -endpoint_path_count 1] {
  puts $file [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file

report_design_area > ${prefix}_area.txt

# cells by Vt flavour
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $vt
    incr cells
  }
}
set file [open ${prefix}_vt.txt w]
dict for {vt count} $counts {
  puts $file [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $file

foreach name {groups worst vt area} {
  puts "== $name"
  puts [read [set file [open ${prefix}_$name.txt]]]
  close $file
}
