#!/usr/bin/env python3
# ============================================================================
# count_cells.py    Synthesized cells by unit, Vt and banned function
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys


def read_liberty_cells(liberty_dir):
    areas = {}
    for path in sorted(glob.glob(os.path.join(liberty_dir, "*.lib"))):
        name = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
    return areas


# The kit's late update bans every xp33 cell and every AOI or OAI cell whose
# function has three or more input groups (the digits after AOI or OAI)
def is_banned(cell):
    if "xp33" in cell:
        return True
    found = re.match(r"(AOI|OAI)(\d+)x", cell)
    return bool(found) and len(found.group(2)) >= 3


def vt_of(cell):
    found = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    return found.group(1) if found else None


def module_cells(module):
    return module.get("num_cells_by_type", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()

    areas = read_liberty_cells(arguments.liberty)
    if not areas:
        sys.exit(f"no Liberty cells under {arguments.liberty}")
    macros = {name for name in areas if name.startswith("fake")}

    with open(os.path.join(arguments.build, "synth_units.json")) as handle:
        units = json.load(handle)["modules"]
    with open(os.path.join(arguments.build, "synth_flat.json")) as handle:
        flat = json.load(handle)["modules"]
    if len(flat) != 1:
        sys.exit(f"flat netlist has {len(flat)} modules")
    flat_cells = module_cells(next(iter(flat.values())))

    unknown = [cell for cell in flat_cells if cell not in areas]
    if unknown:
        sys.exit(f"cells without Liberty area: {' '.join(sorted(unknown))}")

    # Units by instance
    top_name = next(name for name in units if "$" not in name)
    rows = []
    for cell_type, count in module_cells(units[top_name]).items():
        module_name = "\\" + cell_type
        if module_name not in units:
            continue
        instance = cell_type.split("$", 1)[1].split(".", 1)[1]
        base = cell_type.split("$", 1)[0]
        cells = module_cells(units[module_name])
        standard = {name: number for name, number in cells.items() if name not in macros}
        memory = sum(number for name, number in cells.items() if name in macros)
        area = sum(areas[name] * number for name, number in standard.items())
        rows.append((instance, base, sum(standard.values()), area, memory))
    glue = {name: number for name, number in module_cells(units[top_name]).items()
            if name in areas and name not in macros}
    rows.sort(key=lambda row: (-row[2], row[0]))
    rows.append(("(top level)", top_name.lstrip("\\"), sum(glue.values()),
                 sum(areas[name] * number for name, number in glue.items()), 0))

    total_cells = sum(number for name, number in flat_cells.items() if name not in macros)
    total_area = sum(areas[name] * number for name, number in flat_cells.items() if name not in macros)
    macro_count = sum(number for name, number in flat_cells.items() if name in macros)
    macro_area = sum(areas[name] * number for name, number in flat_cells.items() if name in macros)
    buffers = {name: number for name, number in flat_cells.items() if name.startswith("BUF")}
    buffer_cells = sum(buffers.values())
    buffer_area = sum(areas[name] * number for name, number in buffers.items())

    with open(os.path.join(arguments.build, "synth_cells_by_unit.txt"), "w") as report:
        report.write(f"{'instance':<28} {'module':<22} {'cells':>8} {'area_um2':>10} {'macros':>6}\n")
        for instance, base, cells, area, memory in rows:
            report.write(f"{instance:<28} {base:<22} {cells:>8} {area:>10.1f} {memory:>6}\n")
        report.write(f"{'total (flat netlist)':<28} {'':<22} {total_cells:>8} {total_area:>10.1f} {macro_count:>6}\n")
        report.write(f"{'macro area':<28} {'':<22} {'':>8} {macro_area:>10.1f}\n")
        report.write(f"{'buffers (flat netlist)':<28} {'':<22} {buffer_cells:>8} {buffer_area:>10.1f}\n")

    # Banned functions
    banned = {name: number for name, number in flat_cells.items() if is_banned(name)}
    banned_library = sorted(name for name in areas if is_banned(name))
    with open(os.path.join(arguments.build, "banned_cells.txt"), "w") as report:
        report.write(f"{'cell':<28} {'instances':>9}\n")
        for name in sorted(banned):
            report.write(f"{name:<28} {banned[name]:>9}\n")
        report.write(f"{'total':<28} {sum(banned.values()):>9}\n")
        report.write(f"banned library cells: {len(banned_library)}\n")

    # Threshold voltage share
    by_vt = {"L": 0, "R": 0, "SL": 0}
    for name, number in flat_cells.items():
        vt = vt_of(name)
        if vt:
            by_vt[vt] += number
    with open(os.path.join(arguments.build, "reports", "synth_vt.txt"), "w") as report:
        for vt, number in by_vt.items():
            report.write(f"{vt:<3} {number:>8} {100.0 * number / total_cells:>6.1f}%\n")

    print(f"cells {total_cells}, area {total_area:.1f} um2, macros {macro_count} ({macro_area:.1f} um2)")
    print(f"SLVT {by_vt['SL']} of {total_cells} cells, {100.0 * by_vt['SL'] / total_cells:.1f}%")
    print(f"banned instances {sum(banned.values())}")
    print(f"buffers {buffer_cells} ({buffer_area:.1f} um2), cells without them {total_cells - buffer_cells}")


if __name__ == "__main__":
    main()
