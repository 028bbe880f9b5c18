# Scan swap and global placement of claytonia_ddc
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl
set_thread_count $threads
read_db $build_dir/pdn.odb
read_views SS 0
set block [ord::get_db_block]
set failures {}

# Swap flops for scan flops and power the new cells
swap_scan_flops scan_en
global_connect

# Read the functional constraints
# A constraint that matches nothing only warns in the timer, so every message counts as a failure here.
tee -file $build_dir/gplace_sdc.log "read_sdc $func_sdc"
set sdc_messages [read_text $build_dir/gplace_sdc.log]
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  lappend failures "constraints: [llength [regexp -all -inline {WARNING|ERROR} $sdc_messages]] messages from read_sdc"
}
set_estimates
set_cell_limits

# Place
# Timing-driven placement buffers long nets on its own, so the supplies are connected again afterwards.
global_placement -timing_driven -density $place_density
global_connect

# Check the constraints
tee -file $build_dir/gplace_check_setup.rpt {check_setup -verbose}
set setup_messages [read_text $build_dir/gplace_check_setup.rpt]
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_messages] \n] 0]"
}

# Check the macros
# Each must be fixed in place inside the core, on the manufacturing grid, clear of the others, and turned so that its
# pins face the logic (MY against the west edge and on the ping column, R0 elsewhere).
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set facing_east [expr {[string match u_input_buffer.* $name] || [string match *.u_ping.u_macro $name] && [string match u_bin_buffer.* $name]}]
  set wanted [expr {$facing_east ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    lappend failures "macro $name is [$inst getOrient], not $wanted"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Check the supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Report and save
set report [open $build_dir/gplace_checks.rpt w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "gplace: FAIL $failure"
}
puts $report "checks_failed [llength $failures]"
close $report
write_db $build_dir/gplace.odb
if {[llength $failures]} {
  error "gplace: [llength $failures] checks failed"
}
puts "gplace: all checks passed"
