"""Sums the power of a level's sign-off run by group of cells, from the run's
list of instances, and holds the sum to the run's total."""

import argparse
import json
import os
import re

from hold_classes import HOLD_NAME, is_storage, master_of, outputs
from layout_files import CheckError, Def, Lef, fail, read_limits, read_text

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
GROUPS = {
    "clock": "clock tree",
    "flops": "flops",
    "hold": "hold cells",
    "memory": "memories",
    "block": "tiles",
    "logic": "other logic",
    "fill": "fill and tap",
}

# The table shows 1 uW, and the groups must add up to the run's total to that.
TOLERANCE_MW = 0.001


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
    found = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CheckError(f"cannot parse line {number} of {path}: '{line}'")
        try:
            internal, switching, leakage, total = (float(field) * 1000 for field in fields[2:])
        except ValueError:
            raise CheckError(f"cannot parse line {number} of {path}: '{line}'")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise CheckError(f"line {number} of {path} does not add up: '{line}'")
        if fields[0] in found:
            raise CheckError(f"{fields[0]} is listed twice in {path}")
        found[fields[0]] = (fields[1], (internal, switching, leakage, total))
    if not found:
        raise CheckError(f"{path} lists no instances")
    return found


def read_power(path):
    """The run's power figures in mW, and the line that states its total."""
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise CheckError(f"cannot read {path}: {error}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") in (None, "n/a") or "power" in report.get("not_run", []):
        raise CheckError(f"{path} has no power run")
    figures = {}
    for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise CheckError(f"{path} gives no figure {name}")
        figures[name] = float(value)
    stated = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    return figures, stated


def levels_reports(path):
    """The block runs that the run's levels check read, by block name."""
    report = json.loads(read_text(path))
    found = {}
    for item in report.get("checks", {}).get("levels", {}).get("items", []):
        match = re.match(r"(\S+/report\.json) says ", item.get("text", ""))
        if match:
            found[item.get("name")] = match.group(1)
    return found


def clock_tree(layout, lef, port):
    """Cells that the clock passes through from its port to the registers,
    and the registers that it reaches."""
    net_of = {terminal: net for net, terminals in layout.nets.items() for terminal in terminals}
    start = net_of.get(("PIN", port))
    if start is None:
        raise CheckError(f"the clock port {port} is on no net")
    tree, registers, seen = set(), set(), set()
    frontier = [start]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets[net]:
            if inst == "PIN":
                continue
            master = master_of(layout, lef, inst)
            if lef.pins[master].get(pin) != "INPUT" or lef.kind[master] == "BLOCK":
                continue
            if is_storage(lef, master):
                registers.add(inst)
                continue
            tree.add(inst)
            frontier += [net_of[(inst, output)] for output in outputs(lef, master) if (inst, output) in net_of]
    return tree, registers


def group_of(layout, lef, blocks, tree, inst):
    master = master_of(layout, lef, inst)
    kind = lef.kind[master]
    if kind.startswith(FILL_CLASSES):
        return "fill"
    if kind == "BLOCK":
        return "block" if master in blocks else "memory"
    if inst in tree:
        return "clock"
    if is_storage(lef, master):
        return "flops"
    if HOLD_NAME.fullmatch(inst):
        return "hold"
    return "logic"


def row(label, cells, values):
    shown = "".join(f"{value:>11.3f}" if value is not None else f"{'-':>11}" for value in values)
    return f"{label:<20}{cells:>7}{shown}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the power run's list of instances")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run read")
    parser.add_argument("--report", required=True, help="the run's report.json")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", required=True, help="clock port")
    parser.add_argument("--limits", help="limits file whose power.macro_mw the run adds to each memory")
    parser.add_argument("--block", action="append", default=[], help="MASTER=PATH of each tile's report.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    try:
        listed = read_instances(arguments.instances)
        layout = Def(arguments.def_file)
        lef = Lef(arguments.lef)
        figures, stated = read_power(arguments.report)
        blocks = {}
        notes_first = []
        read_by_run = levels_reports(arguments.report)
        for entry in arguments.block:
            master, separator, path = entry.partition("=")
            if not separator:
                raise CheckError(f"'{entry}' is not MASTER=PATH")
            # Sign-off counts each block at the power of the run that its
            # levels check read, which may be another run than the one given.
            if master in read_by_run and os.path.normpath(read_by_run[master]) != os.path.normpath(path):
                notes_first.append(f"The run counts each {master} from {read_by_run[master]}, which its levels "
                                   f"check read, not from {path}.")
                path = read_by_run[master]
            blocks[master] = read_power(path)[0]
        allowance = {}
        if arguments.limits:
            allowance = read_limits(arguments.limits).get("power", {}).get("macro_mw", {})

        # INSTANCES AGAINST THE LAYOUT
        missing = sorted(set(layout.components) - set(listed))
        unknown = sorted(set(listed) - set(layout.components))
        if missing or unknown:
            example = (missing or unknown)[0]
            raise CheckError(f"{len(missing)} instances of the layout are not listed and {len(unknown)} listed "
                             f"are not in it, such as {example}")
        for inst, (master, _) in listed.items():
            if layout.components[inst][0] != master:
                raise CheckError(f"{inst} is a {master} in the list and a {layout.components[inst][0]} in the layout")

        # GROUPS
        tree, clocked = clock_tree(layout, lef, arguments.clock)
        sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        registers = 0
        for inst, (master, values) in listed.items():
            group = group_of(layout, lef, blocks, tree, inst)
            registers += group == "flops"
            sums[group][0] += 1
            for index, value in enumerate(values):
                sums[group][index + 1] += value
        own = sum(entry[4] for entry in sums.values())

        # TILES AND MEMORIES AS THE RUN ADDS THEM
        # Each tile counts at the total of its own run, and each memory at its
        # Liberty model's power plus the limits file's figure for it.
        notes = list(notes_first)
        for master, block in sorted(blocks.items()):
            count = sum(1 for name, _ in layout.components.values() if name == master)
            for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")):
                sums["block"][index + 1] += count * block[name]
            notes.append(f"Each {master} counts at {block['power_mw']:.3f} mW, the total of its own run.")
        for master, power_mw in sorted(allowance.items()):
            count = sum(1 for name, _ in layout.components.values() if name == master)
            sums["memory"][4] += count * float(power_mw)
            if count:
                notes.append(f"Each {master} counts at {float(power_mw):.3f} mW more than its Liberty model "
                             f"gives (limits, power.macro_mw).")
    except (CheckError, KeyError, ValueError, TypeError) as error:
        fail(f"power groups cannot run: {error}")

    total = sum(entry[4] for entry in sums.values())
    lines = [f"Power by group from {arguments.instances}"]
    if stated:
        lines.append(f"(sign-off: {stated})")
    lines += ["", f"{'group':<20}{'cells':>7}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}",
              f"{'':<27}{'(mW)':>11}{'(mW)':>11}{'(mW)':>11}{'(mW)':>11}"]
    for group, label in GROUPS.items():
        lines.append(row(label, sums[group][0], sums[group][1:]))
    lines.append(row("all", len(listed), [sum(entry[index] for entry in sums.values()) for index in range(1, 5)]))
    lines.append(row("the run's total", "", [None, None, None, figures["power_mw"]]))
    lines += ["", f"The cells in the run's list draw {own:.3f} mW."] + notes
    lines += [f"The clock tree holds the cells that the clock passes from port {arguments.clock} to the",
              f"registers, and {len(clocked)} of the {registers} flops are clocked through it."]
    text = "\n".join(lines)
    print(text)

    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"power groups: the groups add up to {total:.3f} mW and the run's total is {figures['power_mw']:.3f} mW")
    with open(arguments.out, "w") as handle:
        handle.write(text + "\n")
    print(f"PASS power groups: {total:.3f} mW by group, the run's total within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
