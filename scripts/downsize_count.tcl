# Downsizing room on the extracted wires
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/downsize.tcl
set_thread_count $threads
suppress_message STA 1212
read_db $::env(DOWNSIZE_ODB)
set block [ord::get_db_block]
puts "downsize_count: reading $::env(DOWNSIZE_ODB) and $::env(DOWNSIZE_SPEF)"

# Timing at SS, functional mode
read_views SS 0
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(DOWNSIZE_SPEF)

set report [open $::env(DOWNSIZE_REPORT) w]
proc say {line} {
  global report
  puts $report $line
  puts "downsize_count: $line"
}

# Setup slack that a smaller cell must leave: 10 ps of margin and the 15 ps that the flow keeps
set slack_floor 25.0

# Standard-cell area, macros, taps and fill aside
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Worst slack from a fresh path search
# After thousands of cell swaps the incremental worst slack (sta::worst_slack_cmd) read -530 ps here while
# report_checks read the unchanged +20.9 ps, so the figures come from the paths themselves.
proc worst_ps {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "downsize_count: no $side paths"
  }
  return [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
}
proc setup_ps {} {
  return [worst_ps max]
}
proc hold_ps {} {
  return [worst_ps min]
}

# Candidate cells and their setup slack before any change
set family [size_families]
puts "downsize_count: [dict size $family] cells with equivalents of another size"
set port_cells [port_cells]
puts "downsize_count: [dict size $port_cells] cells between the east and west ports and their registers"
set candidates [downsize_candidates $family $port_cells counts 1000000]
say "cells left alone by kind: $counts"
say "cells with an equivalent of another size: [llength $candidates]"

proc restore {changes} {
  foreach change $changes {
    lassign $change cell master smaller
    replace_cell $cell $master
  }
}

# Result of one count: pairs, area and the timing after every change together
proc summarize {label changes area_before} {
  set pairs {}
  set saved 0.0
  set flavours {}
  foreach change $changes {
    lassign $change cell master smaller
    dict incr pairs "$master -> $smaller"
    set saved [expr {$saved + [master_area $master] - [master_area $smaller]}]
    dict incr flavours "[regsub {^.*_ASAP7_75t_} $master ""] to [regsub {^.*_ASAP7_75t_} $smaller ""]"
  }
  say ""
  say "$label: [llength $changes] cells smaller, [format %.2f $saved] um2 recovered\
    ([format %.0f [expr {$saved / 0.01458}]] sites), standard-cell area [format %.2f $area_before] ->\
    [format %.2f [expr {$area_before - $saved}]] um2"
  say "$label: flavour changes $flavours"
  say "$label: with every change in place, setup WNS at SS [setup_ps] ps, hold WNS at SS [hold_ps] ps"
  set below 0
  foreach change $changes {
    set slack [output_slack [lindex $change 0]]
    if {$slack ne "INF" && $slack < $::slack_floor} {
      incr below
    }
  }
  say "$label: $below changed cells below the slack floor once every change is in place"
  say [format "%-34s %-34s %6s %9s" master smaller cells "um2"]
  set rows {}
  dict for {pair count} $pairs {
    lassign [split [string map {" -> " |} $pair] |] master smaller
    lappend rows [list $master $smaller $count [expr {$count * ([master_area $master] - [master_area $smaller])}]]
  }
  foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row master smaller count area
    say [format "%-34s %-34s %6d %9.2f" $master $smaller $count $area]
  }
}

# Stop when the masters put back do not give the first timing again
proc check_restored {setup_before} {
  if {[setup_ps] != $setup_before} {
    error "downsize_count: setup WNS [setup_ps] ps after restoring, $setup_before ps before"
  }
  say "masters restored, setup WNS at SS $setup_before ps again"
}

set area_before [cell_area]
set setup_before [setup_ps]
say "standard-cell area [format %.2f $area_before] um2, setup WNS at SS [setup_ps] ps, hold WNS at SS [hold_ps] ps"

# Steps of this session: count, recover or both
set steps [expr {[info exists ::env(DOWNSIZE_STEPS)] ? $::env(DOWNSIZE_STEPS) : "count recover"}]
if {"count" in $steps} {
  say "slack floor $slack_floor ps at every output of a changed cell"

  # Legal masters only
  set changes [downsize $family $candidates $slack_floor {}]
  summarize "legal masters" $changes $area_before
  restore $changes
  check_restored $setup_before

  # With the fractional sizes allowed, for information
  set changes [downsize $family $candidates $slack_floor {*xp*_ASAP7*}]
  summarize "xp sizes allowed" $changes $area_before
  restore $changes
  check_restored $setup_before
}

# The resizer's own power recovery, on the database in memory
# Nothing is written. The recovery reroutes the nets that it changes through the global router, and crashed at its
# first swap (signal 11 in GlobalRouter::addDirtyNet) while the session had no global route, so the session routes
# first. The recovery works on the placement estimate, and its result is timed on the SPEF again.
if {"recover" ni $steps} {
  close $report
  puts "downsize_count: wrote $::env(DOWNSIZE_REPORT)"
  exit
}
set_cell_limits
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before $inst [[$inst getMaster] getName]
}
set recover_percent [expr {[info exists ::env(DOWNSIZE_RECOVER)] ? $::env(DOWNSIZE_RECOVER) : 100}]
set_estimates
set_clock_estimate
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25
global_route -allow_congestion
estimate_parasitics -placement
say ""
say "placement estimate before recovery: setup WNS at SS [setup_ps] ps"
repair_timing -recover_power $recover_percent -setup_margin 15
say "placement estimate after recovery: setup WNS at SS [setup_ps] ps"
read_spef $::env(DOWNSIZE_SPEF)
set changed {}
foreach inst [$block getInsts] {
  set before [expr {[dict exists $masters_before $inst] ? [dict get $masters_before $inst] : "new"}]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    dict incr changed "$before -> $after"
  }
}
set changed_count [tcl::mathop::+ 0 {*}[dict values $changed]]
say "repair_timing -recover_power $recover_percent: $changed_count cells changed, standard-cell area\
  [format %.2f $area_before] -> [format %.2f [cell_area]] um2, setup WNS at SS [setup_ps] ps and hold WNS at SS\
  [hold_ps] ps on the SPEF"
set worst_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
say "worst setup path on the SPEF: [get_full_name [get_property $worst_path startpoint]] to\
  [get_full_name [get_property $worst_path endpoint]]"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $changed] {
  say [format "  %-70s %6d" $pair $count]
}
close $report
puts "downsize_count: wrote $::env(DOWNSIZE_REPORT)"
