# Hold repair on extracted wires
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/hold_cells.tcl
source [file dirname [info script]]/downsize.tcl
set_thread_count $threads
suppress_message STA 1212

# Round, start, parasitics and result
set stage $::env(FIX_NAME)
set start_odb $::env(FIX_START)
set start_spef $::env(FIX_SPEF)
set start_drc $::env(FIX_START_DRC)
set result_odb $::env(FIX_RESULT)
read_db $start_odb
set block [ord::get_db_block]
set report [open $build_dir/$stage.rpt w]
proc say {channel line} {
  global stage
  puts $channel $line
  puts "$stage: $line"
}
say $report "start $start_odb"

# Views at the slow and fast corners
# The wires are read before the constraints, so that the port budgets count from the registers' mean clock arrival on
# extracted wires, as sign-off counts them. Read the other way round, the repair left a scan_in path at +9.3 ps in
# sign-off while it read every endpoint at +12.2 ps or more itself.
read_corner_views
set ::clock_tree_built 1
set_estimates
set_routing_layers -clock M5-$signal_top_layer
read_spef $start_spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]

say $report "extracted_setup_wns_ss_ps [slack_ps SS max]"
say $report "extracted_hold_wns_ss_ps [slack_ps SS min]"
say $report "extracted_hold_wns_ff_ps [slack_ps FF min]"

# Downsize cells with setup slack
# In the frozen design's first round, each cell whose outputs keep 25 ps of setup at SS (the specification's 10 ps and
# the flow's 15 ps) takes its smallest legal master that still leaves them that, and its loads' slew at SS under
# 280 ps, 40 ps inside the Liberty's 320 ps. The tree, the spares, the delay cells, the logic in front of the bin_quant
# registers and the east and west port logic stay as they are. This runs on extracted wires, because on the global-route
# estimate a swap dropped its net's wires from the timing, and 288 swaps there left -67 ps of setup after the next
# route. Without the slew bound, BUFx2 cells that took over eight-pin nets left five pins at 346 ps in run route-13f-a.
# The swaps go back when the bin_quant stage keeps less than 320 ps for the rounding change.
set downsized {}
set downsize_area 0.0
if {[info exists ::env(FIX_DOWNSIZE)] && $::env(FIX_DOWNSIZE)} {
  set family [size_families]
  set kept [dict merge [port_cells] [quantizer_cells]]
  set downsized [downsize $family [downsize_candidates $family $kept left_out] 25.0 {} 280.0]
  say $report "downsize_left_out $left_out"
  foreach change $downsized {
    lassign $change cell master smaller
    set downsize_area [expr {$downsize_area + [master_area $master] - [master_area $smaller]}]
  }
  set quantizer_path [lindex [find_timing_paths -path_delay max -to [get_pins {u_bin_quant.*/D}] -group_path_count 1] 0]
  set quantizer_slack [get_property $quantizer_path slack]
  say $report [format "downsized_bin_quant_setup_ps %.1f" $quantizer_slack]
  if {$quantizer_slack < 320.0} {
    foreach change $downsized {
      lassign $change cell master smaller
      replace_cell $cell $master
    }
    set downsized {}
    set downsize_area 0.0
  }
  say $report "downsized_setup_wns_ss_ps [slack_ps SS max]"
}
say $report "cells_downsized [llength $downsized]"
say $report [format "downsized_um2 %.2f" $downsize_area]
set downsized_nets {}
foreach change $downsized {
  foreach iterm [[sta::sta_to_db_inst [lindex $change 0]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set downsized_nets [[$iterm getNet] getName] 1
    }
  }
}

# Endpoints short of the hold target
# The clock tree and global-route stages repair hold to 15 ps on estimated wires, with more at the macro inputs and
# the scan flops fed from another leaf. A round repairs only when some endpoint is under 11 ps at FF, and then every
# register or macro input under 12 ps gets delay cells at its pin. This extraction reads hold as sign-off does (both
# +14.4 ps at FF on release 1.2's frozen database), so 2 ps above the specification's 10 ps is enough. A target of
# 14 ps took 592 delay cells in the first round of run route-trial-e, 540 of them for endpoints at 12 to 14 ps.
set hold_trigger 11.0
set hold_target 12.0
set setup_margin 10.0
# Shift mode is timed in a session of its own (flow/shift_hold.tcl) on the same wires, and its short endpoints join
# the functional ones here. The path ends are read before any other timing command, which would free them.
set shift_lines [split [string trim [read_text $::env(FIX_SHIFT_ENDPOINTS)]] \n]
if {![regexp {^worst (-?[0-9.]+)$} [lindex $shift_lines 0] -> shift_worst]} {
  error "$stage: no worst slack in $::env(FIX_SHIFT_ENDPOINTS)"
}
say $report "extracted_shift_hold_wns_ff_ps $shift_worst"
set repair [expr {[slack_ps FF min] < $hold_trigger || $shift_worst < $hold_trigger}]
set paths {}
if {$repair} {
  set paths [find_timing_paths -path_delay min -scenes FF -slack_max $hold_target -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
}
set short {}
foreach path $paths {
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
    set name "port:[get_full_name $pin]"
  } else {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[dict exists $short $name]} continue
  dict set short $name [list $pin [get_property $path slack]]
}
set shift_only 0
if {$repair} {
  foreach line [lrange $shift_lines 1 end] {
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
      error "$stage: unread line in $::env(FIX_SHIFT_ENDPOINTS): $line"
    }
    if {[dict exists $short $name] && [lindex [dict get $short $name] 1] <= $slack} continue
    set pin [expr {[string match port:* $name] ? "" : [get_pins $name]}]
    if {![dict exists $short $name]} {
      incr shift_only
    }
    dict set short $name [list $pin $slack]
  }
}
say $report "short_endpoints [dict size $short]"
say $report "short_endpoints_shift_only $shift_only"

# Delay each short endpoint at its pin
# The delay cells go in front of the endpoint's pin while its setup slack at SS covers their delay there and the
# specification's margin. Ports are left to the report.
global_route -start_incremental
set new_cells {}
set touched_nets $downsized_nets
set buffers 0
set left {}
dict for {name entry} $short {
  lassign $entry pin slack
  set iterm [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
    lappend left "$name port"
    continue
  }
  set chain [delay_chain [expr {$hold_target - $slack}]]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup eq "INF"} {
    set setup 1e9
  }
  if {$setup < $setup_margin + [chain_delay_ss $chain]} {
    lappend left [format "%s hold %.1f setup %.1f" $name $slack $setup]
    continue
  }
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach cell $chain {
    dict set touched_nets [[$iterm getNet] getName] 1
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name hold_${stage}_$buffers -net_name hold_${stage}_net_$buffers
    if {[llength [$block getInsts]] != $before + 1} {
      error "$stage: no buffer inserted at $name"
    }
    dict set touched_nets [[$iterm getNet] getName] 1
    incr buffers
  }
  puts [format "%s: %s at %s, hold %.1f ps, setup %.1f ps" $stage [join $chain +] $name $slack $setup]
}
foreach inst [$block getInsts] {
  if {[string match hold_${stage}_* [$inst getName]]} {
    dict set new_cells $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
say $report "hold_buffers_added $buffers"
say $report "endpoints_left [llength $left]"
foreach line $left {
  say $report "left $line"
}

# Place and route the buffers
# Fill, where the start has it, comes out for the legalizer and goes back after it. The frozen cells stay where they
# are, and only the nets at the buffers lose their wires.
set fill_masters {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
set markers 0
set rerouted {}
if {$buffers > 0 || [llength $downsized]} {
  set fill 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  legalize_new_cells $new_cells
  if {$fill > 0} {
    filler_placement $fill_masters
  }
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/${stage}_congestion.rpt
  set destroyed [destroy_wires [dict keys $touched_nets]]
  set split_nets [split_pin_nets]
  say $report "nets_split_on_pins [llength $split_nets]"
  incr destroyed [destroy_wires $split_nets]
  set markers [route_in_rounds $stage $destroyed 6]
} else {
  global_route -end_incremental
  if {![file exists $start_drc]} {
    error "$stage: no router report $start_drc"
  }
  file copy -force $start_drc $build_dir/${stage}_drc.rpt
  set markers [regexp -all -line {^\s*violation type:} [read_text $start_drc]]
}
say $report "nets_rerouted [dict size $rerouted]"
say $report "router_violations $markers"

# Check and write the result
set failures {}
if {[catch {check_placement -verbose -report_file_name $build_dir/${stage}_placement.rpt} message]} {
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
say $report "unrouted_nets $unrouted"
if {$unrouted > 0} {
  lappend failures "$unrouted nets have no wires"
}
if {$markers > 0} {
  lappend failures "$markers detailed routing violations"
}
write_db $result_odb
set stem [file rootname $result_odb]
write_def $stem.def
write_verilog $stem.v
# Keep the router's report beside the result
# The router writes no report when it leaves no violation.
if {[file exists $build_dir/${stage}_drc.rpt]} {
  file copy -force $build_dir/${stage}_drc.rpt ${stem}_drc.rpt
} else {
  close [open ${stem}_drc.rpt w]
}
foreach failure $failures {
  say $report "FAIL $failure"
}
say $report "checks_failed [llength $failures]"
close $report
if {[llength $failures]} {
  error "$stage: [llength $failures] checks failed"
}
