"""Holds the sum of the levels' static IR drops to the specification's limit
and reports each level's clock skew and insertion delay, from the sign-off
reports of whole runs."""

import argparse
import json
import re

from layout_files import CheckError, fail, read_text


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            raise CheckError(f"{path} has no {key}")
    if report.get("early") or report["verdict"] == "PARTIAL":
        raise CheckError(f"{path} is not of a whole run (verdict {report['verdict']})")
    return report


def figure(report, path, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path} gives no figure {name}")
    return float(value)


def rail_drops(report, path):
    """Drop of each supply net where the report names them, else the worst."""
    if report["checks"].get("ir", {}).get("status") in (None, "n/a") or "ir" in report.get("not_run", []):
        raise CheckError(f"{path} has no IR drop analysis")
    rails = {}
    for name, value in report["figures"].items():
        match = re.fullmatch(r"ir_drop_(\w+)_pct", name)
        if match and isinstance(value, (int, float)):
            rails[match.group(1)] = float(value)
    return rails or {"worst rail": figure(report, path, "ir_drop_pct")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs="+", required=True, help="LEVEL=PATH of each level's report.json")
    parser.add_argument("--ir-limit", type=float, required=True, help="limit of the summed drop, percent of the supply")
    arguments = parser.parse_args()
    label = "hierarchy"

    try:
        levels = []
        for entry in arguments.report:
            level, separator, path = entry.partition("=")
            if not separator:
                raise CheckError(f"'{entry}' is not LEVEL=PATH")
            levels.append((level, path, read_report(path)))

        # CLOCKS
        for level, path, report in levels:
            skew = figure(report, path, "clock_skew_ns") * 1000
            latency = figure(report, path, "clock_latency_ns") * 1000
            corners = sorted((name, value) for name, value in report["figures"].items()
                             if name.startswith("clock_arrival_") and isinstance(value, (int, float)))
            arrivals = ", ".join(f"{name[len('clock_arrival_'):-3]} {value * 1000:.1f}" for name, value in corners)
            print(f"{level}: clock skew {skew:.1f} ps, insertion delay {latency:.1f} ps (mean arrival in ps: {arrivals})")

        # IR DROP
        drops = {level: rail_drops(report, path) for level, path, report in levels}
        common = set.intersection(*(set(rails) for rails in drops.values()))
        if not common:
            common = {"worst rail"}
            drops = {level: {"worst rail": max(rails.values())} for level, rails in drops.items()}
        sums = {}
        for rail in sorted(common):
            sums[rail] = sum(drops[level][rail] for level, _, _ in levels)
            parts = " + ".join(f"{level} {drops[level][rail]:.3f}" for level, _, _ in levels)
            print(f"IR drop, {rail}: {parts} = {sums[rail]:.3f}% against {arguments.ir_limit}%")
    except CheckError as error:
        fail(f"{label} cannot run: {error}")

    worst = max(sums, key=sums.get)
    if sums[worst] > arguments.ir_limit:
        fail(f"{label}: the summed IR drop on {worst} is {sums[worst]:.3f}%, over {arguments.ir_limit}%")
    print(f"PASS {label}: summed IR drop {sums[worst]:.3f}% ({worst}) within {arguments.ir_limit}%, "
          f"clock figures of {len(levels)} levels reported")


if __name__ == "__main__":
    main()
