# Clock tree of claytonia_ddc
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/scan_leaf.tcl
source [file dirname [info script]]/ties.tcl
source [file dirname [info script]]/hold_cells.tcl
set_thread_count $threads
read_db $build_dir/placed.odb
set block [ord::get_db_block]

# Views at the slow and fast corners
# Setup is repaired at SS and hold at both, so one session holds both corners.
read_corner_views
read_sdc $func_sdc
set_estimates
set_cell_limits

# Give every constant input a tie cell of its own
# Synthesis leaves one tie cell of each kind for the whole design, whose nets reach hundreds of pins. The repair
# takes every instance of the tie master, so the spare groups' tie cells wear their RVT twin meanwhile.
set spare_ties {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [[$inst getMaster] getName] eq $spare_tie} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
    lappend spare_ties $inst
  }
}
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $tie
}

# Share tie cells among nearby constant pins
# A tie net of at most 8 pins within 5 um of its first pin spans at most 10 um of M2 and M3, so it adds no congestion
# and, being constant, no timing. On release 1.2's placement this left 184 tie cells of 771.
set ties_shared 0
foreach tie {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
  incr ties_shared [share_ties $tie 5.0 8]
}
puts "cts: $ties_shared tie cells shared away"
foreach inst $spare_ties {
  $inst swapMaster [[ord::get_db] findMaster $spare_tie]
  $inst setDoNotTouch 1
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
# The platform's clock estimate is 51 ohm/um, close to M2.
set_clock_estimate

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
    if {![is_buffer $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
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
# Both clocks enter at their ports, clk at the east edge and ring_clk at the north edge. Leaves take up to 30 registers
# within 25 um, which left 175 leaf buffers where the builder's own clustering by buffer load gave 535, and 1.3 mW
# less clock power in the placement estimate. Leaves that are then too slow are sized or split below.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 25 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Give a macro a leaf buffer of its own beside a register leaf
# The buffer takes its clock from the register leaf's parent, so the macro is clocked at the leaf's level. With the
# macro pins on the register leaf itself, their load and wire slowed the slew of that leaf's registers to 59 ps at TT.
proc add_macro_leaf {index leaf_net pin_x pin_y} {
  set block [ord::get_db_block]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  lassign [$leaf_driver getLocation] driver_x driver_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set step [ord::microns_to_dbu 3]
  set x [expr {$driver_x < $pin_x ? $pin_x - $step : $pin_x + $step}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  return $net
}

# Hang each macro clock pin beside the nearest ungated leaf of its tree
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master] || [is_spare $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set root [tree_root $net]
  if {$root eq ""} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $root $x $y $net]
}
set taken {}
set macro_leaves {}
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
  set macro [$iterm getInst]
  if {![dict exists $macro_leaves $macro]} {
    dict set macro_leaves $macro [add_macro_leaf [dict size $macro_leaves] $best $pin_x $pin_y]
  }
  $iterm connect [dict get $macro_leaves $macro]
  dict set taken [$best getName] $macro
  puts [format "cts: %s/%s beside %s, %.1f um away" [$macro getName] [[$iterm getMTerm] getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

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

# Raise late port registers in their tree
# The port budgets count from the mean clock arrival, and a port register may arrive at most 44 ps from it. Port
# registers behind a clock gate, or at the far end of a trunk, came up to 65 ps late in the placement estimate. Each
# one more than 15 ps late moves to its leaf driver's input net, never past a clock gate, while that brings it nearer
# the mean.
proc is_register {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}
proc registers_after {net depth {data_pin D}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq $data_pin} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}] $data_pin]
        }
      }
    }
  }
  return $found
}
proc registers_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL"} continue
  if {[string match adc_* $name] || [string match cr_* $name]} {
    set found [registers_after [$bterm getNet] 6]
  } elseif {[string match bb_* $name]} {
    set found [registers_before [$bterm getNet] 6]
  } else {
    continue
  }
  foreach inst $found {
    dict set port_registers $inst 1
  }
}
puts "cts: [dict size $port_registers] port registers on clk"
# Move each register more than 15 ps late to its leaf driver's input net
# Returns the number of moves kept, and keeps each moved register's first leaf.
set raised_from {}
proc raise_late_registers {registers clock_mean} {
  set clock_pins {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $registers $inst]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          dict set clock_pins $inst $pin
        }
      }
    }
  }
  set raised 0
  set waiting [dict keys $registers]
  for {set round 0} {$round < 3 && [llength $waiting]} {incr round} {
    set moved {}
    foreach inst $waiting {
      set late [expr {[get_property [dict get $clock_pins $inst] arrival_max_rise] - $clock_mean}]
      if {$late <= 15.0} continue
      set clock_pin [$inst findITerm CLK]
      set leaf [$clock_pin getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_buffer [[$driver getMaster] getName]]} continue
      $clock_pin disconnect
      $clock_pin connect [[$driver findITerm A] getNet]
      lappend moved [list $inst $leaf $late]
    }
    estimate_parasitics -placement

    # Put back each move that did not bring its register nearer the mean
    set waiting {}
    foreach move $moved {
      lassign $move inst leaf late
      set now [expr {[get_property [dict get $clock_pins $inst] arrival_max_rise] - $clock_mean}]
      if {abs($now) >= abs($late)} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $leaf
      } else {
        incr raised
        lappend waiting $inst
        if {![dict exists $::raised_from $inst]} {
          dict set ::raised_from $inst $leaf
        }
        puts [format "cts: %s raised from %s, %.1f ps late, now %.1f" [string map {\\ ""} [$inst getName]] \
          [$leaf getName] $late $now]
      }
    }
    estimate_parasitics -placement
  }
  return $raised
}
set raised [raise_late_registers $port_registers [mean_clock_arrival clk SS]]
puts "cts: $raised port register moves up the tree"

# Size the tree's drivers by their load
# Each clock buffer whose sinks see more than 55 ps of slew at SS takes the next larger size, up to BUFx16f, so that
# the slew stays 5 ps or more inside the 60 ps that the specification allows at TT, which reads below SS. A leaf that
# is still slow at BUFx16f spans too much wire, so it is cut in two along its longer side, the half away from the
# driver moves to a new buffer on the same parent net, and both halves start again from BUFx8.
proc split_leaf {driver index} {
  set block [ord::get_db_block]
  set leaf [[$driver findITerm Y] getNet]
  set driver_location [$driver getLocation]
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  if {[lindex $driver_location [expr {$axis - 1}]] <= [lindex [lindex $sorted $half] $axis]} {
    set far [lrange $sorted $half end]
  } else {
    set far [lrange $sorted 0 [expr {$half - 1}]]
  }
  set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  $driver swapMaster $leaf_buffer
  set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_split_$index]
  set net [odb::dbNet_create $block clknet_split_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set upsized 0
set splits 0
for {set round 0} {$round < 16} {incr round} {
  set changed 0
  foreach cell [get_cells -quiet {clkbuf_* delaybuf_*}] {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0.0
    set loads 0
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $sink slew_max])}]
      incr loads
    }
    if {$worst <= 55.0} continue
    set size [lsearch $clock_sizes [get_property $cell ref_name]]
    if {$size < 0} continue
    if {$size < [llength $clock_sizes] - 1} {
      replace_cell $cell [lindex $clock_sizes [expr {$size + 1}]]
      incr upsized
      incr changed
    } elseif {$loads >= 2} {
      split_leaf [sta::sta_to_db_inst $cell] $splits
      incr splits
      incr changed
    }
  }
  estimate_parasitics -placement
  if {!$changed} break
}
puts "cts: $upsized clock buffers upsized and $splits leaves split for slew"

# Stitch the chains again along the tree's leaves
# The leaves are final here and the timer has the tree's clock arrivals, so the leaves of one driver can follow each
# other latest clock first. Old scan-net buffers left without loads go after the hold repair.
set restitch [restitch_by_leaf $scan_chains scan_in scan_out $lockup_cell [flop_clock_arrivals]]
set leaf_changes_before [dict get $restitch before]
set leaf_changes_after [dict get $restitch after]
puts "cts: shift paths between tree leaves, $leaf_changes_before before stitching along the tree and $leaf_changes_after after"

# Legalize the tree buffers
detailed_placement
global_connect

# Read the constraints again with the tree built
# Port budgets now count from a register at the mean clock arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Raise the late chain ends with the port registers
# Sign-off's port skew also counts the first and last flop of each chain, which are known only once the chains are
# stitched along the tree.
proc gated_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc chain_end_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match scan_in* [$bterm getName]]} {
      set ends [registers_after $net 6 SI]
    } elseif {[string match scan_out* [$bterm getName]]} {
      set ends [registers_before $net 6]
    } else {
      continue
    }
    foreach inst $ends {
      if {[gated_root [[$inst findITerm CLK] getNet]] eq "clk"} {
        dict set found $inst 1
      }
    }
  }
  return $found
}
set chain_ends [chain_end_registers]
set skew_registers [dict merge $port_registers $chain_ends]
puts "cts: [dict size $chain_ends] chain ends on clk, [dict size $skew_registers] registers on port paths"
set raised [raise_late_registers $skew_registers [mean_clock_arrival clk SS]]
puts "cts: $raised moves up the tree after stitching"

# Return raised registers that the sized tree left early to their first leaf
set clock_mean [mean_clock_arrival clk SS]
set raised_pins {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $raised_from $inst]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set raised_pins $inst $pin
      }
    }
  }
}
set lowered 0
dict for {inst leaf} $raised_from {
  set clock_pin [dict get $raised_pins $inst]
  set early [expr {[get_property $clock_pin arrival_max_rise] - $clock_mean}]
  if {$early >= -15.0} continue
  set iterm [$inst findITerm CLK]
  set raised_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $leaf
  estimate_parasitics -placement
  set now [expr {[get_property $clock_pin arrival_max_rise] - $clock_mean}]
  if {abs($now) >= abs($early)} {
    $iterm disconnect
    $iterm connect $raised_net
    estimate_parasitics -placement
  } else {
    incr lowered
    puts [format "cts: %s back on %s, %.1f ps early, now %.1f" [string map {\\ ""} [$inst getName]] \
      [$leaf getName] [expr {-$early}] $now]
  }
}
puts "cts: $lowered registers back on their first leaf"

# Tree figures before repair
set report [open $build_dir/cts.rpt w]
proc say {channel line} {
  puts $channel $line
  puts "cts: $line"
}
say $report "before_repair_setup_wns_ss_ps [slack_ps SS max]"
say $report "before_repair_setup_tns_ss_ps [tns_ps SS max]"
say $report "before_repair_hold_wns_ss_ps [slack_ps SS min]"
say $report "before_repair_hold_wns_ff_ps [slack_ps FF min]"
say $report "before_repair_hold_tns_ff_ps [tns_ps FF min]"

# Repair setup at SS, then hold at both corners
# The margin is the specification's 10 ps and the 3.8 ps by which extraction read hold worse than this stage's estimate
# on 99 in 100 same-leaf shift paths, the largest class, on the routed database of run route-13.
set hold_margin 14

# Move logic with setup slack to RVT
# Every LVT logic cell whose outputs keep more than 150 ps of setup slack at SS becomes its RVT twin of the same
# footprint. On the clock tree of run route-tree this took 31,387 cells and 1.09 mW of standard-cell power on the
# workload, and the setup repair below restored the 15 ps margin in seconds. Flops, clock gates and the tree keep
# their flavour, and so do the ring clock's delay buffers and the XOR, XNOR and half-adder cells, whose RVT views at
# FF and SS have different arcs (STA-1111), so that a session holding both corners would time them wrongly at one.
# Buffers and inverters stay LVT too. In run route-power the RVT buffers on the delay lines' high-fanout select nets
# left 3.4 ps of setup after routing, which the global-route repair could not win back. Spare cells, unconstrained
# and so always above the threshold, stay LVT.
# The cells are chosen on the slack before any swap, since each swap would otherwise update the timing.
set vt_swaps 0
set slow_cells {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG|DLL|TAP|FILL|DECAP|XOR|XNOR|HA|BUF|INV)} $master]} continue
  if {[regexp {^(clkbuf|delaybuf|ring_clk_delay|spare_)} [get_full_name $cell]]} continue
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  if {$worst > 150.0} {
    lappend slow_cells [list $cell [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
  }
}
foreach entry $slow_cells {
  replace_cell {*}$entry
  incr vt_swaps
}
estimate_parasitics -placement
puts "cts: $vt_swaps logic cells moved to RVT"
repair_timing -setup -setup_margin 15

# Buy the remaining setup with SLVT by price, and return what the slack does not need
# The workload activity of the placed netlist prices each cell's leakage and internal power.
if {$vt_policy eq "priced"} {
  source [file dirname [info script]]/slvt_priced.tcl
  set priced [priced_slvt_step $slvt_target_ps $slvt_cap_mw $build_dir/activity/window.saif ddc_tb/dut $report]
  set recovered [slvt_recovery $slvt_target_ps $report]
}

# Hold the macro inputs to 11 ps more
# Extraction read the hold of 99 in 100 macro inputs at most 13.5 ps worse than this stage's estimate on the routed
# database of run route-13 (13.6 ps on release 1.2's), so the margin and the extra keep them near the specification's
# 10 ps after extraction. The extra uncertainty lasts until the constraints are read again.
foreach pin [get_pins -of_objects [get_cells *u_macro]] {
  if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
    set_clock_uncertainty -hold 19 $pin
  }
}

# Hold the scan flops fed from another leaf to 7 ps more
# Extraction read hold on 99 in 100 shift paths between two leaves at most 10.0 ps worse than this stage's estimate
# under one clock gate and 9.4 ps under different gates or roots, on the routed database of run route-13. The extra
# uncertainty lasts until the constraints are read again.
set crossing_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set net [[$inst findITerm SI] getNet]
  set source ""
  for {set depth 0} {$depth < 16 && $net ne "NULL" && $source eq ""} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[is_buffer [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set source $driver
    }
  }
  if {$source eq ""} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$source eq "port" || [$source findITerm CLK] eq "NULL" || [[$source findITerm CLK] getNet] ne $clock_net} {
    dict set crossing_flops $inst 1
  }
}
foreach cell [get_cells *] {
  if {[dict exists $crossing_flops [sta::sta_to_db_inst $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set_clock_uncertainty -hold 15 $pin
      }
    }
  }
}
puts "cts: [dict size $crossing_flops] scan flops fed from another leaf held to 7 ps more"
set count_before [llength [$block getInsts]]
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin

# Repair hold between the clocks for shift mode
# With both clocks from the tester, shift times hold on the paths between clk and ring_clk, and the ring tree is about
# 200 ps shorter than the clk tree. The functional hold exceptions are lifted for this repair only.
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
repair_timing -hold -hold_margin $hold_margin
set hold_steps [trim_hold_cells $hold_margin]
restrict_hold_cells
puts "cts: delay cells sized down $hold_steps steps"
set hold_buffers [expr {[llength [$block getInsts]] - $count_before}]
read_sdc $func_sdc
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
say $report "rvt_swaps $vt_swaps"
say $report "shift_leaf_changes_before_restitch $leaf_changes_before"
say $report "shift_leaf_changes_after_restitch $leaf_changes_after"

# Hold the port skew to 5% of the period
# The registers on port paths must sit within 5% of the period of the clock's mean arrival at every corner, each
# taken midway between its early and late arrival, as sign-off measures it.
lassign [::clock_arrival::measure clk] clock_name clock_latencies clock_means
set skew_limit [expr {0.05 * $clock_period_ps}]
set skew_failures {}
dict for {corner mean} $clock_means {
  set skew 0.0
  set farthest ""
  set counted 0
  dict for {pin corners} $clock_latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $skew_registers $inst] || ![dict exists $corners $corner]} continue
    incr counted
    set offset [expr {1e12 * abs([dict get $corners $corner] - $mean)}]
    if {$offset > $skew} {
      set skew $offset
      set farthest [string map {\\ ""} [$inst getName]]
    }
  }
  set corner_name [string tolower $corner]
  say $report [format "port_skew_%s_ps %.1f" $corner_name $skew]
  say $report "port_skew_${corner_name}_farthest $farthest"
  say $report "port_skew_${corner_name}_registers $counted"
  if {$counted != [dict size $skew_registers]} {
    lappend skew_failures "$counted of [dict size $skew_registers] port-path registers timed at $corner"
  }
  if {$skew > $skew_limit} {
    lappend skew_failures [format "port skew %.1f ps at %s over %.1f ps" $skew $corner $skew_limit]
  }
}
close $report
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build_dir/cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build_dir/cts_hold.rpt
report_checks -path_delay max -scenes SS -to [get_ports {bb_* scan_out*}] -format full_clock_expanded > $build_dir/cts_ports.rpt
if {[llength $skew_failures]} {
  error "cts: [join $skew_failures {; }]"
}
