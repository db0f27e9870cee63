# Timing view of one corner
source flow/scripts/load.tcl
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] $corner]

# Load this corner alone, since with several corners loaded every view takes
# the slow corner's clock to output
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $out/6_final.odb
read_spef $out/6_final.spef
read_sdc $::env(VIEW_SDC)
read_spef $out/6_final.spef

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
progress "view of the $corner corner written"
