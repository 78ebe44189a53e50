#!/usr/bin/env python3
"""Join the three timing models of one corner into the level's Liberty view.

The setup and recovery constraints come from the model written for setup, the hold and removal
constraints from the model written for hold, and the rest from the model written for the delay
arcs. The derate margins of the views step are added to the constraints. Each output delay becomes
the arrival that the views step measured at that load, less the derate that the level above will
apply to it. The file opens with a comment on its source, transitions and margins.
"""
import argparse
import re
import sys
from pathlib import Path

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
CLOCK_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
EDGE_OF_TABLE = {"rise_constraint": "rise", "fall_constraint": "fall",
                 "cell_rise": "rise", "cell_fall": "fall", "rise_transition": "rise", "fall_transition": "fall"}

OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')


class Failure(Exception):
    pass


def read_tables(path):
    """Lines of a model, and for each table the line of its values and its index, by pin, timing
    group and table."""
    lines = path.read_text().splitlines()
    tables = {}
    stack = []
    timing = None
    index = None
    pin_attributes = {}
    for number, line in enumerate(lines):
        opened = OPEN.match(line)
        if opened:
            stack.append(opened.groups())
            if opened.group(1) == "timing":
                timing = {}
            continue
        if line.strip() == "}":
            if not stack:
                raise Failure(f"{path} line {number + 1}: unbalanced brace")
            if stack.pop()[0] == "timing":
                timing = None
            continue
        loads = INDEX.match(line)
        if loads and timing is not None:
            index = [load.strip() for load in loads.group(1).split(",")]
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and timing is not None:
            timing[attribute.group(1)] = attribute.group(2)
        elif attribute and stack and stack[-1][0] == "pin":
            pin_attributes.setdefault(stack[-1][1], {})[attribute.group(1)] = (number, attribute.group(2))
        values = VALUES.match(line)
        if values and timing is not None:
            pins = [argument for group, argument in stack if group == "pin"]
            if len(pins) != 1 or stack[-1][0] not in EDGE_OF_TABLE:
                raise Failure(f"{path} line {number + 1}: values outside a pin's timing table")
            if "timing_type" not in timing:
                raise Failure(f"{path} line {number + 1}: timing group without a timing type")
            key = (pins[0], timing.get("related_pin", ""), timing["timing_type"], stack[-1][0])
            if key in tables:
                raise Failure(f"{path} line {number + 1}: second table for {key}")
            tables[key] = (number, index)
            index = None
    if stack:
        raise Failure(f"{path} ends inside {stack[-1][0]}")
    if not tables:
        raise Failure(f"{path} holds no timing table")
    return lines, tables, pin_attributes


def read_margins(path):
    info = {}
    transitions = {}
    margins = {}
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "transition" and len(words) == 6:
            transitions[words[1]] = [float(value) for value in words[2:]]
        elif words[0] == "margin" and len(words) == 5:
            margins[(words[1], words[2], words[3])] = float(words[4])
        elif words[0] == "output" and len(words) == 6:
            arrivals[(words[2], words[3], words[1])] = (float(words[4]), float(words[5]))
        elif words[0] in {"corner", "source", "parasitics", "constraints", "transitions",
                          "analysis", "derate", "clock"}:
            info[words[0]] = line.split(None, 1)[1]
        else:
            raise Failure(f"{path} line {number} is not understood: {line!r}")
    for key in ("corner", "source", "parasitics", "constraints", "transitions", "analysis", "derate", "clock"):
        if key not in info:
            raise Failure(f"{path} has no {key} line")
    return info, transitions, margins, arrivals


def shift(line, amount):
    start, numbers, end = VALUES.match(line).groups()
    shifted = [f"{float(value) + amount:.5f}" for value in numbers.split(",")]
    return start + ",".join(shifted) + end


def replace(line, values):
    start, numbers, end = VALUES.match(line).groups()
    old = [float(value) for value in numbers.split(",")]
    if len(old) != len(values):
        raise Failure(f"a table of {len(old)} values is given {len(values)}")
    text = start + ",".join(f"{value:.5f}" for value in values) + end
    return text, [new - previous for new, previous in zip(values, old)]


def span(values):
    if not values:
        return "none"
    return f"{min(values) + 0.0:.2f} to {max(values) + 0.0:.2f} ps"


def pin_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def header(info, transitions, margins, outputs, provenance, kinds):
    corner = info["corner"]
    analysis = info["analysis"]
    other = "hold" if analysis == "setup" else "setup"
    delay_side = "largest" if analysis == "setup" else "smallest"
    early, late = info["derate"].split()
    factor = late if analysis == "setup" else early
    lines = [
        "/*",
        f"Timing view at {corner}, generated by make (flow/scripts/views.tcl, flow/scripts/view_merge.py)",
        f"from {info['source']} with the {info['parasitics']}",
        f"and {info['constraints']}, functional mode.",
        "",
        f"Input transitions from {info['transitions']}:",
        *[f"  {line.lstrip('# ')}" for line in provenance],
        "Setup and recovery constraints were written with the largest data and the smallest clock transition,",
        "hold and removal constraints with the smallest data and the largest clock transition. The delay arcs",
        f"were written with the {delay_side} transitions.",
        "",
        "The timing model carries no derate. Each setup and hold constraint therefore holds a margin, what the",
        f"constraints' derates ({early} early, {late} late, and any others they set) take from the slack of the",
        f"pin's worst path. Each output delay is the {analysis} arrival of the netlist with those derates at that",
        f"load, divided by {factor}, the derate that the level above applies to the arc, and each output transition",
        f"the netlist's {analysis} transition there. The output arcs bound {analysis} at {corner}, and give the",
        f"{other} analysis the delays of the {analysis} analysis.",
        "",
        "Change against the written model in ps:",
    ]
    for kind, label in (("setup", "setup margins"), ("hold", "hold margins"), ("output", "output delays"),
                        ("transition", "output transitions")):
        lines.append(f"  {label}: {span(kinds[kind])}")
    lines += [
        "",
        "input pin: transition rise min, rise max, fall min, fall max; setup margin rise, fall; hold margin rise, fall",
    ]
    for name in sorted(transitions, key=pin_order):
        values = " ".join(f"{value:.2f}" for value in transitions[name])
        added = []
        for kind in ("setup", "hold"):
            for edge in ("rise", "fall"):
                margin = margins.get((kind, name, edge))
                added.append("-" if margin is None else f"{margin + 0.0:.2f}")
        lines.append(f"{name}: {values}; {added[0]} {added[1]}; {added[2]} {added[3]}")
    lines.append("output pin: change of the rise delay, smallest and largest; of the fall delay")
    for name in sorted(outputs, key=pin_order):
        changes = [f"{value + 0.0:.2f}" for edge in ("rise", "fall") for value in outputs[name][edge]]
        lines.append(f"{name}: {changes[0]} {changes[1]}; {changes[2]} {changes[3]}")
    lines.append("*/")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delay", type=Path, required=True)
    parser.add_argument("--setup", type=Path, required=True)
    parser.add_argument("--hold", type=Path, required=True)
    parser.add_argument("--margins", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    lines, tables, pin_attributes = read_tables(arguments.delay)
    setup_lines, setup_tables, _ = read_tables(arguments.setup)
    hold_lines, hold_tables, _ = read_tables(arguments.hold)
    for other, other_tables in ((arguments.setup, setup_tables), (arguments.hold, hold_tables)):
        if set(other_tables) != set(tables):
            difference = sorted(set(other_tables) ^ set(tables))[:5]
            raise Failure(f"{other} and {arguments.delay} differ in their tables, e.g. {difference}")
    info, transitions, margins, arrivals = read_margins(arguments.margins)
    provenance = [line for line in Path(info["transitions"]).read_text().splitlines()
                  if line.startswith("#")]
    early, late = (float(value) for value in info["derate"].split())
    factor = late if info["analysis"] == "setup" else early

    kinds = {"setup": [], "hold": [], "output": [], "transition": []}
    outputs = {}
    used = set()
    for (pin, related, timing_type, table), (number, index) in sorted(tables.items(), key=lambda item: item[1][0]):
        if timing_type in SETUP_TYPES or timing_type in HOLD_TYPES:
            kind = "setup" if timing_type in SETUP_TYPES else "hold"
            source_lines, source_tables = (setup_lines, setup_tables) if kind == "setup" else (hold_lines, hold_tables)
            key = (kind, pin, EDGE_OF_TABLE[table])
            if key not in margins:
                raise Failure(f"no {kind} margin for {pin} {key[2]}, which has a {timing_type} constraint")
            lines[number] = shift(source_lines[source_tables[(pin, related, timing_type, table)][0]], margins[key])
            kinds[kind].append(margins[key])
            used.add(key)
        elif timing_type == "rising_edge":
            edge = EDGE_OF_TABLE[table]
            if index is None or any((pin, edge, load) not in arrivals for load in index):
                raise Failure(f"no output timing for {pin} {edge} at every load of its table {index}")
            if table.startswith("cell_"):
                values = [arrivals[(pin, edge, load)][0] / factor for load in index]
            else:
                values = [arrivals[(pin, edge, load)][1] for load in index]
            lines[number], added = replace(lines[number], values)
            if table.startswith("cell_"):
                outputs.setdefault(pin, {})[edge] = (min(added), max(added))
                kinds["output"].extend(added)
            else:
                kinds["transition"].extend(added)
        elif timing_type in CLOCK_TYPES:
            # Before the tree the model's constraints and delays see an ideal clock, while its
            # clock tree path is the clock net's own delay (4.5 ns on the placed tile). The level
            # above takes that path off each arc for an ideal clock, so it is set to none.
            if info["clock"] == "ideal":
                lines[number], _ = replace(lines[number], [0.0])
        else:
            raise Failure(f"{arguments.delay}: timing type {timing_type} of {pin} is not handled")

    # The model gives an output pin the capacitance of the tile's own wire to it, which the level
    # above adds to the load of the table, where the measured delays already hold that wire.
    for pin in outputs:
        number, value = pin_attributes[pin]["capacitance"]
        lines[number] = lines[number].replace(value, "0.0000")

    # the library's own text starts at its first line
    text = header(info, transitions, margins, outputs, provenance, kinds) + lines
    arguments.out.write_text("\n".join(text) + "\n")
    unused = sorted(key for key in margins if key not in used)
    print(f"view_merge: {arguments.out}, {len(used)} margins added and {len(outputs)} outputs set, "
          f"{len(unused)} margins without a table" + (f" (e.g. {' '.join(unused[0][1:])})" if unused else ""))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"view_merge: {failure}", file=sys.stderr)
        sys.exit(1)
