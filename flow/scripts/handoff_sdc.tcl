# Hand-off constraints of one mode
set ::clock_tree_built 1
source flow/scripts/load.tcl
set source $::env(HANDOFF_SOURCE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set resolved $::env(HANDOFF_SDC)
set figures_file $::env(HANDOFF_SDC_FIGURES)
set checking [info exists ::env(HANDOFF_SDC_CHECK)]

# Read the final layout read-only, with its parasitics at both corners
read_db $source/6_final.odb
read_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}

# Read the mode file, or in the check the resolved file, failing on any
# warning. The parasitics are read again after it, since port loads set
# after them are not seen otherwise.
set ::env(FLOW_SDC) [expr {$checking ? $resolved : $mode_sdc}]
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}
progress "$::env(FLOW_SDC) read on $source/6_final.odb"

# Measure setup and hold at both corners, and the worst slack through each port
set totals {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend totals [format %.2f [sta::worst_slack -corner $corner -$side]]
    lappend totals [format %.2f [sta::total_negative_slack -corner $corner -$side]]
  }
}
puts "handoff: WNS and TNS of setup and hold, slow then fast: $totals"
set figures [list totals $totals]
foreach port [get_ports *] {
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend slacks [expr {[string is double -strict $slack] ? [format %.2f $slack] : $slack}]
  }
  lappend figures [get_full_name $port] $slacks
}

# Check the resolved file against the mode file's figures
if {$checking} {
  set channel [open $figures_file]
  set expected [read $channel]
  close $channel
  if {[lsort [dict keys $figures]] ne [lsort [dict keys $expected]]} {
    utl::error FLW 202 "$resolved and $mode_sdc time different ports"
  }
  set differences {}
  dict for {name values} $figures {
    foreach value $values reference [dict get $expected $name] {
      if {$value ne $reference && !([string is double -strict $value] && [string is double -strict $reference]
          && abs($value - $reference) <= 0.01)} {
        lappend differences "$name $values against [dict get $expected $name]"
        break
      }
    }
  }
  if {[llength $differences]} {
    utl::error FLW 203 "[llength $differences] figures of $resolved differ from those of $mode_sdc, such as [lindex $differences 0]"
  }
  progress "$resolved times as $mode_sdc does through all [expr {[dict size $figures] - 1}] ports"
} else {

  # Name each port budget's reference register in place of the procedure
  # that chose it, and leave out the file of procedures. The procedure also
  # propagated every clock, so the file does that where it was first called.
  set channel [open $mode_sdc]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set words {}
  set output [list [lindex $lines 0] "# Reference registers chosen on the layout of $source/6_final.odb"]
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      set chosen [array names ::clock_arrival::chosen $clock,*]
      if {[llength $chosen] != 1} {
        utl::error FLW 204 "$mode_sdc: [llength $chosen] reference registers for $clock"
      }
      set pin [string range [lindex $chosen 0] [string length $clock,] end]
      if {![dict size $words]} {
        lappend output "# Clocks through the built tree" "set_propagated_clock \[all_clocks\]" ""
      }
      dict set words "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"
      lappend output "# Budgets on $clock count from $pin, the register nearest its mean arrival at both corners"
      continue
    }
    if {![regexp {^\s*#} $line]} {
      foreach {use name} [regexp -all -inline {(?:\{\*\})?\$(\w+)} $line] {
        if {![dict exists $words $use]} {
          utl::error FLW 205 "$mode_sdc: cannot resolve $use in \"$line\""
        }
      }
      if {[regexp {^\s*source\M|mean_arrival} $line]} {
        utl::error FLW 206 "$mode_sdc: cannot resolve \"$line\""
      }
    }
    lappend output [string map $words $line]
  }

  # Write the file, and the figures that the check compares
  set channel [open $resolved w]
  puts $channel [join $output \n]
  close $channel
  set channel [open $figures_file w]
  puts $channel $figures
  close $channel
  progress "$resolved written"
}
