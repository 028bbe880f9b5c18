# Timing count at the 800 ps clock
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/grade_record_paths.tcl
suppress_message STA 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    error "fast_count: $name is not set"
  }
  return $default
}

proc say {text} {
  global report
  puts "fast_count: $text"
  puts $report $text
  flush $report
}

# Read the settings
# One session times one mode at one corner, as sign-off does. COUNT_MODE power repeats sign-off's power setup instead.
if {![file isfile constraints/fast/func.sdc]} {
  error "fast_count: run from the project's root"
}
set mode [setting COUNT_MODE func]
set corner [setting COUNT_CORNER SS]
set out_dir [setting COUNT_OUT required]
set signoff_dir [setting COUNT_SIGNOFF build/signoff_metal]
set odb_path [setting COUNT_ODB build/metal/final.odb]
set swaps_path [setting COUNT_SWAPS ""]
set rounds_max [setting COUNT_ROUNDS 3]
set margin_ps [setting COUNT_MARGIN_PS 10.0]
set rvt_floor_ps [setting COUNT_RVT_PS 150.0]
if {$mode ni {func scan_shift power}} {
  error "fast_count: COUNT_MODE $mode is none of func, scan_shift, power"
}
if {$mode eq "power"} {
  set corner SS
}
set label ${mode}_$corner
file mkdir $out_dir
set report [open $out_dir/$label.txt w]
set_thread_count $threads
say "$label: [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}], $odb_path, $threads threads"

# Take the Liberty, parasitics and power setup that sign-off used for this database
# Sign-off mends the kit's clock-gate arcs in its own copy of the sequential Liberty, so its list is read back from its
# session script rather than built again here.
proc signoff_value {script name} {
  if {![file readable $script]} {
    error "fast_count: cannot read $script"
  }
  set channel [open $script]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    error "fast_count: no ::so::$name in $script"
  }
  set words [lmap {whole inner} [regexp -all -inline {"([^"]*)"} $value] { set inner }]
  if {![llength $words]} {
    error "fast_count: cannot parse ::so::$name in $script"
  }
  return $words
}
if {$mode eq "power"} {
  set session_script $signoff_dir/power/power.tcl
} else {
  set session_script $signoff_dir/timing/$mode/$corner/sta.tcl
}
set libs [signoff_value $session_script libs]
set spef_path [setting COUNT_SPEF [signoff_value $session_script spef]]
foreach path [concat $libs [list $odb_path $spef_path]] {
  if {![file readable $path]} {
    error "fast_count: cannot read $path"
  }
}
say "$label: [llength $libs] Liberty files from $session_script, parasitics $spef_path"

# Load the design
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_path
set block [ord::get_db_block]

proc read_parasitics {} {
  global spef_path
  set channel [open $spef_path]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider] || [string match {\*NAME_MAP*} $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef_path
  sta::set_path_divider /
}
read_parasitics

# Count placed cells by threshold flavour
# Macros, fill, decap and taps stay out, as in sign-off's placed_cells.
set flavour_counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr flavour_counts SLVT }
    {_ASAP7_75t_L$} { dict incr flavour_counts LVT }
    {_ASAP7_75t_R$} { dict incr flavour_counts RVT }
    default { dict incr flavour_counts other }
  }
}
set placed [tcl::mathop::+ {*}[dict values $flavour_counts]]
say "$label: placed cells $placed, by flavour $flavour_counts"
set census [open $out_dir/${label}_census.tsv w]
puts $census "flavour\tcells"
dict for {flavour count} $flavour_counts {
  puts $census "$flavour\t$count"
}
close $census

# Count every master but the macros, for leakage priced from the Liberty
set master_counts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict incr master_counts [[$inst getMaster] getName]
  }
}
set census [open $out_dir/${label}_masters.tsv w]
puts $census "master\tcells"
foreach master [lsort [dict keys $master_counts]] {
  puts $census "$master\t[dict get $master_counts $master]"
}
close $census

# Read the swap list
# Rows are instance, master before, master after and step: slvt_N for round N of the SLVT swap, lvt for an RVT cell
# taken back to LVT.
proc read_swaps {path} {
  set channel [open $path]
  set rows {}
  gets $channel header
  if {$header ne "instance\tbefore\tafter\tstep"} {
    error "fast_count: $path does not start with the swap list header"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![regexp {^(slvt_[0-9]+|lvt)$} [lindex $fields 3]]} {
      error "fast_count: cannot parse '$line' in $path"
    }
    lappend rows $fields
  }
  close $channel
  if {![llength $rows]} {
    error "fast_count: no swaps in $path"
  }
  return $rows
}

# Split the swap list at its first LVT row
# The SLVT rounds come first and the LVT rows and any rounds after them second, each applied in the order written.
proc swap_phases {rows} {
  set first [lsearch -exact -index 3 $rows lvt]
  if {$first < 0} {
    return [list $rows {}]
  }
  return [list [lrange $rows 0 [expr {$first - 1}]] [lrange $rows $first end]]
}

# Apply swap rows, each from its recorded master
proc apply_swaps {rows} {
  foreach row $rows {
    lassign $row name before after step
    set inst [get_cells -quiet $name]
    if {$inst eq ""} {
      error "fast_count: swap list names $name, which is not in the design"
    }
    if {[get_property $inst ref_name] ne $before} {
      error "fast_count: $name is [get_property $inst ref_name], and the swap list expects $before"
    }
    replace_cell $inst $after
  }
  return [llength $rows]
}

# Repeat sign-off's power run
if {$mode eq "power"} {
  # Annotate the workload as sign-off did
  set activity_path [signoff_value $session_script annotate]
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $signoff_dir/power/ports.sdc
  namespace eval ::so {}
  source $activity_path
  say "power: activity from $activity_path"

  # Sum the standard cells' power, macros aside
  proc cell_power {} {
    set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
    set scene [sta::cmd_scene]
    foreach inst [sta::network_leaf_instances] {
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
      foreach part {internal switching leakage total} value [sta::instance_power $inst $scene] {
        dict set sums $part [expr {[dict get $sums $part] + $value}]
      }
    }
    return $sums
  }
  set table [open $out_dir/power.tsv w]
  puts $table "state\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  proc power_row {state} {
    global table
    set sums [cell_power]
    set row [lmap part {internal switching leakage total} { format %.4f [expr {1e3 * [dict get $sums $part]}] }]
    puts $table [join [list $state {*}$row] \t]
    flush $table
    say "power: $state internal [lindex $row 0] mW, switching [lindex $row 1] mW, leakage [lindex $row 2] mW,\
      cell power [lindex $row 3] mW"
  }
  power_row delivered

  # Apply the swaps and sum again
  if {$swaps_path ne ""} {
    lassign [swap_phases [read_swaps $swaps_path]] first second
    say "power: [apply_swaps $first] cells to SLVT"
    power_row slvt
    say "power: [apply_swaps $second] RVT cells to LVT and the rounds after them"
    power_row slvt_lvt
  }
  close $table
  close $report
  exit
}

# Constrain as sign-off does
# The parasitics are read again after the SDC, because the arrival that at_mean_arrival asks for leaves each net's
# reduced model in place, and a later set_load would not reach it.
set sdc_path [setting COUNT_SDC [dict get {func constraints/fast/func.sdc scan_shift constraints/scan_shift.sdc} $mode]]
set ::clock_tree_built 1
source $sdc_path
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
set periods [lmap clock [all_clocks] { format %s=%g [get_name $clock] [get_property $clock period] }]
say "$label: constraints $sdc_path, clocks $periods"

# Time every endpoint on one side
# Returns endpoint records {pin slack_ps class}, worst first, one per endpoint, and writes them to a table.
proc time_endpoints {side state} {
  global out_dir label
  set records [endpoint_records $side]
  set table [open $out_dir/${label}_[expr {$side eq "max" ? "setup" : "hold"}]_$state.tsv w]
  puts $table "endpoint\tunit\tclass\tslack_ps\tstartpoint"
  foreach record $records {
    lassign $record pin slack class start
    set name [get_full_name $pin]
    set unit [expr {[$pin is_top_level_port] ? "ports" : [unit_of $name]}]
    puts $table [join [list $name $unit $class [format %.2f $slack] $start] \t]
  }
  close $table
  return [lmap record $records { lrange $record 0 2 }]
}

# Print count, worst and total negative slack by class and by unit
proc summarize {side state records} {
  global margin_ps
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  set under [lmap record $records { if {[lindex $record 1] >= $margin_ps} continue; set record }]
  set negative [lmap record $under { if {[lindex $record 1] >= 0} continue; lindex $record 1 }]
  set worst [expr {[llength $records] ? [format %.2f [lindex $records 0 1]] : "none"}]
  say "$word $state: [llength $records] endpoints, worst $worst ps, [llength $under] under +$margin_ps ps,\
    [llength $negative] negative, TNS [format %.1f [tcl::mathop::+ 0.0 {*}$negative]] ps"
  foreach key {class unit} {
    array unset figures
    foreach record $under {
      lassign $record pin slack class
      set unit [expr {[$pin is_top_level_port] ? "ports" : [unit_of [get_full_name $pin]]}]
      set group [expr {$key eq "class" ? $class : $unit}]
      lappend figures($group) $slack
    }
    foreach group [lsort [array names figures]] {
      set slacks $figures($group)
      set tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min($slack, 0.0)} }]]
      say [format "  %-5s %-34s %5d under, worst %8.2f ps, TNS %9.1f ps" $key $group [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] $tns]
    }
  }
}

# Read a pin's slack, or "" where no path passes
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Collect the cells on the failing paths
# From each failing endpoint, worst first, the search walks back through every pin under the margin, and stops at
# registers, ports and pins already walked. A cell is charged to the class of the first endpoint that reaches it,
# so each cell is counted once and the classes add up to the whole set. Returns {instance_name class}.
proc failing_cells {records} {
  global margin_ps
  set seen {}
  set charged {}
  foreach record $records {
    lassign $record pin slack class
    if {$slack >= $margin_ps} break
    set waiting [$pin vertices]
    while {[llength $waiting]} {
      set vertex [lindex $waiting end]
      set waiting [lrange $waiting 0 end-1]
      set here [$vertex pin]
      if {[$here is_top_level_port] && [$here is_driver]} continue
      if {[$here is_driver] && ![$here is_top_level_port]} {
        set name [get_full_name [$here instance]]
        if {![dict exists $charged $name]} {
          dict set charged $name $class
        }
      }
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational "tristate enable" "tristate disable" "Latch D to Q"}} continue
        set from [$edge from]
        if {[dict exists $seen $from]} continue
        set from_pin [$edge from_pin]
        if {[sta::is_clock $from_pin]} continue
        set from_slack [pin_slack $from_pin max]
        if {$from_slack eq "" || $from_slack >= $margin_ps} continue
        dict set seen $from 1
        lappend waiting $from
      }
      $edges finish
    }
  }
  return $charged
}

# Give the reason a cell keeps its master, or "" for one that may take its SLVT twin
# Flops keep theirs: their outputs also start the scan chain's shift paths, whose FF hold is the design's least, and
# their clock pins are sinks of the tree that sets the port skew.
proc exclusion {name master} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master ne "NULL" && [$db_master isBlock]} { return macro }
  if {[string match spare_* $name]} { return spare }
  if {[regexp {^TIE(HI|LO)} $master]} { return tie }
  if {[string match HB* $master] || [string match hold* $name]} { return "hold cell" }
  if {[regexp {^(clkbuf|delaybuf|clkload|ring_clk_delay)} $name] || [string match ICG* $master]} { return "clock tree" }
  if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} { return flop }
  if {[string match *_ASAP7_75t_SL $master]} { return SLVT }
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] eq "NULL"
    || [get_lib_cells -quiet */$twin] eq ""} {
    return "no SLVT twin"
  }
  return ""
}
proc flavour_of {master} {
  switch -regexp -- $master {
    {_ASAP7_75t_SL$} { return SLVT }
    {_ASAP7_75t_L$} { return LVT }
    {_ASAP7_75t_R$} { return RVT }
  }
  return other
}

# Write the cells of one state and print them by class and by reason
proc cell_table {state charged} {
  global out_dir label
  set table [open $out_dir/${label}_cells_$state.tsv w]
  puts $table "instance\tmaster\tflavour\tclass\tslack_ps\tkept"
  array unset by_class
  array unset by_reason
  dict for {name class} $charged {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set reason [exclusion $name $master]
    set slack ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set value [pin_slack $pin max]
      if {$value ne "" && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
    puts $table [join [list $name $master [flavour_of $master] $class [format %.2f $slack] $reason] \t]
    dict incr by_class($class) [expr {$reason eq "" ? "swap" : $reason}]
    incr by_reason([expr {$reason eq "" ? "to swap" : $reason}])
  }
  close $table
  set counts [lmap reason [lsort [array names by_reason]] { format "%s %d" $reason $by_reason($reason) }]
  say [join [concat [list "cells $state: [dict size $charged] on failing paths"] $counts] {, }]
  foreach class [lsort [array names by_class]] {
    say [format "  class %-34s %s" $class $by_class($class)]
  }
}

# Tabulate the slack of every east and west port bit
proc port_table {state} {
  global out_dir label
  set table [open $out_dir/${label}_ports_$state.tsv w]
  puts $table "port\tdirection\tsetup_ps\thold_ps"
  set worst {}
  foreach port [lsort -dictionary [lmap pin [get_ports {adc_data* cr_err* bb_*}] { get_full_name $pin }]] {
    set pin [get_ports $port]
    set direction [get_property $pin direction]
    set values {}
    foreach side {max min} {
      set slack [pin_slack $pin $side]
      lappend values [expr {$slack eq "" ? "-" : [format %.2f $slack]}]
    }
    puts $table [join [list $port $direction {*}$values] \t]
    set group [regsub {[\[_].*$} $port ""]
    foreach side {setup hold} value $values {
      if {$value ne "-" && (![dict exists $worst $group,$side] || $value < [lindex [dict get $worst $group,$side] 0])} {
        dict set worst $group,$side [list $value $port]
      }
    }
  }
  close $table
  foreach group {adc cr bb} {
    set line "ports $state: $group"
    foreach side {setup hold} {
      if {[dict exists $worst $group,$side]} {
        lassign [dict get $worst $group,$side] value port
        append line " worst $side $value ps at $port,"
      } else {
        append line " no $side path,"
      }
    }
    say [string trimright $line ,]
  }
}

# Measure the port skew as sign-off does
# The registers that a port path starts or ends at, each at the midpoint of its early and late clock arrival, against
# the mean over every register of the clock, macros aside. The ASAP7 limit is 5% of the period and at least 30 ps.
proc port_skew {state} {
  global out_dir label
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set at_ports [port_register_pins]
  set table [open $out_dir/${label}_skew_$state.tsv w]
  puts $table "clock\tregister\tlatency_ps\tmean_ps\toffset_ps"
  dict for {clock pins} $latencies {
    lassign [port_offsets $pins $at_ports ""] mean rows
    set skew 0.0
    set farthest ""
    foreach row $rows {
      lassign $row name latency offset
      puts $table [join [list $clock $name [format %.2f [expr {1e12 * $latency}]] [format %.2f [expr {1e12 * $mean}]] \
        [format %.2f [expr {1e12 * $offset}]]] \t]
      if {$offset > $skew} {
        set skew $offset
        set farthest $name
      }
    }
    set period [expr {[get_property [get_clocks $clock] period]}]
    say [format "port skew %s: %s %.2f ps at %s, mean arrival %.2f ps, limit %.1f ps" $state $clock \
      [expr {1e12 * $skew}] $farthest [expr {1e12 * $mean}] [expr {max(0.05 * $period, 30.0)}]]
  }
  close $table
}

# Count slew and capacitance violators
# The SDC sets no fanout limit, and this OpenSTA crashes when asked for the fanout violators.
proc electrical {state} {
  say "electrical $state: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violators"
}

# Time one state of the design
proc time_state {state} {
  global out_dir label
  set results {}
  foreach side {max min} {
    set records [time_endpoints $side $state]
    summarize $side $state $records
    dict set results $side $records
  }
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 2 \
    > $out_dir/${label}_worst_$state.rpt
  report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 2 \
    >> $out_dir/${label}_worst_$state.rpt
  port_table $state
  electrical $state
  return $results
}

# Time the delivered design
set before [time_state delivered]
port_skew delivered

if {$swaps_path ne ""} {
  # Apply a given swap list and time again
  lassign [swap_phases [read_swaps $swaps_path]] first second
  say "swaps: [apply_swaps $first] cells to SLVT from $swaps_path"
  time_state slvt
  say "swaps: [apply_swaps $second] RVT cells to LVT and the rounds after them"
  time_state slvt_lvt
  port_skew slvt_lvt
  close $report
  exit
}
if {$mode ne "func" || $corner ne "SS"} {
  close $report
  exit
}

# Collect the cells on the failing paths of the delivered design
set charged [failing_cells [dict get $before max]]
cell_table delivered $charged

# Find the RVT cells under the flow's RVT threshold at 800 ps
set rvt_rows {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_R $master]} continue
  set name [get_full_name $inst]
  set reason [exclusion $name $master]
  if {$reason ni {"" "no SLVT twin"}} continue
  set slack ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set value [pin_slack $pin max]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq "" || $slack >= $rvt_floor_ps} continue
  set lvt [regsub {_R$} $master _L]
  if {[[ord::get_db] findMaster $lvt] eq "NULL"} {
    error "fast_count: $master has no LVT twin"
  }
  lappend rvt_rows [list $name $master $lvt $slack]
}
say "RVT: [llength $rvt_rows] RVT logic cells under +$rvt_floor_ps ps of setup slack"

# Swap the cells on the failing paths to SLVT, round by round
# Each round times the design again and takes the cells that are still on a failing path and may still change. The
# round number runs on across calls, and each timed state is named by the given prefix and the round.
set swap_rows {}
set round 0
proc swap_rounds {prefix} {
  global charged results swap_rows round rounds_max state
  for {set count 0} {$count < $rounds_max} {incr count} {
    set changes {}
    dict for {name class} $charged {
      set master [get_property [get_cells $name] ref_name]
      if {[exclusion $name $master] ne ""} continue
      lappend changes [list $name $master [regsub {_[LR]$} $master _SL]]
    }
    if {![llength $changes]} {
      say "round [expr {$round + 1}]: no cell left to swap"
      return
    }
    incr round
    foreach change $changes {
      lassign $change name master twin
      replace_cell [get_cells $name] $twin
      lappend swap_rows [list $name $master $twin slvt_$round]
    }
    say "round $round: [llength $changes] cells to SLVT"
    set state ${prefix}slvt_$round
    set results [time_state $state]
    set charged [failing_cells [dict get $results max]]
    cell_table $state $charged
  }
}
set state delivered
set results $before
swap_rounds ""

# Price the flops that remain on failing paths
# They take their SLVT twins for one timing only and then get their masters back, so the swap list keeps logic cells.
set flop_changes {}
dict for {name class} $charged {
  set master [get_property [get_cells $name] ref_name]
  if {[exclusion $name $master] ne "flop" || ![regsub {_[LR]$} $master _SL twin]
    || [get_lib_cells -quiet */$twin] eq ""} continue
  lappend flop_changes [list $name $master $twin]
}
if {[llength $flop_changes]} {
  set worst_before [lindex [dict get $results max] 0 1]
  foreach change $flop_changes {
    replace_cell [get_cells [lindex $change 0]] [lindex $change 2]
  }
  say "flops: [llength $flop_changes] flops on the failing paths to SLVT for one timing:\
    [lsort [lmap change $flop_changes { lindex $change 0 }]]"
  summarize max flops [time_endpoints max flops]
  summarize min flops [time_endpoints min flops]
  foreach change $flop_changes {
    replace_cell [get_cells [lindex $change 0]] [lindex $change 1]
  }
  set worst_after [lindex [time_endpoints max $state] 0 1]
  if {abs($worst_after - $worst_before) > 0.005} {
    error "fast_count: worst setup slack $worst_after ps with the flops put back, $worst_before ps before"
  }
  say "flops: masters put back, worst setup slack [format %.2f $worst_after] ps again"
}

# Take the RVT cells that stayed off the swap back to LVT
# Their larger input capacitance can push a swapped path back under the margin, so SLVT rounds follow where needed.
set swapped {}
foreach row $swap_rows {
  dict set swapped [lindex $row 0] 1
}
set lvt_count 0
foreach row $rvt_rows {
  lassign $row name master lvt slack
  if {[dict exists $swapped $name]} continue
  replace_cell [get_cells $name] $lvt
  lappend swap_rows [list $name $master $lvt lvt]
  incr lvt_count
}
say "RVT: $lvt_count cells back to LVT, [expr {[llength $rvt_rows] - $lvt_count}] already swapped to SLVT"
set state lvt
set results [time_state lvt]
set charged [failing_cells [dict get $results max]]
cell_table lvt $charged
swap_rounds lvt_

# Time the end state
time_state slvt_lvt
port_skew slvt_lvt

# Write the swap list and the RVT table
set table [open $out_dir/swaps.tsv w]
puts $table "instance\tbefore\tafter\tstep"
foreach row $swap_rows {
  puts $table [join $row \t]
}
close $table
set table [open $out_dir/rvt.tsv w]
puts $table "instance\tmaster\tlvt\tslack_ps"
foreach row $rvt_rows {
  lassign $row name master lvt slack
  puts $table [join [list $name $master $lvt [format %.2f $slack]] \t]
}
close $table
say "wrote $out_dir/swaps.tsv ([llength $swap_rows] rows) and $out_dir/rvt.tsv"
close $report
