#!/usr/bin/env python3
"""Compare a metal-only change's DEF with its start, net by net."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def components(text):
    placed = {}
    for line in section(text, "COMPONENTS").splitlines():
        match = re.match(r"\s*- (\S+) (\S+)(.*);", line)
        if match:
            placed[match.group(1)] = (match.group(2), match.group(3).strip())
    return placed


def wire_statements(body):
    """Yields each wire of a routing body with its repeated coordinates resolved."""
    for statement in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", body)[1:]:
        tokens = statement.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        last = [None, None]
        items = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(":
                close = tokens.index(")", index + 1)
                items.append("RECT[" + ",".join(tokens[index + 2:close]) + "]")
                index = close + 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                last = [x, y]
                items.append(f"({x},{y}{',' + values[2] if len(values) > 2 else ''})")
                index = close + 1
            elif token == "+":
                break
            else:
                items.append(token)
                index += 1
        yield layer, " ".join(items)


def nets(text):
    wiring = {}
    for block in re.split(r"\n\s*- ", "\n" + section(text, "NETS"))[1:]:
        name = block.split()[0]
        head, _, rest = block.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        body = "+ ROUTED" + rest if rest else ""
        shapes = set()
        for statement in re.split(r"\+ (?=ROUTED|FIXED|COVER)", body):
            for layer, wire in wire_statements(statement):
                shapes.add((layer, wire))
        wiring[name] = (pins, shapes)
    return wiring


def wire_length(wire):
    """Length in DEF units of a wire statement's segments."""
    points = [tuple(int(value) for value in point.split(",")[:2])
              for point in re.findall(r"\((-?\d+,-?\d+(?:,-?\d+)?)\)", wire)]
    return sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))


def layer_of(layer, wire):
    """The layers that a wire statement touches: its own, and its via's."""
    touched = {layer}
    for via in re.findall(r"\bVIA(\d)(\d)\b", wire):
        touched.update({f"M{via[0]}", f"M{via[1]}", f"V{via[0]}"})
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--record", required=True, help="the change's record of used spares and rerouted nets")
    parser.add_argument("--held-from", type=int, default=5, help="lowest metal layer that must not change")
    parser.add_argument("--report", help="file for the per-net table")
    args = parser.parse_args()

    try:
        start_text = open(args.start).read()
        changed_text = open(args.changed).read()
        record = open(args.record).read().split("\n")
    except OSError as error:
        fail(str(error))

    spares = {line.split()[1] for line in record if line.startswith("spare ")}
    declared = {line.split()[1] for line in record if line.startswith(("rerouted ", "branched ", "trimmed "))}
    if not spares or not declared:
        fail("the record names no spare or no net")

    start_cells = components(start_text)
    changed_cells = components(changed_text)
    if start_cells != changed_cells:
        moved = sorted(set(start_cells.items()) ^ set(changed_cells.items()))[:5]
        fail(f"cells differ from the start: {moved}")

    start_nets = nets(start_text)
    changed_nets = nets(changed_text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", changed_text)
    units = int(units.group(1)) if units else 1000
    held = re.compile(rf"^[MV](\d+)$")
    lengths = {}
    problems = []
    rows = []
    for name in sorted(set(start_nets) | set(changed_nets)):
        before = start_nets.get(name, ((), set()))
        after = changed_nets.get(name, ((), set()))
        if before == after:
            continue
        removed = before[1] - after[1]
        added = after[1] - before[1]
        layers = set()
        for layer, wire in removed | added:
            layers |= layer_of(layer, wire)
        high = sorted(layer for layer in layers
                      if held.match(layer) and int(held.match(layer).group(1)) >= args.held_from)
        for sign, wires in ((-1, removed), (1, added)):
            for layer, wire in wires:
                lengths.setdefault(layer, [0, 0])[sign > 0] += wire_length(wire)
        rows.append((name, len(removed), len(added), " ".join(sorted(layers))))
        if name not in declared:
            problems.append(f"net {name} changed but the change does not name it")
        if high:
            problems.append(f"net {name} changed wiring on held layers {' '.join(high)}")
    table = [f"{'net':40s} {'removed':>8s} {'added':>6s}  layers"]
    table += [f"{name:40s} {removed:8d} {added:6d}  {layers}" for name, removed, added, layers in rows]
    masks = sorted({layer for row in rows for layer in row[3].split()}, key=lambda name: (name[1:], name[0]))
    table += ["", f"{'layer':8s} {'removed (um)':>13s} {'added (um)':>11s}"]
    table += [f"{layer:8s} {lengths[layer][0] / units:13.2f} {lengths[layer][1] / units:11.2f}"
              for layer in sorted(lengths) if any(lengths[layer])]
    table += ["", f"layers changed: {' '.join(masks)}"]
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(table) + "\n")
    print("\n".join(table))
    unchanged = sorted(declared - {row[0] for row in rows})
    if unchanged:
        problems.append(f"nets named by the change but unchanged: {' '.join(unchanged)}")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        sys.exit(1)
    print(f"PASS: {len(rows)} nets changed, all named by the change; no cell moved; nothing on M{args.held_from} and up changed")


if __name__ == "__main__":
    main()
