# Floorplan of claytonia_ddc
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_views
read_verilog $build_dir/synth.v
link_design $top
set block [ord::get_db_block]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fixed outline
set site_width 0.054
set row_height 0.270
lassign $core_box core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.4f), starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Band edges across the core width
proc band_x {fraction} {
  global core_llx core_width site_width
  return [expr {$core_llx + round($fraction * $core_width / $site_width) * $site_width}]
}

# Macro pins sit on the M4 tracks when the macro's lower edge is on a multiple of their pitch.
proc snap_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Find a macro by master and instance path
# The database keeps the netlist's escaped brackets in instance names.
proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string map {\\ ""} [$inst getName]] eq $path} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a column of macros from the top, centred on the core's mid-height
# Orientation MY turns the left-edge pins to face east; R0 leaves them facing west.
proc place_column {instances x orientation} {
  global core_lly core_height
  set heights 0.0
  foreach inst $instances {
    set heights [expr {$heights + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
  set y [expr {$core_lly + ($core_height + $heights) / 2.0}]
  foreach inst $instances {
    set y [snap_track [expr {$y - [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-44s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
  }
}

# Input buffer against the west edge
set regfiles {}
foreach half {0 1} {
  lappend regfiles [find_macro fakeregfile_64x64 "u_input_buffer.g_half\[$half\].u_regfile.u_macro"]
}
place_column $regfiles $core_llx MY

# Bin buffer, ping west and pong east of the read channel
set ram_width 5.51
set pings {}
set pongs {}
foreach bank {0 1 2 3} {
  lappend pings [find_macro fakeram7_64x21 "u_bin_buffer.g_bank\[$bank\].u_ping.u_macro"]
  lappend pongs [find_macro fakeram7_64x21 "u_bin_buffer.g_bank\[$bank\].u_pong.u_macro"]
}
set ping_x [band_x 0.50]
set pong_x [expr {[band_x 0.70] - ceil($ram_width / $site_width) * $site_width}]
place_column $pings $ping_x MY
place_column $pongs $pong_x R0

# Output buffer at the east side of its band, pins facing the IFFT
set lanes {}
foreach lane {0 1} {
  foreach side {ping pong} {
    lappend lanes [find_macro fakeram7_64x21 "u_output_buffer.g_lane\[$lane\].u_$side.u_macro"]
  }
}
place_column $lanes [expr {[band_x 0.91] - ceil($ram_width / $site_width) * $site_width}] R0

# Keep logic off the pin edges
# Soft blockages leave room for the hold buffers that each macro input needs; global placement avoids them and legalization may fill them.
set keepout(fakeregfile_64x64) 4.0
set keepout(fakeram7_64x21) 2.5
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set llx [ord::dbu_to_microns [$box xMin]]
  set lly [ord::dbu_to_microns [$box yMin]]
  set urx [ord::dbu_to_microns [$box xMax]]
  set ury [ord::dbu_to_microns [$box yMax]]
  set depth $keepout([[$inst getMaster] getName])
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $urx $lly [expr {$urx + $depth}] $ury] -soft
  } else {
    create_blockage -region [list [expr {$llx - $depth}] $lly $llx $ury] -soft
  }
}

# Reserve the bin-buffer channel
# The channel between ping and pong is kept for the hold buffers, address drivers and read crossbar that repair places
# there. A soft blockage keeps global placement out of it and lets legalization fill it; a density cap would bar
# legalization as well.
set channel_llx [expr {$ping_x + $ram_width}]
set channel_urx $pong_x
set column_box [[lindex $pings end] getBBox]
set channel_lly [ord::dbu_to_microns [$column_box yMin]]
set channel_ury [ord::dbu_to_microns [[[lindex $pings 0] getBBox] yMax]]
create_blockage -region [list $channel_llx $channel_lly $channel_urx $channel_ury] -soft

# Pins
source [file dirname [info script]]/pins.tcl

# Rows, taps and end caps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 1.08
set ::env(MACRO_ROWS_HALO_Y) 0.54
source $platform_dir/openRoad/tapcell.tcl

# Report and save
set report [open $build_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "macro_area_um2 %.2f" $macro_area]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "aspect_ratio %.4f" [expr {$core_width / $core_height}]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
write_db $build_dir/floorplan.odb
