# Power of claytonia_ddc on the workload's activity
source [file dirname [info script]]/../flow/settings.tcl
set database $::env(POWER_ODB)
set saif $::env(POWER_SAIF)
set out_dir $::env(POWER_DIR)
set scope $::env(POWER_SCOPE)
puts "power: reading $database"
read_db $database
set block [ord::get_db_block]
read_views SS 0

# Find the clock tree and the routing state
set tree 0
set routed 0
set guided 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}

# Read the constraints as the stage that wrote the database did
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Estimate the wires
# A routed database is estimated from placement, because its guides describe the routes before detailed routing.
set_estimates
if {$tree} {
  set_clock_estimate
}
if {$guided && !$routed} {
  set parasitics global_routing
} else {
  set parasitics placement
}
estimate_parasitics -$parasitics
puts "power: clock tree [expr {$tree ? {propagated} : {ideal}}], parasitics from $parasitics"

# Annotate the activity
# Pins that carry a clock before any gate keep the clock's own activity, which matches the record. OpenSTA carries
# no activity across a macro's clock-to-output arcs, so the pins on a macro's output nets keep none although the
# SAIF has them.
read_saif -scope $scope $saif
set macro_nets {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ni $macro_masters} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      dict set macro_nets [get_full_name [$pin net]] 1
    }
  }
}
set pins 0
set annotated 0
set behind_macros 0
set on_clock 0
set missed {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} {
      incr annotated
    } elseif {$origin eq "clock"} {
      incr on_clock
    } elseif {[dict exists $macro_nets [get_full_name [$pin net]]]} {
      incr behind_macros
    } elseif {[llength $missed] < 5} {
      lappend missed [get_full_name $pin]
    }
  }
}
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power: %d of %d cell pins annotated from the SAIF (%.1f%%)" $annotated $pins $share]
puts "power: $on_clock pins of the ungated clock tree take their clock's activity"
puts "power: $behind_macros pins left without activity on the [dict size $macro_nets] macro output nets"
set others [expr {$pins - $annotated - $on_clock - $behind_macros}]
if {$others > 0} {
  puts "power: $others other pins not annotated, for example [join $missed {, }]"
}

# Report the design's power
report_power > $out_dir/report_power.txt
report_power
lassign [sta::design_power [sta::cmd_scene]] \
  internal switching leakage total \
  - - - sequential \
  - - - combinational \
  - - - clock \
  - - - macro
set cell_power [expr {$total - $macro}]

# Add the stated macro powers, as sign-off does
set macro_stated 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $::env(POWER_MACRO_MW) $master]} {
    set macro_stated [expr {$macro_stated + 1e-3 * [dict get $::env(POWER_MACRO_MW) $master]}]
  }
}
set macro_liberty $macro
set macro [expr {$macro + $macro_stated}]
set total [expr {$total + $macro_stated}]

# Sum the standard cells by unit and by class
proc cell_class {name master} {
  foreach {pattern class} {
    SDFH* flops DFF* flops DLL* flops ICG* "clock gates" FILLER* "fill and taps" DECAP* "fill and taps"
    TAPCELL* "fill and taps"
  } {
    if {[string match $pattern $master]} {
      return $class
    }
  }
  foreach {pattern class} {
    hold* "hold buffers" clkbuf* "clock buffers" delaybuf* "clock buffers" clkload* "clock buffers"
    ring_clk_delay* "clock buffers"
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return "other logic"
}
proc add {dictionary_name key value} {
  upvar $dictionary_name dictionary
  dict set dictionary $key [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] + $value : $value}]
}
set scene [sta::cmd_scene]
set unit_power {}
set unit_cells {}
set class_power {}
set class_cells {}
set cell_sum 0.0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {$master in $macro_masters} continue
  set class [cell_class $name $master]
  if {$class eq "fill and taps"} {
    set unit $class
  } elseif {[string first . $name] > 0} {
    set unit [lindex [split $name .] 0]
  } else {
    set unit "flat logic"
  }
  lassign [sta::instance_power $inst $scene] inst_internal inst_switching inst_leakage inst_total
  add unit_power $unit $inst_total
  dict incr unit_cells $unit
  dict incr class_cells $class
  foreach {key value} [list internal $inst_internal switching $inst_switching leakage $inst_leakage \
    total $inst_total] {
    add class_power "$class,$key" $value
  }
  set cell_sum [expr {$cell_sum + $inst_total}]
}

# Write the summary
proc mw {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}
set summary [open $out_dir/summary.txt w]
puts $summary "database $database"
puts $summary "parasitics $parasitics"
puts $summary "clock_tree [expr {$tree ? {propagated} : {ideal}}]"
puts $summary [format "activity_window_ns %.3f %.3f" [expr {$::env(POWER_FROM_PS) / 1000.0}] \
  [expr {$::env(POWER_TO_PS) / 1000.0}]]
puts $summary [format "pins_annotated %d of %d, %.1f%%" $annotated $pins $share]
puts $summary "pins_on_clock_tree $on_clock"
puts $summary "pins_on_macro_outputs $behind_macros"
puts $summary "total_mw [mw $total]"
puts $summary "internal_mw [mw $internal]"
puts $summary "switching_mw [mw $switching]"
puts $summary "leakage_mw [mw $leakage]"
puts $summary "clock_mw [mw $clock]"
puts $summary "sequential_mw [mw $sequential]"
puts $summary "combinational_mw [mw $combinational]"
puts $summary "macro_liberty_mw [mw $macro_liberty]"
puts $summary "macro_stated_mw [mw $macro_stated]"
puts $summary "macro_mw [mw $macro]"
puts $summary "cell_power_mw [mw $cell_power]"

# Standard cells by unit, largest first
puts $summary ""
puts $summary [format "%-20s %7s %9s %7s" unit cells cell_mw share]
set ranked {}
dict for {unit value} $unit_power {
  lappend ranked [list $unit $value]
}
foreach entry [lsort -real -decreasing -index 1 $ranked] {
  lassign $entry unit value
  puts $summary [format "%-20s %7d %9s %6.1f%%" $unit [dict get $unit_cells $unit] [mw $value] \
    [expr {100.0 * $value / $cell_sum}]]
}

# Standard cells by class
puts $summary ""
puts $summary [format "%-14s %7s %11s %12s %10s %9s %7s" class cells internal_mw switching_mw leakage_mw \
  cell_mw share]
foreach class {flops "clock gates" "clock buffers" "hold buffers" "other logic" "fill and taps"} {
  if {![dict exists $class_cells $class]} continue
  set class_total [dict get $class_power "$class,total"]
  puts $summary [format "%-14s %7d %11s %12s %10s %9s %6.1f%%" $class [dict get $class_cells $class] \
    [mw [dict get $class_power "$class,internal"]] [mw [dict get $class_power "$class,switching"]] \
    [mw [dict get $class_power "$class,leakage"]] [mw $class_total] [expr {100.0 * $class_total / $cell_sum}]]
}
close $summary

puts "power: total_mw [mw $total], macro_mw [mw $macro] with [mw $macro_stated] stated"
puts "power: clock_mw [mw $clock], sequential_mw [mw $sequential], combinational_mw [mw $combinational]"
puts "power: wrote $out_dir/summary.txt"
