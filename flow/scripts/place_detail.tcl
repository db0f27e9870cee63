# Detailed placement
source flow/scripts/load.tcl
read_stage 3_3_repair
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
progress "cells legalized"

# Check that every cell reaches the grid
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_4_placed.$net.rpt
}

# Report area and utilization: cells and taps with the macros, over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts [format "flow: %d cells of %.1f um2 and macros of %.1f um2 in a core of %.1f um2: %.1f%% utilization" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Report timing at both corners and list the worst paths with their units
estimate_parasitics -placement
report_slack 3_4_placed
proc unit_of {pin} {
  set instance [file dirname $pin]
  if {$instance eq "." || [string first / $instance] < 0} {
    return $::design
  }
  return [lindex [split $instance /] 0]
}
set paths [open $out/3_4_placed.paths.tsv w]
puts $paths "slack_ps\tlevels\tstart_unit\tstartpoint\tend_unit\tendpoint"
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set start [get_full_name $start_pin]
  set end [get_full_name [$path_end pin]]
  set levels 0
  foreach pin [$path pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port] && [$pin instance] ne [$start_pin instance]} {
      incr levels
    }
  }
  set start_unit [unit_of $start]
  set end_unit [unit_of $end]
  puts $paths [format "%.1f\t%d\t%s\t%s\t%s\t%s" [sta::time_sta_ui [$path_end slack]] \
    $levels $start_unit $start $end_unit $end]
}
close $paths

write_stage 3_4_placed
