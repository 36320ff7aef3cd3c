"""Lists the spare cells of a layout, holds each group to its mix and tie
cells and each spare flop to its clock, scan enable and chain, and maps the
groups against the logic cells that they serve."""

import argparse
import csv
import fnmatch
import math
import os
import re

from check_scan import CLOCK_GATE, SCAN_INPUT, SCAN_OUTPUT, chain_bits, clock_pins, natural, trace_chains
from layout_files import CheckError, Def, Lef, fail, lane_span, read_block, read_settings, read_text

# GROUP CONTENTS
# The mix of gates and flops in a group is the level's spare_mix setting.
FLAVOR = "_ASAP7_75t_L"
TIE_CELL = "TIELOx1"
TIE_OUTPUT = "L"
TIES = 2
SPARE_NAME = re.compile(r"spare_(\w+?)_([A-Z]\w*?|tie)_(\d+)")

# SPARE FLOP PINS
CLOCK_PIN, DATA_PIN, ENABLE_PIN = "CLK", "D", "SE"
CLOCK_PORT, ENABLE_PORT, SCAN_OUT_PORT = "clk", "scan_en", "scan_out"
BUFFERS = ("BUF", "HB", "INV")
INVERTER = "INV"

GROUP_NAMES = {
    "mma_tile": re.compile(r"lane[0-7]_[01]|control_[01]"),
    "mma_top": re.compile(r"r[0-3]c([0-9]|1[0-3])"),
    "mma_tile_l16": re.compile(r"lane[0-7]_[01]|control_[01]"),
    "mma_top_l16": re.compile(r"r[0-3]c([0-9]|1[0-3])|channel[0-3]"),
}
TILE_LEVELS = ("mma_tile", "mma_tile_l16")

# Cells without logic
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")

# TOP UNITS
# By instance name, first match first, as the layout pictures colour them.
UNITS = [
    ("broadcast", ("u_broadcast.*", "u_issue.bc_*")),
    ("row mux", ("u_row_mux.*",)),
    ("pin registers", ("u_op_queue.input_*", "u_load_stage.input_*", "u_store_stage.ro_*")),
    ("queue", ("u_op_queue.*",)),
    ("staging", ("u_load_stage.*", "u_store_stage.*")),
    ("issue and status", ("u_issue.*", "u_status.*", "u_reset_tree.*")),
]
OTHER = "other"

LIST_COLUMNS = ["instance", "group", "master", "x_um", "y_um", "centre_x_um", "centre_y_um", "orientation", "state",
                "chain", "position"]


def read_mix(settings):
    if "spare_mix" not in settings:
        raise CheckError("the settings have no spare_mix")
    words = settings["spare_mix"].strip("{}").split()
    if not words or len(words) % 2:
        raise CheckError(f"spare_mix is not a list of cells and counts: {settings['spare_mix']}")
    return {cell: int(count) for cell, count in zip(words[::2], words[1::2])}


def box(lef, master, place):
    if master not in lef.size:
        raise CheckError(f"no LEF size for {master}")
    x, y, orient = place
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(bounds):
    return (bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2


def check_counts(path, layout):
    """A section whose declared count differs from the statements read
    holds a statement that was not parsed."""
    text = read_text(path)
    read = {"COMPONENTS": len(layout.components), "NETS": len(layout.nets)}
    for section, count in read.items():
        declared = re.search(rf"^{section} (\d+) ;", text, re.M)
        if int(declared.group(1)) != count:
            raise CheckError(f"{path} declares {declared.group(1)} {section.lower()} and {count} were read")
    if not layout.components:
        raise CheckError(f"{path} has no components")


# SPARE GROUPS
class Spares:
    def __init__(self, layout, lef, level, mix, clocks, used=()):
        self.layout = layout
        self.lef = lef
        self.mix = mix
        self.used = set(used)
        self.members = {}
        self.faults = []
        foreign = {}
        for name, (master, place) in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.fullmatch(name)
            if not match:
                self.faults.append(f"instance {name} is not named spare_GROUP_CELL_N")
                continue
            group, cell = match.group(1), match.group(2)
            if not GROUP_NAMES[level].fullmatch(group):
                foreign[group] = foreign.get(group, 0) + 1
                continue
            expected = (TIE_CELL if cell == "tie" else cell) + FLAVOR
            if master != expected:
                self.faults.append(f"spare {name} is a {master}, not a {expected}")
            if place is None:
                self.faults.append(f"spare {name} is not placed")
                continue
            self.members.setdefault(group, {})[name] = master
        for group, count in sorted(foreign.items()):
            self.faults.append(f"{count} spares are in group {group}, which is not a group of {level}")
        self.names = sorted(self.members, key=natural)
        self.net_of = {terminal: net for net, terminals in layout.nets.items() for terminal in terminals}
        self.drivers = {}
        for net, terminals in layout.nets.items():
            for inst, pin in terminals:
                if inst != "PIN" and lef.pins.get(layout.components[inst][0], {}).get(pin) == "OUTPUT":
                    self.drivers[net] = inst
        self.flops = {name for members in self.members.values() for name, master in members.items()
                      if clocks.get(master)}
        self.chains = {}
        self.places = {}
        self.enables = {}
        self.centres = {}
        for group in self.names:
            boxes = [box(lef, master, layout.components[name][1]) for name, master in self.members[group].items()]
            self.centres[group] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                          max(b[2] for b in boxes), max(b[3] for b in boxes)))

    def check_mix(self, group):
        expected = {f"spare_{group}_tie_{n}" for n in range(TIES)}
        for cell, count in self.mix.items():
            expected |= {f"spare_{group}_{cell}_{n}" for n in range(count)}
        found = set(self.members[group])
        for name in sorted(expected - found, key=natural):
            self.faults.append(f"group {group} lacks {name}")
        for name in sorted(found - expected, key=natural):
            self.faults.append(f"group {group} has {name}, which is not in its mix")

    def tie_nets(self, group):
        nets = set()
        for n in range(TIES):
            tie = f"spare_{group}_tie_{n}"
            if tie not in self.members[group]:
                continue
            net = self.net_of.get((tie, TIE_OUTPUT))
            if net != f"{tie}_lo":
                self.faults.append(f"tie cell {tie} drives {net or 'no net'}, not {tie}_lo")
            if net:
                nets.add(net)
        return nets

    def buffer_outputs(self, inst, pin):
        """The nets that a buffer or inverter drives from its input PIN, with
        whether it inverts."""
        master = self.layout.components[inst][0]
        pins = self.lef.pins.get(master, {})
        if not master.startswith(BUFFERS) or pins.get(pin) != "INPUT":
            return []
        outputs = [self.net_of.get((inst, name)) for name, kind in pins.items() if kind == "OUTPUT"]
        return [(net, master.startswith(INVERTER)) for net in outputs if net]

    def enable_nets(self):
        """The nets that carry the scan enable from its port through buffers
        and inverters, each with whether it is inverted there."""
        start = self.net_of.get(("PIN", ENABLE_PORT))
        if start is None:
            raise CheckError(f"port {ENABLE_PORT} is on no net")
        inverted = {start: False}
        frontier = [start]
        while frontier:
            net = frontier.pop()
            for inst, pin in self.layout.nets[net]:
                if inst == "PIN":
                    continue
                for target, inverts in self.buffer_outputs(inst, pin):
                    if target not in inverted:
                        inverted[target] = inverted[net] != inverts
                        frontier.append(target)
        return inverted

    def clock_fault(self, name):
        """Why a spare flop's clock is not on the ungated register tree of the
        clock port, if it is not."""
        net = self.net_of.get((name, CLOCK_PIN))
        if net is None:
            return f"spare flop {name} has no clock"
        current = net
        inverted = False
        seen = {net}
        while ("PIN", CLOCK_PORT) not in self.layout.nets[current]:
            inst = self.drivers.get(current)
            if inst is None:
                return f"spare flop {name} is clocked from {net}, which no cell or port {CLOCK_PORT} drives"
            master = self.layout.components[inst][0]
            if master.startswith("TIE"):
                return f"spare flop {name} is clocked from {net}, a net of tie cell {inst}"
            if master.startswith(CLOCK_GATE):
                return f"spare flop {name} is clocked from {net}, behind clock gate {inst}"
            inputs = [pin for pin, kind in self.lef.pins[master].items() if kind == "INPUT"]
            if not master.startswith(BUFFERS) or len(inputs) != 1:
                return f"spare flop {name} is clocked from {net}, behind {inst} ({master}), not a buffer"
            inverted = inverted != master.startswith(INVERTER)
            current = self.net_of.get((inst, inputs[0]))
            if current is None or current in seen:
                return f"spare flop {name} is clocked from {net}, which does not lead back to port {CLOCK_PORT}"
            seen.add(current)
        if inverted:
            return f"spare flop {name} is clocked from {net} through an odd number of inverters"
        return None

    def loads_off_chain(self, name):
        """The pins that a flop's scan output reaches, through buffers, other
        than scan inputs and scan output ports."""
        start = self.net_of.get((name, SCAN_OUTPUT))
        found = []
        frontier = [start] if start else []
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            for inst, pin in self.layout.nets[net]:
                if inst == name or pin == SCAN_INPUT or (inst == "PIN" and pin.startswith(f"{SCAN_OUT_PORT}[")):
                    continue
                if inst != "PIN" and self.lef.pins.get(self.layout.components[inst][0], {}).get(pin) == "OUTPUT":
                    continue
                targets = [] if inst == "PIN" else self.buffer_outputs(inst, pin)
                if not targets:
                    found.append(f"{inst}/{pin}")
                for target, _ in targets:
                    if target not in seen:
                        seen.add(target)
                        frontier.append(target)
        return found

    def check_flop(self, name, master, group, ties):
        pins = self.lef.pins[master]
        fault = self.clock_fault(name)
        if fault:
            self.faults.append(fault)
        if ENABLE_PIN not in pins or SCAN_INPUT not in pins:
            self.faults.append(f"spare flop {name} is a {master}, which has no scan input")
        else:
            enable = self.net_of.get((name, ENABLE_PIN))
            if enable not in self.enables:
                self.faults.append(f"spare flop {name} has its scan enable on {enable or 'no net'}, "
                                   f"not on port {ENABLE_PORT} or a buffer of it")
            elif self.enables[enable]:
                self.faults.append(f"spare flop {name} has its scan enable on {enable}, "
                                   f"an inverted copy of port {ENABLE_PORT}")
            if name not in self.places:
                self.faults.append(f"spare flop {name} is on no scan chain")
        loads = self.loads_off_chain(name)
        # A change may take a spare flop's data and output, never its clock,
        # scan enable or place in the chain.
        if name in self.used:
            if self.net_of.get((name, DATA_PIN)) in ties or not loads:
                self.faults.append(f"spare {name} is named as used but is still tied or drives nothing")
            return
        for pin, direction in sorted(pins.items()):
            if direction != "INPUT" or pin in (CLOCK_PIN, ENABLE_PIN, SCAN_INPUT):
                continue
            net = self.net_of.get((name, pin))
            if net not in ties:
                self.faults.append(f"spare input {name}/{pin} is on {net or 'no net'}, "
                                   f"not a tie net of group {group}")
        if loads:
            self.faults.append(f"spare output {name}/{SCAN_OUTPUT} reaches {loads[0]}, off its chain")

    def check_pins(self, group):
        ties = self.tie_nets(group)
        for name, master in sorted(self.members[group].items()):
            if master not in self.lef.pins:
                raise CheckError(f"no LEF pins for {master}")
            if name in self.flops:
                self.check_flop(name, master, group, ties)
                continue
            # A spare that a change has used must have left its ties.
            if name in self.used:
                pins = self.lef.pins[master]
                if all(self.net_of.get((name, pin)) in ties for pin, direction in pins.items()
                       if direction == "INPUT") or not any(self.net_of.get((name, pin)) for pin, direction
                                                           in pins.items() if direction == "OUTPUT"):
                    self.faults.append(f"spare {name} is named as used but is still tied or drives nothing")
                continue
            for pin, direction in sorted(self.lef.pins[master].items()):
                net = self.net_of.get((name, pin))
                if direction == "OUTPUT":
                    if net and not (name.startswith(f"spare_{group}_tie_") and pin == TIE_OUTPUT):
                        self.faults.append(f"spare output {name}/{pin} is connected to {net}")
                elif direction == "INPUT" and net not in ties:
                    self.faults.append(f"spare input {name}/{pin} is on {net or 'no net'}, "
                                       f"not a tie net of group {group}")
        members = set(self.members[group])
        for net in sorted(ties):
            for inst, pin in self.layout.nets[net]:
                if inst not in members:
                    self.faults.append(f"tie net {net} reaches {inst}/{pin}, outside group {group}")

    def check(self, chains):
        """Holds every group to its mix and ties, and its flops to CHAINS,
        each a list of flops in order by port bit."""
        self.chains = chains
        self.places = {flop: (bit, position) for bit, chain in chains.items()
                       for position, flop in enumerate(chain, 1)}
        if self.flops:
            self.enables = self.enable_nets()
        for group in self.names:
            self.check_mix(group)
            self.check_pins(group)
        return self.faults


# LOGIC CELLS
def logic_cells(layout, lef):
    """Centres of the placed standard cells that are neither physical
    cells nor spares, by instance name."""
    cells = {}
    unplaced = []
    for name, (master, place) in layout.components.items():
        if master not in lef.kind:
            raise CheckError(f"no LEF for {master} of {name}")
        kind = lef.kind[master]
        if not kind.startswith("CORE") or kind in PHYSICAL_CLASSES or name.startswith("spare_"):
            continue
        if place is None:
            unplaced.append(name)
            continue
        cells[name] = centre(box(lef, master, place))
    return cells, unplaced


class Regions:
    """The lanes and the control group of a tile by x, or the units of the
    top by instance name."""

    def __init__(self, level, layout, block_path):
        self.level = level
        if level in TILE_LEVELS:
            _, _, count, control_width = read_block(block_path)
            width = layout.die[2] - layout.die[0]
            self.spans = [(f"lane {lane}", lane_span(width, count, control_width, lane)) for lane in range(count)]
            control = ((width - control_width) / 2, (width + control_width) / 2)
            self.spans.insert(count // 2, ("control", control))
            self.names = [name for name, _ in self.spans]
        else:
            self.names = [name for name, _ in UNITS] + [OTHER]

    def of_point(self, x):
        for name, (low, high) in self.spans:
            if low <= x < high:
                return name
        return self.spans[0][0] if x < self.spans[0][1][0] else self.spans[-1][0]

    def of_cell(self, name, point):
        if self.level in TILE_LEVELS:
            return self.of_point(point[0])
        for unit, patterns in UNITS:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                return unit
        return OTHER


def percentile(ordered, fraction):
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# OUTPUTS
def write_list(path, layout, lef, spares):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(LIST_COLUMNS)
        for group in spares.names:
            for name in sorted(spares.members[group], key=natural):
                master, place = layout.components[name]
                bounds = box(lef, master, place)
                x, y = centre(bounds)
                chain, position = spares.places.get(name, ("", ""))
                writer.writerow([name, group, master, f"{bounds[0]:.3f}", f"{bounds[1]:.3f}", f"{x:.3f}",
                                 f"{y:.3f}", place[2], "used" if name in spares.used else "free", chain, position])


def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def spare_map(arguments, lef, spares, cells, regions):
    limit = arguments.max_distance
    groups = spares.names
    served = {group: 0 for group in groups}
    region_cells = {group: {region: 0 for region in regions.names} for group in groups}
    nearest = {}
    cell_region = {}
    for name, point in cells.items():
        region = regions.of_cell(name, point)
        cell_region[name] = region
        best = None
        for group in groups:
            reach = distance(point, spares.centres[group])
            if reach <= limit:
                served[group] += 1
                region_cells[group][region] += 1
            if best is None or reach < best:
                best = reach
        nearest[name] = best

    # A tile's groups are listed west to east by region.
    group_region = {}
    for group in groups:
        if regions.level in TILE_LEVELS:
            group_region[group] = regions.of_point(spares.centres[group][0])
        else:
            # Most of the top's cells carry no unit's name, so a group serves
            # the named unit with the most cells near it, and other only
            # where none is near.
            counts = region_cells[group]
            units = regions.names[:-1]
            region = max(units, key=lambda name: (counts[name], -units.index(name)))
            group_region[group] = region if counts[region] else OTHER
    if regions.level in TILE_LEVELS:
        groups = sorted(groups, key=lambda group: (regions.names.index(group_region[group]), natural(group)))

    rows = []
    for group in groups:
        others = [distance(spares.centres[group], spares.centres[other]) for other in groups if other != group]
        x, y = spares.centres[group]
        used = sum(1 for name in spares.members[group] if name in spares.used)
        rows.append([group, f"{x:.2f}", f"{y:.2f}", group_region[group], served[group],
                     f"{min(others):.2f}" if others else "-", used])
    if regions.level in TILE_LEVELS:
        served_by = ["its region is the lane or control group that its centre lies in."]
    else:
        served_by = ["its region is the named unit with",
                     "the most of those cells, or other where none is near."]
    lines = [f"Spare groups of {arguments.level} in {arguments.def_file}", "",
             "Distances are Manhattan, from cell centre to group centre. A group serves the logic cells",
             f"within {limit:g} um of its centre, and " + served_by[0]] + served_by[1:] + [""]
    lines += table(["group", "centre x (um)", "centre y (um)", "region", f"cells within {limit:g} um",
                    "nearest group (um)", "used spares"], rows)

    summary = []
    for region in regions.names:
        members = [group for group in groups if group_region[group] == region]
        count = sum(len(spares.members[group]) for group in members)
        area = sum(lef.area(master) for group in members for master in spares.members[group].values())
        reach = sorted(nearest[name] for name, found in cell_region.items() if found == region)
        summary.append([region, len(members), count, f"{area:.2f}", len(reach),
                        f"{reach[-1]:.2f}" if reach else "-", f"{percentile(reach, 0.99):.2f}" if reach else "-"])
    reach = sorted(nearest.values())
    count = sum(len(spares.members[group]) for group in groups)
    area = sum(lef.area(master) for group in groups for master in spares.members[group].values())
    summary.append(["all", len(groups), count, f"{area:.2f}", len(reach), f"{reach[-1]:.2f}" if reach else "-",
                    f"{percentile(reach, 0.99):.2f}" if reach else "-"])
    lines += ["", "Spare cells and area include the tie cells. Distances are from each logic cell of the",
              "region to the nearest group.", ""]
    lines += table(["region", "groups", "spare cells", "spare area (um2)", "logic cells", "worst (um)",
                    "99th percentile (um)"], summary)

    flops = []
    for group in groups:
        for name in sorted(spares.flops & set(spares.members[group]), key=natural):
            chain, position = spares.places.get(name, ("-", "-"))
            length = len(spares.chains[chain]) if chain in spares.chains else "-"
            flops.append([name, group, chain, position, length, "used" if name in spares.used else "free"])
    if flops:
        lines += ["", "Spare flops by scan chain (port bit) and position, 1 being the first flop after scan_in.", ""]
        lines += table(["flop", "group", "chain", "position", "chain length", "state"], flops)
    return lines, nearest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=sorted(GROUP_NAMES), required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings, with its spare mix and chains")
    parser.add_argument("--block", default="flow/common/block.tcl")
    parser.add_argument("--max-distance", type=float, help="um from every logic cell to the nearest group")
    parser.add_argument("--min-groups", type=int, default=1)
    parser.add_argument("--list", help="CSV of every spare instance")
    parser.add_argument("--map", help="table of the groups and the regions that they serve")
    parser.add_argument("--used", help="a change's record, whose 'spare NAME' lines name the spares it used")
    arguments = parser.parse_args()
    if arguments.map and arguments.max_distance is None:
        parser.error("--map needs --max-distance")
    for path in (arguments.list, arguments.map):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        layout = Def(arguments.def_file)
        check_counts(arguments.def_file, layout)
        lef = Lef(arguments.lefs)
        settings = read_settings(arguments.settings)
        mix = read_mix(settings)
        used = []
        if arguments.used:
            used = [line.split()[1] for line in open(arguments.used) if line.startswith("spare ")]
            if not used:
                raise CheckError(f"{arguments.used} names no used spare")
        spares = Spares(layout, lef, arguments.level, mix, clock_pins(arguments.lefs), used)
        unknown = sorted(set(used) - {name for members in spares.members.values() for name in members})
        if unknown:
            raise CheckError(f"used spares not in the layout: {' '.join(unknown)}")
        # Chains are traced only where there are spare flops to find on them.
        chains = trace_chains(layout, lef, chain_bits(settings)) if spares.flops else {}
        faults = spares.check(chains)
        cells, unplaced = logic_cells(layout, lef)
        regions = Regions(arguments.level, layout, arguments.block)
        if arguments.list and spares.names:
            write_list(arguments.list, layout, lef, spares)
    except (CheckError, KeyError, ValueError, AttributeError, OSError) as error:
        fail(f"spare cells cannot run: {error}")

    count = sum(len(members) for members in spares.members.values())
    print(f"{len(spares.names)} spare groups, {count} spare and tie cells ({len(spares.flops)} flops), "
          f"{len(cells)} logic cells in {arguments.def_file}")
    if not spares.names:
        faults.append(f"no spare groups in {arguments.def_file}")
    elif len(spares.names) < arguments.min_groups:
        faults.append(f"{len(spares.names)} spare groups, fewer than {arguments.min_groups}")
    if unplaced:
        faults.append(f"{len(unplaced)} logic cells are not placed, such as {unplaced[0]}")

    if spares.names and arguments.max_distance is not None:
        try:
            lines, nearest = spare_map(arguments, lef, spares, cells, regions)
            if arguments.map:
                with open(arguments.map, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
        except (CheckError, OSError) as error:
            fail(f"spare map cannot be written: {error}")
        if nearest:
            worst = max(nearest, key=nearest.get)
            ordered = sorted(nearest.values())
            print(f"worst logic cell {worst} at {nearest[worst]:.2f} um from a group, 99th percentile "
                  f"{percentile(ordered, 0.99):.2f} um")
            beyond = sum(1 for value in ordered if value > arguments.max_distance)
            if beyond:
                faults.append(f"{beyond} logic cells lie beyond {arguments.max_distance:g} um of a group, "
                              f"the worst {worst} at {nearest[worst]:.2f} um")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        raise SystemExit(1)
    bits = " ".join(str(bit) for bit in sorted({spares.places[name][0] for name in spares.flops}))
    print(f"PASS spare cells of {arguments.level}: {len(spares.names)} groups, {len(spares.flops)} spare flops "
          f"on chains {bits or '-'}, {len(spares.used)} spares used")


if __name__ == "__main__":
    main()
