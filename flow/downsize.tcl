# Downsizing of cells with setup slack

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Masters of the same function and pins
# Sizes of a cell share its name up to the drive strength, and OpenSTA confirms that the function, pins and timing
# arcs agree. Flavours share the group of their name without the flavour suffix, so the LVT cells stand for all.
proc base_name {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master "" base
  return $base
}
proc size_families {} {
  set sizes {}
  foreach cell [get_lib_cells */*_ASAP7_75t_L] {
    set base [base_name [get_name $cell]]
    if {[regexp {^(.*)x(p?[0-9][0-9p]*f?)$} $base -> stem size]} {
      dict set sizes $stem $base $cell
    }
  }
  set family {}
  dict for {stem members} $sizes {
    dict for {base cell} $members {
      set equivalent {}
      dict for {other other_cell} $members {
        if {[sta::equiv_cells $cell $other_cell]} {
          lappend equivalent $other
        }
      }
      if {[llength $equivalent] > 1} {
        dict set family $base [lsort $equivalent]
      }
    }
  }
  return $family
}

# Cells left alone
# Flops, clock gates, latches, taps, fill, ties and macros by master; the tree, port buffers and spares by name.
proc fixed_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} {
    return 1
  }
  return [regexp {^(spare_|clkbuf|clkload|delaybuf|ring_clk_delay|input|output|scan_en_input)} [$inst getName]]
}

# Cells between the east and west ports and their registers
# The port budgets count from the mean clock arrival, so the logic from adc_* and cr_* to the first registers and
# from the last registers to bb_* stays as it is. The walk stops at registers and macros, six cells deep.
proc port_cone {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} continue
    if {$direction eq "forward" && ![$iterm isInputSignal]} continue
    if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
    dict set found $inst 1
    if {$depth == 0} continue
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
      set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
      if {$onward} {
        set found [dict merge $found [port_cone [$other getNet] $direction [expr {$depth - 1}]]]
      }
    }
  }
  return $found
}
proc port_cells {} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[regexp {^(adc_|cr_)} [$bterm getName]]} {
      set cells [dict merge $cells [port_cone $net forward 6]]
    } elseif {[string match bb_* [$bterm getName]]} {
      set cells [dict merge $cells [port_cone $net backward 6]]
    }
  }
  return $cells
}

# Worst setup slack at a cell's outputs, INF when no constrained path passes
proc output_slack {cell} {
  set worst INF
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {$worst eq "INF" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# A cell on a clock net carries no data slack, so its delay is judged by no setup check here
proc on_clock {inst cell} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Cells in front of the bin_quant registers
# The rounding change adds logic in front of these registers, so the stage keeps its reserve and its cells stay as
# they are. The walk stops at registers and macros, sixteen cells deep.
proc quantizer_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_bin_quant.* [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      set cells [dict merge $cells [port_cone $net backward 16]]
    }
  }
  return $cells
}

# Cells that may be downsized, with their setup slack before any change
# Returns the list and, through counts_var, the cells left out by kind. Cells without a constrained path in
# functional mode, such as the scan enable's buffers, are left out too, and so are cells that drive more than max_loads
# pins: on a routed trial the reset tree's buffers taken down to BUFx2 cost the bin_quant stage 123 ps.
proc downsize_candidates {family kept counts_var {max_loads 8}} {
  upvar $counts_var counts
  set counts {}
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[fixed_cell $inst] || [string match hold* [$inst getName]]} {
      dict incr counts fixed
      continue
    }
    if {[dict exists $kept $inst]} {
      dict incr counts kept
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {max($loads, [llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
    if {$loads > $max_loads} {
      dict incr counts "fanout over $max_loads"
      continue
    }
    set master [get_property $cell ref_name]
    if {$::vt_policy eq "priced" && [string match *_ASAP7_75t_SL $master]} {
      dict incr counts "priced SLVT"
      continue
    }
    if {![dict exists $family [base_name $master]]} {
      dict incr counts "no other size"
      continue
    }
    if {[on_clock $inst $cell]} {
      dict incr counts "clock network"
      continue
    }
    set worst [output_slack $cell]
    if {$worst eq "INF"} {
      dict incr counts unconstrained
      continue
    }
    lappend candidates [list $cell $master $worst]
  }
  return $candidates
}

# A master is legal when no dont_use pattern of the flow matches it, except those allowed
proc legal {name allowed} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {$pattern in $allowed} continue
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Smaller legal masters of a cell, smallest first
# Repair may not choose RVT, so only LVT and SLVT masters are offered. At equal area the cell's own flavour comes
# first, then LVT.
proc smaller_masters {family master allowed} {
  global smaller_cache
  if {[info exists smaller_cache($master,$allowed)]} {
    return $smaller_cache($master,$allowed)
  }
  set flavour [regsub {^.*_ASAP7_75t_} $master ""]
  set area [master_area $master]
  set options {}
  foreach base [dict get $family [base_name $master]] {
    foreach other_flavour {L SL} {
      set name ${base}_ASAP7_75t_$other_flavour
      if {[[ord::get_db] findMaster $name] eq "NULL" || ![legal $name $allowed]} continue
      set other_area [master_area $name]
      if {$other_area >= $area - 1e-6} continue
      set rank [expr {$other_flavour eq $flavour ? 0 : ($other_flavour eq "L" ? 1 : 2)}]
      lappend options [list $name $other_area $rank]
    }
  }
  set smaller_cache($master,$allowed) [lmap option [lsort -real -index 1 [lsort -integer -index 2 $options]] {
    lindex $option 0
  }]
  return $smaller_cache($master,$allowed)
}

# Worst slew at the pins that a cell drives
proc load_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# Downsize greedily, each cell on the timing left by the changes before it
# The cells go in order of slack, most first. Each takes the smallest master that leaves its outputs the slack floor
# and its loads' slew under the limit, both read by STA after the swap, and keeps its master when none does. Returns the
# changes as cell, old and new master.
proc downsize {family candidates floor allowed {slew_limit 1e9}} {
  set changes {}
  foreach entry [lsort -real -decreasing -index 2 $candidates] {
    lassign $entry cell master worst
    if {$worst < $floor} break
    foreach smaller [smaller_masters $family $master $allowed] {
      replace_cell $cell $smaller
      set slack [output_slack $cell]
      if {$slack ne "INF" && $slack >= $floor && [load_slew $cell] <= $slew_limit} {
        lappend changes [list $cell $master $smaller]
        break
      }
      replace_cell $cell $master
    }
  }
  return $changes
}
