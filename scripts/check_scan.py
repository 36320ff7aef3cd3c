"""Traces the scan chains of a layout from each scan input to its scan
output, through the buffers that repair put in, holds them to the number of
chains and the longest chain allowed, and fails on any flop that no chain
holds."""

import argparse
import re

from layout_files import CheckError, Def, Lef, fail, read_settings, read_text

SCAN_INPUT, SCAN_OUTPUT = "SI", "QN"
CLOCK_GATE = "ICG"
SPARE = "spare_"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def clock_pins(paths):
    """The pins that the LEF files mark as clock pins, by cell."""
    found = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            pins = re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M)
            found[macro.group(1)] = {pin.group(1) for pin in pins if re.search(r"\bUSE CLOCK\b", pin.group(2))}
    return found


def find_flops(layout, lef, clocks):
    """Every standard cell with a clock pin that is not a clock gate, by
    instance name."""
    flops = {}
    for name, (master, _) in layout.components.items():
        if master not in lef.kind:
            raise CheckError(f"no LEF for {master} of {name}")
        if lef.kind[master].startswith("CORE") and clocks.get(master) and not master.startswith(CLOCK_GATE):
            flops[name] = master
    return flops


def chain_bits(settings):
    """The scan port bits of a level's own chains."""
    chains = int(settings["scan_chains"])
    return [int(bit) for bit in settings.get("scan_bits", "").strip("{}").split()] or list(range(chains))


def trace(layout, lef, start_net, end_pin, net_of=None):
    """The flops of one chain, in order, from the net of its scan input."""
    sinks = layout.nets
    if net_of is None:
        net_of = {terminal: net for net, terminals in layout.nets.items() for terminal in terminals}
    chain = []
    net = start_net
    seen = set()
    while True:
        frontier = [net]
        flop = None
        reached_end = False
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in sinks.get(current, []):
                if inst == "PIN" and pin == end_pin:
                    reached_end = True
                    continue
                if inst == "PIN":
                    continue
                master = layout.components[inst][0]
                direction = lef.pins.get(master, {}).get(pin)
                if pin == SCAN_INPUT:
                    if flop is not None:
                        raise CheckError(f"net {current} feeds two scan inputs, {flop} and {inst}")
                    flop = inst
                elif direction == "INPUT" and len(lef.pins[master]) <= 4 and master.startswith(("BUF", "INV", "HB")):
                    outputs = [name for name, kind in lef.pins[master].items() if kind == "OUTPUT"]
                    for output in outputs:
                        if (inst, output) in net_of:
                            frontier.append(net_of[(inst, output)])
        if flop is None:
            if reached_end:
                return chain
            raise CheckError(f"the chain from {start_net} ends at net {net} without reaching {end_pin}")
        if flop in seen:
            raise CheckError(f"the chain from {start_net} loops at {flop}")
        seen.add(flop)
        chain.append(flop)
        net = net_of.get((flop, SCAN_OUTPUT))
        if net is None:
            raise CheckError(f"scan flop {flop} drives nothing")


def trace_chains(layout, lef, bits, in_port="scan_in", out_port="scan_out"):
    """Each chain's flops in order from its scan input, by port bit."""
    net_of = {terminal: net for net, terminals in layout.nets.items() for terminal in terminals}
    chains = {}
    for bit in bits:
        start = f"{in_port}[{bit}]"
        if ("PIN", start) not in net_of:
            raise CheckError(f"port {start} is on no net")
        chains[bit] = trace(layout, lef, net_of[("PIN", start)], f"{out_port}[{bit}]", net_of)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    arguments = parser.parse_args()
    try:
        layout = Def(arguments.def_file)
        lef = Lef(arguments.lef)
        flops = find_flops(layout, lef, clock_pins(arguments.lef))
        settings = read_settings(arguments.settings)
        chains = int(settings["scan_chains"])
        bits = chain_bits(settings)
        longest = int(settings["scan_max_length"])
        problems = []
        if len(bits) != chains:
            problems.append(f"{len(bits)} scan bits are set for {chains} chains")
        traced = trace_chains(layout, lef, bits, arguments.in_port, arguments.out_port)
        covered = set()
        for bit, chain in traced.items():
            print(f"chain {bit}: {len(chain)} flops")
            if len(chain) > longest:
                problems.append(f"chain {bit} holds {len(chain)} flops, over {longest}")
            if not chain:
                problems.append(f"chain {bit} is empty")
            covered.update(chain)
        # Plain flops can never be on a chain, so they are named apart.
        missing = sorted(set(flops) - covered, key=natural)
        plain = [name for name in missing if SCAN_INPUT not in lef.pins[flops[name]]]
        for kind, names in (("flops without a scan input", plain),
                            ("scan flops", [name for name in missing if name not in plain])):
            if names:
                spares = sum(1 for name in names if name.startswith(SPARE))
                problems.append(f"{len(names)} {kind} are on no chain ({spares} of them spare), "
                                f"such as {names[0]} ({flops[names[0]]})")
    except (CheckError, KeyError, ValueError) as error:
        fail(f"scan check cannot run: {error}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        raise SystemExit(1)
    spares = sum(1 for name in covered if name.startswith(SPARE))
    length = max(len(chain) for chain in traced.values())
    print(f"PASS scan: {len(covered)} of {len(flops)} flops in {len(traced)} chains ({spares} spare flops), "
          f"longest {length}")


if __name__ == "__main__":
    main()
