# Cell outlines and signal routing of a database for the layout pictures
source [file dirname [info script]]/settings.tcl
set source_db $::env(PICTURE_ODB)
set target $::env(PICTURE_TXT)
read_db $source_db
set block [ord::get_db_block]
set out [open $target w]

# Write the die, the core and every instance
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
puts $out "core [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]"
# Signal nets of an instance, by id, for the unit of synthesized gates
proc signal_nets {inst} {
  set ids {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 24} {
      lappend ids [$net getId]
    }
  }
  return [join $ids ,]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  set name [string map {\\ ""} [$inst getName]]
  puts $out "$kind $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [signal_nets $inst]"
}

# Write the signal routing of a routed database, segment by segment
# Only M2 to M7 are written, because M1 stays inside the cells and the M8 and M9 straps would cover the picture.
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  set layers {M2 M3 M4 M5 M6 M7}
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set decoder [odb::dbWireDecoder]
  set segments 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set last {}
    set points [dict create]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
        set layer [[$decoder getLayer] getName]
        set last [expr {[dict exists $points [$decoder getJunctionValue]] ? [dict get $points [$decoder getJunctionValue]] : {}}]
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        dict set points [$decoder getJunctionId] $point
        if {[llength $last] && $point ne $last && $layer in $layers} {
          lassign $last x0 y0
          lassign $point x1 y1
          puts $out [format "wire %s %.3f %.3f %.3f %.3f" $layer [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
          incr segments
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        if {[llength $last]} {
          dict set points [$decoder getJunctionId] $last
        }
      }
    }
  }
  puts "picture: $segments wire segments on [join $layers {, }]"
  if {$segments == 0} {
    close $out
    puts "picture: no signal routing in $source_db"
    exit 1
  }
}
close $out
puts "picture: wrote $target"
