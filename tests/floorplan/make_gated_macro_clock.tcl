# Database with a macro clock behind a clock gate
read_db $::env(BAD_START)
set block [ord::get_db_block]

# Pick the first macro clock pin
set macro_pin ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && $macro_pin eq ""} {
      set macro_pin $iterm
    }
  }
}
set clock_net [$macro_pin getNet]

# Put a clock gate between the pin and its clock
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] bad_macro_clock_gate]
set gated [odb::dbNet_create $block bad_macro_clock]
[$gate findITerm CLK] connect $clock_net
[$gate findITerm GCLK] connect $gated
$macro_pin disconnect
$macro_pin connect $gated
lassign [[$macro_pin getInst] getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
puts "gated [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
write_db $::env(BAD_DIR)/gated_macro_clock.odb
