# Shift-mode hold endpoints on extracted wires
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
suppress_message STA 1212
read_db $::env(SHIFT_ODB)
read_corner_views
set ::clock_tree_built 1
set_estimates
set_routing_layers -clock M5-$signal_top_layer
read_spef $::env(SHIFT_SPEF)
read_sdc constraints/scan_shift.sdc
set_propagated_clock [all_clocks]

# List every endpoint under the hold target at FF
# The repair that reads this list runs in functional mode, so shift mode gets its own timing here: scan_en at 1 turns
# the scan inputs into the data path, and both clocks come from the tester in phase.
set hold_target $::env(SHIFT_TARGET)
set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
set paths [find_timing_paths -path_delay min -scenes FF -slack_max $hold_target -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set channel [open $::env(SHIFT_ENDPOINTS) w]
puts $channel [format "worst %.1f" $worst]
set count 0
foreach path $paths {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
    set name "port:[get_full_name [get_property $path endpoint]]"
  } else {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $channel [format "%s %.1f" $name [get_property $path slack]]
  incr count
}
close $channel
puts [format "shift_hold: worst hold at FF %.1f ps, %d endpoints under %.1f ps" $worst $count $hold_target]
