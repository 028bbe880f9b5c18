# Loop-path equivalence
yosys -import

set gold_root $::env(EQUIV_GOLD)
set gate_root $::env(EQUIV_GATE)
set report_dir $::env(EQUIV_REPORTS)
source $gold_root/flow/settings.tcl

# Elaborate a tree to a flat generic netlist
# Only the names of ports are kept in the end, so that equiv_make matches those and nothing else. An internal net of
# the same name may compute something else in the other tree (integrator_sum does).
proc read_tree {root name} {
  global top macro_masters macro_libs

  design -reset
  read_liberty -lib -overwrite {*}$macro_libs
  set files {}
  foreach file [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} \
      $root/design.json] {
    lappend files [file join $root $file]
  }
  set slang_args [list --top $top --ignore-assertions -D SYNTHESIS]
  if {[info exists ::env(FFT_WIDTH)] && $::env(FFT_WIDTH) ne ""} {
    lappend slang_args -G FFT_WIDTH=$::env(FFT_WIDTH)
  }
  foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
  }
  read_slang {*}$slang_args {*}$files
  setattr -unset init
  hierarchy -check -top $top

  # Keep every register under its own name
  # No opt_merge or opt_dff runs: a merge of two equal flops keeps one of their names, and not always the same one in
  # both trees.
  yosys proc
  flatten
  opt_expr
  opt_clean
  memory_map
  opt_clean

  # Tie undefined bits low, as synthesis does
  setundef -zero

  # Unmap enables and resets into the D logic
  # Each flop is then a plain D flop whose input is its whole next state.
  dffunmap
  tee -q -o $::report_dir/$name.stat stat -width
  tee -q -o $::report_dir/$name.selection select -list t:*dff* %co:+\[Q\] w:* %i

  # Keep only the names of ports and of the wires at the flop outputs
  # A register can have aliases, such as ifbin_pending for hold_ifbin, and the cut below must not pick one of those.
  yosys rename -hide w:* x:* %d t:*dff* %co:+\[Q\] w:* %i %d
  opt_clean

  # Cut at the macros and the flops
  # A macro's inputs and a flop's D and clock become outputs to be proved, and a macro's outputs and a flop's Q become
  # inputs shared by both trees. What is left is combinational.
  expose -evert-dff t:*dff*
  expose -evert {*}[lmap master $macro_masters {string cat t:$master}]
  yosys rename -hide w:* x:* %d
  opt_clean
  select -assert-none t:*dff* {*}[lmap master $macro_masters {string cat t:$master}]
  tee -q -o $::report_dir/$name.ports dump x:*

  yosys rename $top $name
  design -stash $name
}

puts "equiv: reading the two-patch tree $gold_root"
read_tree $gold_root gold
puts "equiv: reading the three-patch tree $gate_root"
read_tree $gate_root gate

# Compare the registers and the cut points by name
proc read_selection {path} {
  set handle [open $path]
  set lines [lsort [split [string trim [read $handle]] \n]]
  close $handle
  return [lmap line $lines {regsub {^[^/]*/} $line {}}]
}

proc read_ports {path} {
  set handle [open $path]
  set ports {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*wire\s+(.*\s)?\\?(\S+)$} $line -> options port]} {
      set width 1
      regexp {width (\d+)} $options -> width
      set direction [expr {[string match *output* $options] ? "output" : "input"}]
      lappend ports [list $port $direction $width]
    }
  }
  close $handle
  return [lsort -index 0 $ports]
}

set gold_flops [read_selection $report_dir/gold.selection]
set gate_flops [read_selection $report_dir/gate.selection]
puts "equiv: [llength $gold_flops] registers in the two-patch tree, [llength $gate_flops] in the three-patch tree"
if {$gold_flops ne $gate_flops} {
  error "equiv: the two trees have different registers, see $report_dir/gold.selection and gate.selection"
}
set gold_ports [read_ports $report_dir/gold.ports]
set gate_ports [read_ports $report_dir/gate.ports]
puts "equiv: [llength $gold_ports] ports after the cut in the two-patch tree, [llength $gate_ports] in the three-patch tree"
if {$gold_ports ne $gate_ports} {
  error "equiv: the two trees have different ports after the cut, see $report_dir/gold.ports and gate.ports"
}

# Count the points by kind
array set points {next_state 0 clock 0 reset 0 macro_input 0 output 0}
foreach port $gold_ports {
  lassign $port name direction width
  if {$direction ne "output"} {
    continue
  }
  switch -glob -- $name {
    *.d { incr points(next_state) $width }
    *.c { incr points(clock) $width }
    *.r - *.v { incr points(reset) $width }
    *.* { incr points(macro_input) $width }
    default { incr points(output) $width }
  }
}
puts "equiv: points by kind: $points(next_state) flop next-state bits, $points(clock) flop clocks,\
  $points(reset) asynchronous reset bits, $points(macro_input) macro input bits, $points(output) output bits"

# Build the equivalence module
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv

# Prove the points
puts "equiv: proving with equiv_simple"
equiv_simple
tee -o $report_dir/status.txt equiv_status
equiv_status -assert
