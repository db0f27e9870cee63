# Hand-off timing view of one corner
set design $::env(HANDOFF_DESIGN)
set source $::env(HANDOFF_SOURCE)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set started [clock seconds]
proc progress {text} {
  puts "handoff: $text at [expr {[clock seconds] - $::started}] s"
}

# Load this corner alone, since with several corners loaded every view takes
# the slow corner's clock to output
set libraries [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] $corner]
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach lib [concat $libraries $::env(MACRO_LIBS) $::env(HANDOFF_BLOCK_LIBS)] {
  read_liberty -corner $corner $lib
}

# Read the final layout read-only, with its parasitics after the constraints
read_db $source/6_final.odb
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef -corner $corner $source/6_final.spef
progress "$design read for the $corner corner"

# Write the model and count its pins and arcs
write_timing_model -library_name ${design}_$corner -cell_name $design $view
set text [read [set channel [open $view]]]
close $channel
set pins [regexp -all {\n\s*pin\s*\(} $text]
set arcs [regexp -all {\n\s*timing\s*\(\s*\)} $text]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$arcs == 0} {
  utl::error FLW 200 "$view has no timing arcs"
}
progress "$view written with $pins pins and $arcs arcs for $ports ports"
