# Path classes and port registers at the 800 ps clock

# Name the class of a path from its start and end
# The first rule that matches names the class. Paths between two other units are named by both units.
proc unit_of {name} {
  if {![regexp {^(u_[^./]+)\.} $name -> unit]} {
    return "top level"
  }
  return $unit
}
proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}
proc path_class {start end launch capture} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set from_port [$start is_top_level_port]
  set to_port [$end is_top_level_port]
  if {$from_port && [string match adc_* $start_name]} { return "west port (adc_ in)" }
  if {$from_port && [string match cr_* $start_name]} { return "east port (cr_ in)" }
  if {$to_port && [string match bb_* $end_name]} { return "east port (bb_ out)" }
  if {($from_port && [string match scan_* $start_name]) || ($to_port && [string match scan_* $end_name])} {
    return "scan ports"
  }
  if {$from_port && $start_name in {rst_n ring_rst_n}} { return "reset inputs" }
  if {$from_port || $to_port} { return "ring ports" }
  if {$launch ne $capture} { return "clock crossings" }
  if {[string match */SI $end_name] || [string match scan_lockup* $end_name]} { return "scan chain" }
  if {[string match */ENA $end_name]} { return "clock gate enables" }
  if {[on_macro $start]} { return "macro reads" }
  if {[on_macro $end]} { return "macro writes" }
  set from_unit [unit_of $start_name]
  set to_unit [unit_of $end_name]
  if {$from_unit eq "u_frame_sequencer" && $to_unit eq "u_tracking_loop"} { return "frame sequencer to loop" }
  if {[regexp {^u_nco_rotator\.(phase|frequency)\[.*/D$} $end_name]} { return "NCO recursion" }
  if {$from_unit eq "u_fft" && $to_unit eq "u_fft"} { return "FFT arithmetic" }
  if {$from_unit eq "u_ifft" && $to_unit eq "u_ifft"} { return "IFFT arithmetic" }
  if {$from_unit eq $to_unit} { return "$from_unit internal" }
  return "$from_unit to $to_unit"
}

# Time every endpoint on one side, at one scene or at the worst of all
# Returns records {pin slack_ps class startpoint}, worst first, one per endpoint. Figures come from a fresh path
# search, because the incremental worst slack can go stale after many cell swaps.
proc endpoint_records {side {scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set worst {}
  foreach end [find_timing_paths -path_delay $side {*}$scenes -group_path_count 100000000] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [expr {1e12 * [$end slack]}]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 1] <= $slack} continue
    set start [get_property $end startpoint]
    set launch [sta::get_property $end startpoint_clock]
    set launch [expr {$launch in {NULL {}} ? "" : [get_name $launch]}]
    set capture [$end target_clk]
    set capture [expr {$capture in {NULL {}} ? "" : [get_name $capture]}]
    dict set worst $name [list $pin $slack [path_class $start $pin $launch $capture] [get_full_name $start]]
  }
  return [lsort -real -index 1 [dict values $worst]]
}

# Name the clock pins of the registers that a port path starts or ends at
proc port_register_pins {} {
  set inputs {}
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] in {input bidirect} && ![sta::is_clock_src $pin]} {
      lappend inputs $pin
    }
  }
  $iterator finish
  set at_ports {}
  foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000000] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set at_ports [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set at_ports [get_full_name $pin] 1
  }
  return $at_ports
}

# Offset of each port register from the mean clock arrival of one clock
# Pins maps each register's clock pin to its arrival by corner, as ::clock_arrival::latencies gives it. Corner ""
# takes the only corner of a session that has one. Returns the mean and rows {register latency offset}, in seconds.
proc port_offsets {pins at_ports corner} {
  set values [lmap {pin corners} $pins { expr {$corner eq "" ? [lindex $corners 1] : [dict get $corners $corner]} }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set rows {}
  foreach {pin corners} $pins latency $values {
    set name [get_full_name $pin]
    if {![dict exists $at_ports $name]} continue
    lappend rows [list $name $latency [expr {abs($latency - $mean)}]]
  }
  return [list $mean $rows]
}
