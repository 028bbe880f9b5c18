# Global routing of claytonia_ddc
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/hold_cells.tcl
set_thread_count $threads
suppress_message STA 1212
read_db $build_dir/cts.odb
set block [ord::get_db_block]

# Views at the slow and fast corners
read_corner_views

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimates
set_clock_estimate
set_cell_limits

# Route
# Without -allow_congestion the router stops on any overflow left after its iterations.
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25
pin_access
tee -file $build_dir/groute_route.log {global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose}
estimate_parasitics -global_routing

# Timing with the routed wires
set report [open $build_dir/groute.rpt w]
proc say {channel line} {
  puts $channel $line
  puts "groute: $line"
}
set routing [read_text $build_dir/groute_route.log]
if {[regexp {Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> usage overflow]} {
  say $report "usage_pct $usage"
  say $report "overflow $overflow"
}
say $report "routed_setup_wns_ss_ps [slack_ps SS max]"
say $report "routed_setup_tns_ss_ps [tns_ps SS max]"
say $report "routed_hold_wns_ss_ps [slack_ps SS min]"
say $report "routed_hold_wns_ff_ps [slack_ps FF min]"

# Repair what the routed wires broke
# Moved and new cells are routed again incrementally, and the router still stops on overflow. Hold keeps the tree's
# 14 ps margin. Setup is repaired to 10 ps, the specification's margin, since a repair to 0 ps left 3.4 ps after
# extraction in run route-power.
set hold_margin 14
set setup_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Size down only the delay cells added here
# The tree's delay cells were sized against its extra margins at the macro clock pins and the cross-leaf scan flops,
# which the constraints read here do not hold.
set tree_cells {}
foreach cell [get_cells -quiet hold*] {
  dict set tree_cells [get_full_name $cell] 1
}
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
puts "groute: delay cells sized down [trim_hold_cells $hold_margin $tree_cells] steps"
restrict_hold_cells
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose -report_file_name $build_dir/groute_check.rpt

say $report "setup_wns_ss_ps [slack_ps SS max]"
say $report "setup_tns_ss_ps [tns_ps SS max]"
say $report "hold_wns_ss_ps [slack_ps SS min]"
say $report "hold_wns_ff_ps [slack_ps FF min]"
say $report "hold_tns_ff_ps [tns_ps FF min]"
close $report
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build_dir/groute_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build_dir/groute_hold.rpt
write_db $build_dir/groute.odb
