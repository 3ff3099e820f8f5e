# ============================================================================
# check_targets.py    Floorplan, layer and scan targets of a placed database
# ============================================================================

import argparse
import bisect
import os
import re
import subprocess
import sys

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
ROW_MIN_WIDTH = 14.0
CHAIN_COUNT = 8
SLVT_MAX_SHARE = 0.25
BANK_ORIENTATIONS = ("MY", "R180", "R0", "MX")
PINS_WEST = {"R0", "MX"}
PINS_EAST = {"MY", "R180"}
PIN_EDGES = (("sh_", "west"), ("l2_", "east"), ("axi_", "south"), ("scan_", "south"),
             ("clk", "south"), ("ctrl_clk", "south"), ("rst_n", "south"), ("ctrl_rst_n", "south"))

failures = []


def check(condition, label, detail):
    print(f"{'PASS' if condition else 'FAIL'} {label}: {detail}")
    if not condition:
        failures.append(label)


def read_settings(path):
    dumper = f"""
        foreach name {{BUILD_DIR KIT_DIR THREADS}} {{ set ::env($name) . }}
        source {{{path}}}
        foreach array {{floorplan routing grid scan place}} {{
            foreach key [lsort [array names $array]] {{ puts "${{array}}($key)\\t[set ${{array}}($key)]" }}
        }}
    """
    result = subprocess.run(["tclsh"], input=dumper, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"settings {path} unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value.strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def clock_port_of(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def check_settings(settings):
    signal = (settings.get("routing(signal_bottom)"), settings.get("routing(signal_top)"))
    check(signal == SIGNAL_LAYERS, "settings signal layers", f"{signal[0]} to {signal[1]}")
    supply = set(settings.get("routing(supply_layers)", "").split())
    check(supply == SUPPLY_LAYERS, "settings supply layers", " ".join(sorted(supply)))
    reserved = (settings.get("routing(reserved_layer)"), settings.get("routing(reserved_every)"))
    check(reserved == (RESERVED_LAYER, str(RESERVED_EVERY)), "settings reserved tracks",
          f"every {reserved[1]} {reserved[0]} track")
    check(abs(float(settings.get("floorplan(utilization)", 0)) - UTILIZATION) < 1e-9, "settings utilization",
          settings.get("floorplan(utilization)"))
    check(abs(float(settings.get("floorplan(aspect)", 0)) - ASPECT) < 1e-9, "settings aspect",
          settings.get("floorplan(aspect)"))
    check(float(settings.get("floorplan(row_min_width)", 0)) >= ROW_MIN_WIDTH, "settings row minimum",
          settings.get("floorplan(row_min_width)"))
    chains = settings.get("scan(chain_count)")
    check(chains == str(CHAIN_COUNT), "settings chain count", chains)


def check_outline(block, netlist):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dy() / die.dx()
    check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "die aspect",
          f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, {aspect:.4f} (height over width)")

    areas = {}
    for library in block.getDataBase().getLibs():
        for master in library.getMasters():
            areas[master.getName()] = (master.getWidth() * master.getHeight(), master.isBlock())
    cell_area = 0
    macro_area = 0
    with open(netlist) as handle:
        for line in handle:
            # Yosys ends the instance line at its bracket, OpenROAD goes on
            found = re.match(r"\s+(\w+)\s+\S+\s*\(", line)
            if not found or found.group(1) not in areas:
                continue
            area, is_block = areas[found.group(1)]
            if is_block:
                macro_area += area
            else:
                cell_area += area
    core_area = core.dx() * core.dy()
    utilization = (cell_area + macro_area) / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "floorplan utilization",
          f"{100 * utilization:.2f}% of {core_area / block.getDbUnitsPerMicron() ** 2:.1f} um2 "
          f"(cells {cell_area / block.getDbUnitsPerMicron() ** 2:.1f}, macros {macro_area / block.getDbUnitsPerMicron() ** 2:.1f} um2)")


def check_macros(block, settings, legalized):
    core = box_of(block.getCoreArea())
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    halo = round(float(settings.get("floorplan(macro_halo)", 0)) * block.getDbUnitsPerMicron())
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    check(len(macros) == 12, "macro count", f"{len(macros)}")

    for inst in macros:
        box = box_of(inst.getBBox())
        name = inst.getName()
        check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
              f"macro {name} inside core", f"at {microns(block, box[0]):.3f} {microns(block, box[1]):.3f}")
        x, y = inst.getLocation()
        check(x % grid == 0 and y % grid == 0, f"macro {name} on grid", f"origin {x} {y} dbu")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} fixed", inst.getPlacementStatus())
        for other in macros:
            if other.getName() > name and overlaps(box, box_of(other.getBBox())):
                check(False, f"macro {name} overlap", other.getName())

    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    for inst, orientation in zip(banks, BANK_ORIENTATIONS):
        check(inst.getOrient() == orientation, f"bank {inst.getName()} orientation", f"{inst.getOrient()}, wants {orientation}")
    if len(banks) == 4:
        left = max(bank.getBBox().xMax() for bank in banks[:2])
        right = min(bank.getBBox().xMin() for bank in banks[2:])
        check(left < right, "bank columns", "banks 0 and 1 west of banks 2 and 3")
        for upper, lower in ((banks[0], banks[1]), (banks[2], banks[3])):
            check(upper.getBBox().yMin() >= lower.getBBox().yMax(), f"bank {upper.getName()} above {lower.getName()}", "stacked")
            gap = microns(block, core[3] - upper.getBBox().yMax())
            check(0 <= gap <= 0.1, f"bank {upper.getName()} at north edge", f"{gap:.3f} um below the core edge")
    for inst in macros:
        if inst.getMaster().getName() == "fakeram_256x128":
            continue
        orientation = inst.getOrient()
        check(orientation in PINS_WEST | PINS_EAST, f"macro {inst.getName()} orientation", orientation)

    # Keep-outs: no row and no standard cell within a macro's halo
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                for box in (box_of(inst.getBBox()) for inst in macros)]
    crossing_rows = [row.getName() for row in block.getRows()
                     if any(overlaps(box_of(row.getBBox()), keepout) for keepout in keepouts)]
    check(not crossing_rows, "rows clear of macro halos", f"{len(crossing_rows)} rows inside")
    if legalized:
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock() and inst.isPlaced()
                     and any(overlaps(box_of(inst.getBBox()), keepout) for keepout in keepouts)]
        check(not intruders, "cells clear of macro halos", f"{len(intruders)} cells inside {intruders[:3]}")
    else:
        print("NOTE cells clear of macro halos: not checked before detailed placement")

    short = [row.getName() for row in block.getRows() if microns(block, row.getBBox().dx()) < ROW_MIN_WIDTH]
    check(not short, "row widths", f"{len(short)} rows under {ROW_MIN_WIDTH} um")


def check_pins(block):
    die = box_of(block.getDieArea())
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = next((side for prefix, side in PIN_EDGES if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        pins = bterm.getBPins()
        if not pins:
            unplaced.append(name)
            continue
        box = box_of(pins[0].getBBox())
        actual = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2] else
                  "south" if box[1] <= die[1] else "north" if box[3] >= die[3] else "inside")
        if edge is None or actual != edge:
            wrong.append(f"{name} on {actual}")
    check(not unplaced, "pins placed", f"{len(unplaced)} without a pin")
    check(not wrong, "pin edges", f"{len(wrong)} on a wrong edge {wrong[:4]}")


def check_layers(block):
    tech = block.getTech()
    stripes = set()
    rails = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                if box.getWireShapeType() == "STRIPE":
                    stripes.add(box.getTechLayer().getName())
                elif box.getWireShapeType() == "FOLLOWPIN":
                    rails.add(box.getTechLayer().getName())
    check(stripes and stripes <= SUPPLY_LAYERS, "supply straps", " ".join(sorted(stripes)) or "none")
    check(rails and rails <= RAIL_LAYERS, "supply rails", " ".join(sorted(rails)) or "none")

    top = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
                break
    check(not high, "signal layers", f"{len(high)} nets above {SIGNAL_LAYERS[1]}")

    layer = tech.findLayer(RESERVED_LAYER)
    die = box_of(block.getDieArea())
    track_x = list(block.findTrackGrid(layer).getGridX())
    reserved = track_x[::RESERVED_EVERY]
    blocked = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != RESERVED_LAYER:
            continue
        if box.yMin() <= die[1] and box.yMax() >= die[3]:
            blocked[(box.xMin() + box.xMax()) // 2] = box
    missing = [x for x in reserved if x not in blocked or blocked[x].xMax() - blocked[x].xMin() < layer.getWidth()]
    check(not missing, "reserved M7 tracks", f"{len(reserved) - len(missing)} of {len(reserved)} "
          f"(every {RESERVED_EVERY} of {len(track_x)}) blocked over the die height")

    # A via's M7 cut sits at its centre, which must be on a free track
    half = layer.getWidth() // 2
    reserved_set = set(reserved)
    spans = sorted((x - half, x + half) for x in reserved)
    intrusions = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if RESERVED_LAYER in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                        center = (box.xMin() + box.xMax()) // 2
                        if center in reserved_set or any(low_x - half < center < high_x + half for low_x, high_x in spans):
                            intrusions += 1
                elif box.getTechLayer().getName() == RESERVED_LAYER:
                    if any(box.xMin() < high_x and box.xMax() > low_x for low_x, high_x in spans):
                        intrusions += 1
    check(intrusions == 0, "supply clear of reserved tracks", f"{intrusions} M7 supply shapes on them")

    # Routed signal wires and their vias stay off the reserved tracks too.
    # M7 runs upright, so a wire or via centred less than a wire width from a
    # reserved track's centre overlaps it.
    width = layer.getWidth()
    reserved_sorted = sorted(reserved)
    crossing = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        x = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            on_layer = False
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x = decoder.getPoint()[0]
                current = decoder.getLayer()
                on_layer = current is not None and current.getName() == RESERVED_LAYER
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                on_layer = RESERVED_LAYER in (via.getBottomLayer().getName(), via.getTopLayer().getName())
            if on_layer and x is not None:
                index = bisect.bisect_left(reserved_sorted, x)
                near = reserved_sorted[max(index - 1, 0):index + 1]
                if any(abs(x - track) < width for track in near):
                    crossing.add(net.getName())
                    break
    check(not crossing, "signals clear of reserved tracks", f"{len(crossing)} nets on them {sorted(crossing)[:4]}")


# Nets that a net reaches through the buffers that repair inserts
def buffered(net):
    reached = []
    pending = [net] if net is not None else []
    while pending:
        current = pending.pop()
        if current in reached:
            continue
        reached.append(current)
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return reached


def check_scan(block, chains_path, settings):
    enable = block.findBTerm(settings.get("scan(enable_port)", "scan_en"))
    enable_net = enable.getNet() if enable else None
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain, "full scan", f"{len(plain)} flops without scan, {len(flops)} scan flops")
    enable_tree = buffered(enable_net)
    off_enable = [name for name, inst in flops.items() if inst.findITerm("SE").getNet() not in enable_tree]
    check(not off_enable, "scan enable", f"{len(off_enable)} SE pins off the scan enable")

    if not os.path.exists(chains_path):
        check(False, "scan chains", f"{chains_path} missing")
        return
    chains = []
    with open(chains_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain":
                chains.append({"id": int(fields[1]), "domain": fields[2], "in": fields[3], "out": fields[4],
                               "length": int(fields[5]), "flops": []})
            else:
                chains[-1]["flops"].append(fields[0])
    check(len(chains) == CHAIN_COUNT, "chain count", f"{len(chains)}")

    seen = set()
    lengths = {}
    for chain in chains:
        label = f"chain {chain['id']}"
        names = chain["flops"]
        check(len(names) == chain["length"] and names, f"{label} length", f"{len(names)} flops")
        missing = [name for name in names if name not in flops]
        check(not missing, f"{label} flops", f"{len(missing)} not in the database")
        if missing or not names:
            continue
        domains = {clock_port_of(flops[name].findITerm("CLK").getNet()) for name in names}
        check(domains == {chain["domain"]}, f"{label} clock domain", " ".join(sorted(str(d) for d in domains)))
        lengths.setdefault(chain["domain"], []).append(len(names))

        broken = 0
        previous = block.findBTerm(chain["in"]).getNet()
        for name in names:
            if flops[name].findITerm("SI").getNet() not in buffered(previous):
                broken += 1
            previous = flops[name].findITerm("QN").getNet()
        output = block.findBTerm(chain["out"])
        if output is None or output.getNet() not in buffered(previous):
            broken += 1
        check(broken == 0, f"{label} links", f"{chain['in']} to {chain['out']}, {broken} broken")
        seen.update(names)
    check(seen == set(flops), "scan flops chained", f"{len(seen)} of {len(flops)} in exactly the listed chains")
    for domain, values in lengths.items():
        check(max(values) - min(values) <= 1, f"chain balance on {domain}", f"lengths {min(values)} to {max(values)}")


def check_vt(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        # Fill, decap and taps are no logic, as the sign-off's cell count has it
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") \
                or master.getName().startswith(("DECAP", "FILLER")):
            continue
        cells += 1
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if found:
            counts[found.group(1)] += 1
    share = counts["SL"] / cells if cells else 1.0
    check(share <= SLVT_MAX_SHARE, "SLVT share", f"{counts['SL']} of {cells} cells, {100 * share:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--global-placement", action="store_true", help="cells are not legalized yet")
    arguments = parser.parse_args()

    for path in (arguments.db, arguments.netlist, arguments.settings):
        if not os.path.exists(path):
            sys.exit(f"FAIL missing {path}")
    settings = read_settings(arguments.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()

    check_settings(settings)
    check_outline(block, arguments.netlist)
    check_macros(block, settings, not arguments.global_placement)
    check_pins(block)
    check_layers(block)
    check_scan(block, arguments.chains, settings)
    check_vt(block)

    print(f"check_targets: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
