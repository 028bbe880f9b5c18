# Rounding ECO on the routed database
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/hold_cells.tcl
set_thread_count $threads
suppress_message STA 1212
if {![info exists ::env(ECO_START)]} {
  error "eco: ECO_START names no database"
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $build_dir/eco.rpt w]
proc say {channel line} {
  puts $channel $line
  puts "eco: $line"
}

# Registers that the change rewrites
# Registers that only the new netlist has are rewritten as well.
set changed_patterns {u_bin_quant.out_word*}

# Register name without escapes and without the flop kind that synthesis appends
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] {} key
  return $key
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DLL|fake)} $master]
}

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} $master]
}

# Views at the slow and fast corners
read_corner_views
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimates
set_clock_estimate
set_cell_limits

proc slack_ps {corner side} {
  return [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
}

# Record the frozen cells
set frozen_cells 0
set frozen_places {}
set frozen_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_filler $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr frozen_cells
  dict set frozen_places [$inst getName] [$inst getLocation]
  dict set frozen_masters [$inst getName] $master
}
say $report "frozen_standard_cells $frozen_cells"

# Record the frozen wiring
proc wire_digest {wire} {
  set words {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return [zlib crc32 $words]
}
set frozen_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set frozen_wires [$net getName] [wire_digest [$net getWire]]
  }
}
set macro_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
estimate_parasitics -placement
say $report "start_setup_wns_ss_ps [slack_ps SS max]"
say $report "start_hold_wns_ss_ps [slack_ps SS min]"
say $report "start_hold_wns_ff_ps [slack_ps FF min]"

# Start the incremental global route before any edit
# The router follows every later change of the netlist through the database's callbacks.
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25
global_route -start_incremental

# Read the new netlist
# Yosys writes one instance a statement, one pin a line, and no assign statements.
set netlist_path $build_dir/synth.v
set channel [open $netlist_path r]
set cell_master {}
set cell_pins {}
set net_driver {}
set current ""
while {[gets $channel line] >= 0} {
  if {[regexp {^  ([A-Za-z][A-Za-z0-9_]*) (\\\S+|\S+) +\($} $line -> master name]} {
    set current [string map {\\ ""} $name]
    dict set cell_master $current $master
    dict set cell_pins $current {}
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      error "eco: no master $master in the database"
    }
    continue
  }
  if {$current eq ""} continue
  if {[regexp {^    \.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim [string map {\\ ""} $net]]
    dict set cell_pins $current $pin $net
    set mterm [$master_object findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set net_driver $net [list $current $pin]
    }
  } elseif {$line eq "  );"} {
    set current ""
  }
}
close $channel
say $report "new_netlist_cells [dict size $cell_master]"

# Match registers between the netlists
set database_registers {}
foreach inst [$block getInsts] {
  if {[is_register [[$inst getMaster] getName]]} {
    dict set database_registers [register_key [$inst getName]] $inst
  }
}
set targets {}
set added_registers {}
dict for {name master} $cell_master {
  if {![regexp {^(DFF|SDF)} $master]} continue
  set key [register_key $name]
  if {![dict exists $database_registers $key]} {
    lappend targets $name
    lappend added_registers $name
    continue
  }
  foreach pattern $changed_patterns {
    if {[string match $pattern $key]} {
      lappend targets $name
      break
    }
  }
}
say $report "registers_changed [expr {[llength $targets] - [llength $added_registers]}]"
say $report "registers_added [llength $added_registers]"

# Create the added registers as scan flops
set new_cells {}
set new_flops {}
set flop_source {}
foreach name $added_registers {
  set master [dict get $cell_master $name]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive flavour]} {
    error "eco: no scan twin for $name ($master)"
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"] $escaped]
  set output [odb::dbNet_create $block "[string map {[ \\[ ] \\]} [register_key $name]]_q"]
  [$inst findITerm QN] connect $output
  dict set database_registers [register_key $name] $inst
  lappend new_cells $inst
  lappend new_flops $inst
  dict set flop_source $inst $name
}

# Collect the fan-in cones of the target registers
# A cone ends at registers, ports and macro pins, which exist in the database already.
set cone {}
set visited {}
set queue {}
foreach name $targets {
  lappend queue [dict get $cell_pins $name D]
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  if {![dict exists $net_driver $net]} continue
  lassign [dict get $net_driver $net] driver driver_pin
  set master [dict get $cell_master $driver]
  if {[is_register $master] || [string match TIE* $master]} continue
  dict set cone $driver 1
  dict for {pin input} [dict get $cell_pins $driver] {
    if {$pin ne $driver_pin} {
      lappend queue $input
    }
  }
}
say $report "cone_cells [dict size $cone]"

# Database net for a net of the new netlist
# Each constant input gets a tie cell of its own, as the frozen flow gives them.
set net_map {}
set net_count 0
set tie_count 0
proc database_net {net} {
  global net_map net_driver cell_master cone block db database_registers net_count
  if {[dict exists $net_map $net]} {
    return [dict get $net_map $net]
  }
  if {![dict exists $net_driver $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "eco: net $net has no driver and no port"
    }
    set result [$bterm getNet]
  } else {
    lassign [dict get $net_driver $net] driver pin
    if {[dict exists $cone $driver]} {
      set result [odb::dbNet_create $block "eco_net_[incr net_count]"]
    } elseif {[string match TIE* [dict get $cell_master $driver]]} {
      return [list tie [dict get $cell_master $driver] $pin]
    } else {
      set key [register_key $driver]
      if {![dict exists $database_registers $key]} {
        error "eco: register $key of the new netlist is missing from the database"
      }
      set iterm [[dict get $database_registers $key] findITerm $pin]
      set result [$iterm getNet]
      if {$result eq "NULL"} {
        set result [odb::dbNet_create $block "eco_net_[incr net_count]"]
        $iterm connect $result
      }
    }
  }
  dict set net_map $net $result
  return $result
}

proc connect_input {iterm net} {
  global block db tie_count new_cells
  set target [database_net $net]
  if {[lindex $target 0] eq "tie"} {
    lassign $target - master pin
    set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[incr tie_count]"]
    set target [odb::dbNet_create $block "eco_tie_[set tie_count]_net"]
    [$tie findITerm $pin] connect $target
    lappend new_cells $tie
  }
  $iterm connect $target
}

# Copy the cones
set gate_count 0
dict for {name -} $cone {
  set master_object [$db findMaster [dict get $cell_master $name]]
  set inst [odb::dbInst_create $block $master_object "eco_gate_[incr gate_count]"]
  lappend new_cells $inst
  dict for {pin net} [dict get $cell_pins $name] {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect [database_net $net]
    } else {
      connect_input $iterm $net
    }
  }
}

# Connect the target registers and keep their old data nets for the sweep
set old_nets {}
foreach name $targets {
  set inst [dict get $database_registers [register_key $name]]
  set data [$inst findITerm D]
  set old [$data getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    $data disconnect
  }
  connect_input $data [dict get $cell_pins $name D]
}

# Remove the logic that no register reads any more
# Nets go by name here, because a destroyed net's handle is no longer safe to use.
set removed_cells 0
set lost_pin_nets {}
while {[llength $old_nets]} {
  set name [lindex $old_nets end]
  set old_nets [lrange $old_nets 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend lost_pin_nets $name
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set dead 1
  foreach driver $drivers {
    if {[is_register [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
      set dead 0
    }
  }
  if {!$dead} continue
  foreach driver $drivers {
    set other_load 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} {
        set other_load 1
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$other_load} continue
    odb::dbInst_destroy $driver
    incr removed_cells
    lappend old_nets {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
say $report "cells_removed_by_sweep $removed_cells"

# Place the new cells where their connections pull them
# Nets of many pins (clock, scan enable) are left out, and unplaced neighbours count once they have a place.
proc signal_neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
set placed_new {}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [signal_neighbours $inst] {
      if {[$other getPlacementStatus] eq "NONE" && ![dict exists $placed_new $other]} continue
      lassign [$other getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed_new $inst 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed_new $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Hang each new flop on the nearest leaf of its clock gate
# The clock gate comes from the new netlist, through any existing register that shares it.
foreach inst $new_flops {
  set clock_net [dict get $cell_pins [dict get $flop_source $inst] CLK]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {name pins} $cell_pins {
    if {![dict exists $pins CLK] || [dict get $pins CLK] ne $clock_net} continue
    set key [register_key $name]
    if {![dict exists $database_registers $key]} continue
    set sibling [dict get $database_registers $key]
    if {[lsearch -exact $new_flops $sibling] >= 0} continue
    lassign [$sibling getLocation] sibling_x sibling_y
    set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register shares the clock of [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts [format "eco: %s on %s beside %s" [$inst getName] [[[$best findITerm CLK] getNet] getName] [$best getName]]
}

# Trace the scan chains from their inputs
# A chain passes from a flop's QN, or a lockup latch's Q, through hold buffers to the next SI, lockup D or scan output.
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[is_buffer $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      error "eco: scan chain $chain forks or breaks after [llength $elements] elements"
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} break
    lappend elements $next
    set inst [$next getInst]
    set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
  }
  lappend chains $elements
  puts "eco: scan chain $chain holds [llength $elements] elements"
}

# Places in each chain between two flops of the clk tree
# A flop inserted there needs no lockup latch.
set insertions {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous_clk 0
  set places {}
  foreach element [lindex $chains $chain] {
    set inst [$element getInst]
    set on_clk [expr {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq "clk"}]
    if {$on_clk && $previous_clk} {
      lappend places [list $element {*}[$inst getLocation] [[$inst findITerm CLK] getNet]]
    }
    set previous_clk $on_clk
  }
  lappend insertions $places
}

# Nearest place of a chain for a new flop
# A place on the flop's own clock leaf counts as 20 um nearer, since the shift path then sees no skew.
proc nearest_place {flop places} {
  lassign [$flop getLocation] x y
  set leaf [[$flop findITerm CLK] getNet]
  set best ""
  foreach place $places {
    lassign $place element element_x element_y element_leaf
    set distance [expr {abs($element_x - $x) + abs($element_y - $y)}]
    set cost [expr {$element_leaf eq $leaf ? $distance - [ord::microns_to_dbu 20] : $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $element $cost $distance]
    }
  }
  return $best
}

# Give every chain two new flops
# Flop and chain pairs are taken nearest first, and a chain closes once it has two, so the chains stay within one
# element of each other.
if {[llength $new_flops] != 2 * $scan_chains} {
  error "eco: [llength $new_flops] new flops for $scan_chains chains"
}
set candidates {}
foreach flop $new_flops {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend candidates [list $flop $chain {*}[nearest_place $flop [lindex $insertions $chain]]]
  }
}
set taken_flops {}
set chain_load {}
set stitched 0
foreach candidate [lsort -integer -index 3 $candidates] {
  lassign $candidate flop chain element cost distance
  if {[dict exists $taken_flops $flop]} continue
  if {[dict exists $chain_load $chain] && [dict get $chain_load $chain] == 2} continue
  dict set taken_flops $flop 1
  dict incr chain_load $chain
  incr stitched

  # Insert the flop ahead of the element
  set scan_net [$element getNet]
  $element disconnect
  [$flop findITerm SI] connect $scan_net
  $element connect [[$flop findITerm QN] getNet]
  puts [format "eco: chain %d takes %s before %s, %.1f um away%s" $chain [$flop getName] \
    [[$element getInst] getName] [ord::dbu_to_microns $distance] \
    [expr {[[$flop findITerm CLK] getNet] eq [[[$element getInst] findITerm CLK] getNet] ? ", same leaf" : ""}]]
}
if {$stitched != 2 * $scan_chains} {
  error "eco: only $stitched of [llength $new_flops] new flops stitched"
}

# Buffer the long scan connections
# A chain's nearest place can lie 40 um from the new flop, and the scan wire then loads the driving flop's functional
# output. In run eco-fix such a wire took 26 ps of setup from a functional path out of the driving flop. Each scan input
# more than 10 um from its driver gets a buffer beside the driver instead.
proc place_distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}
set scan_buffers 0
set scan_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_inputs {}
foreach flop $new_flops {
  lappend scan_inputs [$flop findITerm SI]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_inputs $iterm
    }
  }
}
foreach scan_input $scan_inputs {
  set net [$scan_input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [place_distance $driver [$scan_input getInst]] <= [ord::microns_to_dbu 10]} continue
  set buffer [odb::dbInst_create $block $scan_buffer_master scan_eco_buffer_$scan_buffers]
  set buffered [odb::dbNet_create $block scan_eco_net_$scan_buffers]
  $scan_input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $scan_input connect $buffered
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  incr scan_buffers
}
say $report "scan_buffers $scan_buffers"

# Collect the touched nets
set touched_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach name $lost_pin_nets {
  dict set touched_nets $name 1
}

# Take out the fill
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
say $report "fill_cells_taken_out $fillers"

set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
legalize_new_cells $new_set

# Timing of the change
proc worst_slack_ps {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
proc register_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [register_key [$inst getName]]]} {
      lappend pins [get_pins [$inst getName]/$pin]
    }
  }
  return $pins
}
set quantizer_pins [register_pins u_bin_quant.out_word* D]
set added_pins [concat {*}[lmap inst $new_flops {get_pins [$inst getName]/D}]]
estimate_parasitics -placement
say $report "placed_bin_quant_setup_slack_ps [worst_slack_ps $quantizer_pins max]"
say $report "placed_added_flops_setup_slack_ps [worst_slack_ps $added_pins max]"
say $report "placed_added_flops_hold_slack_ps [worst_slack_ps $added_pins min]"
say $report "placed_setup_wns_ss_ps [slack_ps SS max]"
say $report "placed_hold_wns_ff_ps [slack_ps FF min]"

# Repair the new logic only
# Every net without a new cell is held, and so is every cell away from those nets, so that repair can only size and
# buffer at the change. A frozen cell on a touched net stays free, because the resizer inserts no buffer in front of a
# held cell's pin (RSZ-3009). Clock and scan enable nets stay held too.
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst]} continue
  set near 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched_nets [[$iterm getNet] getName]]} {
      set near 1
      break
    }
  }
  if {!$near} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
  }
}
foreach inst $new_flops {
  foreach pin {CLK SE} {
    [[$inst findITerm $pin] getNet] setDoNotTouch 1
  }
}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair $inst 1
}
repair_design
set change_setup [worst_slack_ps [concat $quantizer_pins $added_pins] max]
if {$change_setup ne "none" && $change_setup < 15} {
  repair_timing -setup -setup_margin 15
}
# Hold keeps the frozen flow's 14 ps margin. Each added flop joins the nearest place of its chain, preferably on its own
# clock leaf, and a scan input that still sees a clock path that its launching flop does not share gets delay cells
# here. Only the new delay cells are sized down.
set frozen_hold_cells {}
foreach cell [get_cells -quiet hold*] {
  dict set frozen_hold_cells [get_full_name $cell] 1
}
allow_hold_cells
repair_timing -hold -hold_margin 14
say $report "repair_hold_cells_sized_down [trim_hold_cells 14 $frozen_hold_cells]"
restrict_hold_cells
set repair_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    dict set new_set $inst 1
    lappend new_cells $inst
    incr repair_buffers
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
say $report "repair_buffers $repair_buffers"

# Hold the spare groups again
# The flop stays free, as in the frozen flow. The legalizer below moves only new cells, so the spares keep their places.
set spare_marks 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_marks
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
    incr spare_marks
  }
}
say $report "spare_objects_held $spare_marks"
legalize_new_cells $new_set
estimate_parasitics -placement
say $report "repaired_bin_quant_setup_slack_ps [worst_slack_ps $quantizer_pins max]"
say $report "repaired_added_flops_setup_slack_ps [worst_slack_ps $added_pins max]"
say $report "repaired_added_flops_hold_slack_ps [worst_slack_ps $added_pins min]"

# Fill the gaps again
# The filler names follow row and site, so fill that did not move keeps its name.
set filler_masters {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $filler_masters
global_connect

# Finish the global route of the touched nets
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Keep the frozen wires and route the touched nets
say $report "nets_touched [dict size $touched_nets]"
set rerouted {}
set destroyed [destroy_wires [dict keys $touched_nets]]
set split_nets [split_pin_nets]
say $report "nets_split_on_pins [llength $split_nets]"
incr destroyed [destroy_wires $split_nets]
set route_rounds 6
set markers [route_in_rounds eco $destroyed $route_rounds]
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr signal_nets
  }
}
set routed_again 0
foreach name [dict keys $rerouted] {
  if {[$block findNet $name] ne "NULL"} {
    incr routed_again
  }
}
say $report "nets_rerouted $routed_again"
say $report "signal_nets $signal_nets"
say $report "router_violations $markers"

# Check and write the views
set failures {}
if {[catch {check_placement -verbose -report_file_name $build_dir/eco_placement.rpt} message]} {
  lappend failures "placement: $message"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend failures "$unrouted nets have no wires"
}
if {$markers > 0} {
  lappend failures "$markers detailed routing violations after $route_rounds rounds"
}
write_db $build_dir/patched.odb

# Count the changes against the frozen cells
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_filler $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $frozen_places $name]} {
    incr added
    continue
  }
  dict set present $name 1
  if {[dict get $frozen_masters $name] ne $master} {
    incr resized
  }
  if {[dict get $frozen_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {$frozen_cells - [dict size $present]}]
dict for {name place} $macro_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend failures "macro $name moved"
  }
}
say $report "macros_in_place [dict size $macro_places]"
say $report "cells_added $added"
say $report "cells_removed $removed"
say $report "cells_resized $resized"
say $report "cells_moved $moved"
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $frozen_wires $name] || [dict get $frozen_wires $name] ne [wire_digest [$net getWire]]} {
    incr rewired
  }
}
say $report "nets_rewired $rewired"
say $report [format "moved_and_removed_pct %.2f" [expr {100.0 * ($moved + $removed) / $frozen_cells}]]
if {$moved + $removed >= 0.03 * $frozen_cells} {
  lappend failures "[expr {$moved + $removed}] frozen cells moved or removed, 3% allowed"
}

# Timing with extracted wires
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
# Read the written SPEF back, because extract_parasitics alone leaves every driver unannotated for the timer.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set quantizer_pins [register_pins u_bin_quant.out_word* D]
say $report "setup_wns_ss_ps [slack_ps SS max]"
say $report "hold_wns_ss_ps [slack_ps SS min]"
say $report "hold_wns_ff_ps [slack_ps FF min]"
say $report "bin_quant_setup_slack_ps [worst_slack_ps $quantizer_pins max]"
say $report "bin_quant_hold_slack_ps [worst_slack_ps $quantizer_pins min]"
report_checks -path_delay max -scenes SS -to $quantizer_pins -format full_clock_expanded > $build_dir/eco_bin_quant.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build_dir/eco_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build_dir/eco_hold.rpt
foreach failure $failures {
  say $report "FAIL $failure"
}
say $report "checks_failed [llength $failures]"
close $report
if {[llength $failures]} {
  error "eco: [llength $failures] checks failed"
}
