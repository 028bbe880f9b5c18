# Floorplan and scan check
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/scan.tcl
set placed $::env(CHECK_ODB)
# The ECO's database starts from the frozen floorplan, which CHECK_START names.
set start [file join [file dirname $placed] floorplan.odb]
if {[info exists ::env(CHECK_START)] && $::env(CHECK_START) ne ""} {
  set start $::env(CHECK_START)
}
set failures 0
set passes 0
proc verdict {ok text} {
  global failures passes
  if {$ok} {
    incr passes
    puts "check_floorplan: pass  $text"
  } else {
    incr failures
    puts "check_floorplan: FAIL  $text"
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Starting utilization, from the floorplan database
puts "check_floorplan: reading $start"
if {![file exists $start]} {
  verdict 0 "floorplan database $start exists"
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start
  set start_block [[$start_db getChip] getBlock]
  set start_core [$start_block getCoreArea]
  set used 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
  verdict [expr {abs($utilization - 100.0 * $core_utilization) <= 1.0}] \
    [format "starting utilization %.2f%% (target %.0f%% within 1 point)" $utilization [expr {100.0 * $core_utilization}]]
}

# Placed database
puts "check_floorplan: reading $placed"
read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
# Outline fixed at RTL freeze
proc same_box {box figures} {
  foreach edge {xMin yMin xMax yMax} value $figures {
    if {[$box $edge] != [ord::microns_to_dbu $value]} {
      return 0
    }
  }
  return 1
}
proc box_text {box} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
verdict [same_box $die $die_box] "die [box_text $die] (fixed: $die_box)"
verdict [same_box $core $core_box] "core [box_text $core] (fixed: $core_box)"
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] [format "core %.2f x %.2f um, width/height %.4f" $core_width $core_height $ratio]

# Macros in their bands, facing the logic
# Band, orientation and wanted pin side for each group of macros.
set plan {
  {u_input_buffer.*.u_regfile.u_macro 0.00 0.10 MY}
  {u_bin_buffer.*.u_ping.u_macro 0.50 0.70 MY}
  {u_bin_buffer.*.u_pong.u_macro 0.50 0.70 R0}
  {u_output_buffer.*.u_macro 0.70 0.91 R0}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 14}] "[llength $macros] macros (14 expected)"
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set group ""
  foreach row $plan {
    if {[string match [lindex $row 0] $name]} {
      set group $row
    }
  }
  if {$group eq ""} {
    verdict 0 "$name belongs to a band of the plan"
    continue
  }
  lassign $group pattern low high orientation
  set left [expr {([um [$box xMin]] - $core_llx) / $core_width}]
  set right [expr {([um [$box xMax]] - $core_llx) / $core_width}]
  verdict [expr {$left >= $low - 1e-6 && $right <= $high + 1e-6}] [format "%s spans %.3f to %.3f of the width, band %.2f to %.2f" $name $left $right $low $high]
  verdict [expr {[$inst getOrient] eq $orientation}] "$name is [$inst getOrient], pins facing [expr {$orientation eq {MY} ? {east} : {west}}] need $orientation"
  set ok 1
  foreach {edge distance} [list west [expr {[um [$box xMin]] - $core_llx}] east [expr {$core_llx + $core_width - [um [$box xMax]]}] \
                              south [expr {[um [$box yMin]] - $core_lly}] north [expr {$core_lly + $core_height - [um [$box yMax]]}]] {
    if {$distance > 0.001 && $distance < 14.0} {
      set ok 0
    }
  }
  verdict $ok "$name is against the core edge or at least 14 um from it"
}

# Keep-outs on the pin edges and the bin-buffer channel
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach keepout $soft {
    if {([$keepout xMin] == $pin_x || [$keepout xMax] == $pin_x) && [$keepout yMin] <= [$box yMin] && [$keepout yMax] >= [$box yMax] && [$keepout getDX] >= [ord::microns_to_dbu 2.0]} {
      set found 1
    }
  }
  verdict $found "[plain [$inst getName]] has a keep-out of 2 um or more on its pin edge"
}
set channel_low [expr {[ord::microns_to_dbu [expr {$core_llx + 0.50 * $core_width}]]}]
set channel_high [expr {[ord::microns_to_dbu [expr {$core_llx + 0.70 * $core_width}]]}]
set found 0
foreach keepout $soft {
  if {[$keepout xMin] > $channel_low && [$keepout xMax] < $channel_high && [$keepout getDX] >= [ord::microns_to_dbu 8.0]} {
    set found 1
  }
}
verdict $found "bin-buffer channel is reserved by a soft blockage"

# Macro clocks free of clock gates
# Each macro clock pin must reach the clk port through buffers and inverters only, since the tree script hangs it on
# a register leaf and a gate there would add its delay and slew to every macro input's hold.
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    set path "unconnected"
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set port ""
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
      if {$port ne ""} {
        set path "port $port"
        break
      }
      set driver ""
      foreach driver_pin [$net getITerms] {
        if {[$driver_pin isOutputSignal]} {
          set driver [$driver_pin getInst]
        }
      }
      if {$driver eq ""} {
        set path "no driver on [plain [$net getName]]"
        break
      }
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        set path "$master [plain [$driver getName]]"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    verdict [expr {$path eq "port clk"}] "[plain [$inst getName]]/[[$iterm getMTerm] getName] clock traced to $path (port clk through buffers wanted)"
  }
}

# Pin sides by prefix
set mid_y [expr {$core_lly + $core_height / 2.0}]
set side_rules {
  adc_ west any
  cr_ east upper
  bb_ east lower
  ring_ north any
  rst_n north any
  scan_ south any
  clk east centre
}
set wrong {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {prefix side half} $side_rules {
    if {[string match $prefix* $name] && ($prefix ne "clk" || $name eq "clk")} {
      set rule [list $side $half]
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      set side [expr {$x <= [um [$die xMin]] + 0.5 ? "west" : $x >= [um [$die xMax]] - 0.5 ? "east" : $y <= [um [$die yMin]] + 0.5 ? "south" : $y >= [um [$die yMax]] - 0.5 ? "north" : "inside"}]
      lassign $rule wanted half
      set ok [expr {$side eq $wanted}]
      if {$half eq "upper" && $y <= $mid_y} { set ok 0 }
      if {$half eq "lower" && $y >= $mid_y} { set ok 0 }
      if {$half eq "centre" && abs($y - $mid_y) > 1.0} { set ok 0 }
      if {!$ok} {
        lappend wrong "$name ($side)"
      }
    }
  }
}
verdict [expr {[llength $wrong] == 0}] "pins on their edges by prefix[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"

# Routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order $signal_top_layer]
set high {}
foreach layer [dict keys $pin_layers] {
  if {[lsearch $layer_order $layer] > $top_index} {
    lappend high "pin on $layer"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $top_index} {
      lappend high "[$net getName] on [$layer getName]"
    }
  }
}
verdict [expr {$signal_top_layer eq "M7"}] "flow routes signals up to $signal_top_layer (M7 wanted)"
verdict [expr {[llength $high] == 0}] "no signal above $signal_top_layer[expr {[llength $high] ? ": [lrange $high 0 3]" : ""}]"

# Scan chains, traced from each scan input
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
# Next element of a chain behind a net, through any repair buffers
proc chain_successors {net scan_out} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list lockup $inst]
      } elseif {$pin eq "A" && ([string match BUF* $master] || [string match INV* $master])} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Find out whether the chains are stitched
# Global placement comes before stitching. A database named as stitched (CHECK_CHAINS=1) must have its chains.
set scan_in_net [[$block findBTerm "scan_in\[0\]"] getNet]
set stitched [expr {[llength [chain_successors $scan_in_net "scan_out\[0\]"]] > 0}]
set chains_wanted [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
if {$chains_wanted} {
  verdict $stitched "scan chains are stitched"
} elseif {!$stitched} {
  puts "check_floorplan: note  scan chains are not stitched in this database, chain checks skipped"
}
set first_stages [synchronizer_first_stages $flops]
set lengths {}
set chain 0
while {$stitched && [$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  set broken ""
  while {$length <= [llength $flops]} {
    set next [chain_successors $net "scan_out\[$chain\]"]
    if {[llength $next] != 1} {
      set broken "[llength $next] successors after [expr {$last eq {} ? {the input} : [plain [$last getName]]}]"
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "flop"} {
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  verdict $ended "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops[expr {$broken ne {} ? " ($broken)" : ""}]"
  if {$last ne ""} {
    verdict [expr {![dict exists $first_stages $last]}] "chain $chain ends on [plain [$last getName]], not a synchronizer's first stage"
  }
  lappend lengths $length
  incr chain
}
if {$stitched} {
  verdict [expr {$chain == $scan_chains}] "$chain scan chains ($scan_chains expected)"
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chains balanced within $spread flop (lengths [lsort -integer -unique $lengths])"
  verdict [expr {[tcl::mathop::+ {*}$lengths] == [llength $flops]}] "chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] scan flops"
}

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
