"""Counts the cells of each threshold flavor in a layout and holds the fast
flavor to its share of the cells (the specification's SLVT limit)."""

import argparse

from layout_files import CheckError, Def, Lef, fail

FLAVORS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flavor", default="SLVT")
    parser.add_argument("--max-share", type=float, default=0.32)
    arguments = parser.parse_args()
    try:
        layout = Def(arguments.def_file)
        lef = Lef(arguments.lef)
        counts = dict.fromkeys(FLAVORS.values(), 0)
        total = 0
        spare_counts = dict.fromkeys(FLAVORS.values(), 0)
        for name, (master, _) in layout.components.items():
            if master not in lef.kind:
                raise CheckError(f"no LEF for {master}")
            if lef.kind[master] != "CORE":
                continue
            flavor = next((name for suffix, name in FLAVORS.items() if master.endswith(suffix)), None)
            if flavor is None:
                continue
            counts[flavor] += 1
            total += 1
            if name.startswith("spare_"):
                spare_counts[flavor] += 1
        if total == 0:
            raise CheckError("no standard cells")
    except (CheckError, KeyError) as error:
        fail(f"flavor check cannot run: {error}")
    for flavor, count in counts.items():
        print(f"{flavor} {count} cells, {100 * count / total:.1f}%")
    share = counts[arguments.flavor] / total
    if share > arguments.max_share:
        fail(f"{arguments.flavor} is {100 * share:.1f}% of the cells, over {100 * arguments.max_share:.0f}%")
    spares = sum(spare_counts.values())
    if spares:
        own = total - spares
        own_share = (counts[arguments.flavor] - spare_counts[arguments.flavor]) / own
        print(f"without {spares} spare cells: {arguments.flavor} {100 * own_share:.1f}% of {own} cells")
    print(f"PASS flavors: {arguments.flavor} {100 * share:.1f}% of {total} cells")


if __name__ == "__main__":
    main()
