# Hand-off abstract of a level
set source $::env(HANDOFF_SOURCE)
set view $::env(HANDOFF_VIEW)
set started [clock seconds]

# Read the final layout read-only
read_db $source/6_final.odb
set block [ord::get_db_block]
puts "handoff: [$block getName] read at [expr {[clock seconds] - $started}] s"

# Write the abstract with every occupied layer blocked, as the slice's is
write_abstract_lef -bloat_occupied_layers $view

# Check that every port has its pin
set text [read [set channel [open $view]]]
close $channel
set pins [regexp -all {\n\s*PIN\s} $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
  utl::error FLW 201 "$view has $pins pins for $ports ports"
}
puts "handoff: $view written with $pins pins at [expr {[clock seconds] - $started}] s"
