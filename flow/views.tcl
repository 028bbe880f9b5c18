# Hand-off views of claytonia_ddc
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
suppress_message STA 1212

# Database, views folder and step
# A step is layout, a corner (SS, TT, FF) or a mode (func, scan_shift). Each runs in its own session, because a timing
# model written with several corners loaded carries the slow corner's clock-to-output at every corner.
set views_odb [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build_dir/final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "layout"}]
if {$step ni {layout SS TT FF func scan_shift}} {
  error "views: unknown step $step"
}
file mkdir $views_dir
read_db $views_odb
set block [ord::get_db_block]
puts "views: $step from $views_odb into $views_dir"

# Abstract, netlists and pin order
if {$step eq "layout"} {
  set lef $views_dir/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Drop the M9 obstruction
  # M9 holds only the VDD and VSS straps, which are pins. A whole-block M9 obstruction would bury them, so the top's
  # grid could not land on them.
  set text [read_text $lef]
  set count [regsub -all {\n    LAYER M9 ;\n(     RECT [^\n]*\n)+} $text "\n" text]
  if {$count != 1} {
    error "views: expected one M9 obstruction in $lef, found $count"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel

  # Collect cells without signal pins
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }

  # Write the netlists
  # The plain netlist leaves out fill, decap and tap cells, which carry no logic. The power netlist keeps every cell.
  write_verilog -remove_cells $physical_only $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_power.v

  # Write the pin order
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      error "views: port [$bterm getName] has [llength $bpins] pins"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set along $y
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set along $x
    } else {
      error "views: port [$bterm getName] is not on the outline"
    }
    lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set channel [open $views_dir/${top}_pins.csv w]
  puts $channel "pin,direction,edge,order,layer,x_um,y_um"
  foreach edge {west north east south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name direction layer x y
      incr order
      puts $channel [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name $direction $edge $order $layer $x $y]
    }
  }
  close $channel
  puts "views: [llength $rows] ports in the pin order"
  exit
}

# Timing at one corner
set corner [expr {$step in {SS TT FF} ? $step : "SS"}]
set spef $views_dir/${top}_$corner.spef
read_views $corner 0
set ::clock_tree_built 1

# Constraints of one mode, on the slow corner's wires
if {$step in {func scan_shift}} {
  if {![file exists $spef]} {
    error "views: no $spef, run the SS step first"
  }
  read_spef $spef
  read_sdc [expr {$step eq "func" ? $func_sdc : "constraints/$step.sdc"}]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/${top}_$step.sdc
  puts "views: wrote the $step constraints"
  exit
}

# Extract the corner's parasitics
# The extraction rules hold one process corner, so every corner's SPEF has the same values. The SPEF is read back,
# because extract_parasitics alone leaves every driver unannotated for the timer.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Build the timing model's constraints
# The model is made from the functional constraints with common.sdc inlined and its set_driving_cell left out. A driving cell on the
# clock port would be counted into every arc of the model.
set constraints [read_text constraints/common.sdc]
set drivers [regsub -all -line {^set_driving_cell .*$} $constraints "" constraints]
if {$drivers == 0} {
  error "views: no set_driving_cell found in constraints/common.sdc"
}
set source_line "source constraints/common.sdc"
set text [read_text $func_sdc]
if {[string first $source_line $text] < 0} {
  error "views: $func_sdc no longer sources constraints/common.sdc"
}
set text [string map [list $source_line $constraints] $text]
file mkdir $views_dir/work
set model_sdc $views_dir/work/func_model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel

# Write the timing model
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set liberty $views_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $liberty

# Declare the supplies as power pins
# write_timing_model lists VDD and VSS as plain input pins, which a top would have to tie off as signals. Rewrite them
# as pg_pin groups at the corner's nominal voltage.
set text [read_text $liberty]
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "views: no nom_voltage in $liberty"
}
set voltage_maps {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pin_pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pin_pattern $text $pg_pin text] != 1} {
    error "views: no plain pin $name in $liberty"
  }
  append voltage_maps "\n  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
}
regsub -line {^(\s*nom_voltage\s*:.*;)$} $text "\\1$voltage_maps" text
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "views: wrote the $corner timing model"
