"""Finds the spare groups that stand on global-route cells which overflow,
and allows such a group only where it is the one group within reach of a
pin register."""

import argparse
import math
import re

from check_scan import natural
from layout_files import CheckError, Def, Lef, fail, read_text, statements
from spare_map import GROUP_NAMES, SPARE_NAME, box, centre, check_counts, distance

# PIN REGISTERS
FLOP_MASTERS = ("DFF", "SDF")
CLOCK_PIN = "CLK"
REGISTER_INPUTS = ("D", "SI")
BUFFERS = ("BUF", "INV", "HB")
IGNORED_PORTS = re.compile(r"clk|scan_en|scan_in.*|scan_out.*|rst.*|reset.*")

# CONGESTION REPORT
VIOLATION = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"srcs:.*")
COMMENT = re.compile(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOUNDS = re.compile(rf"bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer \S+")


class Grid:
    """Items by the square buckets that their boxes touch."""

    def __init__(self, size):
        self.size = size
        self.buckets = {}

    def span(self, bounds):
        x0, y0, x1, y1 = (math.floor(value / self.size) for value in bounds)
        return [(i, j) for i in range(x0, x1 + 1) for j in range(y0, y1 + 1)]

    def add(self, item, bounds):
        for key in self.span(bounds):
            self.buckets.setdefault(key, []).append(item)

    def near(self, bounds):
        found = set()
        for key in self.span(bounds):
            found.update(self.buckets.get(key, ()))
        return found


def read_congestion(path):
    """The overflowing cells of a congestion report, each as its box and
    its worst congestion. A cell reported in both directions is one cell."""
    cells = {}
    entry = None
    violations = 0

    def close():
        if entry is None:
            return
        if "bounds" not in entry or "congestion" not in entry:
            raise CheckError(f"{path}: the violation at line {entry['line']} has no congestion comment or no bbox")
        bounds = entry["bounds"]
        cells[bounds] = max(cells.get(bounds, entry["congestion"]), entry["congestion"])

    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if VIOLATION.fullmatch(text):
            close()
            entry = {"line": number}
            violations += 1
            continue
        if entry is None:
            raise CheckError(f"{path} line {number} comes before any violation: {text[:60]}")
        comment = COMMENT.fullmatch(text)
        bounds = BOUNDS.fullmatch(text)
        if comment and "congestion" not in entry:
            entry["congestion"] = int(comment.group(3))
        elif bounds and "bounds" not in entry:
            x0, y0, x1, y1 = (float(value) for value in bounds.groups())
            if x1 <= x0 or y1 <= y0:
                raise CheckError(f"{path} line {number} has an empty bbox")
            entry["bounds"] = (x0, y0, x1, y1)
        elif not SOURCES.fullmatch(text):
            raise CheckError(f"{path} line {number} cannot be read: {text[:60]}")
    close()
    if violations and not cells:
        raise CheckError(f"{path} has {violations} violations and no cell could be read")
    return cells


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# SPARE GROUPS
def read_groups(layout, lef, level):
    """The box of each spare group, from the cells that carry its name."""
    members = {}
    for name, (master, place) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            raise CheckError(f"spare {name} is not named spare_GROUP_CELL_N")
        group = match.group(1)
        if not GROUP_NAMES[level].fullmatch(group):
            raise CheckError(f"spare {name} is in group {group}, which is not a group of {level}")
        if place is None:
            raise CheckError(f"spare {name} is not placed")
        members.setdefault(group, []).append(box(lef, master, place))
    return {group: (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                    max(b[3] for b in boxes)) for group, boxes in members.items()}


# PIN REGISTERS
def port_directions(path):
    """Each signal port's direction, from the DEF's PINS section, which the
    layout reader does not keep."""
    directions = {}
    for tokens in statements(read_text(path), "PINS"):
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        if use != "SIGNAL":
            continue
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INOUT"
        directions[tokens[0].replace("\\", "")] = direction
    return directions


def pin_registers(layout, lef, directions):
    """The flops whose data or scan input comes from an input port, or whose
    output reaches an output port, through buffers and inverters only, each
    with the port."""
    net_of = {}
    driver = {}
    for net, terminals in layout.nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst != "PIN" and lef.pins.get(layout.components[inst][0], {}).get(pin) == "OUTPUT":
                driver[net] = inst

    def pins_of(inst, direction):
        master = layout.components[inst][0]
        if not master.startswith(BUFFERS):
            return []
        return [pin for pin, kind in lef.pins.get(master, {}).items() if kind == direction]

    # Input ports forward through buffer inputs
    from_port = {}
    frontier = []
    for port, direction in directions.items():
        net = net_of.get(("PIN", port))
        if net and direction in ("INPUT", "INOUT") and not IGNORED_PORTS.fullmatch(port.split("[")[0]):
            from_port.setdefault(net, port)
            frontier.append(net)
    while frontier:
        net = frontier.pop()
        for inst, pin in layout.nets[net]:
            if inst == "PIN" or pin not in pins_of(inst, "INPUT"):
                continue
            for output in pins_of(inst, "OUTPUT"):
                target = net_of.get((inst, output))
                if target and target not in from_port:
                    from_port[target] = from_port[net]
                    frontier.append(target)

    # Output ports back through buffer drivers
    to_port = {}
    frontier = []
    for port, direction in directions.items():
        net = net_of.get(("PIN", port))
        if net and direction in ("OUTPUT", "INOUT") and not IGNORED_PORTS.fullmatch(port.split("[")[0]):
            to_port.setdefault(net, port)
            frontier.append(net)
    while frontier:
        net = frontier.pop()
        inst = driver.get(net)
        if inst is None:
            continue
        for pin in pins_of(inst, "INPUT"):
            source = net_of.get((inst, pin))
            if source and source not in to_port:
                to_port[source] = to_port[net]
                frontier.append(source)

    registers = {}
    for name, (master, place) in layout.components.items():
        if master not in lef.kind:
            raise CheckError(f"no LEF for {master} of {name}")
        pins = lef.pins[master]
        if name.startswith("spare_") or not master.startswith(FLOP_MASTERS) or CLOCK_PIN not in pins:
            continue
        ports = [from_port.get(net_of.get((name, pin))) for pin in REGISTER_INPUTS if pins.get(pin) == "INPUT"]
        ports += [to_port.get(net_of.get((name, pin))) for pin, kind in pins.items() if kind == "OUTPUT"]
        ports = [port for port in ports if port]
        if not ports:
            continue
        if place is None:
            raise CheckError(f"pin register {name} is not placed")
        registers[name] = (centre(box(lef, master, place)), ports[0])
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True, help="the global route's congestion report")
    parser.add_argument("--reach", type=float, required=True, help="um from a pin register to its groups")
    parser.add_argument("--level", choices=sorted(GROUP_NAMES), required=True)
    arguments = parser.parse_args()
    if arguments.reach <= 0:
        parser.error("--reach must be positive")

    try:
        cells = read_congestion(arguments.congestion)
        layout = Def(arguments.def_file)
        check_counts(arguments.def_file, layout)
        lef = Lef(arguments.lef)
        groups = read_groups(layout, lef, arguments.level)
        if not groups:
            raise CheckError(f"no spare groups in {arguments.def_file}")
        registers = pin_registers(layout, lef, port_directions(arguments.def_file))
    except (CheckError, KeyError, ValueError, IndexError) as error:
        fail(f"spare overflow check cannot run: {error}")

    # Overflowing cells under each group
    boxes = Grid(10.0)
    for group, bounds in groups.items():
        boxes.add(group, bounds)
    under = {group: [] for group in groups}
    for bounds, congestion in cells.items():
        for group in boxes.near(bounds):
            if overlaps(bounds, groups[group]):
                under[group].append(congestion)
    overflowing = sorted((group for group in groups if under[group]), key=natural)

    # Groups within reach of each pin register
    reach = arguments.reach
    centres = {group: centre(bounds) for group, bounds in groups.items()}
    points = Grid(reach)
    for group, (x, y) in centres.items():
        points.add(group, (x, y, x, y))
    near = {}
    nearest = {}
    for name, ((x, y), _) in registers.items():
        found = {}
        for group in points.near((x - reach, y - reach, x + reach, y + reach)):
            length = distance((x, y), centres[group])
            if length <= reach:
                found[group] = length
        near[name] = found
        nearest[name] = min(found.values()) if found else None

    print(f"{len(groups)} spare groups, {len(cells)} overflowing cells in {arguments.congestion}, "
          f"{len(registers)} pin registers in {arguments.def_file}")
    alone = [name for name in registers if nearest[name] is None]
    if registers:
        print(f"{len(registers) - len(alone)} pin registers have a group within {reach:g} um"
              + (f", {len(alone)} have none, such as {min(alone, key=natural)}" if alone else ""))

    faults = []
    for group in overflowing:
        sole = [name for name, found in near.items() if list(found) == [group]]
        shared = [name for name, found in near.items() if group in found and len(found) > 1]
        count = len(under[group])
        head = f"{group}: {count} overflowing cell{'s' if count > 1 else ''}, worst congestion {max(under[group])}"
        if sole:
            name = min(sole, key=lambda name: (near[name][group], natural(name)))
            print(f"{head}, allowed: the only group within {reach:g} um of pin registers ({len(sole)}), "
                  f"such as {name} (port {registers[name][1]}) at {near[name][group]:.2f} um")
            continue
        faults.append(group)
        if shared:
            name = min(shared, key=natural)
            other = min((other for other in near[name] if other != group), key=lambda other: near[name][other])
            print(f"{head}, not allowed: every pin register within {reach:g} um of it ({len(shared)}) has another "
                  f"group, such as {name} with {other} at {near[name][other]:.2f} um")
        else:
            print(f"{head}, not allowed: no pin register within {reach:g} um")

    summary = f"spare overflow: {len(overflowing)} of {len(groups)} groups on overflowing cells"
    if faults:
        print(f"FAIL {summary}, {len(faults)} not a pin register's only group ({' '.join(faults)})")
        raise SystemExit(1)
    print(f"PASS {summary}, all the pin registers' only group")


if __name__ == "__main__":
    main()
