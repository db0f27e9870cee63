# Hold buffer area and SLVT share of the whole chip

set top [expr {[info exists ::env(CELLS_TOP)] ? $::env(CELLS_TOP) : "rob_top"}]
set instance_pattern [expr {[info exists ::env(CELLS_INSTANCES)] ? $::env(CELLS_INSTANCES) : {u_slice_\d+}}]
set slice_count [expr {[info exists ::env(CELLS_SLICE_COUNT)] ? $::env(CELLS_SLICE_COUNT) : 8}]
set hold_limit [expr {[info exists ::env(HOLD_AREA_LIMIT_PCT)] ? $::env(HOLD_AREA_LIMIT_PCT) : 10.0}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
set out $::env(CELLS_OUT)
set failures {}

proc miss {text} {
  lappend ::failures $text
  puts "check_cells: FAIL $text"
}

proc count {} {
  global top out hold_limit slvt_limit instance_pattern slice_count
  file mkdir $out
  file delete -force $out/cells.txt

  # Check the inputs
  foreach name {CELLS_LEFS CELLS_TOP_NETLIST CELLS_SLICE_NETLIST} {
    if {![llength $::env($name)]} {
      error "$name names no file"
    }
    foreach path $::env($name) {
      if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty file $path"
      }
      puts "check_cells: reads $path"
    }
  }
  # Link on the abstracts alone, since the count needs no timing view
  suppress_message ORD 2011
  foreach lef $::env(CELLS_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CELLS_SLICE_NETLIST)
  read_verilog $::env(CELLS_TOP_NETLIST)
  link_design $top
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Sort every cell by level. Hold repair (repair_timing -hold) names each
  # buffer that it inserts hold followed by a number, and the name stays when
  # a later repair resizes it, so a hold buffer is an instance whose own name,
  # after its last hierarchy separator, is exactly that.
  set levels {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $master_name] || [string match FILLER* $master_name]} {
      continue
    }
    set name [$inst getName]
    set level $top
    if {[regexp "^($instance_pattern)/" $name -> prefix]} {
      set level $prefix
    }
    if {![info exists figure($level,cells)]} {
      lappend levels $level
      foreach key {cells area hold_cells hold_area slvt other} {
        set figure($level,$key) 0
      }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    incr figure($level,cells)
    set figure($level,area) [expr {$figure($level,area) + $area}]
    if {[regexp {(^|/)hold\d+$} $name]} {
      if {![string match BUF* $master_name]} {
        error "$name is named as a hold buffer but is a $master_name"
      }
      incr figure($level,hold_cells)
      set figure($level,hold_area) [expr {$figure($level,hold_area) + $area}]
    }
    if {[string match *_ASAP7_75t_SL $master_name]} {
      incr figure($level,slvt)
    } elseif {![regexp {_ASAP7_75t_[LR]$} $master_name]} {
      incr figure($level,other)
    }
  }
  set slices [lsort -dictionary [lsearch -all -inline -not -exact $levels $top]]
  if {$top ni $levels || [llength $slices] != $slice_count} {
    error "$top has [llength $slices] instances named like $instance_pattern, not $slice_count"
  }

  # Report each level and the whole chip
  set report [open $out/cells.txt w]
  set line [format "%-10s %8s %11s %6s %10s %7s %7s %7s" level cells area_um2 hold hold_um2 hold_% slvt slvt_%]
  puts $report $line
  puts "check_cells: $line"
  foreach key {cells area hold_cells hold_area slvt other} {
    set whole($key) 0
  }
  foreach level [concat $top $slices] {
    set line [format "%-10s %8d %11.1f %6d %10.1f %7.2f %7d %7.2f" $level $figure($level,cells) $figure($level,area) \
      $figure($level,hold_cells) $figure($level,hold_area) [expr {100.0 * $figure($level,hold_area) / $figure($level,area)}] \
      $figure($level,slvt) [expr {100.0 * $figure($level,slvt) / $figure($level,cells)}]]
    puts $report $line
    puts "check_cells: $line"
    foreach key {cells area hold_cells hold_area slvt other} {
      set whole($key) [expr {$whole($key) + $figure($level,$key)}]
    }
  }
  set hold_share [expr {100.0 * $whole(hold_area) / $whole(area)}]
  set slvt_share [expr {100.0 * $whole(slvt) / $whole(cells)}]
  set line [format "%-10s %8d %11.1f %6d %10.1f %7.2f %7d %7.2f" chip $whole(cells) $whole(area) \
    $whole(hold_cells) $whole(hold_area) $hold_share $whole(slvt) $slvt_share]
  puts $report $line
  puts "check_cells: $line"
  if {$whole(other)} {
    puts "check_cells: $whole(other) cells are of no LVT, RVT or SLVT flavour"
  }
  if {$hold_share >= $hold_limit} {
    miss [format "hold buffers take %.2f%% of the cell area, not under %.1f%%" $hold_share $hold_limit]
  }
  if {$slvt_share > $slvt_limit} {
    miss [format "SLVT cells are %.2f%% of the cells, over %.1f%%" $slvt_share $slvt_limit]
  }
  puts $report [expr {[llength $::failures] ? "verdict FAIL" : "verdict PASS"}]
  close $report
}

if {[catch count message]} {
  puts "check_cells: ERROR $message"
  puts "check_cells: FAIL, the count could not finish"
  exit 1
}
if {[llength $failures]} {
  puts "check_cells: FAIL, [llength $failures] misses"
  exit 3
}
puts "check_cells: PASS"
exit 0
