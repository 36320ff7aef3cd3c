"""Holds a placed or routed layout to its floorplan: outline, utilization,
pin sides and order, the block's pins to its pin file, and for the block its
macro orientations and the channels between tiles."""

import argparse
import csv
import re

from layout_files import CheckError, Def, Lef, fail, lane_span, read_block, read_settings, read_text, statements, \
    unescape

LANE_PORTS = ("bc_col", "rd_data", "bc_col_pred", "bc_row", "bc_row_pred", "op_col", "op_row", "ld_data",
              "ro_data", "op_col_pred", "op_row_pred")
BYTE_PORTS = ("bc_col_pred", "op_col_pred", "op_row_pred")
# The tile's row slice has one byte in each lane.
SLICE_PORTS = ("bc_row", "bc_row_pred")
PIN_FILE_COLUMNS = ["pin", "direction", "lane", "byte", "layer", "x_um"]
# Pins are placed at the pin file's centres, on a 1 nm grid.
PIN_TOLERANCE = 0.002


def bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def lane_of(port, index):
    if port in SLICE_PORTS:
        byte = index if port == "bc_row_pred" else index // 8
        return byte, byte
    byte = index if port in BYTE_PORTS else index // 8
    return byte // 4, byte


def check_utilization(layout, lef, settings, stage, problems):
    area = 0.0
    for master, _ in layout.components.values():
        kind = lef.kind.get(master, "")
        if kind.startswith("CORE SPACER") or kind.startswith("BLOCK"):
            continue
        area += lef.area(master)
    utilization = area / layout.core_area()
    target = float(settings["utilization"])
    print(f"utilization of the rows by standard cells {100 * utilization:.1f}% against {100 * target:.0f}% at {stage}")
    if stage == "final" and abs(utilization - target) > 0.02:
        problems.append(f"utilization {100 * utilization:.1f}% is not within 2 points of {100 * target:.0f}%")
    if utilization > target + 0.02:
        problems.append(f"utilization {100 * utilization:.1f}% is over {100 * target:.0f}%")


def check_pins(layout, settings, lanes, problems):
    xlo, ylo, xhi, yhi = layout.die
    layer = settings["pin_layer"]
    count, control_width = lanes
    spans = [lane_span(xhi - xlo, count, control_width, lane) for lane in range(count)]
    control = ((xhi - xlo - control_width) / 2, (xhi - xlo + control_width) / 2)
    order = {}
    for name, (pin_layer, place, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            problems.append(f"pin {name} is not placed")
            continue
        x, y = place
        if abs(y - ylo) > 1.0:
            problems.append(f"pin {name} is not on the south edge (y {y:.3f})")
        if pin_layer != layer:
            problems.append(f"pin {name} is on {pin_layer}, not {layer}")
        port, index = bit(name)
        if port in LANE_PORTS and index is not None:
            lane, byte = lane_of(port, index)
            low, high = spans[lane]
            if not low <= x <= high:
                problems.append(f"pin {name} at x {x:.3f} is outside lane {lane} ({low:.1f} to {high:.1f})")
            order.setdefault((lane, port), []).append((index, x))
        elif not control[0] <= x <= control[1] and port not in LANE_PORTS:
            problems.append(f"pin {name} at x {x:.3f} is outside the control group")
    for (lane, port), pins in order.items():
        pins.sort()
        for (index_a, x_a), (index_b, x_b) in zip(pins, pins[1:]):
            if x_b <= x_a:
                problems.append(f"{port}[{index_b}] lies west of {port}[{index_a}] in lane {lane}")
    print(f"{len(layout.pins)} pins on {layer} along the south edge, {len(order)} lane groups")


def read_pin_file(path):
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or list(rows[0].keys()) != PIN_FILE_COLUMNS:
        raise CheckError(f"{path} has no rows under the columns {','.join(PIN_FILE_COLUMNS)}")
    return rows


def pin_directions(path):
    return {unescape(tokens[0]): tokens[tokens.index("DIRECTION") + 1].lower()
            for tokens in statements(read_text(path), "PINS") if "DIRECTION" in tokens}


def check_pin_file(layout, directions, rows, problems):
    listed = set()
    for row in rows:
        name = row["pin"]
        if name in listed:
            problems.append(f"pin file lists {name} twice")
            continue
        listed.add(name)
        if name not in layout.pins or layout.pins[name][2] in ("POWER", "GROUND"):
            problems.append(f"pin file lists {name}, which is not a port of the layout")
            continue
        layer, place, _ = layout.pins[name]
        if directions.get(name) != row["direction"]:
            problems.append(f"pin {name} is an {directions.get(name)} port, the pin file has {row['direction']}")
        if layer != row["layer"]:
            problems.append(f"pin {name} is on {layer}, the pin file has {row['layer']}")
        port, index = bit(name)
        if port in LANE_PORTS and index is not None:
            if (row["lane"], row["byte"]) != tuple(str(value) for value in lane_of(port, index)):
                problems.append(f"pin file puts {name} in lane {row['lane']} byte {row['byte']}")
        if place is None:
            continue
        x = float(row["x_um"])
        if abs(place[0] - x) > PIN_TOLERANCE:
            problems.append(f"pin {name} is at x {place[0]:.3f}, the pin file has {x:.3f}")
    ports = [name for name, (_, _, use) in layout.pins.items() if use not in ("POWER", "GROUND")]
    for name in ports:
        if name not in listed:
            problems.append(f"port {name} is not in the pin file")
    print(f"{len(rows)} rows of the pin file against {len(ports)} ports")


def check_macros(layout, lef, settings, problems):
    tiles = sorted((place[1], name) for name, (master, place) in layout.components.items()
                   if master == settings.get("tile_master") and place)
    for _, name in tiles:
        orient = layout.components[name][1][2]
        if orient != "N":
            problems.append(f"tile {name} is placed {orient}, not N")
    if settings.get("tile_master"):
        height = lef.size[settings["tile_master"]][1]
        names = [name for _, name in tiles]
        expected = [f"u_tile{index}" for index in range(len(tiles))]
        if names != expected:
            problems.append(f"tiles stack as {names}, not {expected} from the south")
        for (y_a, name_a), (y_b, name_b) in zip(tiles, tiles[1:]):
            channel = y_b - y_a - height
            print(f"channel {name_a} to {name_b}: {channel:.2f} um")
            if channel > float(settings["max_channel"]) or channel < 0:
                problems.append(f"channel between {name_a} and {name_b} is {channel:.2f} um")
    names = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    macros = sorted((place[0], name, place[2]) for name, (master, place) in layout.components.items()
                    if lef.kind.get(master) == "BLOCK" and master != settings.get("tile_master") and place)
    if settings.get("macro_pairs", "0") == "1":
        wanted = [names.get(orient) for orient in settings.get("macro_orients", "").strip("{}").split()]
        if len(wanted) != len(macros):
            problems.append(f"{len(macros)} macros placed against {len(wanted)} orientations in the settings")
    else:
        wanted = [names.get(settings.get("macro_orient"))] * len(macros)
    for (_, name, orient), want in zip(macros, wanted):
        if want and orient != want:
            problems.append(f"macro {name} is placed {orient}, not {want}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--block", default="flow/common/block.tcl")
    parser.add_argument("--stage", choices=("place", "final"), default="place")
    parser.add_argument("--pins", help="pin file that the block's pins must follow")
    arguments = parser.parse_args()
    try:
        layout = Def(arguments.def_file)
        lef = Lef(arguments.lef)
        settings = read_settings(arguments.settings)
        block_width, aspect, count, control_width = read_block(arguments.block)
        lanes = (count, control_width)
        problems = []
        width = layout.die[2] - layout.die[0]
        height = layout.die[3] - layout.die[1]
        print(f"die {width:.3f} x {height:.3f} um")
        if abs(width - block_width) > 0.001:
            problems.append(f"die width {width:.3f} is not the block's {block_width}")
        if settings.get("level") == "block" and abs(width / height - aspect) > 0.005:
            problems.append(f"die aspect {width / height:.4f} is not {aspect}")
        check_utilization(layout, lef, settings, arguments.stage, problems)
        check_pins(layout, settings, lanes, problems)
        if arguments.pins:
            check_pin_file(layout, pin_directions(arguments.def_file), read_pin_file(arguments.pins), problems)
        elif settings.get("level") == "block":
            problems.append("the block's pins are held to no pin file")
        check_macros(layout, lef, settings, problems)
    except (CheckError, KeyError, ValueError) as error:
        fail(f"floorplan check cannot run: {error}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        raise SystemExit(1)
    print("PASS floorplan")


if __name__ == "__main__":
    main()
