"""Holds the block's idle power, less the memories' fixed allowance, to a
share of the sustained workload's power less the same allowance, at one
grade."""

import argparse
import json

from layout_files import CheckError, fail, read_text

# The sign-off report gives the period in ns to 0.1 ps.
PERIOD_TOLERANCE_NS = 0.0001


def read_json(path):
    try:
        return json.loads(read_text(path))
    except ValueError as error:
        raise CheckError(f"cannot read {path}: {error}")


def number(table, name, path):
    value = table.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise CheckError(f"{path} gives no figure {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="figures of the idle run, from the power breakdown")
    parser.add_argument("--sustained", required=True, help="report.json of the configuration's sign-off run")
    parser.add_argument("--share", type=float, default=0.10)
    arguments = parser.parse_args()

    try:
        idle = read_json(arguments.idle)
        report = read_json(arguments.sustained)
        grade = idle.get("grade", "?")
        idle_mw = number(idle, "idle_mw", arguments.idle)
        allowance = number(idle, "allowance_mw", arguments.idle)
        idle_period = number(idle, "period_ns", arguments.idle)
        figures = report.get("figures", {})
        if "power" in report.get("not_run", []) or not figures:
            raise CheckError(f"{arguments.sustained} has no power run")
        sustained = number(figures, "power_mw", arguments.sustained)
        period = number(figures, "period_ns", arguments.sustained)
        if abs(period - idle_period) > PERIOD_TOLERANCE_NS:
            raise CheckError(f"the sustained run is at {period} ns and the idle run at {idle_period} ns")
        if sustained <= allowance:
            raise CheckError(f"the sustained {sustained:.3f} mW is not above the allowance of {allowance:.1f} mW")
    except (CheckError, AttributeError) as error:
        fail(f"idle power cannot run: {error}")

    # The idle figure comes without the allowance and the sign-off figure
    # with it.
    sustained_bare = sustained - allowance
    limit = arguments.share * sustained_bare
    print(f"idle at {grade}: {idle_mw + allowance:.3f} mW with the memories' {allowance:.1f} mW, "
          f"{idle_mw:.3f} mW without")
    print(f"sustained at {grade} ({arguments.sustained}): {sustained:.3f} mW with, {sustained_bare:.3f} mW without")
    ratio = idle_mw / sustained_bare
    if idle_mw > limit:
        fail(f"idle power at {grade}: {idle_mw:.3f} mW without the allowance is {100 * ratio:.1f}% of the sustained "
             f"{sustained_bare:.3f} mW, over {100 * arguments.share:.0f}% ({limit:.3f} mW)")
    print(f"PASS idle power at {grade}: {idle_mw:.3f} mW without the allowance is {100 * ratio:.1f}% of the "
          f"sustained {sustained_bare:.3f} mW, within {100 * arguments.share:.0f}% ({limit:.3f} mW)")


if __name__ == "__main__":
    main()
