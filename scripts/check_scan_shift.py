"""Simulates scan shift through every chain of a stitched netlist and holds
each chain to the length that the flow recorded when it stitched it."""

import argparse
import glob
import os
import re
import subprocess
import sys

from layout_files import CheckError, fail, read_text

KIT_MODELS = "platforms/asap7/verilog/stdcell"
FLAVORS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
MAIN_FLAVOR = "_ASAP7_75t_R"
BENCH_INPUTS = {"clk": "clk", "rst_n": "rst_n", "scan_en": "scan_en", "scan_in": "scan_in"}

# Clock gates of every size and duty cycle that the tree builder picks share
# the function and pins of the smallest one.
SAME_FUNCTION = [(re.compile(r"ICG\w+_ASAP7_75t_\w+"), "ICGx1_ASAP7_75t_R")]


def module_ports(text, name):
    """Ports of one module as (name, direction, width), in either header style."""
    match = re.search(rf"^\s*module\s+{re.escape(name)}\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {name}")
    header, body = match.group(1) or "", match.group(2)
    ports = []
    if re.search(r"\b(input|output|inout)\b", header):
        direction = None
        for chunk in header.split(","):
            kind = re.match(r"\s*(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$",
                            chunk)
            if kind:
                direction = kind.group(1)
                width = abs(int(kind.group(2)) - int(kind.group(3))) + 1 if kind.group(2) else 1
                ports.append((kind.group(4), direction, width))
            elif re.match(r"\s*\w+\s*$", chunk) and direction:
                ports.append((chunk.strip(), direction, 1))
            else:
                raise CheckError(f"cannot read the port '{chunk.strip()}' of {name}")
        return ports
    names = [port.strip() for port in header.split(",") if port.strip()]
    directions = {}
    for statement in re.finditer(r"^\s*(input|output|inout)\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                 body, re.M):
        width = abs(int(statement.group(3)) - int(statement.group(4))) + 1 if statement.group(2) else 1
        for port in statement.group(5).split(","):
            directions[port.strip()] = (statement.group(1), width)
    for port in names:
        if port not in directions:
            raise CheckError(f"port {port} of {name} has no direction")
        ports.append((port, *directions[port]))
    return ports


def defined_modules(paths):
    found = {}
    for path in paths:
        for match in re.finditer(r"^\s*module\s+(\w+)", read_text(path), re.M):
            found[match.group(1)] = path
    return found


def used_masters(path):
    text = read_text(path)
    return set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module"}


def read_record(path):
    """Chain lengths from the stitching stage's log, by scan port bit."""
    lengths = {}
    for match in re.finditer(r"^Scan: chain (\d+) has (\d+) flops", read_text(path), re.M):
        lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"{path} records no stitched chain")
    return lengths


def chain_lengths(arguments, bits):
    lengths = dict(read_record(arguments.record))
    if arguments.block_record:
        block = read_record(arguments.block_record)
        width = len(block)
        if sorted(block) != list(range(width)):
            raise CheckError(f"{arguments.block_record} records chains {sorted(block)}, not 0 to {width - 1}")
        for copy in range(arguments.blocks):
            for chain, length in block.items():
                bit = copy * width + chain
                if bit in lengths:
                    raise CheckError(f"scan bit {bit} is recorded at both levels")
                lengths[bit] = length
    missing = [bit for bit in range(bits) if bit not in lengths]
    extra = [bit for bit in lengths if bit >= bits]
    if missing or extra:
        raise CheckError(f"the records cover scan bits {sorted(lengths)}, and the netlist has {bits}")
    return [lengths[bit] for bit in range(bits)]


def write_flavors(work, masters, models):
    """Cells of the other flavors as wrappers of the main flavor's model,
    since the kit models only one and the function is the same, and clock
    gates as wrappers of the one clock gate model."""
    lines = []
    for master in sorted(masters):
        if master in models:
            continue
        flavor = next((suffix for suffix in FLAVORS if master.endswith(suffix)), None)
        main = master[: -len(flavor)] + MAIN_FLAVOR if flavor else None
        if main not in models:
            main = next((twin for pattern, twin in SAME_FUNCTION if pattern.fullmatch(master)), None)
        if main not in models:
            raise CheckError(f"no simulation model for cell {master}")
        ports = module_ports(read_text(models[main]), main)
        names = ", ".join(port for port, _, _ in ports)
        lines.append(f"module {master} ({names});")
        for port, direction, _ in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _, _ in ports)
        lines.append(f"  {main} model ({connections});")
        lines.append("endmodule")
    path = os.path.join(work, "flavors.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_instance(work, top, ports, bits):
    names = {port for port, _, _ in ports}
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            raise CheckError(f"{top} has no port {needed}")
    connections = []
    for port, direction, width in ports:
        if port in ("scan_in", "scan_out") and width != bits:
            raise CheckError(f"{port} of {top} is {width} bits wide, scan_in {bits}")
        if direction == "input":
            connections.append(f".{port}({BENCH_INPUTS.get(port, chr(39) + '0')})")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        else:
            connections.append(f".{port}()")
    path = os.path.join(work, "scan_dut.svh")
    with open(path, "w") as handle:
        handle.write(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")


def run(command, log, timeout, what):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {timeout} s, log in {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", required=True, help="log of the stage that stitched the level's chains")
    parser.add_argument("--block-record", help="the same for the hardened block below")
    parser.add_argument("--blocks", type=int, default=0, help="copies of that block, on the lowest scan bits")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros and of cells the kit lacks")
    parser.add_argument("--bench", default="tests/scan/scan_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", default="", help="more plusargs, or @FILE to read them from a case file")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--simulator", default="verilator")
    arguments = parser.parse_args()
    label = f"scan shift {arguments.top}"

    try:
        os.makedirs(arguments.work, exist_ok=True)
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
        kit = [path for path in sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
               if "_SEQ_" not in path] + [os.path.join(flow_home, KIT_MODELS, "empty.v")]
        if not kit:
            raise CheckError(f"no cell models in {os.path.join(flow_home, KIT_MODELS)}")
        for path in arguments.netlist + arguments.models + [arguments.bench]:
            read_text(path)

        ports = module_ports(read_text(arguments.netlist[0]), arguments.top)
        bits = next((width for port, _, width in ports if port == "scan_in"), 0)
        lengths = chain_lengths(arguments, bits)
        chains = os.path.join(arguments.work, "chains.txt")
        with open(chains, "w") as handle:
            handle.write("\n".join(str(length) for length in lengths) + "\n")
        write_instance(arguments.work, arguments.top, ports, bits)

        # Sequential kit cells come from the given models: see scan_flops.sv.
        models = defined_modules(kit + arguments.models)
        designs = defined_modules(arguments.netlist)
        masters = set().union(*(used_masters(path) for path in arguments.netlist)) - set(designs)
        flavors = write_flavors(arguments.work, masters, models)

        objects = os.path.join(arguments.work, "obj")
        build = [arguments.simulator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                 "-j", str(arguments.threads), "--top-module", "scan_tb", f"-GBITS={bits}",
                 "-Mdir", objects, f"-I{arguments.work}", arguments.bench, flavors,
                 *arguments.models, *kit, *arguments.netlist]
        build_log = os.path.join(arguments.work, "build.log")
        if run(build, build_log, arguments.timeout, "the build") != 0:
            tail = read_text(build_log).splitlines()[-15:]
            raise CheckError("the bench does not build:\n" + "\n".join(tail))

        plusargs = arguments.plusargs
        if plusargs.startswith("@"):
            plusargs = read_text(plusargs[1:])
        simulation = [os.path.join(objects, "Vscan_tb"), f"+chains={chains}", f"+period_ns={arguments.period_ns}",
                      f"+seed={arguments.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
                      *plusargs.split()]
        run_log = os.path.join(arguments.work, "run.log")
        status = run(simulation, run_log, arguments.timeout, "the simulation")
    except CheckError as error:
        fail(f"{label} cannot run: {error}")

    results = [line for line in read_text(run_log).splitlines() if line.startswith("SCAN ")]
    for line in results:
        if not line.startswith(("SCAN PASS", "SCAN FAIL")):
            fail(f"{label}: unread bench line '{line}'")
    failures = [line for line in results if line.startswith("SCAN FAIL")]
    passes = [line for line in results if line.startswith("SCAN PASS")]
    for line in failures[:20]:
        print(line)
    if status != 0 or failures or len(passes) != 1:
        fail(f"{label}: {len(failures)} failures, simulation exit {status}, log in {run_log}")
    print(f"PASS {label}: {bits} chains of {min(lengths)} to {max(lengths)} flops shift both loads "
          f"with the expected length and polarity, and scan_en leads every edge by two periods")


if __name__ == "__main__":
    main()
