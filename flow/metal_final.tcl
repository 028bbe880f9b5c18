# Final database of a metal-only change
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
suppress_message STA 1212
set report [open $build_dir/metal_final.rpt w]
proc say {channel line} {
  puts $channel $line
  puts "metal_final: $line"
}
set failures {}

# Read the spliced DEF into a fresh database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/spliced.def
set block [ord::get_db_block]

# Give back the start's supply connections
set cleared 0
foreach line [split [string trim [read_text $build_dir/supply_pins.txt]] \n] {
  # Split on spaces, because DEF names carry backslashes that a Tcl list would take as escapes.
  lassign [split $line " "] net_name inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"
      || [[$iterm getNet] getName] ne $net_name} {
    error "metal_final: supply pin $inst_name/$pin_name is not on $net_name"
  }
  $iterm clearSpecial
  incr cleared
}
say $report "supply_pins_cleared $cleared"

# Give back the start's dont_touch marks
set marked 0
foreach line [split [string trim [read_text $build_dir/dont_touch.txt]] \n] {
  lassign [split $line " "] kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal_final: dont_touch $kind $name is missing"
  }
  $object setDoNotTouch 1
  incr marked
}
say $report "dont_touch_marked $marked"

# Check placement and wiring
if {[catch {check_placement -verbose -report_file_name $build_dir/metal_placement.rpt} message]} {
  lappend failures "placement: $message"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
say $report "unrouted_nets $unrouted"
if {$unrouted > 0} {
  lappend failures "$unrouted nets have no wires"
}

# Check the new wires with the router's rules
# The scratch route sees the held nets as special wiring and misses the corner spacing between their corners and the
# new wires (7 markers on M3 in run metal-spares-a). The spliced layout is therefore checked around the touched nets,
# and each marker that names a touched net becomes a keep-out for the next scratch route.
set touched {}
foreach name [split [string trim [read_text $build_dir/metal_routed_nets.txt]]] {
  dict set touched $name 1
}
set area {}
dict for {name -} $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$area eq {}} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $area left bottom right top
      set area [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
  }
}
set units [$block getDbUnitsPerMicron]
# The pins of the touched nets bound their wires but for detours, so the box takes 2 um more on every side.
set margin [expr {2 * $units}]
lassign $area left bottom right top
file delete $build_dir/metal_final_drc.rpt
drt::check_drc -box [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
  [expr {$top + $margin}]] -output_file $build_dir/metal_final_drc.rpt
set released {}
if {[file exists $build_dir/metal_released.txt]} {
  foreach name [split [string trim [read_text $build_dir/metal_released.txt]]] {
    dict set released $name 1
  }
}
set keepouts {}
set releases {}
if {[file exists $build_dir/metal_final_drc.rpt]} {
  foreach marker [lrange [split [regsub -all {violation type:} [read_text $build_dir/metal_final_drc.rpt] "\x01"] "\x01"] 1 end] {
    set ours 0
    set on_released 0
    set held_names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
      if {[$block findNet $name] eq "NULL"} {
        set name [string map {\\ ""} $name]
      }
      if {[dict exists $touched $name]} {
        set ours 1
      } elseif {[$block findNet $name] ne "NULL"} {
        if {[[$block findNet $name] getSigType] ni {POWER GROUND}} {
          lappend held_names $name
        }
      } else {
        error "metal_final: marker names no net of the layout: $marker"
      }
      if {[dict exists $released $name]} {
        set on_released 1
      }
    }
    if {!$ours} continue

    # Release the held net at a marker on a released net
    # A released net was shorted at a pin access that it cannot leave, so a keep-out there blocks its own path (5 M2
    # markers in run metal-15b). The held net is routed again with it instead.
    if {$on_released && [llength $held_names]} {
      foreach name $held_names {
        dict set releases $name 1
      }
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker -> x1 y1 x2 y2 layer]} {
      error "metal_final: unread marker: $marker"
    }
    set grow 0.01
    lappend keepouts [format "%s %d %d %d %d" $layer [expr {round(($x1 - $grow) * $units)}] \
      [expr {round(($y1 - $grow) * $units)}] [expr {round(($x2 + $grow) * $units)}] [expr {round(($y2 + $grow) * $units)}]]
  }
}
say $report "router_markers_at_change [expr {[llength $keepouts] + [dict size $releases]}]"
say $report "held_nets_released [dict size $releases]"

# Send markers back to the scratch route
if {[llength $keepouts] || [dict size $releases]} {
  if {[llength $keepouts]} {
    set channel [open $build_dir/metal_keepouts.txt a]
    puts $channel [join $keepouts \n]
    close $channel
  }
  if {[dict size $releases]} {
    set channel [open $build_dir/metal_released.txt a]
    puts $channel [join [dict keys $releases] \n]
    close $channel
  }
  close $report
  puts "metal_final: [llength $keepouts] keep-outs and [dict size $releases] released nets, routing again"
  exit 3
}

# Write the views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
foreach failure $failures {
  say $report "FAIL $failure"
}
say $report "checks_failed [llength $failures]"
close $report
if {[llength $failures]} {
  error "metal_final: [llength $failures] checks failed"
}
