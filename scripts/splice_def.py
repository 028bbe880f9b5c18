#!/usr/bin/env python3
"""Splice and compare DEF wiring of a metal-only change."""
import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
ROUTING = re.compile(r"\s\+\s(ROUTED|FIXED|COVER|NOSHIELD)\s")


def read_def(path):
    """Header lines, each section's lines, and the trailer."""
    print(f"splice_def: reading {path}")
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        sys.exit(f"splice_def: {error}")
    header, sections, order = [], {}, []
    current = None
    for line in lines:
        words = line.split()
        if current is None and words and words[0] in SECTIONS and line == line.lstrip():
            current = words[0]
            order.append(current)
            sections[current] = [line]
        elif current is not None:
            sections[current].append(line)
            if line.startswith("END " + current):
                current = None
        elif not order:
            header.append(line)
        else:
            sections.setdefault("trailer", []).append(line)
    if current is not None:
        sys.exit(f"splice_def: {path} ends inside {current}")
    if "NETS" not in sections or "COMPONENTS" not in sections:
        sys.exit(f"splice_def: {path} has no NETS or no COMPONENTS section")
    return header, sections, order


def entries(section):
    """Entries of a section by name, in order, each as its lines."""
    result = {}
    current = None
    for line in section[1:-1]:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in result:
                sys.exit(f"splice_def: {current} appears twice")
            result[current] = [line]
        elif current is None:
            sys.exit(f"splice_def: unparsed line {line!r}")
        else:
            result[current].append(line)
    return result


def connections(lines):
    """Pins of a net entry, as a set of (instance, pin)."""
    text = " ".join(lines)
    match = ROUTING.search(text)
    head = text[: match.start()] if match else text
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wired(lines):
    return ROUTING.search(" ".join(lines)) is not None


def read_names(path):
    with open(path) as handle:
        return [name for name in handle.read().split() if name]


def write_def(path, header, sections, order):
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for name in order:
            handle.write("\n".join(sections[name]) + "\n")
        handle.write("\n".join(sections.get("trailer", [])))


def splice(arguments):
    names = read_names(arguments.nets)
    released = read_names(arguments.released) if arguments.released else []
    header, sections, order = read_def(arguments.patched)
    _, routed_sections, _ = read_def(arguments.routed)
    patched_nets = entries(sections["NETS"])
    routed_nets = entries(routed_sections["NETS"])
    failures = []

    # Take each touched net's entry from the scratch route
    # A released net keeps its start's wires in the patched DEF, which the scratch route's replace.
    for name in names + [name for name in released if name not in names]:
        if name not in patched_nets:
            failures.append(f"{name} is not in the patched DEF")
        elif name not in routed_nets:
            failures.append(f"{name} is not among the routed nets")
        elif name not in released and wired(patched_nets[name]):
            failures.append(f"{name} still has wires in the patched DEF")
        elif connections(patched_nets[name]) != connections(routed_nets[name]):
            failures.append(f"{name} has other pins in the scratch route")
        else:
            patched_nets[name] = routed_nets[name]

    # Add the vias that the router defined
    patched_vias = entries(sections["VIAS"]) if "VIAS" in sections else {}
    routed_vias = entries(routed_sections["VIAS"]) if "VIAS" in routed_sections else {}
    added_vias = 0
    for name, lines in routed_vias.items():
        if name not in patched_vias:
            patched_vias[name] = lines
            added_vias += 1
        elif patched_vias[name] != lines:
            failures.append(f"via {name} differs between the patched DEF and the scratch route")
    if added_vias:
        if "VIAS" not in sections:
            sys.exit("splice_def: the patched DEF has no VIAS section to add to")
        sections["VIAS"] = [f"VIAS {len(patched_vias)} ;"] + [line for lines in patched_vias.values() for line in lines] \
            + ["END VIAS"]

    if failures:
        for failure in failures:
            print(f"splice_def: FAIL {failure}")
        sys.exit(f"splice_def: {len(failures)} failures, nothing written")
    sections["NETS"] = [sections["NETS"][0]] + [line for lines in patched_nets.values() for line in lines] \
        + [sections["NETS"][-1]]
    write_def(arguments.out, header, sections, order)
    print(f"splice_def: spliced {len(names)} touched and {len(released)} released nets and {added_vias} via definitions "
          f"into {arguments.out}")

    # List the supply pins that the DEF names one by one
    # A DEF reader connects them as special wiring through the SPECIALNETS wildcard, so the final session clears that
    # mark on each, to give back the start's connections.
    with open(arguments.supply_pins, "w") as handle:
        for name, lines in patched_nets.items():
            if re.search(r"\+ USE (POWER|GROUND)\b", " ".join(lines)):
                for instance, pin in sorted(connections(lines)):
                    if instance != "PIN":
                        handle.write(f"{name} {instance} {pin}\n")
    print(f"splice_def: wrote {arguments.supply_pins}")


def compare(arguments):
    names = set(read_names(arguments.nets))
    start_header, start, start_order = read_def(arguments.start)
    final_header, final, final_order = read_def(arguments.final)
    failures = []
    figures = {}

    # Everything but the nets and vias stays as it was
    if start_header != final_header:
        failures.append("header, rows, tracks or grid differ")
    if start_order != final_order:
        failures.append(f"sections differ: {start_order} against {final_order}")
    for section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "trailer"):
        if start.get(section) != final.get(section):
            failures.append(f"{section} differs")
        elif section in start:
            print(f"splice_def: {section} identical")
    start_components = entries(start["COMPONENTS"])
    figures["components"] = len(start_components)

    # Vias may only be added
    start_vias = entries(start["VIAS"]) if "VIAS" in start else {}
    final_vias = entries(final["VIAS"]) if "VIAS" in final else {}
    for name, lines in start_vias.items():
        if final_vias.get(name) != lines:
            failures.append(f"via {name} changed or removed")
    figures["vias_added"] = len(set(final_vias) - set(start_vias))

    # Untouched nets keep their entry, touched nets may change
    start_nets = entries(start["NETS"])
    final_nets = entries(final["NETS"])
    rerouted, pins_changed, added = [], [], []
    for name, lines in start_nets.items():
        if name not in final_nets:
            failures.append(f"net {name} removed")
            continue
        if final_nets[name] == lines:
            continue
        if name not in names:
            failures.append(f"untouched net {name} changed")
            continue
        if connections(final_nets[name]) != connections(lines):
            pins_changed.append(name)
        rerouted.append(name)
    for name, lines in final_nets.items():
        if name in start_nets:
            continue
        if name not in names:
            failures.append(f"net {name} added but not listed as touched")
        added.append(name)
        if wired(lines) or len(connections(lines)) < 2:
            rerouted.append(name)
    for name in sorted(names - set(start_nets) - set(final_nets)):
        failures.append(f"touched net {name} is in neither DEF")
    figures["nets_compared"] = len(start_nets)
    figures["nets_held"] = len(start_nets) - len(set(start_nets) & names)
    figures["nets_listed"] = len(names)
    figures["nets_pins_changed"] = len(pins_changed) + len(added)
    figures["nets_added"] = len(added)
    figures["nets_rerouted"] = len(rerouted)

    with open(arguments.report, "w") as handle:
        for key, value in figures.items():
            handle.write(f"{key} {value}\n")
            print(f"splice_def: {key} {value}")
        for name in sorted(rerouted):
            handle.write(f"rerouted {name}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
            print(f"splice_def: FAIL {failure}")
        handle.write(f"checks_failed {len(failures)}\n")
    if failures:
        sys.exit(f"splice_def: {len(failures)} differences outside the touched nets")
    print("splice_def: only the touched nets differ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="put the touched nets' routing into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True, help="touched nets, one a line")
    command.add_argument("--released", help="held nets released to the scratch route, one a line")
    command.add_argument("--out", required=True)
    command.add_argument("--supply-pins", required=True, help="supply pins listed under NETS, written here")
    command = commands.add_parser("compare", help="check that only the touched nets differ from the start")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True, help="touched nets, one a line")
    command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    {"splice": splice, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
