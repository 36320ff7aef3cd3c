"""Times the block flat across its hierarchy, at each corner in each mode,
from the netlists and parasitics of the levels' sign-off runs, and fails on
negative setup or hold slack."""

import argparse
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

from layout_files import CheckError, fail, read_text

RESULT = re.compile(r"^FLAT (\S+) (\S+) (\S+) copies (\d+) setup (\S+) setup_tns (\S+) hold (\S+) hold_tns (\S+) "
                    r"unannotated (\d+) partial (\d+)$")


def session(arguments, mode, sdc, corner):
    name = f"{mode}_{corner}"
    environment = dict(os.environ, MODE=mode, CORNER=corner, SDC=sdc, CLOCKS=arguments.clocks,
                       TOP=arguments.top, BLOCK=arguments.block,
                       TOP_NETLIST=os.path.join(arguments.top_out, "layout", "final.v"),
                       BLOCK_NETLIST=os.path.join(arguments.block_out, "layout", "final.v"),
                       TOP_SPEF=os.path.join(arguments.top_out, "parasitics", f"{corner}.spef"),
                       BLOCK_SPEF=os.path.join(arguments.block_out, "parasitics", f"{corner}.spef"),
                       MACRO_LIBS=" ".join(arguments.macro_libs),
                       REPORT=os.path.join(arguments.work, name))
    log = os.path.join(arguments.work, f"{name}.log")
    command = [arguments.timer, "-no_splash", "-no_init", "-exit", arguments.script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except FileNotFoundError:
        return name, None, f"{arguments.timer} not found"
    except subprocess.TimeoutExpired:
        return name, None, f"ran past {arguments.timeout} s, log in {log}"
    results = []
    references = []
    for line in read_text(log).splitlines():
        if line.startswith("FLAT REFERENCE "):
            references.append(line[len("FLAT REFERENCE "):])
            continue
        if not line.startswith("FLAT ") or line.startswith(("FLAT UNANNOTATED ", "FLAT PARTIAL ")):
            continue
        result = RESULT.match(line)
        if not result:
            return name, None, f"unread line '{line}' in {log}"
        results.append(result)
    if status != 0 or len(results) != 1:
        return name, None, f"the timer ended with {status} and no result, log in {log}"
    # The port budgets must count from the top's own registers.
    if len(references) != 1:
        return name, None, f"the constraints took {len(references)} port references from the top's registers, " \
                           f"not one, log in {log}"
    return name, (results[0], references[0]), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="mma_top")
    parser.add_argument("--block", default="mma_tile")
    parser.add_argument("--top-out", required=True, help="sign-off output folder of the top")
    parser.add_argument("--block-out", required=True, help="sign-off output folder of the hardened block")
    parser.add_argument("--mode", nargs="+", required=True, help="MODE=SDC[,SDC] of each mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    label = f"flat timing {arguments.top}"

    try:
        sessions = []
        for entry in arguments.mode:
            mode, separator, sdc = entry.partition("=")
            if not separator:
                raise CheckError(f"'{entry}' is not MODE=SDC")
            for corner in arguments.corners:
                sessions.append((mode, " ".join(sdc.split(",")), corner))
        needed = [arguments.script, *arguments.macro_libs]
        for folder in (arguments.top_out, arguments.block_out):
            needed.append(os.path.join(folder, "layout", "final.v"))
            needed.extend(os.path.join(folder, "parasitics", f"{corner}.spef") for corner in arguments.corners)
        for _, sdc, _ in sessions:
            needed.extend(sdc.split())
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing " + ", ".join(missing))
        os.makedirs(arguments.work, exist_ok=True)
    except CheckError as error:
        fail(f"{label} cannot run: {error}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda entry: session(arguments, *entry), sessions))

    problems = []
    worst_setup = worst_hold = None
    for name, result, error in outcomes:
        if error:
            problems.append(f"{name} cannot run: {error}")
            continue
        result, reference = result
        mode, corner, clocks, copies, setup, setup_total, hold, hold_total, unannotated, partial = result.groups()
        setup, hold = float(setup), float(hold)
        print(f"{mode} {corner}: port reference {reference}")
        print(f"{mode} {corner} ({clocks} clocks, {copies} tile copies): setup {setup:.1f} ps (TNS {setup_total}), "
              f"hold {hold:.1f} ps (TNS {hold_total}), {unannotated} loaded drivers without parasitics and "
              f"{partial} with parasitics to some loads only")
        worst_setup = setup if worst_setup is None else min(worst_setup, setup)
        worst_hold = hold if worst_hold is None else min(worst_hold, hold)
        if setup < 0:
            problems.append(f"{name}: setup slack {setup:.1f} ps")
        if hold < 0:
            problems.append(f"{name}: hold slack {hold:.1f} ps")
        if int(unannotated) or int(partial):
            problems.append(f"{name}: {unannotated} loaded drivers have no parasitics, {partial} reach only some loads")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        fail(f"{label}: {len(problems)} failures, paths in {arguments.work}")
    print(f"PASS {label}: worst setup {worst_setup:.1f} ps and hold {worst_hold:.1f} ps over "
          f"{len(outcomes)} mode and corner sessions")


if __name__ == "__main__":
    main()
