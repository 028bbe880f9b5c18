# Clock tree of claytonia_ddc
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl
set_thread_count $threads
read_db $build_dir/placed.odb
set block [ord::get_db_block]

# Views at the slow and fast corners
# Setup is repaired at SS and hold at both, so one session holds both corners.
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT RVT} {
    foreach lib [cell_libs $vt $corner] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_sdc constraints/func.sdc
set_estimates
set_cell_limits

# Give every constant input a tie cell of its own
# Synthesis leaves one tie cell of each kind for the whole design, whose nets reach hundreds of pins.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $tie
}

# Buffer every port and the scan enable
# The case analysis on scan_en makes buffer_ports and repair_design pass over it and its 8,400 loads, so the case is
# lifted while they run. The constraints are read again after the tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set scan_enable [$block findBTerm scan_en]
if {[llength [[$scan_enable getNet] getITerms]] > 1} {
  set scan_enable_box [$scan_enable getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_en] -buffer_name scan_en_input \
    -net_name scan_en_buffered -location [list [ord::dbu_to_microns [$scan_enable_box xMin]] \
    [expr {[ord::dbu_to_microns [$scan_enable_box yMin]] + 1.0}]]
}
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Estimate clock wires on their own layers
# The platform's clock estimate is 51 ohm/um, close to M2. The tree is routed on M5 to M7, so it is estimated as M5.
set_routing_layers -clock M5-$signal_top_layer
set_wire_rc -clock -layer M5

# Clock root of a net, through buffers and inverters
# Returns the port's name, or "" when a clock gate or other cell is met first.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Take the macro clock pins off the clock
# Left on, the tree builder gives the macros a tree of their own, clocked well ahead of the registers beside them.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [tree_root $net]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock"

# Build the trees
# Both clocks enter at their ports, clk at the east edge and ring_clk at the north edge.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Hang each macro clock pin on the nearest ungated leaf of its tree
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set root [tree_root $net]
  if {$root eq ""} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $root $x $y $net]
}
set taken {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_root x y net
    if {$leaf_root ne $root} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] ne [$iterm getInst]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register of $root near [[$iterm getInst] getName]"
  }
  $iterm connect $best
  dict set taken [$best getName] [$iterm getInst]
  puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Upsize the leaf drivers that took a macro
# The macro pin and its longer wire slowed the clock slew on such a leaf past the 60 ps allowed at TT.
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach name [dict keys $taken] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster $strong_buffer
    }
  }
}

# Reorder the chains along the tree's leaves
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [reorder_chain "scan_in\[$chain\]"] before after
  incr leaf_changes_before $before
  incr leaf_changes_after $after
}
puts "cts: shift paths between tree leaves, $leaf_changes_before before reordering and $leaf_changes_after after"

# Delay the ring clock to the main clock's insertion
# Scan shift runs both clocks from the tester in phase, and times hold on the paths between them. The ring tree is
# about 215 ps shorter than the clk tree, so buffers at its root bring its mean arrival to the main clock's at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ring_port [$block findBTerm ring_clk]
set ring_box [$ring_port getBBox]
set ring_x [ord::dbu_to_microns [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]]
set ring_y [expr {[ord::dbu_to_microns [$ring_box yMin]] - 4.0}]
set ring_delay_buffers 0
set ring_gap [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival ring_clk SS]}]
puts [format "cts: ring_clk arrives %.1f ps before clk at SS" $ring_gap]
while {$ring_gap > 12.0 && $ring_delay_buffers < 40} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$ring_port getNet] getName]] \
    -buffer_name ring_clk_delay_$ring_delay_buffers -net_name ring_clk_delayed_$ring_delay_buffers \
    -location [list $ring_x $ring_y]
  incr ring_delay_buffers
  estimate_parasitics -placement
  set ring_gap [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival ring_clk SS]}]
}
puts [format "cts: %d ring clock delay buffers, ring_clk now %.1f ps before clk at SS and %.1f ps at FF" \
  $ring_delay_buffers $ring_gap [expr {[mean_clock_arrival clk FF] - [mean_clock_arrival ring_clk FF]}]]

# Legalize the tree buffers
detailed_placement
global_connect

# Read the constraints again with the tree built
# Port budgets now count from a register at the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree figures before repair
set report [open $build_dir/cts.rpt w]
proc say {channel line} {
  puts $channel $line
  puts "cts: $line"
}
proc slack_ps {corner side} {
  return [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
}
proc tns_ps {corner side} {
  return [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]]
}
say $report "before_repair_setup_wns_ss_ps [slack_ps SS max]"
say $report "before_repair_setup_tns_ss_ps [tns_ps SS max]"
say $report "before_repair_hold_wns_ss_ps [slack_ps SS min]"
say $report "before_repair_hold_wns_ff_ps [slack_ps FF min]"
say $report "before_repair_hold_tns_ff_ps [tns_ps FF min]"

# Repair setup at SS, then hold at both corners
# The margin covers the 4 to 6 ps that flat timing of the whole chip loses against the block alone, and the 4 ps by
# which extracted wires read hold worse than the estimates here.
set hold_margin 15
repair_timing -setup -setup_margin 15

# Hold the macro inputs to 20 ps more
# Their clock leaves carry the macro pin load, and after routing extraction read their hold about 18 ps worse than the
# placement estimate. The extra uncertainty lasts until the constraints are read again.
foreach pin [get_pins -of_objects [get_cells *u_macro]] {
  if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
    set_clock_uncertainty -hold 28 $pin
  }
}
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin

# Repair hold between the clocks for shift mode
# With both clocks from the tester, shift times hold on the paths between clk and ring_clk, and the ring tree is about
# 200 ps shorter than the clk tree. The functional hold exceptions are lifted for this repair only.
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $count_before}]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Remove the buffers that only fed a scan input before the chains were reordered
# This runs after the last repair command, because the resizer keeps pointers to the instances it has seen.
puts "cts: [remove_idle_buffers] idle buffers removed"
detailed_placement
global_connect
check_placement -verbose -report_file_name $build_dir/cts_check.rpt
estimate_parasitics -placement
write_db $build_dir/cts.odb

# Tree and timing figures
foreach corner {SS FF} {
  say $report [format "mean_latency_clk_%s_ps %.1f" [string tolower $corner] [mean_clock_arrival clk $corner]]
  say $report [format "mean_latency_ring_clk_%s_ps %.1f" [string tolower $corner] [mean_clock_arrival ring_clk $corner]]
}
say $report "setup_wns_ss_ps [slack_ps SS max]"
say $report "setup_tns_ss_ps [tns_ps SS max]"
say $report "hold_wns_ss_ps [slack_ps SS min]"
say $report "hold_wns_ff_ps [slack_ps FF min]"
say $report "hold_tns_ff_ps [tns_ps FF min]"
say $report "hold_buffers $hold_buffers"
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}
say $report "clock_buffers $clock_cells"
say $report "ring_delay_buffers $ring_delay_buffers"
say $report "shift_leaf_changes_before_reorder $leaf_changes_before"
say $report "shift_leaf_changes_after_reorder $leaf_changes_after"
close $report
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build_dir/cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build_dir/cts_hold.rpt
report_checks -path_delay max -scenes SS -to [get_ports {bb_* scan_out*}] -format full_clock_expanded > $build_dir/cts_ports.rpt
