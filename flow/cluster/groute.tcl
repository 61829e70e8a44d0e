# Cluster global route and its pictures

source [file join [file dirname [info script]] common.tcl]
load_stage $build/3_place.odb
set block [ord::get_db_block]

# Route signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/3_groute_congestion.rpt
write_db $build/3_groute.odb
write_guides $build/3_groute.guide

# Usage of each gcell
gui::dump_heatmap Routing $build/reports/3_groute_congestion.csv

# Macro outlines for the congestion picture
set outline [open $build/reports/3_macros.csv w]
puts $outline "name,x0,y0,x1,y1,closed"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [inst_box $inst] xl yl xh yh
    set closed [expr {[$master getName] eq "dda_tile"}]
    puts $outline [format "%s,%.3f,%.3f,%.3f,%.3f,%d" [$inst getName] \
      [um $xl] [um $yl] [um $xh] [um $yh] $closed]
  }
}
close $outline

# Timing at the slow corner on global-route parasitics
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Cell density in 2 um bins, for the placement picture
set bin 2.0
set density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [inst_box $inst] xl yl xh yh
  set key [list [expr {int([um [expr {($xl + $xh) / 2}]] / $bin)}] \
    [expr {int([um [expr {($yl + $yh) / 2}]] / $bin)}]]
  dict incr density $key [expr {($xh - $xl) * ($yh - $yl)}]
}
set bin_area [expr {[dbu $bin] * [dbu $bin]}]
set out [open $build/reports/3_density.csv w]
puts $out "x0,y0,x1,y1,value (%)"
dict for {key area} $density {
  lassign $key column row
  puts $out [format "%.1f,%.1f,%.1f,%.1f,%.1f" [expr {$column * $bin}] [expr {$row * $bin}] \
    [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}] [expr {100.0 * $area / $bin_area}]]
}
close $out
