# Synthesis of claytonia_ddc
yosys -import
source [file dirname [info script]]/settings.tcl

set liberty_args {}
foreach lib [concat [cell_libs LVT SS] [list $clock_gate_lib(SS)]] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -lib -overwrite {*}[cell_libs LVT SS] $clock_gate_lib(SS)
read_liberty -lib -overwrite {*}$macro_libs

# Read the RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
if {[info exists ::env(FFT_WIDTH)] && $::env(FFT_WIDTH) ne ""} {
  lappend slang_args -G FFT_WIDTH=$::env(FFT_WIDTH)
}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and optimize by module
# Carry chains map to Kogge-Stone look-ahead, and no adder cells are used.
synth -top $top -booth -run :fine
synth -top $top -booth -noabc -extra-map [file dirname $platform_dir]/common/lcu_kogge_stone.v -run fine:check
opt -purge

# Gate enables of eight flops or more
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
set constraints_file $build_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
# Map against the target delay with ABC's own delay script
# A script with buffering and sizing (map -B 0.9, buffer, upsize, dnsize) gave 62% more cells for the same placed
# timing; buffering and sizing are left to repair_design and repair_timing on the placed design. The target is the
# clock period unless a speed grade sets one of its own.
abc -D $abc_target_ps -constr $constraints_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Report cells by unit
# Every instance has a module of its own here, named after its path, so a unit is the sum of its modules.
tee -q -o $build_dir/synth_hier.json stat -json {*}$liberty_args -top $top
set unit_script {
import json, re, sys
text = open(sys.argv[1]).read()
modules = json.loads(text[text.find(chr(123)):])["modules"]
units = {}
for name, module in modules.items():
    match = re.search(r"\$claytonia_ddc\.([^.]+)", name)
    unit = match.group(1) if match else "(top)"
    cells = sum(count for kind, count in module["num_cells_by_type"].items() if "_ASAP7_75t_" in kind)
    flops = sum(count for kind, count in module["num_cells_by_type"].items() if kind.startswith(("DFF", "SDF")))
    gates = sum(count for kind, count in module["num_cells_by_type"].items() if kind.startswith("ICG"))
    macros = sum(count for kind, count in module["num_cells_by_type"].items() if kind.startswith("fake"))
    # Module areas include their submodules
    area = module.get("area", 0.0)
    for kind, count in module["num_cells_by_type"].items():
        if "\\" + kind in modules:
            area -= count * modules["\\" + kind].get("area", 0.0)
        elif kind in modules:
            area -= count * modules[kind].get("area", 0.0)
    entry = units.setdefault(unit, [0, 0, 0, 0, 0.0])
    for index, value in enumerate((cells, flops, gates, macros, area)):
        entry[index] += value
with open(sys.argv[2], "w") as report:
    report.write("%-20s %8s %7s %6s %6s %10s\n" % ("unit", "cells", "flops", "icg", "macros", "area_um2"))
    for unit, (cells, flops, gates, macros, area) in sorted(units.items(), key=lambda item: -item[1][4]):
        report.write("%-20s %8d %7d %6d %6d %10.1f\n" % (unit, cells, flops, gates, macros, area))
    total = [sum(entry[index] for entry in units.values()) for index in range(5)]
    report.write("%-20s %8d %7d %6d %6d %10.1f\n" % ("total", *total))
}
exec python3 -c $unit_script $build_dir/synth_hier.json $build_dir/synth_stat.txt
log [read_text $build_dir/synth_stat.txt]

# Flatten and finish
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o $build_dir/synth_check.txt check
check -assert -mapped
tee -o $build_dir/synth_total.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
