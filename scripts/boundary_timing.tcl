# Clock insertion delay and port slack of a routed database at one corner
source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(BOUNDARY_CORNER)
read_db $::env(BOUNDARY_ODB)
read_views $corner 0
read_spef $::env(BOUNDARY_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Mean, earliest and latest arrival of each clock
foreach clock {clk ring_clk} {
  puts [format "boundary: %s %s mean_latency_ps %.1f" $corner $clock [mean_clock_arrival $clock]]
  report_clock_latency -clock [get_clocks $clock] -digits 1
}

# Worst slack from and to each port group
proc worst_ps {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
}
foreach {group ports} {adc {adc_data*} cr {cr_err*} ring_in {ring_din* ring_shift ring_load} scan_in {scan_in*}} {
  puts "boundary: $corner from $group setup_slack_ps [worst_ps max -from [get_ports $ports]] hold_slack_ps [worst_ps min -from [get_ports $ports]]"
}
foreach {group ports} {bb {bb_*} ring_out {ring_dout*} scan_out {scan_out*}} {
  puts "boundary: $corner to $group setup_slack_ps [worst_ps max -to [get_ports $ports]] hold_slack_ps [worst_ps min -to [get_ports $ports]]"
}
