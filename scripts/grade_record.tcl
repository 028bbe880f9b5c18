# Stage record of a speed grade's database
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/grade_record_paths.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc record {line} {
  puts "record: $line"
}

# Read the settings
set mode $::env(RECORD_MODE)
set odb_path $::env(RECORD_ODB)
set out_dir $::env(RECORD_OUT)
set period_ps $::env(RECORD_PERIOD_PS)
set spef_path [expr {[info exists ::env(RECORD_SPEF)] ? $::env(RECORD_SPEF) : ""}]
set sdc_path [dict get [list func $::env(RECORD_SDC) scan_shift constraints/scan_shift.sdc] $mode]
set margin_ps 10.0
puts "grade_record: $mode session on $odb_path, constraints $sdc_path"

# Load the database
# The functional session takes its class table from the stage record's own script, which reads the database too.
if {$mode eq "func"} {
  set ::env(CLASS_ODB) $odb_path
  source [file dirname [info script]]/cell_classes.tcl
} else {
  read_db $odb_path
}
set block [ord::get_db_block]

# Count cells and area by class and by threshold flavour
# Placed cells are every cell but the macros, taps, fill and decap, as in sign-off's placed_cells and the target
# check's SLVT share. Spare cells and tie cells count.
proc flavour_of {master} {
  switch -regexp -- $master {
    {_ASAP7_75t_SL$} { return SLVT }
    {_ASAP7_75t_L$} { return LVT }
    {_ASAP7_75t_R$} { return RVT }
  }
  return other
}
proc add_cell {key area} {
  global cells areas
  dict incr cells $key
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
}
proc count {key} {
  global cells
  return [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
}
proc area {key} {
  global areas
  return [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
}
if {$mode eq "func"} {
  set cells {}
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $inst]
    set flavour [expr {[$master isBlock] ? "other" : [flavour_of [$master getName]]}]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    add_cell $class,$flavour $area
    add_cell $class,all $area
    if {$class ni {macros taps fill}} {
      add_cell placed,$flavour $area
      add_cell placed,all $area
    }
  }
  set classes {logic flops "clock gates" "lockup latches" "tie cells" "port buffers" "repair buffers"
    "clock buffers" "hold buffers" "spare cells" taps fill macros}
  set listed [tcl::mathop::+ {*}[lmap class $classes { count $class,all }]]
  if {$listed != [llength [$block getInsts]]} {
    error "grade_record: the classes hold $listed of the [llength [$block getInsts]] instances"
  }
  record ""
  record "Cells by class (placed cells leave out macros, taps, fill and decap, as sign-off's placed_cells)"
  record [format "%-16s %7s %10s %7s %7s %7s %7s" class cells area_um2 LVT RVT SLVT other]
  foreach class [linsert $classes end-3 placed] {
    record [format "%-16s %7d %10.1f %7d %7d %7d %7d" [expr {$class eq "placed" ? "placed cells" : $class}] \
      [count $class,all] [area $class,all] [count $class,LVT] [count $class,RVT] [count $class,SLVT] \
      [count $class,other]]
  }
  record ""
  record "Placed cells by threshold flavour"
  record [format "%-16s %7s %10s %7s" flavour cells area_um2 share]
  set placed [count placed,all]
  if {$placed == 0} {
    error "grade_record: no placed cells in $odb_path"
  }
  foreach flavour {LVT RVT SLVT other} {
    record [format "%-16s %7d %10.1f %6.2f%%" $flavour [count placed,$flavour] [area placed,$flavour] \
      [expr {100.0 * [count placed,$flavour] / $placed}]]
  }
  record ""
  record "placed_cells $placed"
  record [format "cell_area_um2 %.1f" [area placed,all]]
  record "macros [count macros,all]"
  record [format "slvt_share_pct %.2f (%d of %d placed cells, at most %.0f%%)" \
    [expr {100.0 * [count placed,SLVT] / $placed}] [count placed,SLVT] $placed [expr {100.0 * $slvt_share_max}]]
}

# Find the stage from the database
# A database with clock buffers has its tree, and one with guides and no wires is globally routed. A detail-routed
# database without given parasitics is estimated from placement, because its guides predate detailed routing.
set tree [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {$spef_path ne ""} {
  set wires "extracted ($spef_path)"
} elseif {$guided && !$wired} {
  set wires "global routing estimate"
} else {
  set wires "placement estimate"
}

# Constrain the stage as the flow does
read_corner_views
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_path
if {$tree} {
  set_propagated_clock [all_clocks]
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_estimates
if {$tree} {
  set_clock_estimate
}
if {$spef_path ne ""} {
  read_spef $spef_path
} elseif {$guided && !$wired} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the constraints again on the wires
# The port budgets count from the register nearest the mean clock arrival, which the constraints choose when they are
# read, so they are read again once the wires are known, as the flow's stages do.
if {$tree} {
  read_sdc $sdc_path
  set_propagated_clock [all_clocks]
}

# Hold the constraints to the asked period
set clk_period [get_property [get_clocks clk] period]
if {$mode eq "func" && abs($clk_period - $period_ps) > 0.01} {
  error "grade_record: clk has a period of $clk_period ps in $sdc_path, and the record was asked for $period_ps ps"
}
record ""
record "Timing, $mode mode ($sdc_path), clk at [format %g $clk_period] ps, margin +[format %g $margin_ps] ps"
record "clock_tree [expr {$tree ? {propagated} : {ideal}}]"
record "parasitics $wires"

# Sum the endpoints of one side
proc side_line {key records} {
  global margin_ps
  if {![llength $records]} {
    error "grade_record: no endpoint timed for $key"
  }
  set under 0
  set negative 0
  set tns 0.0
  foreach record $records {
    set slack [lindex $record 1]
    if {$slack < $margin_ps} {
      incr under
    }
    if {$slack < 0} {
      incr negative
      set tns [expr {$tns + $slack}]
    }
  }
  lassign [lindex $records 0] pin worst class start
  record [format "%s_worst_ps %.2f" $key $worst]
  record "${key}_endpoints [llength $records]"
  record "${key}_under_margin $under"
  record "${key}_negative $negative"
  record [format "%s_tns_ps %.1f" $key $tns]
  record "${key}_worst_path $start -> [get_full_name $pin] ($class)"
}

# Setup at SS by path class
if {$mode eq "func"} {
  set setup [endpoint_records max SS]
  side_line setup_ss_$mode $setup
  array unset by_class
  foreach record $setup {
    lappend by_class([lindex $record 2]) [lindex $record 1]
  }
  # Name the count's classes in the record and gather the other unit classes in one row
  # Every class goes to setup_classes.tsv beside the record. A class with an endpoint under the margin is always named.
  set named {"IFFT arithmetic" "FFT arithmetic" "frame sequencer to loop" "u_nco_rotator internal" "NCO recursion"
    "u_real_split internal" "u_real_split to u_ifft" "macro reads" "macro writes" "clock gate enables"
    "west port (adc_ in)" "east port (cr_ in)" "east port (bb_ out)" "scan ports" "scan chain" "ring ports"
    "reset inputs" "clock crossings"}
  set rows {}
  set others {}
  set table [open $out_dir/setup_classes.tsv w]
  puts $table "class\tendpoints\tunder_margin\tworst_ps\ttns_ps"
  foreach class [lsort [array names by_class]] {
    set slacks $by_class($class)
    set under [llength [lmap slack $slacks { if {$slack >= $margin_ps} continue; set slack }]]
    set tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min($slack, 0.0)} }]]
    set row [list $class [llength $slacks] $under [tcl::mathfunc::min {*}$slacks] $tns]
    puts $table [join [list $class [llength $slacks] $under [format %.2f [lindex $row 3]] [format %.1f $tns]] \t]
    if {$class in $named || $under > 0} {
      lappend rows $row
    } else {
      lappend others $row
    }
  }
  close $table
  record ""
  record "Setup at SS by path class, worst first (every class in setup_classes.tsv)"
  record [format "%-34s %9s %6s %9s %10s" class endpoints under worst_ps tns_ps]
  foreach row [lsort -real -index 3 $rows] {
    record [format "%-34s %9d %6d %9.2f %10.1f" {*}$row]
  }
  if {[llength $others]} {
    set least [lindex [lsort -real -index 3 $others] 0]
    record [format "%-34s %9d %6d %9.2f %10.1f" "[llength $others] other unit classes" \
      [tcl::mathop::+ {*}[lmap row $others { lindex $row 1 }]] 0 [lindex $least 3] 0.0]
    record ""
    record [format "setup_ss_func_least_other_class %s (%.2f ps)" [lindex $least 0] [lindex $least 3]]
  }
  report_checks -path_delay max -scenes SS -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 2 > $out_dir/worst_setup.rpt
} else {
  side_line setup_ss_$mode [endpoint_records max SS]
}

# Hold at FF
record ""
side_line hold_ff_$mode [endpoint_records min FF]
report_checks -path_delay min -scenes FF -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 2 > $out_dir/worst_hold_$mode.rpt

# Port skew at SS and FF
# Sign-off holds the registers on port paths to the mean clock arrival of every register of their clock, macros
# aside, each register at the midpoint of its early and late arrival. The ASAP7 limit is 5% of the period and at
# least 30 ps. Before the tree the clocks are ideal, and there is nothing to measure.
if {$mode eq "func"} {
  record ""
  if {!$tree} {
    record "port_skew not measured, the clocks are ideal before the tree"
  } else {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set at_ports [port_register_pins]
    set table [open $out_dir/port_skew.tsv w]
    puts $table "clock\tcorner\tregister\tlatency_ps\tmean_ps\toffset_ps"
    foreach clock {clk ring_clk} {
      if {![dict exists $latencies $clock]} {
        error "grade_record: no register latency of $clock"
      }
      set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
      foreach corner {SS FF} {
        lassign [port_offsets [dict get $latencies $clock] $at_ports $corner] mean rows
        if {![llength $rows]} {
          error "grade_record: no register on a port path of $clock"
        }
        set farthest [lindex [lsort -real -decreasing -index 2 $rows] 0]
        foreach row $rows {
          lassign $row name latency offset
          puts $table [join [list $clock $corner $name [format %.2f [expr {1e12 * $latency}]] \
            [format %.2f [expr {1e12 * $mean}]] [format %.2f [expr {1e12 * $offset}]]] \t]
        }
        record [format "port_skew_%s_%s_ps %.2f at %s, mean arrival %.2f ps, %d port registers, at most %.1f ps" \
          [string tolower $corner] $clock [expr {1e12 * [lindex $farthest 2]}] [lindex $farthest 0] \
          [expr {1e12 * $mean}] [llength $rows] $limit]
      }
    }
    close $table
  }
}
puts "grade_record: $mode session done"
