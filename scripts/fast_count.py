#!/usr/bin/env python3
# Summary of the timing count at 800 ps
import argparse
import collections
import csv
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
LEAKAGE = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?\s*;")
SCALE_NW = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}


class Missing(Exception):
    pass


def table(path, columns):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != columns:
        raise Missing(f"{path} does not start with {' '.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise Missing(f"{path}:{number}: {len(row)} fields, {len(columns)} expected")
    return [dict(zip(columns, row)) for row in rows[1:]]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number") from None


# Default leakage of every cell, in nW
# The group without a 'when' is the Liberty's state average, and a cell with no group at all takes the library's
# default. A cell with conditional groups only (the macros) gets None, and pricing it fails, since a mean over its
# states would need the workload's state probabilities.
def liberty_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        unit = UNIT.search(text)
        if not unit or unit.group(1) not in SCALE_NW:
            raise Missing(f"{path}: no leakage_power_unit that this script knows")
        scale = SCALE_NW[unit.group(1)]
        default = re.search(r"default_cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", text)
        starts = list(CELL.finditer(text))
        for index, start in enumerate(starts):
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            groups = LEAKAGE.findall(body)
            plain = [group for group in groups if "when" not in group]
            if not groups and default:
                leakage[start.group(1)] = float(default.group(1)) * scale
                continue
            if not plain:
                leakage[start.group(1)] = None
                continue
            total = 0.0
            for group in plain:
                value = re.search(r"value\s*:\s*([-+0-9.eE]+)\s*;", group)
                if not value:
                    raise Missing(f"{path}: cannot read a leakage value of {start.group(1)}")
                total += float(value.group(1))
            leakage[start.group(1)] = total * scale
    return leakage


# Liberty files of sign-off's power session
def signoff_libs(script):
    if not script.is_file():
        raise Missing(f"{script} is missing")
    found = re.search(r"^set ::so::libs (.*)$", script.read_text(), re.M)
    if not found:
        raise Missing(f"{script}: no ::so::libs")
    paths = [Path(word) for word in re.findall(r'"([^"]*)"', found.group(1))]
    for path in paths:
        if not path.is_file():
            raise Missing(f"{path} is missing")
    return paths


def endpoints(folder, label, side, state):
    rows = table(folder / f"{label}_{side}_{state}.tsv", ["endpoint", "unit", "class", "slack_ps", "startpoint"])
    for row in rows:
        row["slack"] = number(row["slack_ps"], row["endpoint"])
    return rows


# Endpoints under the margin, worst slack of all and total negative slack, by group
def figures(rows, key, margin):
    grouped = collections.defaultdict(list)
    for row in rows:
        grouped[row[key]].append(row["slack"])
    return {group: (sum(slack < margin for slack in slacks), min(slacks), sum(min(slack, 0.0) for slack in slacks))
            for group, slacks in grouped.items()}


def overall(rows, margin):
    if not rows:
        return "no endpoint"
    under = [row["slack"] for row in rows if row["slack"] < margin]
    worst = min(row["slack"] for row in rows)
    tns = sum(min(slack, 0.0) for slack in under)
    return f"worst {worst:.2f} ps, {len(under)} under +{margin:g} ps, TNS {tns:.1f} ps"


def main():
    parser = argparse.ArgumentParser(description="Tables of the timing count at 800 ps")
    parser.add_argument("folder", help="COUNT_OUT of the sessions")
    parser.add_argument("--signoff", default="build/signoff_metal", help="sign-off's folder of the delivered level")
    parser.add_argument("--limits", default="signoff/ddc_fast.limits.toml")
    parser.add_argument("--replay", help="COUNT_OUT of an SS session that applied swaps.tsv afresh")
    parser.add_argument("--margin", type=float, default=10.0, help="setup and hold margin, ps")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    signoff = Path(arguments.signoff)
    margin = arguments.margin
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    limits = tomllib.loads(Path(arguments.limits).read_text())
    if limits.get("power", {}).get("corner") != "SS":
        raise Missing(f"{arguments.limits}: the power corner is not SS, and this summary prices SS leakage only")
    period = next(clock["period_ns"] for clock in limits["timing"]["clock"] if clock["name"] == "clk")
    power_goal = next(goal["max"] for goal in limits["goal"] if goal["figure"] == "cell_power_mw")
    report = json.loads((signoff / "report.json").read_text())["figures"]
    workload_period = report["period_clk_ns"]

    # Setup at SS by class and by unit
    rounds = sorted(int(match.group(1)) for path in folder.glob("func_SS_setup_slvt_*.tsv")
                    if (match := re.search(r"_slvt_(\d+)\.tsv$", path.name)))
    if not rounds:
        raise Missing(f"{folder}: no SLVT round of the SS session")
    last = f"slvt_{rounds[-1]}"
    states = ["delivered", last, "slvt_lvt"]
    setup = {state: endpoints(folder, "func_SS", "setup", state) for state in states}
    flops = endpoints(folder, "func_SS", "setup", "flops") if (folder / "func_SS_setup_flops.tsv").exists() else None
    say(f"Setup at SS, functional mode, clk at {period * 1000:.0f} ps, margin +{margin:g} ps")
    for state in states:
        say(f"  {state:10} {len(setup[state])} endpoints, {overall(setup[state], margin)}")
    if flops:
        say(f"  {'flops':10} {overall(flops, margin)} (flops on the remaining paths also SLVT, then put back)")
    for key, title in (("class", "class"), ("unit", "unit")):
        say()
        say(f"{title:36} {'under':>7} {'worst':>8} {'TNS':>9} | {'after':>6} {'worst':>8} {'TNS':>8}"
            f" | {'end':>5} {'worst':>8}")
        tables = {state: figures(setup[state], key, margin) for state in states}
        for group in sorted(set().union(*tables.values())):
            cells = []
            for state in states:
                count, worst, tns = tables[state][group]
                cells.append((count, f"{worst:.2f}", f"{tns:.1f}"))
            say(f"{group:36} {cells[0][0]:7d} {cells[0][1]:>8} {cells[0][2]:>9} | {cells[1][0]:6d} {cells[1][1]:>8}"
                f" {cells[1][2]:>8} | {cells[2][0]:5d} {cells[2][1]:>8}")

    # Cells on the failing paths of the delivered design
    cells = table(folder / "func_SS_cells_delivered.tsv",
                  ["instance", "master", "flavour", "class", "slack_ps", "kept"])
    say()
    say(f"Cells on the failing paths at SS: {len(cells)}, each charged to the worst failing endpoint it reaches")
    say(f"{'class':28} {'cells':>6} {'LVT':>6} {'RVT':>6} {'SLVT':>6} {'swap':>6} {'flops':>6} {'other':>6}")
    by_class = collections.defaultdict(collections.Counter)
    by_master = collections.defaultdict(collections.Counter)
    for row in cells:
        counts = by_class[row["class"]]
        counts["cells"] += 1
        counts[row["flavour"]] += 1
        counts["swap" if not row["kept"] else "flop" if row["kept"] == "flop" else "other"] += 1
        by_master[row["class"]][row["master"]] += 1
    for group in sorted(by_class):
        counts = by_class[group]
        say(f"{group:28} {counts['cells']:6d} {counts['LVT']:6d} {counts['RVT']:6d} {counts['SLVT']:6d}"
            f" {counts['swap']:6d} {counts['flop']:6d} {counts['other']:6d}")
    with (folder / "cells_by_master.tsv").open("w") as handle:
        handle.write("class\tmaster\tcells\n")
        for group in sorted(by_master):
            for master, count in by_master[group].most_common():
                handle.write(f"{group}\t{master}\t{count}\n")
    say("Most used masters by class (all in cells_by_master.tsv):")
    for group in sorted(by_master):
        say(f"  {group}: " + ", ".join(f"{master} {count}" for master, count in by_master[group].most_common(6)))

    # Swaps and their leakage from the SS Liberty
    leakage = liberty_leakage(signoff_libs(signoff / "power" / "power.tcl"))
    swaps = table(folder / "swaps.tsv", ["instance", "before", "after", "step"])
    for row in swaps:
        for key in ("before", "after"):
            if leakage.get(row[key]) is None:
                raise Missing(f"swaps.tsv: {row[key]} has no default leakage in the power session's Liberty")
    say()
    say(f"Swaps: {len(swaps)} rows, by step " + ", ".join(
        f"{step} {count}" for step, count in sorted(collections.Counter(row["step"] for row in swaps).items())))
    added = {}
    for kind, title in (("slvt", "to SLVT"), ("lvt", "RVT back to LVT")):
        pairs = collections.Counter((row["before"], row["after"]) for row in swaps
                                    if row["step"].startswith(kind + "_") or row["step"] == kind)
        before_nw = sum(leakage[pair[0]] * count for pair, count in pairs.items())
        after_nw = sum(leakage[pair[1]] * count for pair, count in pairs.items())
        added[kind] = (after_nw - before_nw) * 1e-6
        say(f"Leakage at SS of the cells {title}: {sum(pairs.values())} cells, {before_nw / 1e3:.1f} uW before,"
            f" {after_nw / 1e3:.1f} uW after, {(after_nw - before_nw) / 1e3:+.1f} uW")
        ranked = sorted(pairs.items(), key=lambda item: -(leakage[item[0][1]] - leakage[item[0][0]]) * item[1])
        with (folder / f"leakage_{kind}.tsv").open("w") as handle:
            handle.write("before\tafter\tcells\tbefore_nw_each\tafter_nw_each\tadded_uw\n")
            for (old, new), count in ranked:
                handle.write(f"{old}\t{new}\t{count}\t{leakage[old]:.3f}\t{leakage[new]:.3f}"
                             f"\t{(leakage[new] - leakage[old]) * count / 1e3:.3f}\n")
        for (old, new), count in ranked[:8]:
            say(f"  {old:26} -> {new:27} {count:5d} x {leakage[old]:7.2f} -> {leakage[new]:7.2f} nW,"
                f" {(leakage[new] - leakage[old]) * count / 1e3:+7.1f} uW")
    rvt = table(folder / "rvt.tsv", ["instance", "master", "lvt", "slack_ps"])
    say(f"RVT logic cells under +150 ps at 800 ps: {len(rvt)}, of which "
        f"{sum(1 for row in swaps if row['step'] == 'lvt')} go back to LVT and the rest to SLVT")

    # SLVT share as sign-off counts placed cells
    census = {row["flavour"]: int(row["cells"]) for row in table(folder / "func_SS_census.tsv", ["flavour", "cells"])}
    placed = sum(census.values())
    if placed != int(report["placed_cells"]):
        raise Missing(f"census counts {placed} placed cells, sign-off {report['placed_cells']:.0f}")
    slvt_cells = census["SLVT"] + sum(1 for row in swaps if row["step"].startswith("slvt_"))
    say()
    say(f"SLVT share: {census['SLVT']} of {placed} cells delivered ({100 * census['SLVT'] / placed:.1f}%),"
        f" {slvt_cells} after the swap ({100 * slvt_cells / placed:.1f}%), limit 28%")

    # Hold at FF and the other sessions
    say()
    for label, side in (("func_FF", "hold"), ("func_SS", "hold"), ("scan_shift_SS", "setup"), ("scan_shift_FF", "hold"),
                        ("func_TT", "setup"), ("func_TT", "hold")):
        if not (folder / f"{label}_{side}_delivered.tsv").exists():
            say(f"{label} {side}: not run")
            continue
        names = ["delivered", "slvt", "slvt_lvt"] if label != "func_SS" else states
        for state in names:
            say(f"{label} {side} {state:10} {overall(endpoints(folder, label, side, state), margin)}")

    # East and west ports, one line a bit
    say()
    port_columns = ["port", "direction", "setup_ps", "hold_ps"]
    ss_before = {row["port"]: row for row in table(folder / "func_SS_ports_delivered.tsv", port_columns)}
    ss_after = {row["port"]: row for row in table(folder / f"func_SS_ports_slvt_lvt.tsv", port_columns)}
    ff_before = {row["port"]: row for row in table(folder / "func_FF_ports_delivered.tsv", port_columns)}
    ff_after = {row["port"]: row for row in table(folder / "func_FF_ports_slvt_lvt.tsv", port_columns)}
    budgets = {"adc": 320, "cr": 520, "bb": 520}
    say(f"{'port':16} {'dir':6} {'budget':>6} {'setup SS':>9} {'after':>7} {'hold FF':>8} {'after':>7}")
    with (folder / "ports.tsv").open("w") as handle:
        handle.write("port\tdirection\tbudget_ps\tsetup_ss_ps\tsetup_ss_after_ps\thold_ff_ps\thold_ff_after_ps\n")
        for port in ss_before:
            group = re.sub(r"[\[_].*$", "", port)
            row = [port, ss_before[port]["direction"], str(budgets[group]), ss_before[port]["setup_ps"],
                   ss_after[port]["setup_ps"], ff_before[port]["hold_ps"], ff_after[port]["hold_ps"]]
            handle.write("\t".join(row) + "\n")
            say(f"{row[0]:16} {row[1]:6} {row[2]:>6} {row[3]:>9} {row[4]:>7} {row[5]:>8} {row[6]:>7}")

    # Port skew at every corner that was run
    say()
    for path in sorted(folder.glob("func_*_skew_*.tsv")):
        rows = table(path, ["clock", "register", "latency_ps", "mean_ps", "offset_ps"])
        for clock in sorted({row["clock"] for row in rows}):
            worst = max((row for row in rows if row["clock"] == clock), key=lambda row: number(row["offset_ps"], path))
            say(f"port skew {path.stem.replace('_skew', '')} {clock}: {worst['offset_ps']} ps at {worst['register']},"
                f" mean {worst['mean_ps']} ps, {sum(1 for row in rows if row['clock'] == clock)} port registers")

    # Standard-cell power at 800 ps
    power = {row["state"]: row for row in table(folder / "power.tsv",
                                                 ["state", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])}
    for state in ("delivered", "slvt", "slvt_lvt"):
        if state not in power:
            raise Missing(f"power.tsv has no {state} row")
    values = {state: {key: number(power[state][key], f"power.tsv {state}") for key in
                      ("internal_mw", "switching_mw", "leakage_mw", "total_mw")} for state in power}
    signoff_cell = report["power_mw"] - report["macro_power_mw"]
    delivered = values["delivered"]
    scale = workload_period / period
    say()
    say(f"Cell power at {workload_period * 1000:.0f} ps: {delivered['total_mw']:.3f} mW here, {signoff_cell:.3f} mW"
        f" from sign-off's report (power_mw - macro_power_mw)")
    if abs(delivered["total_mw"] - signoff_cell) > 0.01:
        raise Missing("the power session does not reproduce sign-off's cell power")
    dynamic = delivered["internal_mw"] + delivered["switching_mw"]
    liberty_estimate = dynamic * scale + delivered["leakage_mw"] + added["slvt"] + added["lvt"]
    say(f"Internal and switching {dynamic:.3f} mW x {workload_period * 1000:.0f}/{period * 1000:.0f} ="
        f" {dynamic * scale:.3f} mW, leakage {delivered['leakage_mw']:.3f} mW,"
        f" SLVT {added['slvt']:+.3f} mW, LVT {added['lvt']:+.3f} mW (Liberty)")
    say(f"Estimate from the scaled delivered power and the Liberty's leakage of the swaps: {liberty_estimate:.2f} mW"
        f" against {power_goal} mW")
    for state in ("slvt", "slvt_lvt"):
        after = values[state]
        estimate = (after["internal_mw"] + after["switching_mw"]) * scale + after["leakage_mw"]
        say(f"Estimate from the session with the {state} swaps: internal {after['internal_mw']:.3f},"
            f" switching {after['switching_mw']:.3f}, leakage {after['leakage_mw']:.3f} mW at"
            f" {workload_period * 1000:.0f} ps, so {estimate:.2f} mW at {period * 1000:.0f} ps")

    # Whole-design leakage at the Liberty's state averages
    # The power session weighs each state by the product of its pins' probabilities, output pins included.
    masters = collections.Counter({row["master"]: int(row["cells"]) for row in
                                   table(folder / "func_SS_masters.tsv", ["master", "cells"])})
    unpriced = sorted(master for master in masters if master in leakage and leakage[master] is None)
    if unpriced:
        raise Missing(f"no default leakage for {' '.join(unpriced[:5])}")
    # Fill, decap and tap cells have no Liberty, so the power session gives them no power either.
    physical = {master: count for master, count in masters.items() if master not in leakage}
    for master in physical:
        del masters[master]
    kinds = sorted({re.sub(r"x.*$|_ASAP7.*$", "", master) for master in physical})
    say(f"Cells with no Liberty and so no power: {sum(physical.values())} ({', '.join(kinds)})")
    delivered_leakage = sum(leakage[master] * count for master, count in masters.items()) * 1e-6
    for row in swaps:
        masters[row["before"]] -= 1
        masters[row["after"]] += 1
    end_leakage = sum(leakage[master] * count for master, count in masters.items()) * 1e-6
    after = values["slvt_lvt"]
    say(f"Leakage at the Liberty's state averages: {delivered_leakage:.3f} mW delivered"
        f" (session {delivered['leakage_mw']:.3f}), {end_leakage:.3f} mW with every swap"
        f" (session {after['leakage_mw']:.3f})")
    say(f"Estimate from the session with every swap and every cell's leakage at the Liberty's state average:"
        f" {(after['internal_mw'] + after['switching_mw']) * scale + end_leakage:.2f} mW at {period * 1000:.0f} ps")

    # Incremental against fresh timing of the same swaps
    if arguments.replay:
        replay = Path(arguments.replay)
        for ours, theirs in ((last, "slvt"), ("slvt_lvt", "slvt_lvt")):
            mine = {row["endpoint"]: row["slack"] for row in setup[ours]}
            fresh = {row["endpoint"]: row["slack"] for row in endpoints(replay, "func_SS", "setup", theirs)}
            if mine.keys() != fresh.keys():
                raise Missing(f"the replay times other endpoints than the session ({ours})")
            apart = max(abs(mine[name] - fresh[name]) for name in mine)
            say(f"Replay of {ours} in a fresh session: {len(mine)} endpoints, largest difference {apart:.2f} ps")

    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, KeyError, StopIteration, FileNotFoundError) as error:
        print(f"fast_count: {error!r}" if not isinstance(error, Missing) else f"fast_count: {error}", file=sys.stderr)
        sys.exit(1)
