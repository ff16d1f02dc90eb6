# ------------------------------------------------------------
# placement_classes.tcl   setup endpoints of a placed level by class
# ------------------------------------------------------------
# Loads one stage of a level's layout (STAGE, 3_place by default) with
# its functional constraints, estimates the wires from the placement and
# sorts every setup endpoint into the classes of the sample clock study.
# Writes reports/STAGE_classes.rpt: per class the endpoints, those that
# fail, those under 0.3 ns, the worst slack and its path.

source $::env(FLOW_DIR)/common/setup.tcl
source [file join [file dirname [file normalize [info script]]] path_classes.tcl]

set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "3_place"}]
set level [expr {$design eq "rdc_pair" ? "pair" : "top"}]
set thin  0.3

load_stage $stage
if {[string compare $stage 4_cts] >= 0} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint -sort_by_slack]
if {[llength $paths] == 0} {
  error "placement classes: no setup endpoint found"
}

set classes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set class [path_class $level $path]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create endpoints 0 fails 0 thin 0 worst $slack example "$start to $end"]
  }
  dict update classes $class entry {
    dict incr entry endpoints
    if {$slack < 0} {
      dict incr entry fails
    }
    if {$slack < $thin} {
      dict incr entry thin
    }
    if {$slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry example "$start to $end"
    }
  }
}

set rows {}
dict for {class entry} $classes {
  lappend rows [list $class [dict get $entry endpoints] [dict get $entry fails] [dict get $entry thin] \
    [dict get $entry worst] [dict get $entry example]]
}
set rows [lsort -real -index 4 $rows]

set sample_period [get_property [lindex [get_clocks -regexp {clk_smp[0-3]?}] 0] period]
file mkdir $layout_dir/reports
set report [open $layout_dir/reports/${stage}_classes.rpt w]
set head [format "%s %s, sample period %.3f ns, wires estimated from the placement, %d endpoints,\
  by scripts/placement_classes.tcl" $design $stage $sample_period [llength $paths]]
puts $report "# $head"
puts $report [format "%-40s %9s %6s %6s %8s  %s" class endpoints fails thin worst "worst path"]
foreach row $rows {
  lassign $row class endpoints fails thin_count worst example
  puts $report [format "%-40s %9d %6d %6d %8.3f  %s" $class $endpoints $fails $thin_count $worst $example]
}
close $report
puts "placement classes: $head"
puts "placement classes: [llength $rows] classes, worst [format %.3f [lindex $rows 0 4]] ns ([lindex $rows 0 0])"
