# Slack of estimated against extracted wires
source [file dirname [info script]]/../flow/settings.tcl

# Table of one timing: CORRELATION_WIRES est or ext, CORRELATION_MODE func or shift
# CORRELATION_CLOCK_RC and CORRELATION_SIGNAL_RC replace the estimate's set_wire_rc arguments, for trial corrections.
# With CORRELATION_COMPARE set, the script instead compares the tables that it names and loads no design.

# Lines of a table file, comments aside
proc table_lines {path} {
  set lines {}
  foreach line [split [read_text $path] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# Value below which the given share of a list lies
proc percentile {values share} {
  if {![llength $values]} {
    return "-"
  }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]]
}

# Mean, worst and count of a list of numbers
proc summary {values {worst min}} {
  if {![llength $values]} {
    return [list 0 "-" "-"]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [format %.1f $mean] [format %.1f [tcl::mathfunc::$worst {*}$values]]]
}

if {[info exists ::env(CORRELATION_COMPARE)]} {
  set output [open $::env(CORRELATION_OUT) w]
  proc say {channel line} {
    puts $channel $line
    puts "slack_correlation: $line"
  }

  # Read the endpoint tables of each pair
  # Each pair is a label, the estimate's table and the extraction's table of the same mode.
  foreach {label estimate_path extraction_path} $::env(CORRELATION_COMPARE) {
    foreach side {estimate extraction} path [list $estimate_path $extraction_path] {
      set $side {}
      foreach line [table_lines $path] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "endpoint"} continue
        dict set $side [lindex $fields 1] [lrange $fields 2 end]
      }
      if {![dict size [set $side]]} {
        error "slack_correlation: no endpoints in $path"
      }
    }

    # Differences by class
    # Hold splits into the data part (arrival after the launch clock pin), the clock part (capture minus launch
    # arrival, less the reconvergence credit) and the library check. Each part is given as its share of the slack
    # difference, so that they add up to it, and a positive share is one that the estimate reads too optimistic.
    array unset values
    set classes {}
    set missing 0
    dict for {name fields} $extraction {
      if {![dict exists $estimate $name]} {
        incr missing
        continue
      }
      lassign $fields class hold capture launch crpr data margin setup
      lassign [dict get $estimate $name] - hold_e capture_e launch_e crpr_e data_e margin_e setup_e
      foreach value [list $hold $capture $launch $crpr $data $margin $hold_e $capture_e $launch_e $crpr_e $data_e \
        $margin_e] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
          set hold -
        }
      }
      dict set classes $class 1
      if {$hold ne "-" && $hold_e ne "-"} {
        lappend values($class,hold) [expr {$hold_e - $hold}]
        lappend values($class,clock) [expr {($capture - $launch - $crpr) - ($capture_e - $launch_e - $crpr_e)}]
        lappend values($class,data) [expr {($data_e - $launch_e) - ($data - $launch)}]
        lappend values($class,check) [expr {$margin - $margin_e}]
        lappend values($class,extracted) $hold
        if {$hold < 10.0} {
          lappend values($class,short) $name
        }
      }
      if {$setup ne "-" && $setup_e ne "-"} {
        lappend values($class,setup) [expr {$setup_e - $setup}]
      }
      if {$hold ne "-"} {
        lappend values($class,capture_e) $capture_e
        lappend values($class,capture) $capture
        lappend values($class,launch_e) $launch_e
        lappend values($class,launch) $launch
      }
    }
    say $output ""
    say $output "$label: estimate minus extraction by endpoint class (ps), worst is the most optimistic estimate"
    say $output [format "%-24s %6s | %6s %6s %6s | %6s %6s | %6s %6s | %6s | %6s %6s | %7s %6s" "" "" hold "" "" \
      clock "" data "" check setup "" extracted ""]
    say $output [format "%-24s %6s | %6s %6s %6s | %6s %6s | %6s %6s | %6s | %6s %6s | %7s %6s" class count mean p99 \
      worst mean worst mean worst mean mean worst "hold" "<10ps"]
    foreach class [lsort [dict keys $classes]] {
      foreach part {hold clock data check setup extracted short capture_e capture launch_e launch} {
        if {![info exists values($class,$part)]} {
          set values($class,$part) {}
        }
      }
      lassign [summary $values($class,hold) max] count hold_mean hold_worst
      lassign [summary $values($class,clock) max] - clock_mean clock_worst
      lassign [summary $values($class,data) max] - data_mean data_worst
      lassign [summary $values($class,check) max] - check_mean -
      lassign [summary $values($class,setup) max] setups setup_mean setup_worst
      lassign [summary $values($class,extracted) min] - - extracted_worst
      say $output [format "%-24s %6d | %6s %6s %6s | %6s %6s | %6s %6s | %6s | %6s %6s | %7s %6d" $class \
        [expr {max($count, $setups)}] $hold_mean [percentile $values($class,hold) 0.99] $hold_worst \
        $clock_mean $clock_worst $data_mean $data_worst \
        $check_mean $setup_mean $setup_worst $extracted_worst [llength $values($class,short)]]
    }
    say $output "$label: $missing extracted endpoints without an estimate"
    say $output ""
    say $output "$label: mean clock arrival at FF by endpoint class (ps), capture late and launch early"
    say $output [format "%-24s %9s %9s %6s %9s %9s %6s" class capture_est ext diff launch_est ext diff]
    foreach class [lsort [dict keys $classes]] {
      if {![llength $values($class,capture)]} continue
      set means {}
      foreach part {capture_e capture launch_e launch} {
        lappend means [lindex [summary $values($class,$part)] 1]
      }
      lassign $means capture_e capture launch_e launch
      say $output [format "%-24s %9s %9s %6.1f %9s %9s %6.1f" $class $capture_e $capture \
        [expr {$capture_e - $capture}] $launch_e $launch [expr {$launch_e - $launch}]]
    }
  }

  # Read the nets of the functional pair
  # The estimate's Steiner length is its wire capacitance over the capacitance per um that it used.
  lassign $::env(CORRELATION_NETS) estimate_path extraction_path clock_c signal_c
  set nets {}
  foreach side {estimate extraction} path [list $estimate_path $extraction_path] {
    foreach line [table_lines $path] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "net"} continue
      lassign $fields - name kind driver sinks hpwl cap ohms buffers lengths
      if {$side eq "estimate"} {
        dict set nets $name estimate_cap $cap
      } else {
        set routed 0.0
        foreach {layer length} $lengths {
          set routed [expr {$routed + $length}]
        }
        dict set nets $name [dict merge [expr {[dict exists $nets $name] ? [dict get $nets $name] : {}}] \
          [list kind $kind driver $driver sinks $sinks hpwl $hpwl cap $cap ohms $ohms buffers $buffers \
          lengths $lengths routed $routed]]
      }
    }
  }
  proc net_field {name field} {
    upvar nets nets
    if {![dict exists $nets $name $field]} {
      return "-"
    }
    return [dict get $nets $name $field]
  }
  proc steiner_um {name} {
    upvar nets nets clock_c clock_c signal_c signal_c
    set cap [net_field $name estimate_cap]
    if {![string is double -strict $cap]} {
      return "-"
    }
    return [expr {$cap / ([net_field $name kind] eq "clock" ? $clock_c : $signal_c)}]
  }
  proc decimal {value {digits 1}} {
    if {![string is double -strict $value]} {
      return "-"
    }
    return [format %.${digits}f $value]
  }
  proc layer_split {lengths} {
    set parts {}
    foreach {layer length} $lengths {
      if {$length >= 1.0} {
        lappend parts "$layer [format %.0f $length]"
      }
    }
    return [join $parts ", "]
  }

  # Resistance and capacitance per um of routed wire
  # The sums run over nets with more than 20 um of routed wire and then over all routed nets. The per-Steiner-um
  # figures are the values that would make the estimate's total match the extraction.
  say $output ""
  say $output "Extracted wire per um of routed and of Steiner length (resistance includes vias)"
  say $output [format "%-8s %8s %6s %10s %10s %9s %9s %9s %9s %9s" kind routed nets routed_um steiner_um "ohm/um" \
    "fF/um" "ohm/st_um" "fF/st_um" routed/st]
  foreach {kind shortest} {clock 20.0 signal 20.0 clock 0.0 signal 0.0} {
    set count 0
    set routed_sum 0.0
    set steiner_sum 0.0
    set ohm_sum 0.0
    set cap_sum 0.0
    dict for {name row} $nets {
      set routed [net_field $name routed]
      if {[net_field $name kind] ne $kind || $routed eq "-" || $routed <= $shortest} continue
      set steiner [steiner_um $name]
      if {![string is double -strict [net_field $name ohms]] || ![string is double -strict [net_field $name cap]]
        || $steiner eq "-"} continue
      incr count
      set routed_sum [expr {$routed_sum + [net_field $name routed]}]
      set steiner_sum [expr {$steiner_sum + $steiner}]
      set ohm_sum [expr {$ohm_sum + [net_field $name ohms]}]
      set cap_sum [expr {$cap_sum + [net_field $name cap]}]
    }
    if {!$count} {
      error "slack_correlation: no routed $kind nets over $shortest um"
    }
    say $output [format "%-8s %8s %6d %10.0f %10.0f %9.2f %9.4f %9.2f %9.4f %9.2f" $kind ">[format %.0f $shortest] um" \
      $count $routed_sum $steiner_sum \
      [expr {$ohm_sum / $routed_sum}] [expr {$cap_sum / $routed_sum}] [expr {$ohm_sum / $steiner_sum}] \
      [expr {$cap_sum / $steiner_sum}] [expr {$routed_sum / $steiner_sum}]]
  }
  say $output [format "estimate: clock %.4f fF/um, signal %.4f fF/um" $clock_c $signal_c]

  # Longest clock nets
  set ranked {}
  dict for {name row} $nets {
    if {[net_field $name kind] eq "clock" && [net_field $name routed] ne "-"} {
      lappend ranked [list $name [net_field $name routed]]
    }
  }
  say $output ""
  say $output "Longest clock nets"
  say $output [format "%-28s %5s %7s %7s %7s %7s %7s %7s  %s" net sinks hpwl steiner routed "ohm/um" "fF/um" \
    "est/ext" "routed um by layer"]
  foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 11] {
    set name [lindex $item 0]
    set routed [net_field $name routed]
    say $output [format "%-28s %5d %7.1f %7.1f %7.1f %7.2f %7.4f %7.2f  %s" $name [net_field $name sinks] \
      [net_field $name hpwl] [steiner_um $name] $routed [expr {[net_field $name ohms] / $routed}] \
      [expr {[net_field $name cap] / $routed}] [expr {[net_field $name estimate_cap] / [net_field $name cap]}] \
      [layer_split [net_field $name lengths]]]
  }

  # Macro clock pins
  # Each macro has its own leaf buffer, fed from a register leaf's parent net.
  lassign [lrange $::env(CORRELATION_COMPARE) 1 2] estimate_path extraction_path
  foreach side {estimate extraction} path [list $estimate_path $extraction_path] {
    set $side {}
    foreach line [table_lines $path] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "endpoint"} continue
      dict set $side [lindex $fields 1] [lrange $fields 2 end]
    }
  }
  array unset arrivals
  dict for {name fields} $extraction {
    if {[lindex $fields 0] ne "macro input" || ![dict exists $estimate $name]} continue
    set macro [file dirname $name]
    lappend arrivals($macro) [list [lindex [dict get $estimate $name] 2] [lindex $fields 2]]
  }
  set feeds {}
  dict for {name row} $nets {
    if {[net_field $name kind] ne "clock"} continue
    foreach buffer [split [net_field $name buffers] ,] {
      dict set feeds $buffer $name
    }
  }
  say $output ""
  say $output "Macro clock arrival at FF (capture, late) and the net that feeds each macro's clock buffer"
  say $output [format "%-46s %7s %7s %6s  %-22s %6s %7s %7s  %s" macro est ext diff feed_net sinks steiner routed \
    "routed um by layer"]
  foreach macro [lsort [array names arrivals]] {
    set estimate_sum 0.0
    set extraction_sum 0.0
    foreach pair $arrivals($macro) {
      set estimate_sum [expr {$estimate_sum + [lindex $pair 0]}]
      set extraction_sum [expr {$extraction_sum + [lindex $pair 1]}]
    }
    set count [llength $arrivals($macro)]
    set feed "-"
    if {[dict exists $feeds $macro]} {
      set leaf [dict get $feeds $macro]
      set buffer [net_field $leaf driver]
      if {[dict exists $feeds $buffer]} {
        set feed [dict get $feeds $buffer]
      }
    }
    say $output [format "%-46s %7.1f %7.1f %6.1f  %-22s %6s %7s %7s  %s" $macro [expr {$estimate_sum / $count}] \
      [expr {$extraction_sum / $count}] [expr {($estimate_sum - $extraction_sum) / $count}] $feed \
      [net_field $feed sinks] [decimal [steiner_um $feed]] [decimal [net_field $feed routed]] \
      [layer_split [net_field $feed lengths]]]
  }

  # Scan pairs across leaves, worst first
  set ranked {}
  dict for {name fields} $extraction {
    if {[lindex $fields 0] ni {"scan same gate" "scan other gate or root"} || ![dict exists $estimate $name]} continue
    set estimate_fields [dict get $estimate $name]
    set hold_e [lindex $estimate_fields 1]
    set hold [lindex $fields 1]
    if {![string is double -strict $hold_e] || ![string is double -strict $hold]} continue
    lappend ranked [list $name [expr {$hold_e - $hold}] $fields $estimate_fields]
  }
  say $output ""
  say $output "Scan pairs across leaves, largest estimate excess of hold first (functional mode)"
  say $output [format "%-60s %6s %6s %6s  %-26s %7s %7s  %-26s %7s %7s" endpoint hold clock data capture_leaf steiner \
    routed launch_leaf steiner routed]
  foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 11] {
    lassign $item name difference fields estimate_fields
    lassign $fields class hold capture launch crpr data margin setup capture_leaf launch_leaf
    lassign $estimate_fields - hold_e capture_e launch_e crpr_e data_e
    set clock [expr {($capture - $launch - $crpr) - ($capture_e - $launch_e - $crpr_e)}]
    set data [expr {($data_e - $launch_e) - ($data - $launch)}]
    say $output [format "%-60s %6.1f %6.1f %6.1f  %-26s %7s %7s  %-26s %7s %7s" $name $difference $clock $data \
      $capture_leaf [decimal [steiner_um $capture_leaf]] [decimal [net_field $capture_leaf routed]] $launch_leaf \
      [decimal [steiner_um $launch_leaf]] [decimal [net_field $launch_leaf routed]]]
  }
  close $output
  exit
}

set mode $::env(CORRELATION_MODE)
set wires $::env(CORRELATION_WIRES)
set_thread_count $threads
suppress_message STA 1212
read_db $::env(CORRELATION_ODB)
set block [ord::get_db_block]
puts "slack_correlation: $mode mode, $wires wires, [$block getName]"

# Views and constraints
read_corner_views
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $func_sdc
} elseif {$mode eq "shift"} {
  read_sdc constraints/scan_shift.sdc
  # Move the scan enable's case from the port to the flops' SE pins. With SE at 1 on a clock gate, OpenSTA disables
  # the gate's unconditional CLK to GCLK arc and keeps only the falling one, so no register behind a gate would be
  # clocked and only the ungated ones would be timed. The gates pass the clock while shifting anyway.
  if {![info exists ::env(CORRELATION_GATED_SHIFT)] || $::env(CORRELATION_GATED_SHIFT)} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    puts "slack_correlation: scan enable held at 1 on [llength $scan_enables] flops, clock gates left open"
  }
} else {
  error "slack_correlation: mode $mode is neither func nor shift"
}
set_propagated_clock [all_clocks]

# Parasitics
# The estimate repeats the clock-tree stage: the flow's layers, then the tree's own layers and wire values.
if {$wires eq "est"} {
  set_estimates
  set_routing_layers -clock M5-$signal_top_layer
  set clock_rc [expr {[info exists ::env(CORRELATION_CLOCK_RC)] ? $::env(CORRELATION_CLOCK_RC) : "-layer M5"}]
  set_wire_rc -clock {*}$clock_rc
  if {[info exists ::env(CORRELATION_SIGNAL_RC)]} {
    set_wire_rc -signal {*}$::env(CORRELATION_SIGNAL_RC)
  }
  puts "slack_correlation: clock wires set_wire_rc -clock $clock_rc"
  estimate_parasitics -placement
} elseif {$wires eq "ext"} {
  read_spef $::env(CORRELATION_SPEF)
} else {
  error "slack_correlation: wires $wires are neither est nor ext"
}

# Driver of a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Clock gate or port above a leaf net, through the tree's buffers
proc clock_branch {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {![is_repeater $driver]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Cell that launches the data of a scan input, through hold and repair buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {![is_repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Class of an endpoint pin
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [list "macro input" "" ""]
  }
  set flop [regexp {^(DFF|SDF)} $master]
  if {$flop && $pin eq "D"} {
    return [list "register D" "" ""]
  }
  if {!$flop || $pin ne "SI"} {
    return [list "other register pin" "" ""]
  }
  set capture_leaf [[$inst findITerm CLK] getNet]
  set source [scan_source $iterm]
  if {$source eq "port"} {
    return [list "scan from port" [$capture_leaf getName] port]
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    return [list "scan from logic" [$capture_leaf getName] ""]
  }
  set launch_leaf [[$source findITerm CLK] getNet]
  if {$launch_leaf eq $capture_leaf} {
    return [list "scan same leaf" [$capture_leaf getName] [$launch_leaf getName]]
  }
  if {[clock_branch $launch_leaf] eq [clock_branch $capture_leaf]} {
    return [list "scan same gate" [$capture_leaf getName] [$launch_leaf getName]]
  }
  return [list "scan other gate or root" [$capture_leaf getName] [$launch_leaf getName]]
}

# Name and class of a path's endpoint
proc endpoint_entry {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
    return [list "port:[get_full_name $pin]" "output port" "" ""]
  }
  set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  return [list $name {*}[endpoint_class $iterm]]
}

proc ps {seconds} {
  return [format %.2f [expr {1e12 * $seconds}]]
}

# Clock pin of the register or macro that launches a path, or "" for a port
proc launch_clock_pin {start} {
  set iterm [sta::sta_to_db_pin $start]
  if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  foreach name {CLK clk rclk wclk} {
    if {[$inst findITerm $name] ne "NULL"} {
      return [get_pins "[get_full_name [get_cells -of_objects $start]]/$name"]
    }
  }
  return ""
}

# Hold at FF and setup at SS of every endpoint
# Path ends are read in full before any other timing command, which would free them. Their points start at the
# register's output, so the launch clock arrival is read afterwards at its clock pin, where the earliest arrival is
# the one at FF. A port's launch is its own arrival.
set entries {}
set launches {}
set hold_paths [find_timing_paths -path_delay min -scenes FF -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
puts "slack_correlation: [llength $hold_paths] hold endpoints at FF"
foreach path $hold_paths {
  set entry [endpoint_entry [get_property $path endpoint]]
  set name [lindex $entry 0]
  set start [get_property $path startpoint]
  set clock_pin [launch_clock_pin $start]
  if {$clock_pin eq ""} {
    dict set launches $name [list "" [get_property [lindex [get_property $path points] 0] arrival]]
  } else {
    dict set launches $name [list $clock_pin ""]
  }
  set required [$path data_required_time]
  set capture [$path target_clk_delay]
  set margin [$path margin]
  # Uncertainty is the same in both timings, so it stays in the reconvergence term.
  set crpr [expr {$capture + $margin - $required}]
  dict set entries $name [list {*}$entry [ps [$path slack]] [ps $capture] - [ps $crpr] \
    [ps [$path data_arrival_time]] [ps $margin] -]
}
set hold_paths {}
dict for {name launch} $launches {
  lassign $launch clock_pin arrival
  if {$clock_pin ne ""} {
    set arrival [get_property $clock_pin arrival_min_rise]
  }
  dict set entries $name [lreplace [dict get $entries $name] 6 6 [format %.2f $arrival]]
}
if {$mode eq "func"} {
  set setup_paths [find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  puts "slack_correlation: [llength $setup_paths] setup endpoints at SS"
  set setup {}
  foreach path $setup_paths {
    set entry [endpoint_entry [get_property $path endpoint]]
    dict set setup [lindex $entry 0] [list $entry [ps [$path slack]]]
  }
  set setup_paths {}
  dict for {name item} $setup {
    lassign $item entry slack
    if {![dict exists $entries $name]} {
      dict set entries $name [list {*}$entry - - - - - - -]
    }
    dict set entries $name [lreplace [dict get $entries $name] end end $slack]
  }
}

# Write the endpoint table
set output [open $::env(CORRELATION_OUT) w]
puts $output "# $mode $wires: endpoint name class hold_ff capture launch crpr data_arrival hold_check setup_ss\
  capture_leaf launch_leaf"
set classes {}
dict for {name entry} $entries {
  lassign $entry - class capture_leaf launch_leaf
  puts $output [join [list endpoint $name $class {*}[lrange $entry 4 end] $capture_leaf $launch_leaf] \t]
  dict incr classes $class
}
dict for {class count} $classes {
  puts "slack_correlation: $class $count endpoints"
}

# Nets: pins, bounding box, wire capacitance, resistance and routed length by layer
# Wire capacitance is that of the session's parasitics at SS, so the estimate's Steiner length is its capacitance
# over the layer's value.
set decoder [odb::dbWireDecoder]
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  global decoder
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
      || $op == $odb::dbWireDecoder_VWIRE} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] x y
      if {$last ne "" && [lindex $last 0] eq $layer} {
        dict incr lengths $layer [expr {abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])}]
      }
      set last [list $layer $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$last ne ""} {
        set last [lreplace $last 0 0 [[$decoder getLayer] getName]]
      }
    }
  }
  return [dict map {layer length} $lengths {format %.2f [ord::dbu_to_microns $length]}]
}

# Total resistance of every net in the SPEF
# Names in the SPEF go through its name map, so both sections are read in one pass.
set resistance {}
if {$wires eq "ext"} {
  set spef [open $::env(CORRELATION_SPEF) r]
  set names {}
  set current ""
  set section ""
  while {[gets $spef line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set current [dict get $names [lindex $line 1]]
      set section ""
    } elseif {[string match {\*RES*} $line]} {
      set section res
    } elseif {[string match {\*END*} $line] || [string match {\*CAP*} $line] || [string match {\*CONN*} $line]} {
      set section ""
    } elseif {$current ne "" && $section eq "res" && [llength $line] == 4} {
      dict set resistance $current [expr {([dict exists $resistance $current] ? [dict get $resistance $current] : 0.0) \
        + [lindex $line 3]}]
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index net_name]} {
      dict set names $index [string map {\\ ""} $net_name]
    }
  }
  close $spef
  puts "slack_correlation: resistance of [dict size $resistance] nets from the SPEF"
}

set scene [sta::find_scene SS]
puts $output "# nets: net name kind driver sinks hpwl_um wire_cap_ff spef_res_ohm macro_sinks lengths_by_layer_um"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  set sinks 0
  set driver port
  set macro_buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      set inst [$iterm getInst]
      if {[string match clkbuf_macro_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        lappend macro_buffers [string map {\\ ""} [$inst getName]]
      }
    } elseif {[$iterm isOutputSignal]} {
      set driver [string map {\\ ""} [[$iterm getInst] getName]]
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set hpwl [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set sta_net [get_nets -quiet [$net getName]]
  set cap [expr {$sta_net eq "" ? "-" : [format %.3f [expr {1e15 * [$sta_net wire_capacitance $scene max]}]]}]
  set lengths [expr {$wires eq "ext" ? [wire_lengths $net] : ""}]
  set name [string map {\\ ""} [$net getName]]
  set ohms [expr {[dict exists $resistance $name] ? [format %.1f [dict get $resistance $name]] : "-"}]
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  puts $output [join [list net $name $kind $driver $sinks [format %.2f $hpwl] $cap $ohms [join $macro_buffers ,] \
    $lengths] \t]
}
close $output
puts "slack_correlation: wrote $::env(CORRELATION_OUT)"
