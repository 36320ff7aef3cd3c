"""Simulates the block's final netlists, the top with its tiles under it,
through the idle testbench, and writes the activity of the idle window."""

import argparse
import glob
import os
import shlex
import time

from check_scan_shift import KIT_MODELS, defined_modules, run, used_masters, write_flavors
from layout_files import CheckError, fail, read_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then the tile's")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros and of cells the kit lacks")
    parser.add_argument("--bench", default="tests/power/idle_tb.sv")
    parser.add_argument("--simulator", required=True, help="command that builds a bench with Verilator's options")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--idle-edges", type=int, default=1200)
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--cells", nargs=2, default=["mma_top", "mma_tile"], help="the top's and the tile's cell names")
    parser.add_argument("--defines", nargs="*", default=[], help="defines of the bench, such as the design's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--dump", required=True, help="activity file of the idle window")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--rebuild", action="store_true", help="build again even where a build is present")
    arguments = parser.parse_args()
    label = f"idle activity at {arguments.period_ns} ns"

    try:
        os.makedirs(arguments.work, exist_ok=True)
        if os.path.exists(arguments.dump):
            os.remove(arguments.dump)
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
        kit = [path for path in sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
               if "_SEQ_" not in path] + [os.path.join(flow_home, KIT_MODELS, "empty.v")]
        for path in arguments.netlist + arguments.models + [arguments.bench]:
            read_text(path)

        # Sequential cells and clock gates come from the given models, and
        # the other flavors are wrappers of the main one.
        models = defined_modules(kit + arguments.models)
        designs = defined_modules(arguments.netlist)
        if any(cell not in designs for cell in arguments.cells):
            raise CheckError(f"the netlists must define {' and '.join(arguments.cells)}")
        masters = set().union(*(used_masters(path) for path in arguments.netlist)) - set(designs)
        flavors = write_flavors(arguments.work, masters, models)

        # BUILD
        # Explicit unknowns become zero, so that a memory output after an
        # edge with no read holds one value instead of a new draw.
        objects = os.path.join(arguments.work, "obj")
        binary = os.path.join(objects, "Vidle_tb")
        build = [*shlex.split(arguments.simulator), "--binary", "--timing", "--trace", "--trace-underscore",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--x-initial", "unique",
                 "--x-assign", "0", "-j", str(arguments.threads), "--top-module", "idle_tb", "-Mdir", objects,
                 *(f"-D{define}" for define in arguments.defines), arguments.bench, flavors, *arguments.models, *kit, *arguments.netlist]
        stamp = os.path.join(arguments.work, "build.cmd")
        command = shlex.join(build)
        current = os.path.exists(binary) and os.path.exists(stamp) and read_text(stamp) == command
        newest = max(os.path.getmtime(path) for path in arguments.netlist + arguments.models + [arguments.bench])
        if arguments.rebuild or not current or os.path.getmtime(binary) < newest:
            if os.path.exists(stamp):
                os.remove(stamp)
            started = time.time()
            build_log = os.path.join(arguments.work, "build.log")
            if run(build, build_log, arguments.timeout, "the build") != 0:
                tail = read_text(build_log).splitlines()[-15:]
                raise CheckError("the bench does not build:\n" + "\n".join(tail))
            with open(stamp, "w") as handle:
                handle.write(command)
            print(f"built the netlist bench in {time.time() - started:.0f} s")

        # RUN
        started = time.time()
        simulation = [binary, f"+period_ns={arguments.period_ns}", f"+idle_edges={arguments.idle_edges}",
                      f"+dump={arguments.dump}", "+verilator+rand+reset+2", "+verilator+seed+1",
                      *arguments.plusargs.split()]
        run_log = os.path.splitext(arguments.dump)[0] + ".log"
        status = run(simulation, run_log, arguments.timeout, "the simulation")
        seconds = time.time() - started
    except CheckError as error:
        fail(f"{label} cannot run: {error}")

    lines = read_text(run_log).splitlines()
    results = [line for line in lines if line.startswith("IDLE ")]
    for line in results:
        print(line)
    if status != 0 or not any(line.startswith("IDLE PASS") for line in results):
        fail(f"{label}: the bench failed, exit {status}, log in {run_log}")
    if not os.path.exists(arguments.dump) or os.path.getsize(arguments.dump) == 0:
        fail(f"{label}: no activity in {arguments.dump}")
    print(f"PASS {label}: the window's activity in {arguments.dump}, simulated in {seconds:.0f} s")


if __name__ == "__main__":
    main()
