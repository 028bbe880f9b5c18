# Incremental placement and routing on a routed database
# The procedures share the caller's globals block, report and rerouted (names of the nets routed afresh).

# Legalize only the given cells
# Every other cell is locked for the legalizer and placed again after it.
proc legalize_new_cells {new} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Remove the wires of the named nets
proc destroy_wires {names} {
  global block rerouted
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted $name 1
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $count
}

# Nets whose wires are split on a pin away from its access point
# The router cuts its wires at the edges of its tiles. A piece that ends on a pin's metal, with the pin's access point
# beyond that edge, stops a later route with DRT-1231 (a pin without access point) as soon as a tile edge falls between
# the two, so those nets are routed afresh too.
proc split_pin_nets {} {
  global block
  set grid [$block getGCellGrid]
  set grid_x {}
  set grid_y {}
  foreach x [$grid getGridX] {
    dict set grid_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set grid_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set ends {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $::odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint_ext] x y extension
      if {$extension == 0 && ([dict exists $grid_x $x] || [dict exists $grid_y $y])} {
        lappend ends [list [[$decoder getLayer] getName] $x $y]
      }
    }
    if {![llength $ends]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] origin_x origin_y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set points {}
      foreach access [$iterm getPrefAccessPoints] {
        lassign [$access getPoint] x y
        switch [$inst getOrient] {
          R0 {lappend points [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]}
          MX {lappend points [list [expr {$origin_x + $x}] [expr {$origin_y + $height - $y}]]}
          MY {lappend points [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $y}]]}
          R180 {lappend points [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $height - $y}]]}
        }
      }
      if {![llength $points]} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        foreach end $ends {
          lassign $end end_layer x y
          if {$end_layer eq [$layer getName] && [lsearch -exact $points [list $x $y]] < 0
              && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            dict set split_nets [$net getName] 1
          }
        }
      }
    }
  }
  return [dict keys $split_nets]
}

# Route the nets without wires in rounds
# After each round, the nets that the router names in its violations lose their wires and are routed again. Files are
# named after the stage, and the result is the number of violations left.
proc route_in_rounds {stage destroyed rounds} {
  global block report build_dir rerouted signal_bottom_layer signal_top_layer
  set access_path $build_dir/${stage}_access_nets.txt
  set drc_path $build_dir/${stage}_drc.rpt

  # Take in the nets that stopped an earlier attempt
  if {[file exists $access_path]} {
    set access_nets [lsort -unique [split [string trim [read_text $access_path]]]]
    say $report "nets_from_earlier_attempts [llength $access_nets]"
    incr destroyed [destroy_wires $access_nets]
  }

  set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock M5-$signal_top_layer
  set markers -1
  for {set round 1} {$round <= $rounds && $markers != 0} {incr round} {
    set start [clock seconds]
    file delete $drc_path
    set route_log $build_dir/${stage}_route_$round.log
    set failed [catch {tee -file $route_log [list detailed_route -output_drc $drc_path \
      -output_maze $build_dir/${stage}_maze.log -drc_report_iter_step 5 -verbose 1]} message]

    # Stop on pins without access point
    # The router keeps its half-finished state after DRT-1231, so the pins' nets are written down and the process
    # stops with status 3, on which make starts the stage again.
    if {$failed} {
      set access_nets {}
      foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read_text $route_log]] {
        set split [string last / $pin]
        set owner [string range $pin 0 [expr {$split - 1}]]
        set term [string range $pin [expr {$split + 1}] end]
        if {$owner eq "PIN"} {
          set net [[$block findBTerm $term] getNet]
        } else {
          set net [[[$block findInst $owner] findITerm $term] getNet]
        }
        if {[dict exists $rerouted [$net getName]]} {
          error "$stage: pin $pin has no access point on net [$net getName], which was already routed afresh"
        }
        lappend access_nets [$net getName]
      }
      if {![llength $access_nets]} {
        error "$stage: detailed routing failed in round $round: $message"
      }
      set channel [open $access_path a]
      puts $channel [join $access_nets \n]
      close $channel
      say $report "route_round_$round stopped on pins without access point, nets [join $access_nets { }]"
      close $report
      exit 3
    }

    # Route again the nets named in violations
    set markers 0
    set named {}
    if {[file exists $drc_path]} {
      set drc [read_text $drc_path]
      set markers [regexp -all -line {^\s*violation type:} $drc]
      foreach {- name} [regexp -all -inline {net:(\S+)} $drc] {
        dict set named $name 1
      }
    }
    say $report [format "route_round_%d nets_destroyed %d violations %d nets_named %d seconds %d" $round $destroyed \
      $markers [dict size $named] [expr {[clock seconds] - $start}]]
    if {$markers > 0 && $round < $rounds} {
      set destroyed [destroy_wires [dict keys $named]]
    }
  }
  return $markers
}
