"""Holds the flow's routing layers, the pins and any routed wire of a layout
to the top routing layer of the level's sign-off limits."""

import argparse
import re

from layout_files import CheckError, Def, fail, read_limits, read_settings


def level_of(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"{layer} is no metal layer")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()
    try:
        limits = read_limits(arguments.limits)
        top = limits["routing"]["top_layer"]
        settings = read_settings(arguments.settings)
        layout = Def(arguments.def_file)
        problems = []
        for key in ("signal_layers", "clock_layers"):
            low, high = settings[key].split("-")
            print(f"{key} {low} to {high}, limit {top}")
            if level_of(high) > level_of(top):
                problems.append(f"{key} reach {high}, above {top}")
        if level_of(settings["pin_layer"]) > level_of(top):
            problems.append(f"the pin layer {settings['pin_layer']} is above {top}")
        for name, (layer, _, use) in layout.pins.items():
            if use in ("POWER", "GROUND") or layer is None:
                continue
            if level_of(layer) > level_of(top):
                problems.append(f"pin {name} is on {layer}, above {top}")
        routed = 0
        for name, layers in layout.net_layers.items():
            if layers:
                routed += 1
            above = [layer for layer in layers if layer.startswith("M") and level_of(layer) > level_of(top)]
            if above:
                problems.append(f"net {name} is routed on {', '.join(sorted(above))}, above {top}")
        print(f"{routed} of {len(layout.nets)} nets carry routes")
    except (CheckError, KeyError, ValueError) as error:
        fail(f"layer check cannot run: {error}")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        raise SystemExit(1)
    print(f"PASS layers: nothing above {top}")


if __name__ == "__main__":
    main()
