"""Writes the layout's copy of the register file's abstract. The kit's view
starts the M4 supply strips 24 nm from the ends of the signal pins, under the
40 nm end-of-line spacing of M4, so that no pin on a strip's row can be
reached cleanly. The copy starts the strips at the edge of the M4
obstruction, 0.1 um in; pins, size and obstructions are the kit's."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    strip_start = 0.1
    count = 0

    def trim(match):
        nonlocal count
        body = match.group(0)

        def move(rect):
            nonlocal count
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            if x0 >= strip_start:
                return rect.group(0)
            count += 1
            return f"RECT {strip_start:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"

        return re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;", move, body)

    text = re.sub(r"^  PIN (VDD|VSS)\n.*?^  END \1\n", trim, text, flags=re.S | re.M)
    if count == 0:
        sys.exit(f"{source}: no supply strip starts inside {strip_start} um")
    open(target, "w").write(text)
    print(f"{target}: {count} supply strips start at {strip_start} um")


if __name__ == "__main__":
    main()
