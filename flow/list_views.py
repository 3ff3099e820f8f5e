#!/usr/bin/env python3
# ============================================================================
# list_views.py    Size and SHA-256 of every hand-off view
# ============================================================================

import argparse
import hashlib
import os
import sys


def expected_views(design, corners, modes):
    views = [("GDS", "", f"{design}.gds"), ("LEF abstract", "", f"{design}.lef")]
    views += [("Liberty", corner, f"{design}_{corner}.lib") for corner in corners]
    views.append(("Netlist", "", f"{design}.v"))
    views += [("SPEF", corner, f"{design}_func_{corner}.spef") for corner in corners]
    views += [("SDC", mode, f"{design}_{mode}.sdc") for mode in modes]
    return views


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def simple_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and the folder of its views, once per level")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out")
    arguments = parser.parse_args()

    levels = []
    for level in arguments.level:
        name, separator, folder = level.partition("=")
        if not separator or not name or not folder:
            sys.exit(f"list_views: --level {level} is not NAME=FOLDER")
        levels.append((name, folder))

    # Every view of every level is looked for before any is read
    missing = []
    for name, folder in levels:
        for _, _, file_name in expected_views(arguments.design, arguments.corners, arguments.modes):
            path = os.path.join(folder, file_name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(path)
    if missing:
        for path in missing:
            print(f"list_views: missing or empty view {path}", file=sys.stderr)
        sys.exit(f"list_views: views missing: {len(missing)}, no list written")

    rows = []
    for name, folder in levels:
        for view, corner_or_mode, file_name in expected_views(arguments.design, arguments.corners, arguments.modes):
            path = os.path.join(folder, file_name)
            rows.append((name, view, corner_or_mode or "-", f"``{file_name}``",
                         f"{os.path.getsize(path):,}", f"``{digest(path)}``"))

    folders = " and ".join(f"``{folder}`` ({name})" for name, folder in levels)
    lines = ["Each hand-off view is listed below with its size in bytes and its SHA-256 digest.",
             f"The views were read from {folders}.", ""]
    lines += simple_table(("Level", "View", "Corner or mode", "File", "Bytes", "SHA-256"), rows)
    text = "\n".join(lines) + "\n"

    if arguments.out:
        with open(arguments.out + ".part", "w") as handle:
            handle.write(text)
        os.replace(arguments.out + ".part", arguments.out)
        print(f"list_views: {len(rows)} views of {len(levels)} levels written to {arguments.out}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
