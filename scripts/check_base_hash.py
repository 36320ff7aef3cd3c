#!/usr/bin/env python3
"""Check that a rebuilt final DEF is byte for byte the one that a run record gives."""
import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, help="the level's name as the record lists it")
    parser.add_argument("--record", required=True, help="run record that lists ``LEVEL``: ``SHA-256``")
    arguments = parser.parse_args()
    try:
        record = open(arguments.record).read()
        with open(arguments.def_file, "rb") as handle:
            found = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"FAIL base hash cannot run: {error}")
        sys.exit(1)
    recorded = re.findall(rf"``{re.escape(arguments.level)}``: ``([0-9a-f]{{64}})``", record)
    if len(recorded) != 1:
        print(f"FAIL base hash cannot run: {arguments.record} gives {len(recorded)} hashes for {arguments.level}")
        sys.exit(1)
    if found != recorded[0]:
        print(f"FAIL {arguments.def_file} has SHA-256 {found}, not the base's {recorded[0]}")
        sys.exit(1)
    print(f"PASS {arguments.def_file} is the base of {arguments.record} ({found[:16]})")


if __name__ == "__main__":
    main()
