import argparse
import collections
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

# CORNERS
# Nominal conditions of each corner's Liberty, from the kit's libraries.
CORNERS = {
    "slow": ("SS", 0.63, 100.0),
    "typical": ("TT", 0.70, 25.0),
    "fast": ("FF", 0.77, 0.0),
}
# Constraints of each mode, with the functional mode at both speed grades.
CONSTRAINTS = {"func": "mode func at 1.45 GHz", "shift": "mode shift"}
# Periods (ps) of the faster grades whose functional constraints a level
# delivers, by grade.
GRADE_PERIODS = {"1550": "645.1", "1650": "606.0"}


class ViewError(Exception):
    pass


# LIBERTY
def read_liberty(path):
    """The cell, nominal voltage and temperature of a timing view, the late
    clock-to-output of each output pin at the first point of its tables, and
    the minimum period."""
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, flags=re.M)
    if len(cells) != 1:
        raise ViewError(f"{path}: not one cell but {len(cells)}")
    conditions = []
    for name in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{name}\s*:\s*([-\d.]+)\s*;", text, flags=re.M)
        if not match:
            raise ViewError(f"{path}: no {name}")
        conditions.append(float(match.group(1)))

    # Early times stand in the arcs with an sdf_cond, late times in the others.
    delays = {}
    for pin in re.split(r'\bpin\s*\(\s*"', text)[1:]:
        name = pin[:pin.index('"')]
        if not re.search(r"^\s*direction\s*:\s*output\s*;", pin, flags=re.M):
            continue
        for arc in pin.split("timing()")[1:]:
            if "timing_type : rising_edge" not in arc or "sdf_cond" in arc:
                continue
            match = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-\d.eE+]+)', arc)
            if match:
                delays[name] = max(float(match.group(1)), delays.get(name, 0.0))
    if not delays:
        raise ViewError(f"{path}: no clock-to-output arc on an output pin")
    period = re.search(r'timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*"\s*([-\d.eE+]+)', text, flags=re.S)
    if not period:
        raise ViewError(f"{path}: no minimum period")
    return cells[0], conditions[0], conditions[1], delays, float(period.group(1))


def check_liberty(folder, level):
    found = {}
    periods = {}
    for corner, (label, voltage, temperature) in CORNERS.items():
        path = os.path.join(folder, f"{level}_{corner}.lib")
        cell, lib_voltage, lib_temperature, delays, periods[corner] = read_liberty(path)
        if cell != level:
            raise ViewError(f"{path}: the cell is {cell}, not {level}")
        if abs(lib_voltage - voltage) > 1e-6 or abs(lib_temperature - temperature) > 1e-6:
            raise ViewError(f"{path}: {lib_voltage} V {lib_temperature} C is not the {label} corner's "
                            f"{voltage} V {temperature} C")
        found[corner] = delays

    # A view written with several corners loaded can carry the slow corner's
    # clock-to-output or minimum period at the fast one, so every output arc
    # must be faster at each faster corner, and so must the period at FF.
    order = ("slow", "typical", "fast")
    if not periods["slow"] >= periods["typical"] >= periods["fast"] or periods["slow"] == periods["fast"]:
        raise ViewError("the minimum period is not shorter at each faster corner: "
                        + ", ".join(f"{corner} {periods[corner]:.1f} ps" for corner in order))
    pins = set(found["slow"])
    for corner in order[1:]:
        if set(found[corner]) != pins:
            raise ViewError(f"the {corner} view's output arcs differ from the slow view's")
    for pin in sorted(pins):
        times = [found[corner][pin] for corner in order]
        if not times[0] > times[1] > times[2]:
            raise ViewError(f"clock to {pin} is not faster at each faster corner: "
                            + ", ".join(f"{corner} {time:.1f} ps" for corner, time in zip(order, times)))
    notes = []
    for corner in order:
        pin = max(found[corner], key=found[corner].get)
        notes.append(f"{CORNERS[corner][0]} {found[corner][pin]:.1f} ps ({pin})")
    return ("latest clock-to-output at the tables' first point: " + ", ".join(notes)
            + "; minimum period " + ", ".join(f"{CORNERS[corner][0]} {periods[corner]:.1f} ps" for corner in order))


# LAYOUT
def check_layout(folder, level, allow_empty):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(os.path.join(folder, f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ViewError(f"{level}.gds: top cells {tops}, not {level}")
    top = layout.cell(level)
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).bbox().empty()})
    stray = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty)]
    if stray:
        raise ViewError(f"{level}.gds: cells without shapes: {', '.join(stray)}")
    box = top.dbbox()

    lef = open(os.path.join(folder, f"{level}.lef")).read()
    match = re.search(rf"MACRO {level}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, flags=re.S)
    if not match:
        raise ViewError(f"{level}.lef: no macro {level} with a size")
    width, height = (float(value) for value in match.groups())
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3 or box.left != 0 or box.bottom != 0:
        raise ViewError(f"{level}.gds spans {box}, the LEF {width} x {height} um")

    names = (layout.cell(instance.cell_index).name for instance in top.each_inst())
    blocks = collections.Counter(name for name in names
                                 if "_ASAP7_75t_" not in name and not name.upper().startswith("VIA"))
    notes = [f"{width:g} x {height:g} um, the same in the GDS and the LEF"]
    if blocks:
        notes.append("instances of " + ", ".join(f"{name} ({count})" for name, count in sorted(blocks.items())))
    if empty:
        notes.append("cells without shapes, to be replaced by their own layouts: " + ", ".join(empty))
    return "; ".join(notes)


def check_netlist(folder, level):
    text = open(os.path.join(folder, f"{level}.v")).read()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M))
    if level not in defined:
        raise ViewError(f"{level}.v: no module {level}")
    used = collections.Counter(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M))
    outside = {name: count for name, count in used.items()
               if name not in defined and "_ASAP7_75t_" not in name and name != "module"}
    if not outside:
        return "standard cells only"
    return "cells defined outside this netlist: " + ", ".join(
        f"{name} ({count})" for name, count in sorted(outside.items()))


def check_text(folder, name, pattern):
    path = os.path.join(folder, name)
    with open(path, errors="replace") as stream:
        head = stream.read(1 << 16)
    if not re.search(pattern, head, flags=re.M):
        raise ViewError(f"{name}: no line matches {pattern}")


# MANIFEST
def describe(name, level):
    if name == f"{level}.gds":
        return "layout (GDS)", "-"
    if name == f"{level}.lef":
        return "abstract (LEF)", "-"
    if name == f"{level}.v":
        return "netlist (Verilog)", "-"
    if name == f"{level}.spef":
        return "parasitics (SPEF)", "every corner"
    for corner, (label, voltage, temperature) in CORNERS.items():
        if name == f"{level}_{corner}.lib":
            return "timing model (Liberty)", f"{label} {voltage:.2f} V {temperature:g} C"
    for view, label in CONSTRAINTS.items():
        if name == f"{level}_{view}.sdc":
            return "constraints (SDC)", label
    if name == f"{level}_clock.txt":
        return "clock insertion delay", "SS, TT, FF"
    if name == "pins.csv":
        return "pin file", "-"
    if name == f"{level}_spares.csv":
        return "spare cells (CSV)", "-"
    return "delivered as written", "-"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with local changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--database", required=True, help="the final database that the views come from")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no shapes in the GDS")
    parser.add_argument("--grades", nargs="*", default=["1550"],
                        help="the faster grades whose functional constraints the level delivers")
    args = parser.parse_args()
    level, folder = args.level, args.folder
    for grade in args.grades:
        if grade not in GRADE_PERIODS:
            sys.exit(f"FAIL {level} hand-off: no period known for grade {grade}")
        CONSTRAINTS[f"func_{grade}"] = f"mode func at {int(grade) / 1000:.2f} GHz"

    required = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", f"{level}_clock.txt",
                f"{level}_spares.csv"]
    required += [f"{level}_{corner}.lib" for corner in CORNERS]
    required += [f"{level}_{view}.sdc" for view in CONSTRAINTS]
    notes = {}
    try:
        for name in required:
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ViewError(f"{name} is missing or empty")
        notes["Liberty"] = check_liberty(folder, level)
        notes["GDS and LEF"] = check_layout(folder, level, args.allow_empty)
        notes["netlist"] = check_netlist(folder, level)
        check_text(folder, f"{level}.spef", rf'^\*DESIGN\s+"?{level}"?\s*$')
        for view in CONSTRAINTS:
            check_text(folder, f"{level}_{view}.sdc", r"^create_clock ")
        check_text(folder, f"{level}_func.sdc", r"^create_clock .*-period 689\.6")
        for grade in args.grades:
            period = GRADE_PERIODS[grade].replace(".", r"\.")
            check_text(folder, f"{level}_func_{grade}.sdc", rf"^create_clock .*-period {period}")
        for label, _, _ in CORNERS.values():
            check_text(folder, f"{level}_clock.txt", rf"^corner \w+ \({label}\)")
        check_text(folder, f"{level}_spares.csv", r"^instance,group,master,.*\nspare_\w+,")
    except (ViewError, OSError) as error:
        sys.exit(f"FAIL {level} hand-off: {error}")

    rows = []
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if name == "manifest.txt" or not os.path.isfile(path):
            continue
        view, corner = describe(name, level)
        rows.append((name, view, corner, str(os.path.getsize(path)), digest(path)))
    header = ("file", "view", "corner or mode", "bytes", "sha256")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]

    lines = [f"{level} hand-off views, from {args.database} (sha256 {digest(args.database)[:16]}) "
             f"and the scripts of {source_commit()}", ""]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row[:4], widths)) + "  " + row[4])
    lines.append("")
    for topic, note in notes.items():
        lines.append(f"{topic}: {note}")
    with open(os.path.join(folder, "manifest.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{level} hand-off: {len(rows)} files in {folder}, listed in manifest.txt")


if __name__ == "__main__":
    main()
