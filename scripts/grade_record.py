#!/usr/bin/env python3
# Stage record of a speed grade's database
import argparse
import re
import sys
import tomllib
from pathlib import Path


class Missing(Exception):
    pass


# Goals of the limits file, with the clk period held to the record's
def limits_goals(path, period_ns):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    limits = tomllib.loads(path.read_text())
    clocks = [clock for clock in limits.get("timing", {}).get("clock", []) if clock.get("name") == "clk"]
    if not clocks or "period_ns" not in clocks[0]:
        raise Missing(f"{path}: no clk period")
    if abs(clocks[0]["period_ns"] - period_ns) > 1e-6:
        raise Missing(f"{path} sets clk to {clocks[0]['period_ns']} ns, and the record was asked for {period_ns} ns")
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
    for figure, side in (("setup_slack_ns", "min"), ("hold_slack_ns", "min"), ("cell_area_um2", "max"),
                         ("cell_power_mw", "max")):
        if side not in goals.get(figure, {}):
            raise Missing(f"{path}: no {side} goal of {figure}")
    return goals


# Record lines of one timing session, and its figures by key
def session(folder, mode, keys):
    path = folder / f"{mode}.log"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    text = path.read_text(errors="replace")
    if f"grade_record: {mode} session done" not in text:
        raise Missing(f"{path}: the session did not finish")
    lines = [line[len("record: "):].rstrip() if line.startswith("record: ") else ""
             for line in text.splitlines() if line.startswith("record:")]
    figures = {}
    for line in lines:
        words = line.split(" ", 1)
        if len(words) == 2 and re.fullmatch(r"[a-z][a-z0-9_]*", words[0]):
            figures[words[0]] = words[1]
    for key in keys:
        if key not in figures:
            raise Missing(f"{path}: no {key} line")
    return lines, figures


def number(figures, key, where):
    found = re.match(r"[-+]?[0-9.]+", figures[key])
    if not found:
        raise Missing(f"{where}: {key} '{figures[key]}' is not a number")
    return float(found.group(0))


# Table rows that follow a header line, up to the first blank line
def table_rows(lines, title, where):
    for index, line in enumerate(lines):
        if line.startswith(title):
            rows = []
            for row in lines[index + 2:]:
                if not row.strip():
                    break
                rows.append(row)
            if not rows:
                raise Missing(f"{where}: the table '{title}' has no rows")
            return rows
    raise Missing(f"{where}: no table '{title}'")


# Standard-cell power from the power estimate's summary
def power(folder, period_ps):
    log = folder / "power.log"
    summary = folder / "power" / "summary.txt"
    if not log.is_file():
        raise Missing(f"{log} is missing")
    text = log.read_text(errors="replace")
    if "POWER DONE" not in text:
        raise Missing(f"{log}: the power estimate did not finish")
    if f"power: clk at {period_ps} ps," not in text:
        raise Missing(f"{log}: the workload did not run at {period_ps} ps")
    if not summary.is_file():
        raise Missing(f"{summary} is missing")
    lines = summary.read_text().splitlines()
    values = {}
    for line in lines:
        words = line.split(" ", 1)
        if len(words) == 2:
            values.setdefault(words[0], words[1])
    for key in ("cell_power_mw", "pins_annotated", "parasitics", "clock_tree", "activity_window_ns"):
        if key not in values:
            raise Missing(f"{summary}: no {key} line")
    header = next((index for index, line in enumerate(lines) if line.split()[:5] ==
                   ["class", "cells", "internal_mw", "switching_mw", "leakage_mw"]), None)
    if header is None:
        raise Missing(f"{summary}: no table of the standard cells by class")
    sums = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    rows = 0
    for line in lines[header + 1:]:
        if not line.strip():
            break
        found = re.fullmatch(r"(.+?)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[0-9.]+%", line)
        if not found:
            raise Missing(f"{summary}: cannot read the class row '{line}'")
        for key, value in zip(sums, found.groups()[2:]):
            sums[key] += float(value)
        rows += 1
    if not rows:
        raise Missing(f"{summary}: the class table has no rows")
    cell_power = float(values["cell_power_mw"])
    if abs(sums["total"] - cell_power) > 0.001 * rows + 0.002:
        raise Missing(f"{summary}: the classes add up to {sums['total']:.3f} mW, cell_power_mw is {cell_power:.3f}")
    return values, sums


def verdict(value, limit, side):
    return "meets" if (value >= limit if side == "min" else value <= limit) else "misses"


def assemble(arguments):
    folder = Path(arguments.out)
    period_ps = round(arguments.period_ns * 1000)
    goals = limits_goals(Path(arguments.limits), arguments.period_ns)
    margin_ps = 1000 * max(goals["setup_slack_ns"]["min"], goals["hold_slack_ns"]["min"])
    func_lines, func = session(folder, "func", [
        "placed_cells", "cell_area_um2", "slvt_share_pct", "clock_tree", "parasitics", "setup_ss_func_worst_ps",
        "setup_ss_func_under_margin", "setup_ss_func_tns_ps", "setup_ss_func_worst_path", "hold_ff_func_worst_ps",
        "hold_ff_func_under_margin"])
    shift_lines, shift = session(folder, "scan_shift", [
        "setup_ss_scan_shift_worst_ps", "hold_ff_scan_shift_worst_ps", "hold_ff_scan_shift_under_margin"])
    where = folder / "func.log"
    table_rows(func_lines, "Cells by class", where)
    table_rows(func_lines, "Placed cells by threshold flavour", where)
    classes = table_rows(func_lines, "Setup at SS by path class", where)
    if func["clock_tree"] == "propagated":
        skew_keys = [f"port_skew_{corner}_clk_ps" for corner in ("ss", "ff")]
        for key in skew_keys:
            if key not in func:
                raise Missing(f"{where}: no {key} line, and the database has a clock tree")
    elif func["clock_tree"] == "ideal":
        skew_keys = []
        if not any(line.startswith("port_skew not measured") for line in func_lines):
            raise Missing(f"{where}: no port skew line")
    else:
        raise Missing(f"{where}: clock_tree '{func['clock_tree']}' is neither propagated nor ideal")
    values, sums = power(folder, period_ps)
    if values["clock_tree"] != func["clock_tree"]:
        raise Missing(f"the power estimate has a {values['clock_tree']} clock, and the timing a {func['clock_tree']} one")
    times = {}
    for line in (folder / "times.txt").read_text().splitlines() if (folder / "times.txt").is_file() else []:
        step, seconds = line.split()
        times[step] = int(seconds)
    for step in ("func", "scan_shift", "power", "total"):
        if step not in times:
            raise Missing(f"{folder / 'times.txt'}: no time of {step}")

    out = []
    out.append(f"Stage record of {arguments.odb} at {period_ps} ps")
    out.append("")
    out.append(f"database {arguments.odb}")
    out.append(f"constraints {arguments.sdc} and constraints/scan_shift.sdc")
    out.append(f"parasitics_file {arguments.spef or 'none, estimated'}")
    out.append(f"limits {arguments.limits}")
    out.append(f"workload {arguments.cases}")
    out.extend(func_lines)
    out.append("")
    out.append("Timing, scan_shift mode (constraints/scan_shift.sdc)")
    out.extend(line for line in shift_lines if line and not line.startswith(("Timing,", "clock_tree", "parasitics")))

    # Power
    out.append("")
    out.append(f"Standard-cell power at SS on the workload simulated at {period_ps} ps (summary in power/summary.txt)")
    out.append(f"power_parasitics {values['parasitics']}")
    out.append(f"power_clock_tree {values['clock_tree']}")
    out.append(f"power_window_ns {values['activity_window_ns']}")
    out.append(f"power_pins_annotated {values['pins_annotated']}")
    out.append(f"cell_internal_mw {sums['internal']:.3f}")
    out.append(f"cell_switching_mw {sums['switching']:.3f}")
    out.append(f"cell_leakage_mw {sums['leakage']:.3f}")
    out.append(f"cell_power_mw {float(values['cell_power_mw']):.3f}")

    # Against the limits
    slvt_limit = float(re.search(r"at most ([0-9.]+)%", func["slvt_share_pct"]).group(1))
    rows = [
        ("setup at SS, func (ps)", number(func, "setup_ss_func_worst_ps", where), margin_ps, "min"),
        ("setup at SS, scan_shift (ps)", number(shift, "setup_ss_scan_shift_worst_ps", where), margin_ps, "min"),
        ("hold at FF, func (ps)", number(func, "hold_ff_func_worst_ps", where), margin_ps, "min"),
        ("hold at FF, scan_shift (ps)", number(shift, "hold_ff_scan_shift_worst_ps", where), margin_ps, "min"),
        ("SLVT share of placed cells (%)", number(func, "slvt_share_pct", where), slvt_limit, "max"),
        ("standard-cell area (um2)", number(func, "cell_area_um2", where), goals["cell_area_um2"]["max"], "max"),
        ("standard-cell power at SS (mW)", float(values["cell_power_mw"]), goals["cell_power_mw"]["max"], "max"),
    ]
    for key in skew_keys:
        limit = float(re.search(r"at most ([0-9.]+) ps", func[key]).group(1))
        rows.append((f"port skew of clk at {key.split('_')[2].upper()} (ps)", number(func, key, where), limit, "max"))
    out.append("")
    out.append("Figures against the limits (estimates at this stage, not sign-off)")
    out.append(f"{'figure':40} {'value':>9} {'limit':>9}  verdict")
    for name, value, limit, side in rows:
        bound = f"{'>=' if side == 'min' else '<='} {limit:g}"
        out.append(f"{name:40} {value:9.2f} {bound:>9}  {verdict(value, limit, side)}")
    if not skew_keys:
        out.append(f"{'port skew of clk (ps)':40} {'-':>9} {'-':>9}  not measured, ideal clocks")
    out.append(f"setup classes under the margin: {sum(1 for row in classes if int(row.split()[-3]) > 0)}")

    # Run times
    out.append("")
    out.append(f"time_func_session_s {times['func']}")
    out.append(f"time_scan_shift_session_s {times['scan_shift']}")
    out.append(f"time_power_s {times['power']}")
    out.append(f"time_total_s {times['total']}")
    (folder / "record.txt").write_text("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Stage record of a speed grade's database")
    parser.add_argument("step", choices=["limits", "assemble"])
    parser.add_argument("--out", help="folder of the sessions' logs")
    parser.add_argument("--odb", default="")
    parser.add_argument("--sdc", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--cases", default="")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    arguments = parser.parse_args()
    if arguments.step == "limits":
        goals = limits_goals(Path(arguments.limits), arguments.period_ns)
        print(f"grade_record: {arguments.limits} sets clk to {arguments.period_ns:g} ns, cell power at most"
              f" {goals['cell_power_mw']['max']} mW")
        return 0
    assemble(arguments)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, tomllib.TOMLDecodeError, OSError) as error:
        print(f"grade_record: {error}", file=sys.stderr)
        sys.exit(1)
