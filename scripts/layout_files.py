"""Readers for the files that the layout checks hold to their targets: DEF,
LEF, the flow's Tcl settings and the sign-off limits."""

import re
import sys
import tomllib


class CheckError(Exception):
    """An input that cannot be read, or a section that is missing."""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    """Token lists of the statements of one DEF section, without the dash."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {section} section")
    found = []
    for chunk in match.group(1).split(";"):
        tokens = chunk.split()
        if tokens and tokens[0] == "-":
            found.append(tokens[1:])
    return found


class Def:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise CheckError(f"{path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count_x * step_x / self.dbu))
        if not self.rows:
            raise CheckError(f"{path} has no rows")
        self.components = {}
        for tokens in statements(text, "COMPONENTS"):
            name, master = unescape(tokens[0]), tokens[1]
            place = None
            for status in ("PLACED", "FIXED"):
                if status in tokens:
                    at = tokens.index(status)
                    place = (int(tokens[at + 2]) / self.dbu, int(tokens[at + 3]) / self.dbu, tokens[at + 5])
            self.components[name] = (master, place)
        self.pins = {}
        for tokens in statements(text, "PINS"):
            name = unescape(tokens[0])
            layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
            place = None
            for status in ("PLACED", "FIXED"):
                if status in tokens:
                    at = tokens.index(status)
                    place = (int(tokens[at + 2]) / self.dbu, int(tokens[at + 3]) / self.dbu)
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            self.pins[name] = (layer, place, use)
        self.nets = {}
        self.net_layers = {}
        for tokens in statements(text, "NETS"):
            name = unescape(tokens[0])
            terminals = []
            at = 1
            while at + 3 < len(tokens) and tokens[at] == "(":
                terminals.append((unescape(tokens[at + 1]), tokens[at + 2]))
                at += 4
            self.nets[name] = terminals
            layers = set()
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
            self.net_layers[name] = layers

    def core_area(self):
        height = 0.27
        return sum(width * height for _, _, width in self.rows)


class Lef:
    """Sizes, classes and pin directions of the cells in LEF files."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = {}
        for path in paths:
            text = read_text(path)
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
                name, body = macro.group(1), macro.group(2)
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
                if size:
                    self.size[name] = (float(size.group(1)), float(size.group(2)))
                self.kind[name] = kind.group(1) if kind else ""
                self.pins[name] = {
                    pin.group(1): pin.group(2)
                    for pin in re.finditer(r"PIN (\S+)\s+DIRECTION (\w+)", body)
                }
        if not self.size:
            raise CheckError("no cell sizes in the LEF files given")

    def area(self, master):
        if master not in self.size:
            raise CheckError(f"no LEF size for {master}")
        width, height = self.size[master]
        return width * height


def read_settings(path):
    """The values of 'set array(key) value' lines in a flow settings file,
    after those of the settings files that it sources first."""
    text = read_text(path)
    found = {}
    for match in re.finditer(r"^source (\S+)\s*$|^set \w+\((\w+)\) (.+?)\s*$", text, re.M):
        if match.group(1):
            found.update(read_settings(match.group(1)))
        else:
            found[match.group(2)] = match.group(3).strip('"')
    if not found:
        raise CheckError(f"{path} sets no values")
    return found


def read_block(path):
    """Die width, aspect ratio, lane count and control group width."""
    text = read_text(path)
    found = []
    for key in (r"block\(width\)", r"block\(aspect\)", r"lanes\(count\)", r"lanes\(control_width\)"):
        match = re.search(rf"^set {key} ([\d.]+)", text, re.M)
        if not match:
            raise CheckError(f"{path} does not set {key}")
        found.append(float(match.group(1)))
    width, aspect, count, control = found
    return width, aspect, int(count), control


def lane_span(die_width, count, control_width, lane):
    width = (die_width - control_width) / count
    x0 = lane * width + (control_width if lane >= count // 2 else 0)
    return x0, x0 + width


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
