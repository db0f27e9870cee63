# Trial: the top grid's static drop fed at every M9 strap against fed at the
# bumps' points, with OpenROAD's own analysis on the power grid stage's
# database. It is an estimate, not sign-off's figure: the only loads are the
# eight slices, each at its sign-off power (53.9 mW) scaled up by the top
# logic's share of the chip's (471.9 mW against 431.2 mW), and the sheet
# resistances are the platform's per-micron figures at minimum width (M8 and
# M9 from the extraction rules), which the kit's LEF does not give.
# Run with
#   make LEVEL=rob_top openroad-script SCRIPT=scripts/trials/ir_feed.tcl \
#     TRIAL_STAGE=2_3_pdn TRIAL_OUT=<folder>
# It reads the feed points from ir_sources.toml beside the stage and writes
# the source files and each run's voltages to TRIAL_OUT.
source flow/scripts/load.tcl
read_db $out/$::env(TRIAL_STAGE).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set trial $::env(TRIAL_OUT)
file mkdir $trial

# Sheet resistance in ohm a square from kohm per um at minimum width, and
# ohm a cut
foreach {name kohm_um} {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
                        M6 1.18619E-02 M7 1.25311E-02 M8 8.4e-3 M9 8.9e-3} {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$kohm_um * [$layer getWidth]}]
}
foreach {name ohm} {V0 17.2 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} {
    $layer setResistance $ohm
  }
}

read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set slice_w [expr {0.0539 * 471.9 / 431.2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_w
  } elseif {[$inst isPlaced]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# Sources: points 4 um apart along every M9 strap, or the bumps' points
set size 1.0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set file [open $trial/straps_$net.csv w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}]
      for {set y [expr {[$shape yMin] / double($units) + 2.0}]} {$y < [$shape yMax] / double($units)} {set y [expr {$y + 4.0}]} {
        puts $file [format "%.3f,%.3f,%s,%s" $x $y $size $volts]
      }
    }
  }
  close $file
  set file [open $trial/bumps_$net.csv w]
  set input [open $out/ir_sources.toml]
  set current ""
  set points 0
  while {[gets $input line] >= 0} {
    if {[regexp {^sources\.(\w+)} $line -> current]} continue
    if {$current eq $net && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
      puts $file "$x,$y,$size,$volts"
      incr points
    }
  }
  close $input
  close $file
  if {!$points} {
    utl::error FLW 160 "no feed point of $net in $out/ir_sources.toml"
  }
}
foreach feed {straps bumps} {
  foreach net {VDD VSS} {
    puts "trial: feed $feed, net $net"
    analyze_power_grid -net $net -vsrc $trial/${feed}_$net.csv -voltage_file $trial/${feed}_$net.voltage.csv
  }
}
