# Bad database for the target check
source [file dirname [info script]]/../../flow/settings.tcl
set kind $::env(BAD_KIND)
read_views SS 0
read_db $::env(BAD_START)
set block [ord::get_db_block]
set changed 0

# Swap every logic cell to its SLVT twin
if {$kind eq "all_slvt"} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || ![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr changed
    }
  }
}

# Move the bin_quant cells to the north-east corner, far from the FFT outputs
if {$kind eq "quant_far"} {
  set core [$block getCoreArea]
  set movers {}
  foreach inst [$block getInsts] {
    if {![string match u_bin_quant.* [$inst getName]]} continue
    lappend movers $inst
    # Take the cell that drives the register's data input along
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend movers [$iterm getInst]
      }
    }
  }
  foreach inst [lsort -unique $movers] {
    $inst setLocation [expr {[$core xMax] - [ord::microns_to_dbu 3.0]}] \
      [expr {[$core yMax] - [ord::microns_to_dbu [expr {3.0 + 0.27 * $changed}]]}]
    incr changed
  }
}

puts "make_bad_database: $kind, $changed cells changed"
if {$changed == 0} {
  error "make_bad_database: nothing changed for $kind"
}
write_db $::env(BAD_DIR)/$kind.odb
