"""Idle power of the block at one grade, top level and tiles, and the
power of the idle and of the sustained runs by group of cells."""

import argparse
import json
import os
import re

from hold_classes import HOLD_NAME, is_storage, master_of, outputs
from layout_files import CheckError, Def, Lef, fail, read_limits, read_text
from power_groups import FILL_CLASSES, read_instances

GROUPS = {
    "memory_clock": "memory clock pins",
    "memory_other": "memory other pins",
    "tree": "clock tree to the gates",
    "gates": "clock gates",
    "gated_tree": "clock tree after gates",
    "flops": "registers, ungated",
    "gated_flops": "registers, gated",
    "hold": "hold cells",
    "logic": "other logic",
    "fill": "fill, tap and decap",
}
GATE_OUTPUT = "GCLK"


def clock_classes(layout, lef, port):
    """Cells and registers that the clock reaches from its port, each marked
    with whether a clock gate stands between them and the port."""
    net_of = {terminal: net for net, terminals in layout.nets.items() for terminal in terminals}
    start = net_of.get(("PIN", port))
    if start is None:
        raise CheckError(f"the clock port {port} is on no net")
    found = {}
    frontier = [(start, False)]
    seen = set()
    while frontier:
        net, gated = frontier.pop()
        if (net, gated) in seen:
            continue
        seen.add((net, gated))
        for inst, pin in layout.nets[net]:
            if inst == "PIN":
                continue
            master = master_of(layout, lef, inst)
            if lef.pins[master].get(pin) != "INPUT" or lef.kind[master] == "BLOCK":
                continue
            if is_storage(lef, master):
                kind = "gated_flops" if gated else "flops"
                if found.get(inst) != "flops":
                    found[inst] = kind
                continue
            is_gate = GATE_OUTPUT in outputs(lef, master)
            if is_gate and pin != "CLK":
                continue
            kind = "gates" if is_gate else ("gated_tree" if gated else "tree")
            if found.get(inst) in ("tree", "gates") and kind == "gated_tree":
                continue
            found[inst] = kind
            after = gated or is_gate
            frontier += [(net_of[(inst, output)], after) for output in outputs(lef, master) if (inst, output) in net_of]
    return found


def clock_edge_energy(paths):
    """Energy of one transition at each clock pin of each macro, in J, as the
    mean of its rise and fall internal power in the Liberty."""
    energy = {}
    for path in paths:
        text = read_text(path)
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not cell or not unit:
            raise CheckError(f"{path} has no cell or capacitance unit")
        scale = float(unit.group(1)) * {"pf": 1e-12, "ff": 1e-15}[unit.group(2).lower()]
        for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)", text, re.S):
            if not re.search(r"clock\s*:\s*true", pin.group(2)):
                continue
            values = [re.search(r"values\s*\(\s*\"\s*([\d.eE+-]+)", power.group(1))
                      for power in re.finditer(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{(.*?)\}", pin.group(2), re.S)]
            if len(values) != 2 or not all(values):
                raise CheckError(f"cannot read the internal power of {cell.group(1)}/{pin.group(1)} in {path}")
            energy[(cell.group(1), pin.group(1))] = sum(float(value.group(1)) for value in values) / 2 * scale
    return energy


def read_macro_pins(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["pin", "transitions_per_s"]:
        raise CheckError(f"{path} is not a table of macro pins")
    found = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            found[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise CheckError(f"cannot parse '{line}' in {path}")
    return found


def read_sustained_activity(path):
    """Transitions a second at each macro pin of a sign-off run's activity
    file, whose lines read set "::so::activity(INSTANCE.PIN)" {RATE DUTY}."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            raise CheckError(f"cannot parse '{line}' in {path}")
        inst, _, pin = match.group(1).replace("\\", "").rpartition(".")
        try:
            found[f"{inst}/{pin}"] = float(match.group(2))
        except ValueError:
            raise CheckError(f"cannot parse '{line}' in {path}")
    if not found:
        raise CheckError(f"{path} holds no activity")
    return found


def group_sums(listed, layout, lef, blocks, clock, macro_pins, energy):
    """mW by group as [cells, internal, switching, leakage], leaving out the
    blocks, which count at their own level."""
    missing = sorted(set(layout.components) - set(listed) - {name for name, (master, _) in layout.components.items()
                                                            if master in blocks})
    unknown = sorted(set(listed) - set(layout.components))
    if missing or unknown:
        example = (missing or unknown)[0]
        raise CheckError(f"{len(missing)} instances of the layout are not listed and {len(unknown)} listed are not "
                         f"in it, such as {example}")
    sums = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
    clock_pins = {}
    for pin, density in macro_pins.items():
        inst, _, name = pin.rpartition("/")
        if inst in layout.components and (layout.components[inst][0], name) in energy:
            clock_pins.setdefault(inst, []).append((name, density))
    for inst, (master, values) in listed.items():
        internal, switching, leakage, _ = values
        kind = lef.kind[master_of(layout, lef, inst)]
        if master in blocks:
            continue
        if kind.startswith(FILL_CLASSES) or master.startswith(("DECAP", "TAPCELL", "FILLER")):
            group = "fill"
        elif kind == "BLOCK":
            if inst not in clock_pins:
                raise CheckError(f"no activity of a clock pin of the macro {inst}")
            clocked = sum(density * energy[(master, name)] * 1000 for name, density in clock_pins[inst])
            sums["memory_clock"][0] += 1
            sums["memory_clock"][1] += clocked
            internal -= clocked
            group = "memory_other"
        elif inst in clock:
            group = clock[inst]
        elif HOLD_NAME.fullmatch(inst):
            group = "hold"
        else:
            group = "logic"
        sums[group][0] += 1
        sums[group][1] += internal
        sums[group][2] += switching
        sums[group][3] += leakage
    return sums


def table(title, sums):
    lines = [title, "", f"{'group':<28}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}",
             f"{'':<35}{'(mW)':>10}{'(mW)':>10}{'(mW)':>10}{'(mW)':>10}"]
    for group, label in GROUPS.items():
        cells, internal, switching, leakage = sums[group]
        lines.append(f"{label:<28}{cells:>7}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}"
                     f"{internal + switching + leakage:>10.3f}")
    # A macro is counted once, in its other pins.
    columns = [sum(entry[index] for entry in sums.values()) for index in range(4)]
    columns[0] -= sums["memory_clock"][0]
    lines.append(f"{'all':<28}{columns[0]:>7}{columns[1]:>10.3f}{columns[2]:>10.3f}{columns[3]:>10.3f}"
                 f"{sum(columns[1:]):>10.3f}")
    return lines


def total(sums):
    return sum(entry[1] + entry[2] + entry[3] for entry in sums.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="name of the grade, such as 1450")
    parser.add_argument("--period-ns", type=float, required=True, help="the clock period of the idle run")
    parser.add_argument("--top-idle", required=True, help="the top's idle table of instances")
    parser.add_argument("--top-pins", required=True, help="the top's idle table of macro input pins")
    parser.add_argument("--tile-idle", nargs="+", required=True, help="each tile instance's idle table")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--block", default="mma_tile")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limits", required=True, help="limits whose power.macro_mw sign-off adds to each memory")
    parser.add_argument("--top-sustained", help="the top's sign-off table of instances")
    parser.add_argument("--top-sustained-activity",
                        help="the top's sign-off activity file, for the memory clock pins under the workload; "
                             "without it they are taken from the idle run, which holds only where no memory "
                             "clock is gated")
    parser.add_argument("--tile-sustained", help="the tile's sign-off table of instances")
    parser.add_argument("--out", required=True, help="folder of the breakdown and its figures")
    arguments = parser.parse_args()
    label = f"power breakdown at {arguments.grade}"
    text_path = os.path.join(arguments.out, f"breakdown_{arguments.grade}.txt")
    figures_path = os.path.join(arguments.out, f"idle_{arguments.grade}.json")
    for path in (text_path, figures_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        lef = Lef(arguments.lef)
        energy = clock_edge_energy(arguments.macro_libs)
        top_layout = Def(arguments.top_def)
        tile_layout = Def(arguments.tile_def)
        top_clock = clock_classes(top_layout, lef, arguments.clock)
        tile_clock = clock_classes(tile_layout, lef, arguments.clock)
        macro_pins = read_macro_pins(arguments.top_pins)
        blocks = {arguments.block}

        top_idle = group_sums(read_instances(arguments.top_idle), top_layout, lef, blocks, top_clock, macro_pins,
                                 energy)
        tiles = []
        for path in arguments.tile_idle:
            sums = group_sums(read_instances(path), tile_layout, lef, set(), tile_clock, {}, energy)
            tiles.append((os.path.splitext(os.path.basename(path))[0], sums))
        tile_count = sum(1 for master, _ in top_layout.components.values() if master == arguments.block)
        if tile_count != len(tiles):
            raise CheckError(f"the top holds {tile_count} {arguments.block} and {len(tiles)} tile tables were given")

        allowance_by_master = read_limits(arguments.limits).get("power", {}).get("macro_mw", {})
        if not allowance_by_master:
            raise CheckError(f"{arguments.limits} gives no power.macro_mw")
        allowance = sum(float(allowance_by_master.get(master, 0.0)) for master, _ in top_layout.components.values())

        sustained = {}
        if arguments.top_sustained:
            sustained_pins = (read_sustained_activity(arguments.top_sustained_activity)
                              if arguments.top_sustained_activity else macro_pins)
            sustained["top"] = group_sums(read_instances(arguments.top_sustained), top_layout, lef, blocks, top_clock,
                                          sustained_pins, energy)
        if arguments.tile_sustained:
            sustained["tile"] = group_sums(read_instances(arguments.tile_sustained), tile_layout, lef, set(),
                                           tile_clock, {}, energy)
    except (CheckError, KeyError, ValueError, TypeError) as error:
        fail(f"{label} cannot run: {error}")

    top_mw = total(top_idle)
    tile_mw = [total(sums) for _, sums in tiles]
    idle_mw = top_mw + sum(tile_mw)
    lines = table(f"Idle, top level without its tiles, from {arguments.top_idle}", top_idle)
    lines += [""] + table(f"Idle, {tiles[0][0]}, from {arguments.tile_idle[0]}", tiles[0][1])
    lines += ["", "Idle by tile (mW): " + ", ".join(f"{name} {value:.3f}" for (name, _), value in zip(tiles, tile_mw))]
    if "top" in sustained:
        lines += [""] + table(f"Sustained, top level without its tiles, from {arguments.top_sustained}",
                              sustained["top"])
    if "tile" in sustained:
        lines += [""] + table(f"Sustained, one tile, from {arguments.tile_sustained}", sustained["tile"])
    lines += ["",
              "Memory clock pins are their transitions a second times the Liberty's mean energy of a rise and a",
              "fall, and memory other pins the rest of each macro's power. Both rest on the memories' abstract",
              ("Liberty. The sustained memory clock pins are those of the sign-off run's activity file."
               if arguments.top_sustained_activity else
               "Liberty. The sustained memory clock pins are those of the idle run, since no memory clock is gated."),
              "",
              f"Idle at {arguments.grade}: top level {top_mw:.3f} mW, tiles {sum(tile_mw):.3f} mW, "
              f"total {idle_mw:.3f} mW without the memory allowance and {idle_mw + allowance:.3f} mW with its "
              f"{allowance:.1f} mW"]
    text = "\n".join(lines)
    print(text)

    figures = {
        "grade": arguments.grade,
        "period_ns": arguments.period_ns,
        "idle_top_mw": top_mw,
        "idle_tiles_mw": sum(tile_mw),
        "idle_tile_mw": dict(zip((name for name, _ in tiles), tile_mw)),
        "idle_mw": idle_mw,
        "allowance_mw": allowance,
        "idle_with_allowance_mw": idle_mw + allowance,
        "idle_groups_top_mw": {group: values for group, values in top_idle.items()},
        "idle_groups_tile_mw": {group: values for group, values in tiles[0][1].items()},
    }
    for level, sums in sustained.items():
        figures[f"sustained_groups_{level}_mw"] = {group: values for group, values in sums.items()}
    with open(text_path, "w") as handle:
        handle.write(text + "\n")
    with open(figures_path, "w") as handle:
        json.dump(figures, handle, indent=1)
    print(f"PASS {label}: idle {idle_mw:.3f} mW, breakdown in {text_path}")


if __name__ == "__main__":
    main()
