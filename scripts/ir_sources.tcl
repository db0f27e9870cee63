# Bump feed points for static IR analysis
source flow/scripts/load.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "2_3_pdn"}]
read_db $out/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($::env(BUMP_PITCH) * $units)}]
set half [expr {round($::env(BUMP_PAD_SIZE) * $units / 2)}]
set step [expr {round($::env(BUMP_POINT_STEP) * $units)}]

# Collect each rail's top straps
set layer_name M9
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
      lappend straps($net) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {![llength $straps($net)]} {
    utl::error FLW 150 "$net has no $layer_name straps"
  }
}

# Feed each bump at points on its rail's straps under the pad, at the
# strap's centre line and one step apart along it
set output [open $out/ir_sources.toml w]
puts $output "\[power\]"
foreach net {VDD VSS} {
  lassign $::env(BUMP_${net}_ORIGIN) origin_x origin_y
  set bumps 0
  set points {}
  for {set cy [expr {round($origin_y * $units)}]} {$cy < [$die yMax]} {incr cy $pitch} {
    for {set cx [expr {round($origin_x * $units)}]} {$cx < [$die xMax]} {incr cx $pitch} {
      set x1 [expr {max([$die xMin], $cx - $half)}]
      set x2 [expr {min([$die xMax], $cx + $half)}]
      set y1 [expr {max([$die yMin], $cy - $half)}]
      set y2 [expr {min([$die yMax], $cy + $half)}]
      set fed 0
      foreach strap $straps($net) {
        lassign $strap sx1 sy1 sx2 sy2
        set sx [expr {($sx1 + $sx2) / 2}]
        if {$sx < $x1 || $sx > $x2} continue
        for {set y [expr {$cy - $half + $step / 2}]} {$y < $cy + $half} {incr y $step} {
          if {$y < $y1 || $y > $y2 || $y < $sy1 || $y > $sy2} continue
          lappend points [format {["%s", %.3f, %.3f]} $layer_name [expr {$sx / double($units)}] [expr {$y / double($units)}]]
          incr fed
        }
      }
      if {!$fed} {
        utl::error FLW 151 [format "%s bump at (%.1f %.1f) lies over no %s strap" $net \
          [expr {$cx / double($units)}] [expr {$cy / double($units)}] $layer_name]
      }
      incr bumps
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts [format "flow: %s %d bumps, %d feed points on %s" $net $bumps [llength $points] $layer_name]
}
close $output
puts "flow: feed points written to $out/ir_sources.toml"
