# Hand-off manifest
set out $::env(HANDOFF_OUT)
set checkout [exec git rev-parse --short HEAD]
if {[catch {exec git diff --quiet HEAD --}]} {
  append checkout " with local changes"
}

# Describe how each view is made from its level's final files
proc origin {level source file} {
  switch -regexp -matchvar match -- $file {
    {\.gds$} {
      return "copy of $source/6_final.gds"
    }
    {\.v$} {
      return "copy of $source/6_final.v"
    }
    {\.spef$} {
      return "copy of $source/6_final.spef"
    }
    {_([a-z]+)\.lib$} {
      return "write_timing_model at the [lindex $match 1] corner"
    }
    {\.(\w+)\.sdc$} {
      return "flow/sdc/$level.[lindex $match 1].sdc with its reference registers named"
    }
    {\.lef$} {
      if {$level eq "rob_top"} {
        return "write_abstract_lef"
      }
      return "copy of $source/views/$level.lef"
    }
  }
  error "no origin for $file"
}

# List every file of each level
set rows {}
set header {}
foreach {level source commit} [list \
    rob_slice $::env(HANDOFF_SLICE_DIR) $::env(HANDOFF_SLICE_COMMIT) \
    rob_top $::env(HANDOFF_TOP_DIR) $::env(HANDOFF_TOP_COMMIT)] {
  set database $source/6_final.odb
  set hash [lindex [exec sha256sum $database] 0]
  lappend header [format "%-9s  %s, %d bytes, sha256 %s, built at commit %s" \
    $level $database [file size $database] $hash $commit]
  set files [lsort [glob -nocomplain -directory $out/$level -tails *]]
  set expected [lsort [lmap path [lsearch -all -inline $::env(HANDOFF_FILES) $out/$level/*] {file tail $path}]]
  if {$files ne $expected} {
    error "$out/$level holds $files, not $expected"
  }
  foreach file $files {
    set path $out/$level/$file
    set hash [lindex [exec sha256sum $path] 0]
    lappend rows [list $level/$file [file size $path] $database $commit [origin $level $source $file] $hash]
    puts "handoff: $level/$file listed"
  }
}

# Write the manifest, with each column as wide as its longest entry
set widths {4 5 8 6}
foreach row $rows {
  set widths [lmap width $widths value [lrange $row 0 3] {expr {max($width, [string length $value])}}]
}
lassign $widths file_width size_width database_width commit_width
set line "%-${file_width}s  %${size_width}s  %-${database_width}s  %-${commit_width}s  %-64s  %s"
set channel [open $out/manifest.txt w]
puts $channel "Enschede-ROB hand-off views, made from checkout $checkout"
puts $channel ""
puts $channel "Databases"
puts $channel [join $header \n]
puts $channel ""
puts $channel [format $line file bytes database commit sha256 "made from"]
foreach row $rows {
  lassign $row file size database commit origin hash
  puts $channel [format $line $file $size $database $commit $hash $origin]
}
close $channel
puts "handoff: $out/manifest.txt lists [llength $rows] files"
