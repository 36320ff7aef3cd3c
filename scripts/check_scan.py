"""Traces the scan chains of a layout from each scan input to its scan
output, through the buffers that repair put in, and holds them to the
number of chains and the longest chain allowed."""

import argparse

from layout_files import CheckError, Def, Lef, fail, read_settings

SCAN_INPUT, SCAN_OUTPUT = "SI", "QN"


def trace(layout, lef, start_net, end_pin):
    """The flops of one chain, in order, from the net of its scan input."""
    sinks = layout.nets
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
        settings = read_settings(arguments.settings)
        chains = int(settings["scan_chains"])
        bits = [int(bit) for bit in settings.get("scan_bits", "").strip("{}").split()] or list(range(chains))
        longest = int(settings["scan_max_length"])
        port_net = {}
        for net, terminals in layout.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    port_net[pin] = net
        flops = {name for name, (master, _) in layout.components.items()
                 if SCAN_INPUT in lef.pins.get(master, {})}
        problems = []
        covered = set()
        for index in bits:
            start = f"{arguments.in_port}[{index}]"
            if start not in port_net:
                raise CheckError(f"port {start} is on no net")
            chain = trace(layout, lef, port_net[start], f"{arguments.out_port}[{index}]")
            print(f"chain {index}: {len(chain)} flops")
            if len(chain) > longest:
                problems.append(f"chain {index} holds {len(chain)} flops, over {longest}")
            if not chain:
                problems.append(f"chain {index} is empty")
            covered.update(chain)
        missing = flops - covered
        if missing:
            problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    except (CheckError, KeyError, ValueError) as error:
        fail(f"scan check cannot run: {error}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        raise SystemExit(1)
    print(f"PASS scan: {len(covered)} flops in {chains} chains")


if __name__ == "__main__":
    main()
