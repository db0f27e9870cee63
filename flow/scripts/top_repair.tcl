# Top repair before the clock tree
source flow/scripts/load.tcl
source flow/scripts/top_fences.tcl
read_stage 3_3_legal

# Estimate signal wires on M4, where the long east-west nets run
set_wire_rc -signal -layer $::env(TOP_SIGNAL_WIRE_LAYER)

# Build a tree for each net of very high fanout, such as the scan enable,
# by splitting its loads at the median of the wider side until each group is
# small, with a buffer at each group's centre, level by level. Repair alone
# had not finished the scan enable's 11,239 pins after 30 minutes.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

proc buffer_fanout {net_name size masters} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 175 "no net $net_name to buffer"
  }
  set level 0
  set buffers 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
    if {[llength $loads] <= $size} break
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set group 0
    foreach chunk [split_loads $loads $size] {
      set name fanout_${net_name}_${level}_$group
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $buffer setPlacementStatus PLACED
      incr group
      incr buffers
    }
    puts "flow: $net_name level $level, $group buffers of [$master getName]"
    incr level
  }
  return $buffers
}

foreach net_name $::env(FANOUT_TREE_NETS) {
  buffer_fanout $net_name $::env(FANOUT_TREE_SIZE) $::env(FANOUT_TREE_BUFFERS)
}
progress "fanout trees built"

# Repair slew, capacitance and long wires, then setup with ideal clocks
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(SLEW_MARGIN_PERCENT)
progress "design repaired"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
progress "setup repaired"

# Legalize the new buffers, each inside the fence where it was put
fit_zones_to_fences
legalize_in_fences
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_slack 3_4_repair
write_stage 3_4_repair
