# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $slow_libs {
  lappend liberty -liberty $lib
}

# Read kit cells and SRAMs as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

# Read the RTL; macros and lower levels stay black boxes
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design]
foreach module [concat $::env(MACROS) $::env(BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Drop the parameters that the reader copies onto black-box instances, since
# the lower level is built with its own values and the netlist reader takes none
foreach module $::env(BLACKBOXES) {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] \n] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Keep the units as modules so that paths and cells name their unit. A unit
# whose instances take different parameters elaborates to one module a
# variant, and each variant is kept under the unit's name and a number.
foreach module $::env(KEEP_MODULES) {
  set found [lsort [tee -q -s result.string select -list-mod "=${module}\$*"]]
  if {[llength $found] == 0} {
    error "unit $module is not in the design"
  }
  set index 0
  foreach variant $found {
    set name [expr {[llength $found] == 1 ? $module : "${module}_$index"}]
    yosys chtype -map $variant $name
    yosys rename $variant $name
    setattr -mod -set keep_hierarchy 1 $name
    incr index
  }
}

# Elaborate to generic gates, without a carry map or early ABC
synth -top $design -flatten -noabc
chformal -remove
delete t:\$print

# Name every flop after its register
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map flops without scan
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# Map logic for delay at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)"
puts $constraints "set_load 3.9"
close $constraints
abc -D $::env(CLOCK_PERIOD_PS) -script flow/abc.script -constr $out/abc.constr {*}$liberty {*}$dont_use

# Tidy the netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_TAG) A Y
opt_clean -purge

# Report and write
tee -o $out/1_synth.check.txt check -mapped
tee -o $out/1_synth.stat.txt stat {*}$liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
