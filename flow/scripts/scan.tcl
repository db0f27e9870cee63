# Scan flop swap
source flow/scripts/load.tcl
read_db $out/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  utl::error FLW 30 "no port $::env(SCAN_ENABLE)"
}
set enable [$enable_port getNet]

# Swap each plain flop for the scan flop of the same drive and flavour, under
# its own name. SDFH has the same QN output. Until the chains are stitched
# after global placement, SI takes the flop's own QN, which keeps the scan
# input timed and the flop's value in shift.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 31 "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  incr swapped
}

# Count what is left. Reset synchronizers keep their asynchronous flops,
# which have no scan twin, and stay out of the chains.
set plain 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match ASYNC* $master]} continue
  set excluded 0
  foreach pattern $::env(SCAN_PLAIN) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
  } else {
    incr plain
  }
}
puts "flow: $swapped flops swapped to scan flops, $kept synchronizer flops kept plain, $plain other plain flops left"
if {$plain} {
  utl::error FLW 32 "$plain flops have no scan twin"
}

write_stage 2_2_scan
