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

# Fence of the end region nearest a point
proc nearest_fence {block x y} {
  set nearest {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $box [lindex [$region getGroups] 0]]
    }
  }
  return [lrange $nearest 1 2]
}

# Give every port but the clock a buffer of its own at its pin, in the fence
# of its end region. The tie-driven outputs never switch and are left alone,
# as are inputs that nothing reads. buffer_ports skips the inputs under case
# analysis (scan_en, test_mode), so the buffers are made here. The nets
# between port and buffer are held, since repair removes a buffer whose net
# it may join to a port's, while the buffers stay free to be resized.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name eq $::env(PIN_CLOCK) || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [$net getBTerms]] > 1} {
    utl::error FLW 176 "port net [$net getName] joins [llength [$net getBTerms]] ports"
  }

  set label port_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set buffer [odb::dbInst_create $block $port_master $label]
  set inner [odb::dbNet_create $block ${label}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm [expr {$output ? "Y" : "A"}]] connect $net
  [$buffer findITerm [expr {$output ? "A" : "Y"}]] connect $inner

  set pin [$bterm getBBox]
  lassign [nearest_fence $block [$pin xCenter] [$pin yCenter]] fence group
  set x [expr {min(max([$pin xCenter], [$fence xMin] + [$port_master getWidth]), [$fence xMax] - 2 * [$port_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$fence yMin] + $row_height), [$fence yMax] - 2 * $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $group addInst $buffer
  $net setDoNotTouch 1
  incr port_buffers
}
progress "$port_buffers port buffers of $::env(TOP_PORT_BUFFER) placed"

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

# Check that each held port net still joins its port to its buffer alone
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getName] ne "port_[string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]"} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered]} {
  utl::error FLW 177 "[llength $unbuffered] ports lost their buffer, such as [lindex $unbuffered 0]"
}
puts "flow: $port_buffers ports meet their own buffer alone"

estimate_parasitics -placement
report_slack 3_4_repair
write_stage 3_4_repair
