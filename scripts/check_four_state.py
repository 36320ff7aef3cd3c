"""Runs the four-state testbench of the block's RTL from an unknown start and
holds every control output, and row out's data while it is valid, known
from the cycle after reset on."""

import argparse
import json
import os
import shlex
import subprocess

from layout_files import CheckError, fail, read_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/mma_top.json")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros and kit cells in the RTL")
    parser.add_argument("--bench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--top", default="xcheck_tb")
    parser.add_argument("--simulate", required=True,
                        help="the simulator's four-state command for the bench, with its source list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusargs", default="", help="more plusargs, or @FILE to read them from a case file")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    label = "four-state reset"

    try:
        if not arguments.simulate.strip():
            raise CheckError("no simulator command is set")
        try:
            design = json.loads(read_text(arguments.design))
            files = design["files"]
        except (ValueError, KeyError) as error:
            raise CheckError(f"{arguments.design} gives no file list: {error}")
        label = f"{label} of {design.get('top', arguments.design)}"
        defines = design.get("defines", [])
        includes = design.get("inc", [])
        for field, values in (("defines", defines), ("inc", includes)):
            if not isinstance(values, list) or not all(isinstance(value, str) for value in values):
                raise CheckError(f"{arguments.design} gives '{field}' that is not a list of names")
        sources = files + arguments.models + [arguments.bench]
        for path in sources:
            read_text(path)

        # SOURCE LIST
        # The design's defines and include folders apply to the bench too,
        # which takes its DUT's name from them.
        options = [f"+define+{name}" for name in defines] + [f"+incdir+{folder}" for folder in includes]
        os.makedirs(arguments.work, exist_ok=True)
        with open(os.path.join(arguments.work, "sources.f"), "w") as handle:
            handle.write("\n".join(options + sources) + "\n")

        plusargs = arguments.plusargs
        if plusargs.startswith("@"):
            plusargs = read_text(plusargs[1:])
        command = shlex.split(arguments.simulate) + plusargs.split()
        log = os.path.join(arguments.work, "run.log")
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {arguments.timeout} s, log in {log}")
    except CheckError as error:
        fail(f"{label} cannot run: {error}")

    results = [line for line in read_text(log).splitlines() if line.startswith("XCHECK ")]
    for line in results:
        if not line.startswith(("XCHECK PASS", "XCHECK FAIL")):
            fail(f"{label}: unread bench line '{line}'")
    failures = [line for line in results if line.startswith("XCHECK FAIL")]
    passes = [line for line in results if line.startswith("XCHECK PASS")]
    for line in failures[:12]:
        print(line)
    if status != 0 or failures or len(passes) != 1:
        fail(f"{label}: {len(failures)} failures, simulation exit {status}, log in {log}")
    print(f"PASS {label}: {passes[0][len('XCHECK PASS: '):]}")


if __name__ == "__main__":
    main()
