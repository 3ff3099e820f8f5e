#!/usr/bin/env python3
# ============================================================================
# banned_cells.py    No cell of the kit update's ban in a netlist
# ============================================================================

import argparse
import glob
import os
import re
import sys

# The specification's list: every xp33 drive, and every AOI or OAI cell
# with three input groups, in all three Vt libraries
BANNED = re.compile(r"^(\w*xp33\w*|(AOI|OAI)\d{3}x\w+)_ASAP7_75t_(L|R|SL)$")


def marked_in(liberty_dir):
    """Cells that the updated kit's Liberty marks dont_use."""
    marked = set()
    paths = glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*.lib"))
    if not paths:
        sys.exit(f"FAIL no Liberty files in {liberty_dir}")
    for path in paths:
        with open(path) as handle:
            marked |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*dont_use\s*:\s*true", handle.read(), re.M))
    return marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", help="also ban what the updated kit marks dont_use")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        sys.exit(f"FAIL no netlist {arguments.netlist}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    instances = re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\(", text, re.M)
    if not instances:
        sys.exit(f"FAIL {arguments.netlist} holds no ASAP7 cell")

    marked = marked_in(arguments.liberty) if arguments.liberty else set()
    if arguments.liberty:
        missed = sorted({cell for cell, _ in instances if BANNED.match(cell)} - marked)
        if missed:
            print(f"FAIL the updated kit does not mark {' '.join(missed)} dont_use")
    found = {}
    for cell, name in instances:
        if BANNED.match(cell) or cell in marked:
            found.setdefault(cell, []).append(name)

    print(f"{len(instances)} cells in {arguments.netlist}")
    for cell in sorted(found):
        print(f"FAIL {cell:<28} {len(found[cell]):>6}  {' '.join(found[cell][:3])}")
    if found:
        print(f"FAIL {sum(map(len, found.values()))} banned instances")
        sys.exit(1)
    print("PASS no banned cell")


if __name__ == "__main__":
    main()
