"""Times a hardened level from its LEF and Liberty views, as the level above
reads them, and holds every port's setup and hold slack to the level's own
timing on its routed netlist and parasitics, at each corner. The slow view's
minimum period is held to the period of every grade that the level signs off
at."""

import argparse
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

from layout_files import CheckError, fail, read_text

INSTANCE = "u_block"
SLOW = "SS"
INFINITE = float("inf")
BRACES = re.compile(r"[{}]")
KINDS = ("REFERENCE", "CLOCK", "PORT", "DONE", "ERROR")

# Constraints that the parent takes over from the block's written SDC, where
# they name only ports and clocks.
KEPT = {"create_clock", "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock",
        "set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay", "set_timing_derate",
        "set_driving_cell", "set_input_transition", "set_load", "set_case_analysis", "set_max_transition",
        "set_max_capacitance", "set_max_fanout"}


def lef_pins(path, macro):
    """Signal pins of the macro and their directions."""
    text = read_text(path)
    body = re.search(rf"^MACRO {re.escape(macro)}\s(.*?)^END {re.escape(macro)}\s", text, re.S | re.M)
    if not body:
        raise CheckError(f"{path} has no macro {macro}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s(.*?)^\s*END (\S+)\s", body.group(1), re.S | re.M):
        name, section, end = pin.groups()
        if end != name:
            raise CheckError(f"pin {name} of {path} ends as {end}")
        use = re.search(r"\bUSE (\w+)", section)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION (\w+)", section)
        if not direction:
            raise CheckError(f"pin {name} of {path} has no direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise CheckError(f"macro {macro} of {path} has no signal pin")
    return pins


def liberty_pins(path, cell):
    """Pins of the cell and their directions, bus bits one by one."""
    text = read_text(path)
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise CheckError(f"{path} has no cell {cell}")
    following = re.search(r"^\s*cell\s*\(", text[start.end():], re.M)
    section = text[start.end():start.end() + following.start()] if following else text[start.end():]
    pins = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', section):
        direction = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', section[pin.end():])
        if not direction:
            raise CheckError(f"pin {pin.group(1)} of {path} does not open with its direction")
        pins[pin.group(1)] = direction.group(1)
    if not pins:
        raise CheckError(f"cell {cell} of {path} has no pin")
    return pins


def braced(text, opening):
    """The body of the group whose brace opens at index opening."""
    depth = 0
    for brace in BRACES.finditer(text, opening):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[opening + 1:brace.start()]
    raise CheckError("a group is not closed")


def minimum_period(path, cell):
    """The largest minimum period on the cell's clock pins in ps, and the pin
    that gives it."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    unit = re.search(r'\btime_unit\s*:\s*"?(1|10|100)(ps|ns)"?\s*;', text)
    if not unit:
        raise CheckError(f"{path} has no time unit in ps or ns")
    scale = int(unit.group(1)) * (1000 if unit.group(2) == "ns" else 1)
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise CheckError(f"{path} has no cell {cell}")
    section = braced(text, start.end() - 1)

    figures = []
    clocks = []
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', section):
        body = braced(section, pin.end() - 1)
        if not re.search(r'\bclock\s*:\s*"?true"?\s*;', body):
            continue
        name = pin.group(1)
        clocks.append(name)
        values = re.findall(r'\bmin_period\s*:\s*"?([^";]+?)"?\s*;', body)
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = braced(body, timing.end() - 1)
            if not re.search(r'\btiming_type\s*:\s*"?minimum_period"?\s*;', group):
                continue
            tables = re.findall(r'\b(?:rise|fall)_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"', group)
            if not tables:
                raise CheckError(f"the minimum period of pin {name} of {path} holds no values")
            values += [value for table in tables for value in table.split(",")]
        for value in values:
            try:
                figure = float(value) * scale
            except ValueError:
                figure = None
            if figure is None or not 0 < figure < INFINITE:
                raise CheckError(f"minimum period '{value.strip()}' of pin {name} of {path} cannot be read")
            figures.append((figure, name))
    if not clocks:
        raise CheckError(f"cell {cell} of {path} has no clock pin")
    if not figures:
        raise CheckError(f"the view gives no minimum period at {', '.join(clocks)}")
    return max(figures)


def write_parent(path, level, pins):
    """A parent module whose ports carry the names of the level's pins, each
    joined to that pin of one instance."""
    groups = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            groups.setdefault(bit.group(1), {})[int(bit.group(2))] = direction
        elif re.fullmatch(r"\w+", name):
            groups.setdefault(name, {})[None] = direction
        else:
            raise CheckError(f"pin {name} cannot be a port of the parent")
    declarations = []
    for name, bits in sorted(groups.items()):
        directions = set(bits.values())
        if len(directions) != 1:
            raise CheckError(f"the bits of {name} differ in direction")
        direction = directions.pop()
        if None in bits:
            if len(bits) != 1:
                raise CheckError(f"{name} is both a bus and a single pin")
            declarations.append(f" {direction} {name};")
        elif sorted(bits) != list(range(min(bits), max(bits) + 1)):
            raise CheckError(f"bus {name} has gaps")
        else:
            declarations.append(f" {direction} [{max(bits)}:{min(bits)}] {name};")
    names = sorted(groups)
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(path, "w") as handle:
        handle.write(f"module {level}_parent ({', '.join(names)});\n")
        handle.write("\n".join(declarations) + "\n\n")
        handle.write(f" {level} {INSTANCE} ({connections});\nendmodule\n")


def run_session(arguments, name, environment):
    """One timer session, and its VIEWS lines by kind."""
    log = os.path.join(arguments.work, f"{name}.log")
    command = [arguments.timer, "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit",
               arguments.script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **environment), timeout=arguments.timeout).returncode
    except FileNotFoundError:
        raise CheckError(f"{arguments.timer} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} ran past {arguments.timeout} s, log in {log}")
    found = {kind: [] for kind in KINDS}
    for line in read_text(log).splitlines():
        if not line.startswith("VIEWS "):
            continue
        fields = line.split()[1:]
        if not fields or fields[0] not in found:
            raise CheckError(f"unread line '{line}' in {log}")
        found[fields[0]].append(fields[1:])
    if found["ERROR"]:
        raise CheckError(f"{name}: {' '.join(found['ERROR'][0])}, log in {log}")
    if status != 0 or len(found["DONE"]) != 1:
        raise CheckError(f"{name}: the timer ended with {status} and no result, log in {log}")
    return found


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def numbers(fields, count, name):
    """The last count fields of a line as numbers."""
    try:
        return [float(field) for field in fields[-count:]]
    except ValueError:
        raise CheckError(f"{name}: unread line '{' '.join(fields)}'")


def read_ports(found, name):
    ports = {}
    for fields in found["PORT"]:
        if len(fields) != 4:
            raise CheckError(f"{name}: unread line '{' '.join(fields)}'")
        ports[fields[0]] = (fields[1], *numbers(fields, 2, name))
    if not ports:
        raise CheckError(f"{name}: no port was timed")
    return ports


def translate(path, found, name):
    """The block's written constraints as the parent applies them. A port
    delay that counts from a reference register counts from the clock's
    edge at its source instead, moved by that register's arrival.
    Constraints on objects inside the block, which the view holds already,
    are left out. The block's derates stay: the view's delay arcs are
    nominal, while its setup and hold arcs, which derates leave alone,
    already hold the derated paths inside."""
    references = {}
    for fields in found["REFERENCE"]:
        if len(fields) != 3:
            raise CheckError(f"{name}: unread line '{' '.join(fields)}'")
        references[fields[0]] = numbers(fields, 2, name)
    kept = []
    used = set()
    inside = 0
    for line in re.sub(r"\\\n\s*", " ", read_text(path)).splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design "):
            continue
        command = line.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            delays, reference = port_delays(line, references)
            kept += delays
            used.add(reference)
        elif command not in KEPT:
            raise CheckError(f"cannot translate '{line[:100]}'")
        elif any(kind not in ("ports", "clocks") for kind in re.findall(r"\[get_(\w+) ", line)):
            inside += 1
        else:
            kept.append(line)
    return kept, {reference: references[reference] for reference in used if reference}, inside


def port_delays(line, references):
    """The parent's port delays for one of the block's, and the reference
    register that they counted from."""
    match = re.fullmatch(r"(set_(?:in|out)put_delay) (-?[\d.]+) (.*) (\[get_ports \{[^}]+\}\])", line)
    if not match:
        raise CheckError(f"cannot translate '{line[:100]}'")
    command, value, options, port = match.groups()
    reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\] ?", options)
    if not reference:
        return [line], None
    if re.search(r"-clock_fall|-network_latency_included|-source_latency_included", options):
        raise CheckError(f"cannot translate '{line[:100]}'")
    if reference.group(1) not in references:
        raise CheckError(f"no arrival at reference register {reference.group(1)}")
    options = options.replace(reference.group(0), "")
    words = options.split()
    delays = []
    for side, arrival in zip(("max", "min"), references[reference.group(1)]):
        if f"-{side}" not in words and ("-max" in words or "-min" in words):
            continue
        moved = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
        extra = "" if f"-{side}" in words else f" -{side}"
        delays.append(f"{command} {moved:.3f} {options}{extra} {port}")
    return delays, reference.group(1)


def compare(corner, blocks, parents, tolerance):
    """Rows of the port table, worst differences by port group, and the
    ports over the tolerance or timed on one side only. A difference is the
    view's slack less the block's."""
    problems = []
    rows = []
    groups = {}
    for name in sorted(set(blocks) - set(parents)):
        problems.append(f"{corner}: port {name} is timed on the block and missing from the view")
    for name in sorted(set(parents) - set(blocks)):
        problems.append(f"{corner}: port {name} of the view is missing from the block")
    for name in sorted(set(blocks) & set(parents)):
        direction, *block_slacks = blocks[name]
        cells = [corner, name, direction]
        group = groups.setdefault(re.sub(r"\[\d+\]$", "", name), {"direction": direction, "ports": 0})
        group["ports"] += 1
        for check, block_slack, view_slack in zip(("setup", "hold"), block_slacks, parents[name][1:]):
            cells += [f"{block_slack:.1f}", f"{view_slack:.1f}"]
            if INFINITE in (block_slack, view_slack):
                cells.append("-")
                if block_slack != view_slack:
                    problems.append(f"{corner}: {check} of {name} is {block_slack:.1f} ps on the block and "
                                    f"{view_slack:.1f} ps in the view")
                continue
            difference = view_slack - block_slack
            cells.append(signed(difference))
            if abs(difference) >= abs(group.get(check, 0.0)):
                group[check] = difference
            group[f"{check} slack"] = min(block_slack, group.get(f"{check} slack", INFINITE))
            if abs(difference) > tolerance:
                problems.append(f"{corner}: {check} slack of {name} is {view_slack:.1f} ps in the view and "
                                f"{block_slack:.1f} ps on the block ({signed(difference)} ps)")
        rows.append(" ".join(cells))
    return rows, groups, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the hardened level, its LEF macro and Liberty cell")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="CORNER=LIBERTY of each corner")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--spef", required=True, help="its parasitics, for every corner")
    parser.add_argument("--sdc", nargs="+", required=True, help="the level's constraints of the mode")
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--macro-libs", nargs="*", default=[], help="CORNER=LIBERTY of the level's own macros")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference, ps")
    parser.add_argument("--periods-ns", type=float, nargs="+", required=True,
                        help="the functional period of each grade that the level signs off at")
    parser.add_argument("--script", default="scripts/views_timing.tcl")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    label = f"views {arguments.level}"

    # INPUTS
    try:
        views = {}
        for entry in arguments.views:
            corner, separator, path = entry.partition("=")
            if not separator:
                raise CheckError(f"'{entry}' is not CORNER=LIBERTY")
            views[corner] = path
        if SLOW not in views:
            raise CheckError(f"no {SLOW} view among the views")
        macro_libs = {corner: [] for corner in views}
        for entry in arguments.macro_libs:
            corner, separator, path = entry.partition("=")
            if corner not in views or not separator:
                raise CheckError(f"'{entry}' is not CORNER=LIBERTY of a corner of the views")
            macro_libs[corner].append(path)
        needed = [arguments.lef, arguments.netlist, arguments.spef, arguments.script, *views.values(),
                  *arguments.sdc, *arguments.macro_lefs, *(path for paths in macro_libs.values() for path in paths)]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing " + ", ".join(missing))
        os.makedirs(arguments.work, exist_ok=True)
        pins = lef_pins(arguments.lef, arguments.level)
        view_pins = {corner: liberty_pins(path, arguments.level) for corner, path in views.items()}
        parent = os.path.join(arguments.work, "parent.v")
        write_parent(parent, arguments.level, pins)
    except CheckError as error:
        fail(f"{label} cannot run: {error}")

    problems = []
    for corner, found in view_pins.items():
        for name in sorted(set(pins) - set(found)):
            problems.append(f"{corner}: pin {name} of the LEF is not in the Liberty view")
        for name in sorted(set(found) - set(pins)):
            problems.append(f"{corner}: pin {name} of the Liberty view is not in the LEF")
        for name in sorted(set(pins) & set(found)):
            if pins[name] != found[name]:
                problems.append(f"{corner}: pin {name} is {pins[name]} in the LEF and {found[name]} in the Liberty")

    # MINIMUM PERIOD
    periods = [round(period * 1000, 3) for period in arguments.periods_ns]
    slowest = None
    try:
        slowest, clock_pin = minimum_period(views[SLOW], arguments.level)
        print(f"{SLOW}: the view's minimum period is {slowest:.1f} ps at {clock_pin}")
    except CheckError as error:
        problems.append(f"{SLOW}: {error}")
    for period in periods:
        if slowest is not None and slowest > period:
            problems.append(f"{SLOW}: the view's minimum period of {slowest:.1f} ps is over the period of "
                            f"{period:.1f} ps")

    # SESSIONS
    # Each corner times the block first, whose written constraints and
    # reference arrivals give the parent's. The corners run side by side.
    arguments.threads = max(1, arguments.jobs // len(views))

    def corner_sessions(corner):
        work = arguments.work
        try:
            found = run_session(arguments, f"block_{corner}", dict(
                SIDE="block", CORNER=corner, LEVEL=arguments.level, NETLIST=arguments.netlist, SPEF=arguments.spef,
                SDC=" ".join(arguments.sdc), MACRO_LEFS=" ".join(arguments.macro_lefs),
                MACRO_LIBS=" ".join(macro_libs[corner]), REPORT=os.path.join(work, f"block_{corner}")))
            blocks = read_ports(found, f"block_{corner}")
            kept, references, inside = translate(os.path.join(work, f"block_{corner}.sdc"), found,
                                                 f"block_{corner}")
            sdc = os.path.join(work, f"parent_{corner}.sdc")
            with open(sdc, "w") as handle:
                handle.write("\n".join(kept) + "\n")
            found = run_session(arguments, f"views_{corner}", dict(
                SIDE="views", CORNER=corner, LEF=arguments.lef, VIEW=views[corner], NETLIST=parent,
                PARENT=f"{arguments.level}_parent", INSTANCE=INSTANCE, SDC=sdc,
                REPORT=os.path.join(work, f"views_{corner}")))
            clocks = [(fields[1], *numbers(fields, 2, f"views_{corner}")) for fields in found["CLOCK"]]
            if len(clocks) != 1:
                raise CheckError(f"views_{corner}: {len(clocks)} clock pins on the block, not one")
            return corner, (blocks, read_ports(found, f"views_{corner}"), references, clocks[0], inside), None
        except CheckError as error:
            return corner, None, str(error)

    with ThreadPoolExecutor(max_workers=len(views)) as pool:
        outcomes = list(pool.map(corner_sessions, views))

    # COMPARISON
    table = ["corner port direction setup_block setup_view setup_difference hold_block hold_view hold_difference"]
    summary = ["corner group direction ports worst_setup_block setup_difference worst_hold_block hold_difference"]
    worst = {"setup": 0.0, "hold": 0.0}
    for corner, result, error in outcomes:
        if error:
            problems.append(f"{corner} cannot run: {error}")
            continue
        blocks, parents, references, clock, inside = result
        rows, groups, found = compare(corner, blocks, parents, arguments.tolerance)
        table += rows
        problems += found
        for name, group in sorted(groups.items()):
            summary.append(" ".join([corner, name, group["direction"], str(group["ports"])] + [
                signed(group[key]) if key in group else "-"
                for key in ("setup slack", "setup", "hold slack", "hold")]))
        corner_worst = {}
        for check in worst:
            timed = [(group[check], name) for name, group in groups.items() if check in group]
            corner_worst[check] = max(timed, key=lambda entry: abs(entry[0])) if timed else (0.0, "none")
            if abs(corner_worst[check][0]) > abs(worst[check]):
                worst[check] = corner_worst[check][0]
        # The reference registers' arrivals behind the block's clock pin
        # give the port delays as the parent counts them.
        behind = ", ".join(f"{name} {late - clock[1]:.1f} ps late and {early - clock[2]:.1f} ps early"
                           for name, (late, early) in sorted(references.items())) or "none"
        print(f"{corner}: {len(blocks)} ports, worst difference in setup {signed(corner_worst['setup'][0])} ps "
              f"({corner_worst['setup'][1]}), in hold {signed(corner_worst['hold'][0])} ps "
              f"({corner_worst['hold'][1]}); reference register behind {clock[0]}: {behind}; "
              f"{inside} constraints inside the block left out")

    for name, lines in (("ports.txt", table), ("groups.txt", summary)):
        with open(os.path.join(arguments.work, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    if problems:
        fail(f"{label}: {len(problems)} failures against {arguments.tolerance:g} ps, ports in "
             f"{os.path.join(arguments.work, 'ports.txt')}")
    ports = max((len(result[0]) for _, result, _ in outcomes), default=0)
    print(f"PASS {label}: the slacks of all {ports} ports in the views within {arguments.tolerance:g} ps of the "
          f"block's own at {' and '.join(views)} (worst difference setup {signed(worst['setup'])} ps, "
          f"hold {signed(worst['hold'])} ps), and the {SLOW} view's minimum period of {slowest:.1f} ps within the "
          f"period of {' and '.join(f'{period:.1f}' for period in periods)} ps")


if __name__ == "__main__":
    main()
