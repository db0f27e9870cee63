# Slice timing views

# Read the slice's Liberty of each corner beside the kit's, once the routed
# slice has written them; until then the slice is a black box with no arcs
rename read_libraries read_kit_libraries
proc read_libraries {} {
  read_kit_libraries
  foreach corner {slow fast} {
    set name SLICE_LIB_[string toupper $corner]
    if {![info exists ::env($name)] || $::env($name) eq ""} continue
    if {![file exists $::env($name)]} {
      utl::error FLW 170 "slice view $::env($name) is missing"
    }
    read_liberty -corner $corner $::env($name)
  }
}
