# Grid vias onto the SRAMs' M4 supply bars: M4 pads of an odd multiple of
# M4's minimum width. The grid's vias onto the bars take the bars' own height
# (0.096 um, four times the minimum), which the M4.W.3 rule forbids. The top's
# drc reads the SRAMs inside the slices as empty cells, so it reads these pads
# alone, while the slice's drc draws the SRAMs' LEF pins as metal. Each such
# pad gets an M4 rectangle of the same width on the same net, grown north and
# south to the next odd multiple. Levels without SRAMs of their own change
# nothing.
#
# Where the slice's drc draws the SRAM's pins, a pad and its bar form a
# cross, and the drc takes the bends inside the span of the SRAM's M4 pins as
# the SRAM's own (M4.AUX.3). A pad therefore stays inside that span, which
# ends at the SRAM's first and last supply bars: a pad on either of them is
# grown a whole step inward instead of half a step both ways.
#
# The GDS leaves the SRAMs empty, so there a pad alone must also enclose its
# via's V4 cuts as the kit's rule V4.M4.EN.1 asks: by 11 nm on two opposite
# sides. The cuts span the pad's width and lie 7 nm inside the bar's own
# north and south edges; grown half a step both ways, the pad encloses each
# cut by 19 nm north and south. A pad grown a whole step inward leaves its
# outer cut 7 nm from the pad's edge on the bar's outer side, so such a pad
# is widened west and east until each cut has 11 nm there.
proc grow_sram_pads {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set v4 [$m4 getUpperLayer]
  set step [$m4 getWidth]
  set units [$block getDbUnitsPerMicron]
  set enclosure [expr {round(0.011 * $units)}]
  set widened 0
  # Each SRAM's outline and the span of its M4 pin shapes, mirrored as the
  # SRAM is placed. A block without pins on M4 takes no pads.
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set outline [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      utl::error FLW 94 "the SRAM [$inst getName] is placed $orient, which the pads do not allow for"
    }
    set span {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m4} continue
          set box_x1 [$box xMin]
          set box_x2 [$box xMax]
          set box_y1 [$box yMin]
          set box_y2 [$box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $box_x2}] [expr {$width - $box_x1}]] box_x1 box_x2
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $box_y2}] [expr {$height - $box_y1}]] box_y1 box_y2
          }
          set box_x1 [expr {[$outline xMin] + $box_x1}]
          set box_x2 [expr {[$outline xMin] + $box_x2}]
          set box_y1 [expr {[$outline yMin] + $box_y1}]
          set box_y2 [expr {[$outline yMin] + $box_y2}]
          if {$span eq {}} {
            set span [list $box_x1 $box_y1 $box_x2 $box_y2]
          } else {
            lassign $span span_x1 span_y1 span_x2 span_y2
            set span [list [expr {min($span_x1, $box_x1)}] [expr {min($span_y1, $box_y1)}] \
              [expr {max($span_x2, $box_x2)}] [expr {max($span_y2, $box_y2)}]]
          }
        }
      }
    }
    if {$span eq {}} continue
    lappend srams [list $outline $span]
  }
  set grown 0
  set heights {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      set pads {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m4} continue
          set x1 [expr {$x + [$box xMin]}]
          set x2 [expr {$x + [$box xMax]}]
          set y1 [expr {$y + [$box yMin]}]
          set y2 [expr {$y + [$box yMax]}]
          set height [expr {$y2 - $y1}]
          if {$height % $step != 0 || ($height / $step) % 2 != 0} continue
          set span {}
          foreach sram $srams {
            lassign $sram outline pins
            if {$x1 >= [$outline xMin] && $x2 <= [$outline xMax] && $y1 >= [$outline yMin] && $y2 <= [$outline yMax]} {
              set span $pins
              break
            }
          }
          if {$span eq {}} continue
          lassign $span span_x1 span_y1 span_x2 span_y2
          # Half a step north and south, or a whole step inward on the first
          # or last bar, so that the pad stays inside the span of the SRAM's
          # pins
          set south [expr {$y1 - $step / 2}]
          set north [expr {$y2 + $step / 2}]
          if {$south < $span_y1} {
            set south $y1
            set north [expr {$y2 + $step}]
          } elseif {$north > $span_y2} {
            set south [expr {$y1 - $step}]
            set north $y2
          }
          # The V4 cuts' enclosure north and south in the pad, and the
          # pad widened where it falls short
          set west $x1
          set east $x2
          set short 0
          set cuts 0
          foreach cut [$via getBoxes] {
            if {[$cut getTechLayer] ne $v4} continue
            incr cuts
            set cut_x1 [expr {$x + [$cut xMin]}]
            set cut_x2 [expr {$x + [$cut xMax]}]
            set cut_y1 [expr {$y + [$cut yMin]}]
            set cut_y2 [expr {$y + [$cut yMax]}]
            if {$cut_y1 - $south < $enclosure || $north - $cut_y2 < $enclosure} {
              set short 1
            }
            set west [expr {min($west, $cut_x1 - $enclosure)}]
            set east [expr {max($east, $cut_x2 + $enclosure)}]
          }
          if {!$cuts} {
            utl::error FLW 92 "the grid via [$via getName] onto an SRAM's M4 bar has no V4 cut"
          }
          if {$short} {
            set x1 $west
            set x2 $east
            incr widened
          }
          if {$x1 < $span_x1 || $x2 > $span_x2 || $south < $span_y1 || $north > $span_y2} {
            utl::error FLW 93 "the pad of the grid via [$via getName] at $x $y leaves the span of its SRAM's pins"
          }
          lappend pads [list $x1 $south $x2 $north]
          dict incr heights $height
        }
      }
      foreach pad $pads {
        odb::dbSBox_create $swire $m4 {*}$pad STRIPE
        incr grown
      }
    }
  }
  set message "flow: [llength $srams] blocks with M4 pins, $grown M4 pads grown to an odd multiple of [format %.3f [expr {$step / double($units)}]] um"
  dict for {height count} $heights {
    append message [format ", %d of them %.3f um tall" $count [expr {$height / double($units)}]]
  }
  append message ", $widened of them widened to enclose their V4 cuts by [format %.3f [expr {$enclosure / double($units)}]] um west and east"
  puts $message
}
