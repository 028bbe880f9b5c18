# Scratch route of a metal-only change
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
suppress_message STA 1212
set report [open $build_dir/metal_route.rpt w]
proc say {channel line} {
  puts $channel $line
  puts "metal_route: $line"
}

# Read the patched layout from its DEF
# Held nets are made special in a session that starts from the DEF, because from the .odb the router crashes on them.
# The session writes only a DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/patched.def
set block [ord::get_db_block]
set touched {}
foreach name [split [string trim [read_text $build_dir/metal_nets.txt]]] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal_route: touched net $name is not in the patched layout"
  }
  dict set touched $name 1
}
say $report "nets_touched [dict size $touched]"

# Release the held nets that an earlier attempt shorted
# A held wire can cover the only access to a spare cell's pin, so the router shorts the new net to it. Such a net
# loses its wires here and is routed again with the touched nets, in metal only.
set released {}
if {[file exists $build_dir/metal_released.txt]} {
  foreach name [split [string trim [read_text $build_dir/metal_released.txt]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal_route: released net $name is not in the patched layout"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name 1
    dict set released $name 1
  }
}
say $report "nets_released [dict size $released]"
set channel [open $build_dir/metal_routed_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel

# Hold every other net as special wiring
# Each shape of a held net becomes a special box of its own, so the router sees it as fixed metal of that net and
# neither moves nor rips it up.
set start [clock seconds]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
            [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
say $report "nets_held $held"
say $report "shapes_held $held_shapes"
say $report "hold_seconds [expr {[clock seconds] - $start}]"

# Check that the touched nets start without wires
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    error "metal_route: touched net $name still has wires"
  }
}

# Keep the new wires off the corners that the check of an earlier attempt marked
set keepouts 0
if {[file exists $build_dir/metal_keepouts.txt]} {
  foreach line [split [string trim [read_text $build_dir/metal_keepouts.txt]] \n] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "metal_route: no layer $layer_name for a keep-out"
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr keepouts
  }
}
say $report "keepouts $keepouts"

# Route the touched nets
set start [clock seconds]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock M5-$signal_top_layer
tee -file $build_dir/metal_groute.log {global_route -verbose}
say $report "global_route_seconds [expr {[clock seconds] - $start}]"
set start [clock seconds]
file delete $build_dir/metal_route_drc.rpt
detailed_route -output_drc $build_dir/metal_route_drc.rpt -output_maze $build_dir/metal_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
say $report "detailed_route_seconds [expr {[clock seconds] - $start}]"

# Count the router's markers
# The router writes no report when it leaves no violation.
set markers 0
if {[file exists $build_dir/metal_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read_text $build_dir/metal_route_drc.rpt]]
} else {
  close [open $build_dir/metal_route_drc.rpt w]
}
say $report "router_violations $markers"

# Check that every touched net is routed
set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
say $report "nets_unrouted [llength $unrouted]"

# Release each held net that a marker shorts to a touched net, and route again
# The make file runs the route again when this script exits with status 3.
set shorted {}
if {$markers > 0} {
  foreach marker [lrange [split [regsub -all {violation type:} [read_text $build_dir/metal_route_drc.rpt] "\x01"] "\x01"] 1 end] {
    if {[string trim [lindex [split $marker \n] 0]] ne "Short"} continue
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
      lappend names [string map {\\ ""} $name]
    }
    set held_names {}
    foreach name $names {
      if {![dict exists $touched $name]} {
        lappend held_names $name
      }
    }
    if {[llength $held_names] == 1 && [llength $names] == 2} {
      dict set shorted [lindex $held_names 0] 1
    }
  }
}
say $report "held_nets_shorted [dict size $shorted]"
write_def $build_dir/routed.def
close $report
if {[llength $unrouted]} {
  error "metal_route: no wires on [join $unrouted { }]"
}
if {$markers > 0 && [dict size $shorted]} {
  set channel [open $build_dir/metal_released.txt a]
  puts $channel [join [dict keys $shorted] \n]
  close $channel
  puts "metal_route: releasing [join [dict keys $shorted] { }] and routing again"
  exit 3
}
if {$markers > 0} {
  error "metal_route: $markers detailed routing violations"
}
