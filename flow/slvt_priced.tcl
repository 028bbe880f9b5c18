# Priced SLVT swap and its recovery

namespace eval slvt {
  variable prices {}
  variable delays {}
  variable reasons {}
  variable handles {}
  variable activity {}
  variable twins {}
}

# Print a line and write it to a report channel, if one is given
proc slvt::say {channel line} {
  puts "slvt: $line"
  if {$channel ne ""} {
    puts $channel $line
    flush $channel
  }
}

# Give the reason a cell keeps its flavour, or "" for one that may change it
# Logic cells and the scan flops may change. The clock tree, delay cells, spares, ties, clock gates, lockups, macros
# and physical cells never do, nor does a dont_touch instance.
proc slvt::reason {inst} {
  variable reasons
  variable twins
  set name [get_full_name $inst]
  if {[dict exists $reasons $name]} {
    return [dict get $reasons $name]
  }
  set master [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  set reason ""
  if {[[$db_inst getMaster] isBlock]} {
    set reason macro
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|ring_clk_delay)} $name] || [string match ICG* $master]} {
    set reason "clock tree"
  } elseif {[string match HB* $master] || [string match hold* $name]} {
    set reason "delay cell"
  } elseif {[string match spare_* $name]} {
    set reason spare
  } elseif {[regexp {^(TIEHI|TIELO)} $master]} {
    set reason tie
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set reason physical
  } elseif {[regexp {^(DLL|DHL|DFF|SDFL|ASYNC)} $master]} {
    set reason sequential
  } elseif {[string match *_ASAP7_75t_R $master]} {
    set reason RVT
  } elseif {![regexp {_ASAP7_75t_S?L$} $master]} {
    set reason "other library"
  } elseif {[$db_inst isDoNotTouch]} {
    set reason "dont touch"
  } else {
    if {![dict exists $twins $master]} {
      set twin [slvt::twin $master]
      dict set twins $master [expr {[get_lib_cells -quiet */$twin] ne "" && [[ord::get_db] findMaster $twin] ne "NULL"}]
    }
    if {![dict get $twins $master]} {
      set reason "no twin"
    }
  }
  dict set reasons $name $reason
  return $reason
}

proc slvt::twin {master} {
  if {[string match *_ASAP7_75t_SL $master]} {
    return [regsub {_SL$} $master _L]
  }
  return [regsub {_L$} $master _SL]
}

# Name the kind of a master, its function without drive strength and flavour
proc slvt::kind {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_.*$} $master "" kind
  return $kind
}

# Read the workload's activity
# A file that is missing, or that annotates no pin under the scope, stops the step, since every price would then rest
# on the default activity. Under half of the cell pins annotated stops it too.
proc slvt::read_activity {saif_file saif_scope channel} {
  if {![file isfile $saif_file] || ![file readable $saif_file]} {
    error "slvt: cannot read the activity file $saif_file"
  }
  utl::teeStringBegin
  set failed [catch {read_saif -scope $saif_scope $saif_file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "slvt: read_saif of $saif_file failed: $message"
  }
  if {![regexp {Annotated ([0-9]+) pin activities} $text -> annotated]} {
    error "slvt: read_saif gave no annotation count for $saif_file"
  }
  if {$annotated == 0} {
    error "slvt: $saif_file annotates no pin under scope $saif_scope"
  }
  variable activity [list $saif_file $saif_scope]
  set pins 0
  set from_file 0
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "saif"} {
        incr from_file
      }
    }
  }
  set share [expr {$pins ? 100.0 * $from_file / $pins : 0.0}]
  slvt::say $channel [format "slvt_activity_pins %d of %d, %.1f%% from %s" $from_file $pins $share $saif_file]
  if {$share < 50.0} {
    error [format "slvt: %s annotates only %.1f%% of the cell pins under scope %s" $saif_file $share $saif_scope]
  }
  return $share
}

# Measure the clock-to-output delay of a launching flop, in ps
proc slvt::launch_delay {inst arrival} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock [get_property $pin arrival_max_rise]
      if {[string is double -strict $clock] && abs($clock) < 1e6} {
        return [expr {$arrival - $clock}]
      }
    }
  }
  return 0.0
}

# Find the paths at SS under the target, with the cells on each that may change
# Returns records {endpoint slack_ps {name delay_ps ...}}. A cell's delay is the arrival at its output less the
# arrival at the input the path enters by, and a launching flop's is its clock-to-output delay. The path ends are
# read at once, because the next path search frees them.
proc slvt::short_paths {target_ps per_endpoint} {
  variable delays
  variable handles
  set ends {}
  foreach end [find_timing_paths -path_delay max -scenes SS -slack_max $target_ps -group_path_count 100000000 \
      -endpoint_path_count $per_endpoint -unique_paths_to_endpoint] {
    set points {}
    foreach point [get_property $end points] {
      lappend points [get_property $point pin] [get_property $point arrival]
    }
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $points]
  }
  set records {}
  foreach end $ends {
    lassign $end endpoint slack points
    set cells {}
    set previous ""
    foreach {pin arrival} $points {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        set inst [$pin instance]
        if {[slvt::reason $inst] eq "" && ![string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
          set name [get_full_name $inst]
          set delay [expr {$previous eq "" ? [slvt::launch_delay $inst $arrival] : $arrival - $previous}]
          lappend cells $name $delay
          dict set handles $name $inst
          if {![dict exists $delays $name] || [dict get $delays $name] < $delay} {
            dict set delays $name $delay
          }
        }
      }
      set previous $arrival
    }
    lappend records [list $endpoint $slack $cells]
  }
  return $records
}

# Estimate the wires again after cells changed
# replace_cell drops the estimated parasitics of every net on the cell, so the nets would be timed and priced with
# pin capacitance alone until the next estimate.
proc slvt::estimate {} {
  estimate_parasitics -placement
}

# Swap cells to their twins
# replace_cell takes a dont_use master, so SLVT stays barred for the resizer throughout.
proc slvt::swap {names} {
  variable handles
  foreach name $names {
    set inst [dict get $handles $name]
    replace_cell $inst [slvt::twin [get_property $inst ref_name]]
  }
}

# Price cells by the workload power their SLVT master adds, in W
# Each cell's power at SS is read before and after all of them take their twins, and they then take their own masters
# back. The difference holds internal, switching and leakage power, so it follows the cell's activity. The activity is
# read again first, because the power engine keeps its figures across a new wire estimate.
proc slvt::price {names scene} {
  variable prices
  variable handles
  variable activity
  if {![llength $names]} {
    return
  }
  if {![llength $activity]} {
    error "slvt: no workload activity read, run priced_slvt_step first"
  }
  lassign $activity saif_file saif_scope
  read_saif -scope $saif_scope $saif_file
  set before [lmap name $names { sta::instance_power [dict get $handles $name] $scene }]
  set flavours [lmap name $names { string match *_ASAP7_75t_SL [get_property [dict get $handles $name] ref_name] }]
  slvt::swap $names
  slvt::estimate
  foreach name $names powers $before slvt $flavours {
    lassign [sta::instance_power [dict get $handles $name] $scene] internal switching leakage total
    lassign $powers internal_0 switching_0 leakage_0 total_0
    set sign [expr {$slvt ? -1.0 : 1.0}]
    dict set prices $name [list [expr {$sign * ($total - $total_0)}] [expr {$sign * ($internal - $internal_0)}] \
      [expr {$sign * ($switching - $switching_0)}] [expr {$sign * ($leakage - $leakage_0)}]]
  }
  slvt::swap $names
  slvt::estimate
}

# Price cells that came onto short paths after the first pricing
# A few cells take the median price of their master among the cells priced so far, because a pricing costs two power
# updates and two wire estimates whatever its size. Returns the number priced that way.
proc slvt::price_new {names scene} {
  variable prices
  variable handles
  if {[llength $names] > max(50, 0.01 * [dict size $prices]) || [dict size $prices] == 0} {
    slvt::price $names $scene
    return 0
  }
  set by_master {}
  dict for {name price} $prices {
    dict lappend by_master [regsub {_SL$} [get_property [dict get $handles $name] ref_name] _L] $price
  }
  foreach name $names {
    set master [regsub {_SL$} [get_property [dict get $handles $name] ref_name] _L]
    set known [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : [dict values $prices]}]
    set known [lsort -real -index 0 $known]
    dict set prices $name [lindex $known [expr {[llength $known] / 2}]]
  }
  return [llength $names]
}

# List the endpoints at SS under the target, worst first, as {endpoint slack_ps}
proc slvt::short_endpoints {target_ps} {
  set short {}
  foreach end [find_timing_paths -path_delay max -scenes SS -slack_max $target_ps -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend short [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  return [lsort -real -index 1 $short]
}

# Report the state of setup at SS against the target
proc slvt::report_state {channel prefix target_ps} {
  set short [slvt::short_endpoints $target_ps]
  set worst [expr {[llength $short] ? [format %.1f [lindex $short 0 1]] : [slack_ps SS max]}]
  set tns [tns_ps SS max]
  slvt::say $channel "${prefix}_setup_wns_ss_ps $worst"
  slvt::say $channel "${prefix}_setup_tns_ss_ps $tns"
  slvt::say $channel "${prefix}_endpoints_under_target [llength $short]"
  return [dict create worst_ps $worst tns_ps $tns short $short]
}

# Swap the cells that buy the most slack per watt to SLVT
# Each round takes the paths under the target at SS, prices the cells on them that may change, and chooses cells in
# order of the slack they add to paths still short, by estimate, per watt of workload power. A cell's gain on a path
# is its delay there times the speedup, and a path's need is the target less its slack. The chosen cells swap and the
# next round times them again. The step ends when no endpoint is under the target, the next cell would take the
# priced cost over the cap, no cell on a short path may change, a round wins less than 1 ps over all short
# endpoints, or the rounds run out. Options: paths_per_endpoint, rounds, speedup.
proc priced_slvt_step {target_ps cap_mw saif_file saif_scope channel {options {}}} {
  variable ::slvt::prices
  variable ::slvt::handles
  set options [dict merge {paths_per_endpoint 10 rounds 12 speedup 0.17} $options]
  set started [clock milliseconds]
  set scene [sta::find_scene SS]
  set speedup [dict get $options speedup]
  set cap_w [expr {1e-3 * $cap_mw}]
  slvt::say $channel "slvt_target_ps $target_ps"
  slvt::say $channel "slvt_cap_mw $cap_mw"
  slvt::read_activity $saif_file $saif_scope $channel
  slvt::report_state $channel slvt_before $target_ps

  # Price every cell under the target at once
  # A cell can only come onto a short path with slack under the target, so one pricing covers nearly every round.
  set cone {}
  foreach inst [get_cells *] {
    if {![string match *_ASAP7_75t_L [get_property $inst ref_name]] || [slvt::reason $inst] ne ""} continue
    set slack [slvt::cell_slack $inst]
    if {$slack ne "" && $slack < $target_ps} {
      set name [get_full_name $inst]
      dict set handles $name $inst
      lappend cone $name
    }
  }
  slvt::price $cone $scene
  slvt::say $channel [format "slvt_cone %d cells under the target priced, %.4f mW for all of them in SLVT" \
    [llength $cone] [expr {1e3 * [tcl::mathop::+ 0.0 {*}[lmap name $cone { lindex [dict get $prices $name] 0 }]]}]]

  set cost_w 0.0
  set swaps {}
  set stop "round limit"
  set shortfall_before ""
  for {set round 1} {$round <= [dict get $options rounds]} {incr round} {
    set round_start [clock milliseconds]
    set records [slvt::short_paths $target_ps [dict get $options paths_per_endpoint]]
    set searched [clock milliseconds]
    if {![llength $records]} {
      set stop "no endpoint under the target"
      break
    }

    # Stop when the last round won less than a picosecond over all short endpoints
    set worst_by_endpoint {}
    foreach record $records {
      lassign $record endpoint slack
      if {![dict exists $worst_by_endpoint $endpoint] || $slack < [dict get $worst_by_endpoint $endpoint]} {
        dict set worst_by_endpoint $endpoint $slack
      }
    }
    set shortfall [tcl::mathop::+ 0.0 {*}[lmap slack [dict values $worst_by_endpoint] { expr {$target_ps - $slack} }]]
    if {$shortfall_before ne "" && $shortfall_before - $shortfall < 1.0} {
      set stop "no progress"
      break
    }
    set shortfall_before $shortfall

    # Price the cells met for the first time
    set fresh {}
    foreach record $records {
      foreach {name delay} [lindex $record 2] {
        if {![dict exists $prices $name]} {
          dict set fresh $name 1
        }
      }
    }
    set proxies [slvt::price_new [dict keys $fresh] $scene]
    set priced [clock milliseconds]

    # Gather each cell's estimated gain on each path
    set needs {}
    set gains {}
    set unreachable 0
    set index 0
    foreach record $records {
      lassign $record endpoint slack cells
      set need [expr {$target_ps - $slack}]
      lappend needs $need
      set reach 0.0
      foreach {name delay} $cells {
        set gain [expr {$speedup * max($delay, 0.0)}]
        dict lappend gains $name $index $gain
        set reach [expr {$reach + $gain}]
      }
      if {$reach < $need} {
        incr unreachable
      }
      incr index
    }
    if {![dict size $gains]} {
      set stop "no cell left to swap on the short paths"
      break
    }

    # Rank the cells by estimated gain per watt
    set ranked {}
    dict for {name pairs} $gains {
      set value 0.0
      foreach {path gain} $pairs {
        set value [expr {$value + min($gain, [lindex $needs $path])}]
      }
      set price [expr {max([lindex [dict get $prices $name] 0], 1e-12)}]
      lappend ranked [list $name [expr {$value / $price}]]
    }

    # Take cells while a path they lie on still needs slack
    set chosen {}
    set capped 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      set name [lindex $entry 0]
      set pairs [dict get $gains $name]
      set value 0.0
      foreach {path gain} $pairs {
        set value [expr {$value + min($gain, max([lindex $needs $path], 0.0))}]
      }
      if {$value < 0.01} continue
      set price [lindex [dict get $prices $name] 0]
      if {$cost_w + $price > $cap_w} {
        set capped 1
        break
      }
      set cost_w [expr {$cost_w + $price}]
      lappend chosen $name
      foreach {path gain} $pairs {
        lset needs $path [expr {[lindex $needs $path] - $gain}]
      }
    }

    # Swap the chosen cells
    foreach name $chosen {
      set master [get_property [dict get $handles $name] ref_name]
      lappend swaps [list $name $master [slvt::twin $master] $round [lindex [dict get $prices $name] 0]]
    }
    slvt::swap $chosen
    slvt::estimate
    set worst [tcl::mathfunc::min {*}[dict values $worst_by_endpoint]]
    set times [lmap {from to} [list $round_start $searched $searched $priced $priced [clock milliseconds]] {
      expr {($to - $from) / 1000.0}
    }]
    slvt::say $channel [format "slvt_round_%d %d paths to %d endpoints, worst %.1f ps, shortfall %.1f ps,\
      %d paths not closable by estimate, %d cells priced (%d at their master's median), %d swapped, cost %.4f mW,\
      search %.0f s, price %.0f s, swap %.0f s" $round [llength $records] [dict size $worst_by_endpoint] $worst \
      $shortfall $unreachable [dict size $fresh] $proxies [llength $chosen] [expr {1e3 * $cost_w}] {*}$times]
    if {$capped} {
      set stop "cap reached"
      break
    }
    if {![llength $chosen]} {
      set stop "no cell left to swap on the short paths"
      break
    }
  }

  # Report the swaps and what stays short
  set by_kind {}
  set kind_cost {}
  set parts {0.0 0.0 0.0}
  foreach swap $swaps {
    set name [lindex $swap 0]
    set kind [slvt::kind [lindex $swap 1]]
    dict incr by_kind $kind
    if {![dict exists $kind_cost $kind]} {
      dict set kind_cost $kind 0.0
    }
    dict set kind_cost $kind [expr {[dict get $kind_cost $kind] + [lindex $swap 4]}]
    set parts [lmap part $parts value [lrange [dict get $prices $name] 1 3] { expr {$part + $value} }]
  }
  set kinds {}
  foreach {kind count} [lsort -integer -decreasing -stride 2 -index 1 $by_kind] {
    lappend kinds [format "%s %d (%.0f nW)" $kind $count [expr {1e9 * [dict get $kind_cost $kind] / $count}]]
  }
  slvt::say $channel "slvt_stop $stop"
  slvt::say $channel "slvt_swaps [llength $swaps]"
  slvt::say $channel "slvt_swaps_flops [expr {[dict exists $by_kind SDFH] ? [dict get $by_kind SDFH] : 0}]"
  slvt::say $channel "slvt_swaps_by_kind [join $kinds {, }]"
  slvt::say $channel [format "slvt_cost_mw %.4f" [expr {1e3 * $cost_w}]]
  slvt::say $channel [format "slvt_cost_parts_mw internal %.4f switching %.4f leakage %.4f" \
    {*}[lmap part $parts { expr {1e3 * $part} }]]
  set after [slvt::report_state $channel slvt_after $target_ps]
  foreach entry [lrange [dict get $after short] 0 49] {
    slvt::say $channel [format "slvt_short %s %.1f" {*}$entry]
  }
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  slvt::say $channel [format "slvt_step_seconds %.0f" $seconds]
  return [dict create swaps $swaps cost_mw [expr {1e3 * $cost_w}] worst_ps [dict get $after worst_ps] \
    tns_ps [dict get $after tns_ps] short [dict get $after short] stop $stop seconds $seconds]
}

# Read the output slack of a cell at SS, in ps, or "" where no path passes
proc slvt::cell_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Measure the delay of a cell from its latest input to its latest output, in ps
proc slvt::cell_delay {inst} {
  set latest_in ""
  set latest_out ""
  foreach pin [get_pins -of_objects $inst] {
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $arrival] || ![string is double -strict $fall]} continue
    set arrival [expr {max($arrival, $fall)}]
    if {abs($arrival) > 1e6} continue
    if {[get_property $pin direction] eq "output"} {
      set latest_out [expr {$latest_out eq "" ? $arrival : max($latest_out, $arrival)}]
    } elseif {[get_property $pin lib_pin_name] ne "CLK"} {
      set latest_in [expr {$latest_in eq "" ? $arrival : max($latest_in, $arrival)}]
    }
  }
  if {$latest_out eq ""} {
    return 0.0
  }
  if {$latest_in eq ""} {
    return [slvt::launch_delay $inst $latest_out]
  }
  return [expr {max($latest_out - $latest_in, 0.0)}]
}

# Return SLVT cells to LVT where the slack at SS does not need them
# Each batch takes the cells whose output slack, less the delay the LVT master adds by estimate, stays at or above the
# target and a guard, those that save the most power first. After the batch is timed, the returned cells on each path
# under the target take SLVT again, those that add the most delay first, until the path's shortfall is covered, and
# the batch is timed again. Any returned cell still under the target after that goes back to SLVT too. A cell is tried
# once, since slack only falls while cells return. Options: batch, guard_ps, speedup, put_back_rounds.
proc slvt_recovery {target_ps channel {options {}}} {
  variable ::slvt::prices
  variable ::slvt::delays
  variable ::slvt::handles
  set options [dict merge {batch 2000 guard_ps 1.0 speedup 0.17 put_back_rounds 4} $options]
  set started [clock milliseconds]
  set scene [sta::find_scene SS]
  set speedup [dict get $options speedup]
  set guard [dict get $options guard_ps]

  # Collect the SLVT cells that may return, and price those not yet priced
  set waiting {}
  set fresh {}
  foreach inst [get_cells *] {
    if {![string match *_ASAP7_75t_SL [get_property $inst ref_name]] || [slvt::reason $inst] ne ""} continue
    set name [get_full_name $inst]
    dict set handles $name $inst
    lappend waiting $name
    if {![dict exists $prices $name]} {
      lappend fresh $name
    }
  }
  slvt::price $fresh $scene
  slvt::say $channel "slvt_recovery_candidates [llength $waiting], [llength $fresh] priced here"
  slvt::report_state $channel slvt_recovery_before $target_ps

  # Estimate the delay each cell adds as LVT
  set losses {}
  foreach name $waiting {
    if {[dict exists $delays $name]} {
      set loss [expr {$speedup * [dict get $delays $name]}]
    } else {
      set loss [expr {[slvt::cell_delay [dict get $handles $name]] * $speedup / (1.0 - $speedup)}]
    }
    dict set losses $name $loss
  }

  set returned {}
  set kept 0
  set saved_w 0.0
  for {set batch_index 1} {[llength $waiting]} {incr batch_index} {
    # Choose the batch
    set eligible {}
    foreach name $waiting {
      set slack [slvt::cell_slack [dict get $handles $name]]
      if {$slack eq "" || $slack - [dict get $losses $name] >= $target_ps + $guard} {
        lappend eligible [list $name [lindex [dict get $prices $name] 0]]
      }
    }
    set eligible [lsort -real -decreasing -index 1 $eligible]
    set batch [lmap entry [lrange $eligible 0 [dict get $options batch]-1] { lindex $entry 0 }]
    set waiting [lmap entry [lrange $eligible [dict get $options batch] end] { lindex $entry 0 }]
    if {![llength $batch]} break
    set out {}
    foreach name $batch {
      dict set out $name 1
    }
    slvt::swap $batch
    slvt::estimate

    # Put back returned cells on paths that fell under the target
    set put_back 0
    for {set round 0} {$round < [dict get $options put_back_rounds]} {incr round} {
      set chosen {}
      set ends {}
      foreach end [find_timing_paths -path_delay max -scenes SS -slack_max $target_ps -group_path_count 100000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pins [lmap point [get_property $end points] { get_property $point pin }]
        lappend ends [list [get_property $end slack] $pins]
      }
      foreach end $ends {
        lassign $end slack pins
        set on_path {}
        foreach pin $pins {
          if {![$pin is_driver] || [$pin is_top_level_port]} continue
          set name [get_full_name [$pin instance]]
          if {[dict exists $out $name]} {
            lappend on_path [list $name [dict get $losses $name]]
          }
        }
        set shortfall [expr {$target_ps - $slack + $guard}]
        foreach entry [lsort -real -decreasing -index 1 $on_path] {
          if {$shortfall <= 0} break
          lassign $entry name loss
          dict set chosen $name 1
          set shortfall [expr {$shortfall - $loss}]
        }
      }
      if {![dict size $chosen]} break
      slvt::swap [dict keys $chosen]
      slvt::estimate
      foreach name [dict keys $chosen] {
        dict unset out $name
        incr put_back
      }
    }
    set late {}
    foreach name [dict keys $out] {
      set slack [slvt::cell_slack [dict get $handles $name]]
      if {$slack ne "" && $slack < $target_ps} {
        lappend late $name
      }
    }
    if {[llength $late]} {
      slvt::swap $late
      slvt::estimate
      foreach name $late {
        dict unset out $name
        incr put_back
      }
    }
    foreach name [dict keys $out] {
      set saved_w [expr {$saved_w + [lindex [dict get $prices $name] 0]}]
      lappend returned $name
    }
    incr kept $put_back
    slvt::say $channel [format "slvt_recovery_batch_%d %d tried, %d returned to LVT, %d put back, %d left to try" \
      $batch_index [llength $batch] [dict size $out] $put_back [llength $waiting]]
  }

  set by_kind {}
  foreach name $returned {
    dict incr by_kind [slvt::kind [get_property [dict get $handles $name] ref_name]]
  }
  slvt::say $channel "slvt_recovery_returned [llength $returned]"
  slvt::say $channel "slvt_recovery_returned_by_kind [lsort -integer -decreasing -stride 2 -index 1 $by_kind]"
  slvt::say $channel "slvt_recovery_put_back $kept"
  slvt::say $channel [format "slvt_recovery_saved_mw %.4f" [expr {1e3 * $saved_w}]]
  set after [slvt::report_state $channel slvt_recovery_after $target_ps]
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  slvt::say $channel [format "slvt_recovery_seconds %.0f" $seconds]
  return [dict create returned $returned saved_mw [expr {1e3 * $saved_w}] worst_ps [dict get $after worst_ps] \
    tns_ps [dict get $after tns_ps] short [dict get $after short] seconds $seconds]
}
