# Power grid of claytonia_ddc
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $build_dir/floorplan.odb
read_views SS 0
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Sign-off reads M7 to M9 at 0.4 ohm a square, so the mesh is wide and dense: M8 and M9 straps at their 2 um maximum
# width, and M6 and M7 straps at their widest allowed width. The drop study is in the specification.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Vias
# Cut pitches keep the V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids down to the M4 supply pins
# A macro draws several mA through its M4 stripes, so M5 and M6 are twice as dense over it as over the cells.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x21 fakeregfile_64x64} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points
# The chip places VDD and VSS bumps on a 40 um checkerboard, centred on the block, each with a 16 um pad. Every site
# whose pad lies inside the die is used, and each pad feeds the M9 straps under it.
set bump_pitch 40.0
set pad_size 16.0
set supply_volts 0.63
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set sources(VDD) [open $build_dir/bumps_VDD.loc w]
set sources(VSS) [open $build_dir/bumps_VSS.loc w]
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    puts $sources($net) [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad_size [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
    # List points on a 2 um grid over the part of each M9 strap of the net that lies under the pad
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        set left [expr {max($x - $pad_size / 2.0, [ord::dbu_to_microns [$wire xMin]])}]
        set right [expr {min($x + $pad_size / 2.0, [ord::dbu_to_microns [$wire xMax]])}]
        set low [expr {max($y - $pad_size / 2.0, [ord::dbu_to_microns [$wire yMin]])}]
        set high [expr {min($y + $pad_size / 2.0, [ord::dbu_to_microns [$wire yMax]])}]
        if {$right - $left < 1.6 || $high - $low < 1.6} continue
        for {set point_x [expr {$left + 0.8}]} {$point_x <= $right - 0.8 + 1e-6} {set point_x [expr {$point_x + 2.0}]} {
          for {set point_y [expr {$low + 1.0}]} {$point_y < $high} {set point_y [expr {$point_y + 2.0}]} {
            lappend points($net) [format {["M9", %.3f, %.3f]} $point_x $point_y]
          }
        }
      }
    }
  }
}
close $sources(VDD)
close $sources(VSS)

# Write the same points for sign-off
set toml [open $build_dir/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \["
  for {set index 0} {$index < [llength $points($net)]} {incr index 4} {
    puts $toml "  [join [lrange $points($net) $index [expr {$index + 3}]] {, }],"
  }
  puts $toml "\]"
}
close $toml

write_db $build_dir/pdn.odb

# Static drop at the floorplan from the macros alone
# The sheet and via resistances are those that sign-off applies (M7 to M9 at 0.4 ohm a square); the platform gives M8
# and M9 none. They are set after the database is written, so that later stages keep the platform's values.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Zero the Liberty's own macro power
# The analysis adds the power given per instance to the timer's estimate, and the fakeram views give tens of mW of
# clock power. A virtual clock with no activity leaves only leakage, and each macro then gets the power that sign-off
# counts for it: its view's power at the workload (3.0 and 6.1 mW in the first routed run) plus the stated 1.2 and
# 2.5 mW.
create_clock -name idle -period 1000
set_power_activity -global -activity 0.0
set_power_activity -input -activity 0.0
set macro_power(fakeram7_64x21) 4.2e-3
set macro_power(fakeregfile_64x64) 8.6e-3
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_power($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power($master)
  }
}

# Solve each rail from its bumps
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  tee -file $build_dir/pdn_ir_$net.rpt \
    [list analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.loc -voltage_file $build_dir/pdn_voltage_$net.csv]
}
