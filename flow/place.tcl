# Detailed placement, scan stitching and timing repair of claytonia_ddc
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl
set_thread_count $threads
read_db $build_dir/spares.odb
read_views SS 0
read_sdc $func_sdc
set_estimates
set_cell_limits
set block [ord::get_db_block]

# Electrical repair and legalization
# SLVT stays barred here, so that only setup repair below may spend the SLVT budget.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Stitch the chains on the legal placement
set chains [stitch_scan_chains $scan_chains scan_in scan_out $lockup_cell]
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at SS, LVT first and then with SLVT
# Under the priced policy the repair stays LVT.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
if {$vt_policy eq "repair" && [sta::worst_slack_cmd max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
  repair_timing -setup -setup_margin 0
}
detailed_placement
remove_scan_output_ties scan_out
global_connect
check_placement -verbose -report_file_name $build_dir/place_check.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/placed.odb

# Reports
source [file dirname [info script]]/place_report.tcl
