#!/usr/bin/env python3
# ============================================================================
# kit_update.py    Kit update applied to run-time copies
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
VTS = ("LVT", "RVT", "SLVT")
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
MACROS = ("fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64", "fakeregfile_128x64")
LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
    + [f"{macro}.lef" for macro in MACROS]

CAP_LAYERS = ("M1", "M2", "M3", "M4")
CAP_SCALE = 1.12


class Unrecognised(Exception):
    pass


# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

# Every xp33 drive, and every AOI or OAI cell with three input groups (one
# digit a group). The nested A2O1A1I and O2A1O1I cells have two branches at
# each level and stay allowed.
BANNED = re.compile(r"^(\w*xp33\w*|(AOI|OAI)\d{3}x\w+)_ASAP7_75t_(L|R|SL)$")


def is_banned(cell):
    return bool(BANNED.match(cell))


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def find_liberty(platform, name):
    for path in (os.path.join(platform, "lib", "NLDM", name + ".gz"), os.path.join(platform, "lib", "NLDM", name)):
        if os.path.exists(path):
            return path
    raise Unrecognised(f"{name}: not in the kit")


def mark_dont_use(text, source):
    """Each banned cell group gets dont_use, so that the frozen netlist still reads and no tool picks one."""
    if not re.match(r"\s*(/\*.*?\*/\s*)?library\s*\(", text, re.S):
        raise Unrecognised(f"{source}: no library group at the top")
    if re.search(r"^\s*dont_use\s*:", text, re.M):
        raise Unrecognised(f"{source}: already holds dont_use attributes")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)
    if not cells:
        raise Unrecognised(f"{source}: no cell groups")
    strange = [cell for cell in cells if not re.search(r"_ASAP7_75t_(L|R|SL)$", cell)]
    if strange:
        raise Unrecognised(f"{source}: cells outside the three Vt libraries ({', '.join(strange[:3])})")
    banned = [cell for cell in cells if is_banned(cell)]

    def marked(match):
        return match.group(0) + "\n    dont_use : true ;" if is_banned(match.group(1)) else match.group(0)

    text = re.sub(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", marked, text, flags=re.M)
    if len(re.findall(r"^\s*dont_use : true ;$", text, re.M)) != len(banned):
        raise Unrecognised(f"{source}: {len(banned)} banned cells, but a different number was marked")
    return text, cells, banned


# ----------------------------------------------------------------------------
# Layer RC for the flow
# ----------------------------------------------------------------------------

NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
LAYER_RC = re.compile(rf"^set_layer_rc -layer (M\d+) -resistance ({NUMBER}) -capacitance ({NUMBER})\s*$")
WIRE_RC = re.compile(rf"^set_wire_rc -(signal|clock) -resistance ({NUMBER}) -capacitance ({NUMBER})\s*$")
VIA_RC = re.compile(rf"^set_layer_rc -via V\d+ -resistance {NUMBER}\s*$")


def update_set_rc(text, source):
    lines, changes, layers = [], [], set()
    for line in text.splitlines():
        layer_rc, wire_rc = LAYER_RC.match(line), WIRE_RC.match(line)
        if layer_rc and layer_rc.group(1) in CAP_LAYERS:
            layer, resistance, capacitance = layer_rc.groups()
            new = float(capacitance) * CAP_SCALE
            changes.append((layer, float(capacitance), new))
            layers.add(layer)
            line = f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {new:.6E}"
        elif wire_rc:
            # The estimates for unrouted nets mix every signal layer, M2 to
            # M4 among them, so they take the full raise as a bound
            kind, resistance, capacitance = wire_rc.groups()
            new = float(capacitance) * CAP_SCALE
            changes.append((f"{kind} wire", float(capacitance), new))
            line = f"set_wire_rc -{kind} -resistance {resistance} -capacitance {new:.6E}"
        elif not (layer_rc or VIA_RC.match(line) or line.startswith("#") or not line.strip()):
            raise Unrecognised(f"{source}: unexpected line: {line[:80]}")
        lines.append(line)
    if layers != set(CAP_LAYERS):
        raise Unrecognised(f"{source}: no layer RC for {', '.join(sorted(set(CAP_LAYERS) - layers))}")
    return "\n".join(lines) + "\n", changes


# ----------------------------------------------------------------------------
# Extraction rules for sign-off
# ----------------------------------------------------------------------------

HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})\s*$")
KNOWN = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate .*|DensityModel \d+"
                   r"|WIDTH Table \d+ entries:.*|DIST count \d+ width .*|END DIST|END DensityModel \d+)\s*$")


def update_rules(text, source):
    """Coupling and fringe columns of every capacitance table of M1 to M4; resistance tables stay."""
    if not text.startswith("Extraction Rules for OpenRCX"):
        raise Unrecognised(f"{source}: not an OpenRCX rules file")
    lines, metal, kind = [], None, None
    totals = {layer: [0.0, 0.0, 0] for layer in CAP_LAYERS}
    for line in text.splitlines():
        header, row = HEADER.match(line), ROW.match(line)
        if header:
            metal, kind = f"M{header.group(1)}", header.group(2)
        elif row:
            if metal is None:
                raise Unrecognised(f"{source}: a table row before any Metal header")
            if metal in CAP_LAYERS and kind != "RESOVER":
                distance, coupling, fringe, resistance = row.groups()
                old = float(coupling) + float(fringe)
                coupling, fringe = (f"{float(value) * CAP_SCALE:g}" for value in (coupling, fringe))
                totals[metal][0] += old
                totals[metal][1] += float(coupling) + float(fringe)
                totals[metal][2] += 1
                line = f"{distance} {coupling} {fringe} {resistance}"
        elif line.strip() and not KNOWN.match(line):
            raise Unrecognised(f"{source}: unexpected line: {line[:80]}")
        lines.append(line)
    missing = [layer for layer, (_, _, rows) in totals.items() if not rows]
    if missing:
        raise Unrecognised(f"{source}: no capacitance tables for {', '.join(missing)}")
    return "\n".join(lines) + "\n", totals


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write(path, text):
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="*", help="rewrite these Liberty files alone (a test)")
    arguments = parser.parse_args()

    os.makedirs(os.path.join(arguments.out, "lib"), exist_ok=True)
    os.makedirs(os.path.join(arguments.out, "lef"), exist_ok=True)

    try:
        sources = arguments.liberty
        if sources is None:
            sources = [find_liberty(arguments.platform, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib")
                       for corner in CORNERS for vt in VTS for group, date in GROUPS]
        print(f"{'library':<44} {'cells':>6} {'banned':>7}")
        total = 0
        for source in sources:
            name = os.path.basename(source)
            if not re.fullmatch(r"asap7sc7p5t_\w+_nldm_\d+\.lib(\.gz)?", name):
                raise Unrecognised(f"{source}: not one of the kit's Liberty files")
            text, cells, banned = mark_dont_use(read_text(source), source)
            write(os.path.join(arguments.out, "lib", name.removesuffix(".gz")), text)
            print(f"{name.removesuffix('.gz'):<44} {len(cells):>6} {len(banned):>7}  {' '.join(sorted(banned))}")
            total += len(banned)
        print(f"banned cells marked dont_use: {total} in {len(sources)} libraries")
        if arguments.liberty is not None:
            return

        for macro in MACROS:
            shutil.copy(os.path.join(arguments.platform, "lib", "NLDM", macro + ".lib"), os.path.join(arguments.out, "lib"))
        for lef in LEFS:
            shutil.copy(os.path.join(arguments.platform, "lef", lef), os.path.join(arguments.out, "lef"))
        shutil.copy(os.path.join(arguments.platform, "openRoad", "make_tracks.tcl"), arguments.out)

        source = os.path.join(arguments.platform, "setRC.tcl")
        text, changes = update_set_rc(read_text(source), source)
        write(os.path.join(arguments.out, "setRC.tcl"), text)
        print(f"\nsetRC.tcl, capacitance in fF/um")
        for layer, old, new in changes:
            print(f"  {layer:<12} {old:.6E} -> {new:.6E}")

        source = os.path.join(arguments.platform, "rcx_patterns.rules")
        text, totals = update_rules(read_text(source), source)
        write(os.path.join(arguments.out, "rcx_patterns.rules"), text)
        print(f"\nrcx_patterns.rules, coupling and fringe summed over each layer's tables")
        for layer, (old, new, rows) in totals.items():
            print(f"  {layer:<4} {rows:>4} rows  {old:.6g} -> {new:.6g}  ({new / old - 1:+.1%})")
    except (Unrecognised, OSError) as error:
        sys.exit(f"kit_update: {error}")


if __name__ == "__main__":
    main()
