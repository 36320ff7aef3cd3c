"""Counts the buffers that hold repair put into a layout and sorts their
chains by the class of the pin that each chain ends on."""

import argparse
import os
import re
from collections import Counter

from layout_files import CheckError, Def, Lef, fail

# Hold repair names its buffers hold1, hold2 and so on.
HOLD_NAME = re.compile(r"hold\d+")
STORAGE_OUTPUTS = {"Q", "QN"}
GATED_CLOCK_OUTPUT = "GCLK"

CLASSES = {
    "scan": "scan input (SI)",
    "data": "flop data input (D)",
    "scan_enable": "flop scan enable (SE)",
    "gate_enable": "clock-gate enable (ENA, SE)",
    "logic": "other gate input",
    "memory": "memory pin",
    "block": "tile pin",
    "port": "output port",
}
FLOP_PINS = {"SI": "scan", "D": "data", "SE": "scan_enable"}


def outputs(lef, master):
    return [pin for pin, direction in lef.pins[master].items() if direction == "OUTPUT"]


def is_storage(lef, master):
    return bool(STORAGE_OUTPUTS & set(outputs(lef, master)))


def master_of(layout, lef, inst):
    master = layout.components[inst][0]
    if master not in lef.kind:
        raise CheckError(f"no LEF for {master} of {inst}")
    return master


def pin_class(layout, lef, blocks, inst, pin):
    if inst == "PIN":
        return "port"
    master = master_of(layout, lef, inst)
    if lef.kind[master] == "BLOCK":
        return "block" if master in blocks else "memory"
    if is_storage(lef, master):
        return FLOP_PINS.get(pin, "logic")
    if GATED_CLOCK_OUTPUT in outputs(lef, master) and pin in ("ENA", "SE"):
        return "gate_enable"
    return "logic"


class HoldChains:
    """Hold cells with the pins that each drives, the hold cell that drives
    it, if any, and the pins at the ends of its chains."""

    def __init__(self, layout, lef):
        self.net_of = {terminal: net for net, terminals in layout.nets.items() for terminal in terminals}
        self.cells = sorted(name for name in layout.components if HOLD_NAME.fullmatch(name))
        if not self.cells:
            raise CheckError("no instance is named as a hold buffer (holdN)")
        self.hold = set(self.cells)
        self.loads = {}
        self.driver = {}
        for cell in self.cells:
            master = master_of(layout, lef, cell)
            pins = lef.pins[master]
            driven = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            taken = [pin for pin, direction in pins.items() if direction == "INPUT"]
            if len(driven) != 1 or len(taken) != 1:
                raise CheckError(f"hold cell {cell} is a {master}, not a buffer")
            net = self.net_of.get((cell, driven[0]))
            loads = [terminal for terminal in layout.nets.get(net, []) if terminal != (cell, driven[0])]
            if not loads:
                raise CheckError(f"hold cell {cell} drives no pin")
            self.loads[cell] = loads
            net = self.net_of.get((cell, taken[0]))
            if net is None:
                raise CheckError(f"hold cell {cell} has its input on no net")
            for inst, pin in layout.nets[net]:
                if inst in self.hold and inst != cell and lef.pins[master_of(layout, lef, inst)].get(pin) == "OUTPUT":
                    self.driver[cell] = inst

    def depth(self, cell):
        """Hold cells in series from the first of the chain to this one."""
        count = 1
        seen = {cell}
        while cell in self.driver:
            cell = self.driver[cell]
            if cell in seen:
                raise CheckError(f"hold cells form a loop at {cell}")
            seen.add(cell)
            count += 1
        return count

    def ends(self):
        """Each pin that a hold cell drives and that is not a hold cell's,
        with the length of the chain that ends on it."""
        found = {}
        for cell in self.cells:
            length = self.depth(cell)
            for terminal in self.loads[cell]:
                if terminal[0] not in self.hold:
                    found[terminal] = length
        return found

    def reach(self, classes):
        """The classes of the end pins that each hold cell's chains reach."""
        reached = {}
        for cell in sorted(self.cells, key=self.depth, reverse=True):
            found = set()
            for terminal in self.loads[cell]:
                found |= reached[terminal[0]] if terminal[0] in self.hold else {classes[terminal]}
            reached[cell] = found
        return reached


def table(layout_path, layout, lef, chains, blocks):
    types = Counter(layout.components[cell][0] for cell in chains.cells)
    area = {master: count * lef.area(master) for master, count in types.items()}
    lines = [f"Hold cells in {layout_path}", "", f"{'cell':<24}{'count':>8}{'area (um2)':>14}"]
    for master, count in sorted(types.items(), key=lambda item: -item[1]):
        lines.append(f"{master:<24}{count:>8}{area[master]:>14.2f}")
    lines.append(f"{'all':<24}{len(chains.cells):>8}{sum(area.values()):>14.2f}")

    ends = chains.ends()
    classes = {terminal: pin_class(layout, lef, blocks, *terminal) for terminal in ends}
    reached = chains.reach(classes)
    pins = Counter(classes.values())
    cells = Counter(next(iter(found)) if len(found) == 1 else "mixed" for found in reached.values())
    longest = Counter()
    for terminal, length in ends.items():
        longest[classes[terminal]] = max(longest[classes[terminal]], length)

    lines += ["", "A chain runs from a hold cell through any further hold cells to the first",
              "other pin. A cell counts under a class when every chain through it ends",
              "on a pin of that class.", "",
              f"{'chains ending on':<30}{'pins':>8}{'cells':>8}{'longest':>9}"]
    for key, label in CLASSES.items():
        lines.append(f"{label:<30}{pins[key]:>8}{cells[key]:>8}{longest[key] or '-':>9}")
    lines.append(f"{'pins of more than one class':<30}{'-':>8}{cells['mixed']:>8}{'-':>9}")
    lines.append(f"{'all':<30}{len(ends):>8}{len(chains.cells):>8}{max(longest.values()):>9}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="masters whose pins are tile pins")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    try:
        layout = Def(arguments.def_file)
        lef = Lef(arguments.lef)
        chains = HoldChains(layout, lef)
        lines = table(arguments.def_file, layout, lef, chains, set(arguments.blocks))
    except (CheckError, KeyError, ValueError) as error:
        fail(f"hold classes cannot run: {error}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
