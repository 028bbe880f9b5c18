# Target check of a routed database
source [file dirname [info script]]/../flow/settings.tcl
suppress_message STA 1212
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final.odb"}]
# The rounding change's reserve in front of the bin_quant registers; a grade that already carries the change gives none
set quant_slack_min_ps [flow_parameter FLOW_QUANT_RESERVE_PS 300.0]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check_targets: pass  $text"
  } else {
    puts "check_targets: FAIL  $text"
    incr failures
  }
}

# Read the routed database at SS
puts "check_targets: reading $odb"
read_views SS 0
read_db $odb
set block [ord::get_db_block]

# Count SLVT among the placed cells
# Fill, decap and tap cells carry no logic and are left out of the count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
if {$cells == 0} {
  verdict 0 "no standard cells in $odb"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$share <= 100.0 * $slvt_share_max}] \
    [format "SLVT share %.1f%% of %d cells (at most %.0f%%)" $share $cells [expr {100.0 * $slvt_share_max}]]
}

# Time the functional mode on extracted wires
# A database without signal wires, such as the placed one, is timed on placement estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  set ::clock_tree_built 1
  define_process_corner -ext_model_index 0 X
  # Read the written SPEF back, because extract_parasitics alone leaves every driver unannotated for the timer.
  set spef [file rootname $odb].targets.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
} else {
  puts "check_targets: note  no signal wires, timing on placement estimates with ideal clocks"
  read_sdc $func_sdc
  estimate_parasitics -placement
}

# Slack of the bin_quant stage
# The late change adds rounding in front of these registers, so the stage must keep its reserve.
set quant_data [get_pins -quiet {u_bin_quant.*/D}]
if {$quant_slack_min_ps eq "none"} {
  puts "check_targets: skip  bin_quant stage reserve, since the rounding change is in this netlist"
} elseif {[llength $quant_data] == 0} {
  verdict 0 "no bin_quant registers found"
} else {
  set paths [find_timing_paths -path_delay max -to $quant_data -group_path_count 1]
  if {[llength $paths] == 0} {
    verdict 0 "no timed path into the [llength $quant_data] bin_quant registers"
  } else {
    # The property is in the Liberty's time unit, ps.
    set slack_ps [get_property [lindex $paths 0] slack]
    verdict [expr {$slack_ps >= $quant_slack_min_ps}] \
      [format "bin_quant stage slack %.1f ps at SS into %d registers (at least %.0f ps)" \
        $slack_ps [llength $quant_data] $quant_slack_min_ps]
  }
}

puts "check_targets: $failures failed"
if {$failures} {
  exit 1
}
