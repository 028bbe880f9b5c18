#!/usr/bin/env python3
# Switching activity of the gate netlist for the power estimate
import argparse
import re
import sys
import tomllib
from pathlib import Path

MODULE = re.compile(r"^module (\w+)\((.*?)\);\n(.*?)^endmodule\n", re.M | re.S)
DECLARATION = re.compile(r"^\s*(?:reg|wire)\b[^;]*?(\w+)\s*;\s*$")
NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
INSTANCE = re.compile(r"^(\s*\(INSTANCE )(\S+)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


# Cell models with only their ports traced
# Yosys declares the ports of a Liberty model first, so tracing stops at the first other declaration.
def command_models(arguments):
    work = Path(arguments.work)
    used = {line.split()[0] for line in (work / "cells.txt").read_text().splitlines() if line.strip()}
    modules = []
    found = set()
    for name in ("cell_models.v", "clock_gates.v"):
        for match in MODULE.finditer((work / name).read_text()):
            cell, ports, body = match.group(1), match.group(2), match.group(3)
            if cell not in used or cell in found:
                continue
            found.add(cell)
            port_names = {port.strip() for port in ports.split(",")}
            lines = []
            hidden = False
            for line in body.splitlines():
                declared = DECLARATION.match(line)
                if declared and declared.group(1) not in port_names and not hidden:
                    lines.append("  /* verilator tracing_off */")
                    hidden = True
                lines.append(line)
            if hidden:
                lines.append("  /* verilator tracing_on */")
            modules.append(f"module {cell}({ports});\n" + "\n".join(lines) + "\nendmodule\n")
    (work / "power_models.v").write_text("// Cell models for the power run\n\n" + "\n".join(modules))
    missing = sorted(used - found - {"fakeram7_64x21", "fakeregfile_64x64"})
    print(f"power: {len(found)} cell models, ports traced only")
    if missing:
        print(f"power: no model for {' '.join(missing)}")
        return 1
    return 0


# Verilator configuration that traces the cell and macro pins of the DUT
# read_saif annotates pins only, so the bench and the netlist's own wires are left out of the record.
def command_config(arguments):
    bench_lines = Path(arguments.bench).read_text().splitlines()
    first = last = None
    for number, line in enumerate(bench_lines, 1):
        if first is None and re.match(r"^\s*claytonia_ddc\s+dut\s*\(", line):
            first = number
        elif first is not None and re.match(r"^\s*\);", line):
            last = number
            break
    if first is None or last is None:
        print(f"power: no claytonia_ddc dut instance in {arguments.bench}")
        return 1
    wires = [number for number, line in enumerate(Path(arguments.netlist).read_text().splitlines(), 1)
             if re.match(r"^\s*wire\b", line)]
    lines = [
        "`verilator_config",
        f'tracing_off -file "*{Path(arguments.bench).name}"',
        f'tracing_on -file "*{Path(arguments.bench).name}" -lines {first}-{last}']
    if wires:
        lines.append(f'tracing_off -file "*{Path(arguments.netlist).name}" -lines {wires[0]}-{wires[-1]}')
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


# Stated power of each macro, which sign-off adds to the Liberty's
def command_macros(arguments):
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    stated = limits.get("power", {}).get("macro_mw", {})
    print(" ".join(f"{name} {value}" for name, value in sorted(stated.items())))
    return 0


# Clk period of a case set, from the one line of its period_ps.txt that is not a comment
def case_set_period(folder):
    path = folder / "period_ps.txt"
    if not path.is_file():
        print(f"power: no {path}")
        return None
    lines = [line.strip() for line in path.read_text().splitlines()
             if line.strip() and not line.strip().startswith("//")]
    if len(lines) != 1 or not lines[0].isdigit() or int(lines[0]) == 0:
        print(f"power: {path} does not hold one period in ps")
        return None
    return int(lines[0])


# Steady window of a case, from its expected output
# The bench measures from the first to the last output marker, at the clk edge of each line, and runs a case at the
# period of its set.
def command_window(arguments):
    bench = Path(arguments.bench).read_text()
    found = re.search(r"localparam\s+longint\s+CLK_FIRST_PS\s*=\s*(\d+)\s*;", bench)
    if not found:
        print(f"power: no CLK_FIRST_PS in {arguments.bench}")
        return 1
    folder = Path(arguments.case)
    period = case_set_period(folder.resolve().parent)
    if period is None:
        return 1
    if arguments.period_ps is not None and arguments.period_ps != period:
        print(f"power: {folder} is timed for {period} ps, not {arguments.period_ps} ps")
        return 1
    info = [line.strip() for line in (folder / "info.hex").read_text().splitlines()
            if line.strip() and not line.strip().startswith("//")]
    count = int(info[0], 16)
    words = []
    for line in (folder / "exp_clk.hex").read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("@"):
            print("power: addresses in exp_clk.hex are not supported")
            return 1
        words.extend(int(word.replace("_", ""), 16) for word in line.split())
    words = words[:count]
    checked = [index for index, word in enumerate(words) if word >> 22 & 1]
    markers = [index for index in checked if words[index] >> 21 & 1 and words[index] >> 20 & 1]
    if len(markers) < 2:
        print(f"power: fewer than two output markers expected in {folder}")
        return 1
    first = int(found.group(1))
    print(*(first + period * index for index in (markers[0], markers[-1], checked[0])))
    return 0


# Activity between two records of one run
# Verilator writes the totals from time 0, so the record up to the window's start is taken off the one up to its end.
# Instance names get the escaped brackets that the database uses.
def command_subtract(arguments):
    start = end = None
    nets = 0
    with open(arguments.start) as early, open(arguments.end) as late, open(arguments.out, "w") as out:
        for number, (line_early, line_late) in enumerate(zip(early, late), 1):
            line_early = line_early.rstrip("\n")
            line_late = line_late.rstrip("\n")
            net_early = NET.match(line_early)
            net_late = NET.match(line_late)
            if net_early and net_late and net_early.group(2) == net_late.group(2):
                if start is None:
                    print(f"power: activity before the duration at line {number} of {arguments.end}")
                    return 1
                t1 = int(net_late.group(4)) - int(net_early.group(4))
                toggles = int(net_late.group(5)) - int(net_early.group(5))
                t0 = end - start - t1
                if t0 < 0 or t1 < 0 or toggles < 0:
                    print(f"power: negative activity at line {number} of {arguments.end}")
                    return 1
                out.write(f"{net_late.group(1)}{net_late.group(2)} (T0 {t0}) (T1 {t1}) (TZ 0) (TX 0) (TB 0) "
                          f"(TC {toggles}))\n")
                nets += 1
                continue
            duration_early = DURATION.match(line_early)
            duration_late = DURATION.match(line_late)
            if duration_early and duration_late:
                start = int(duration_early.group(1))
                end = int(duration_late.group(1))
                if end <= start:
                    print(f"power: window ends at {end}, before its start at {start}")
                    return 1
                out.write(f"(DURATION {end - start})\n")
                continue
            if line_early != line_late:
                print(f"power: the two records differ at line {number}")
                return 1
            instance = INSTANCE.match(line_late)
            if instance:
                name = instance.group(2).replace("[", "\\[").replace("]", "\\]")
                out.write(f"{instance.group(1)}{name}\n")
            else:
                out.write(line_late + "\n")
        if early.readline() or late.readline():
            print("power: the two records differ in length")
            return 1
    if start is None:
        print("power: no duration in the records")
        return 1
    print(f"power: window of {end - start} ps, {nets} traced signals")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Switching activity for the power estimate")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="cell models with their ports traced")
    models.add_argument("work")
    config = commands.add_parser("config", help="Verilator tracing configuration")
    config.add_argument("bench")
    config.add_argument("netlist")
    config.add_argument("out")
    macros = commands.add_parser("macros", help="stated macro powers in mW")
    macros.add_argument("limits")
    window = commands.add_parser("window", help="steady window of a case in ps")
    window.add_argument("bench")
    window.add_argument("case")
    window.add_argument("--period-ps", type=int, help="clk period that the case set must have")
    subtract = commands.add_parser("subtract", help="SAIF of the window between two records")
    subtract.add_argument("start")
    subtract.add_argument("end")
    subtract.add_argument("out")
    arguments = parser.parse_args()
    handlers = {"models": command_models, "config": command_config, "macros": command_macros,
                "window": command_window, "subtract": command_subtract}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
