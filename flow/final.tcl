# Fill, final checks and views of claytonia_ddc
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
suppress_message STA 1212
read_db $build_dir/fixed.odb
set block [ord::get_db_block]
set failures {}

# Fill every empty site
# Each threshold flavour in use needs fill of its own implant beside it.
set fillers {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# Check placement, supplies and wiring
if {[catch {check_placement -verbose -report_file_name $build_dir/final_placement.rpt} message]} {
  lappend failures "placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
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
if {$unrouted > 0} {
  lappend failures "$unrouted nets have no wires"
}
set markers [regexp -all -line {^\s*violation type:} [read_text $build_dir/fixed_drc.rpt]]
if {$markers > 0} {
  lappend failures "$markers detailed routing violations"
}

# Write the views before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing with extracted wires
read_corner_views
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
# Read the written SPEF back, because extract_parasitics alone leaves every driver unannotated for the timer.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set report [open $build_dir/final.rpt w]
proc say {channel line} {
  puts $channel $line
  puts "final: $line"
}
proc slack_ps {corner side} {
  return [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
}
proc tns_ps {corner side} {
  return [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]]
}
say $report "setup_wns_ss_ps [slack_ps SS max]"
say $report "setup_tns_ss_ps [tns_ps SS max]"
say $report "hold_wns_ss_ps [slack_ps SS min]"
say $report "hold_wns_ff_ps [slack_ps FF min]"
say $report "hold_tns_ff_ps [tns_ps FF min]"
say $report "router_violations $markers"
say $report "unrouted_nets $unrouted"
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build_dir/final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build_dir/final_hold.rpt
foreach failure $failures {
  say $report "FAIL $failure"
}
say $report "checks_failed [llength $failures]"
close $report
if {[llength $failures]} {
  error "final: [llength $failures] checks failed"
}
