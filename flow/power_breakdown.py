#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Sign-off power by group, unit and stage
# ============================================================================

import argparse
import collections
import glob
import json
import os
import re
import sys
import tomllib

MW = 1e3

# Stage databases after synthesis, in flow order
STAGES = {
    "floorplan": "Floorplan",
    "taps": "Taps",
    "pdn": "Power grid",
    "scan": "Scan insertion",
    "global_place": "Global placement",
    "stitched": "Scan stitching",
    "placed": "Detailed placement",
    "clock_tree": "Clock tree",
    "cts": "Tree repair and hold",
    "global_route": "Global route",
    "routed": "Detailed route",
    "swapped": "Vt swap",
    "repaired": "Repair after routing",
    "final": "Fill and finish",
}

NAME_FAMILIES = ("place", "rebuffer", "wire", "load_slew", "clone", "input", "output", "hold", "split")

MACRO_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

UNIT_ORDER = ["u_addr_gen", "u_meta_cache", "u_sector_tags", "u_pending_fifo", "u_l2_port",
              "u_decoder", "u_filter", "u_result_queue", "u_regfile", "u_core_ctrl",
              "top level", "g_bank", "ports"]

# Groups must add up to the sign-off's figures to this much
SUM_TOLERANCE_MW = 0.01

# The sign-off reads macro views of its own, so the session's figures for
# registers loaded by the macros' read ports come out a little apart (about
# 0.1 mW in R12). Only the clock-pin share is taken from the session.
SESSION_TOLERANCE_MW = 0.2


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return path


def unescape(name):
    return name.replace("\\", "")


def number_of(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: '{text}' is not a number")


def read_tsv(path, header=None, width=None):
    rows = []
    with open(need(path)) as handle:
        if header:
            first = handle.readline().rstrip("\n").split("\t")
            if first != header:
                fail(f"{path}: header {first}, expected {header}")
            width = len(header)
        for line_number, line in enumerate(handle, 2 if header else 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"{path}:{line_number}: {len(fields)} fields, expected {width}")
            rows.append((line_number, fields))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


# Instance power as internal, switching and leakage in W
def read_power(path, header):
    power = {}
    master = {}
    for line_number, fields in read_tsv(path, header):
        master[fields[0]] = fields[1]
        power[fields[0]] = tuple(number_of(path, line_number, text) for text in fields[2:5])
    return power, master


# Data lines set one pin each; the lines after them apply the data and are
# not read
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}:{line_number}: unparsed line")
            activity[unescape(found.group(1))] = (number_of(path, line_number, found.group(2)),
                                                   number_of(path, line_number, found.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Yosys ends an instance's first line at its parenthesis, and OpenROAD's
# writer puts the first pin there
def read_netlist_instances(path):
    header = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\.|$)")
    names = set()
    with open(need(path)) as handle:
        for line in handle:
            found = header.match(line)
            if not found:
                continue
            if "_ASAP7_75t_" not in found.group(1) and not found.group(1).startswith("fake"):
                fail(f"{path}: instance {found.group(2)} of unknown cell {found.group(1)}")
            names.add(unescape(found.group(2)))
    if not names:
        fail(f"{path} holds no instances")
    return names


# Input pin capacitance in fF and the supply voltage of TT Liberty
def read_liberty(paths, masters):
    capacitance = collections.defaultdict(dict)
    volts = set()
    for path in paths:
        scale = None
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", line)
                if found:
                    scale = 1.0 if found.group(1) == "ff" else 1000.0
                    continue
                found = re.match(r"\s*voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
                if found:
                    volts.add(float(found.group(1)))
                    continue
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1) if found.group(1) in masters else None
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if found and pin and pin not in capacitance[cell]:
                    if scale is None:
                        fail(f"{path}: capacitance before capacitive_load_unit")
                    capacitance[cell][pin] = float(found.group(1)) * scale
    if len(volts) != 1:
        fail(f"TT Liberty gives VDD as {sorted(volts)}")
    return capacitance, volts.pop()


def kind_of(master):
    for prefix, kind in (("SDFH", "register"), ("fake", "macro"), ("ICG", "gate"),
                         ("DECAP", "physical"), ("FILLER", "physical"), ("TAPCELL", "physical"),
                         ("TIE", "tie"), ("BUF", "buffer"), ("INV", "inverter"), ("HB", "delay")):
        if master.startswith(prefix):
            return kind
    return "logic"


def unit_of(name):
    if name.startswith("g_bank"):
        return "g_bank"
    if "." in name:
        return name.split(".", 1)[0]
    return "top level"


def family_of(name, kind):
    if kind == "tie":
        return "tie cells"
    for family in NAME_FAMILIES:
        if name.startswith(family):
            return family + "*"
    return "other"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[i])] + [len(row[i]) for row in cells]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        text = []
        for i, value in enumerate(row):
            numeric = i > 0 and re.fullmatch(r"[-+]?[\d,.]+%?", value) is not None
            text.append(value.rjust(widths[i]) if numeric else value.ljust(widths[i]))
        lines.append("  ".join(text).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * MW:.3f}"


def count(value):
    return f"{value:,}"


def percent(value):
    return f"{100 * value:.1f}%"


class Group:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.extra = 0.0

    def add(self, internal=0.0, switching=0.0, leakage=0.0, cells=0):
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.cells += cells

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.extra

    def row(self, label):
        return [label, count(self.cells) if self.cells else "", mw(self.internal), mw(self.switching),
                mw(self.leakage), mw(self.total)]


def print_table(title, headers, rows):
    print(title)
    print()
    print(table(headers, rows))
    print()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
parser.add_argument("--build", required=True, help="stage folder of the level")
parser.add_argument("--kit", required=True, help="kit folder with lib/")
parser.add_argument("--session", required=True, help="folder that flow/power_breakdown.tcl wrote")
parser.add_argument("--limits", required=True, help="locked limits of the level")
arguments = parser.parse_args()

power_header = ["instance", "cell", "internal_w", "switching_w", "leakage_w"]
signoff, master = read_power(os.path.join(arguments.signoff, "power", "instances.tsv"),
                             power_header + ["total_w"])
annotated, _ = read_power(os.path.join(arguments.session, "power_annotated.tsv"), power_header)
quiet, _ = read_power(os.path.join(arguments.session, "power_quiet.tsv"), power_header)
activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))

with open(need(os.path.join(arguments.signoff, "report.json"))) as handle:
    figures = json.load(handle).get("figures", {})
for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
    if key not in figures:
        fail(f"report.json has no figure {key}")

with open(need(arguments.limits), "rb") as handle:
    allowances = tomllib.load(handle).get("power", {}).get("macro_mw", {})
if not allowances:
    fail(f"{arguments.limits} has no [power] macro_mw")

if set(annotated) != set(signoff) or set(quiet) != set(signoff):
    fail("the session and the sign-off list different instances")

kind = {name: kind_of(cell) for name, cell in master.items()}
registers = [name for name in master if kind[name] == "register"]
macros = [name for name in master if kind[name] == "macro"]

# ----------------------------------------------------------------------------
# Netlist of the final database
# ----------------------------------------------------------------------------

net_loads = collections.defaultdict(list)
outputs = collections.defaultdict(list)
port_nets = {}
pins_path = os.path.join(arguments.session, "pins.tsv")
for line_number, (inst, pin, direction, net) in read_tsv(pins_path, ["instance", "pin", "direction", "net"]):
    inst = unescape(inst)
    net = unescape(net)
    if direction not in ("INPUT", "OUTPUT"):
        fail(f"{pins_path}:{line_number}: direction {direction}")
    if not inst:
        port_nets[pin] = net
        if direction == "OUTPUT":
            net_loads[net].append(("", pin))
    elif inst not in master:
        fail(f"{pins_path}:{line_number}: {inst} is not in the sign-off's instances")
    elif direction == "OUTPUT":
        outputs[inst].append(net)
    else:
        net_loads[net].append((inst, pin))

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# From each clock port through buffers and gates to register and macro
# clock pins; any other load on a clock net stops the script
clock_cells = {}
gates_above = {}
register_clock = {}
macro_clock = {}
clock_nets = {}
pending = [(port_nets.get(clock), clock, None, ()) for clock in ("clk", "ctrl_clk")]
while pending:
    net, clock, driver, gates = pending.pop()
    if net is None:
        fail(f"no net on clock port {clock}")
    if net in clock_nets:
        fail(f"clock net {net} reached twice")
    clock_nets[net] = driver
    for inst, pin in net_loads[net]:
        cell_kind = kind.get(inst)
        if cell_kind == "register" and pin == "CLK":
            register_clock[inst] = (clock, gates)
        elif cell_kind == "macro" and pin in MACRO_ENABLES:
            macro_clock[(inst, pin)] = clock
        elif cell_kind == "gate" and pin == "CLK":
            clock_cells[inst] = "gate"
            gates_above[inst] = gates
            pending.extend((out, clock, inst, gates + (inst,)) for out in outputs[inst])
        elif cell_kind in ("buffer", "inverter", "delay") and pin == "A":
            clock_cells[inst] = "buffer"
            gates_above[inst] = gates
            pending.extend((out, clock, inst, gates) for out in outputs[inst])
        else:
            fail(f"clock net {net} reaches {inst or 'port'}/{pin} ({master.get(inst, 'port')})")

for name in registers:
    if name not in register_clock:
        fail(f"register {name} has no clock from a clock port")
for name in macros:
    if not any(inst == name for inst, _ in macro_clock):
        fail(f"macro {name} has no clock from a clock port")

# ----------------------------------------------------------------------------
# Units that each net feeds
# ----------------------------------------------------------------------------

# A net feeds the unit of every register, gate enable or macro pin that it
# reaches through logic and buffers, and "ports" for an output
def sink_unit(inst):
    if not inst:
        return "ports"
    if kind[inst] in ("register", "macro", "gate"):
        return unit_of(inst)
    return None


fed = {}
for start in list(net_loads):
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if net in fed:
            continue
        if net in clock_nets:
            fed[net] = frozenset()
            continue
        loads = net_loads.get(net, [])
        if not expanded:
            stack.append((net, True))
            for inst, pin in loads:
                if sink_unit(inst) is None:
                    stack.extend((out, False) for out in outputs[inst] if out not in fed)
            continue
        units = set()
        for inst, pin in loads:
            unit = sink_unit(inst)
            if unit is not None:
                units.add(unit)
                continue
            for out in outputs[inst]:
                if out not in fed:
                    fail(f"combinational loop through {inst}")
                units |= fed[out]
        fed[net] = frozenset(units)

# ----------------------------------------------------------------------------
# Stage that added each instance
# ----------------------------------------------------------------------------

synthesized = read_netlist_instances(os.path.join(arguments.build, "synth.v"))
unbuffered = read_netlist_instances(os.path.join(arguments.build, "unbuffered.v"))
if not unbuffered <= synthesized:
    fail("unbuffered.v holds instances that synth.v does not")
stage_members = {}
for stage in STAGES:
    path = os.path.join(arguments.session, f"stage_{stage}.tsv")
    stage_members[stage] = {unescape(fields[0]) for _, fields in read_tsv(path, width=2)}

first_stage = {}
for name in master:
    if kind[name] == "physical" or name in unbuffered:
        continue
    stage = next((stage for stage in STAGES if name in stage_members[stage]), None)
    if stage is None:
        fail(f"{name} is in no stage database")
    first_stage[name] = stage

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

clock_group = collections.OrderedDict((label, Group()) for label in ("Tree buffers", "Clock gates", "Clock nets"))
register_group = Group()
unit_groups = collections.defaultdict(Group)
unit_logic = collections.defaultdict(Group)
unit_register_data = collections.defaultdict(Group)
shared_sets = collections.defaultdict(Group)
stage_groups = collections.OrderedDict((stage, Group()) for stage in STAGES)
stage_families = collections.defaultdict(Group)
macro_group = collections.OrderedDict((label, Group()) for label in ("Macro clock pins", "Macro data pins and leakage"))
register_clock_power = {}

for name, (internal, switching, leakage) in signoff.items():
    cell_kind = kind[name]
    if cell_kind == "physical":
        if internal or switching or leakage:
            fail(f"physical cell {name} draws power")
        continue
    if name in clock_cells:
        label = "Clock gates" if clock_cells[name] == "gate" else "Tree buffers"
        clock_group[label].add(internal, 0.0, leakage, 1)
        clock_group["Clock nets"].add(0.0, switching, 0.0)
    elif cell_kind == "register":
        clock_share = quiet[name][0]
        if clock_share > internal + 1e-12:
            fail(f"{name}: clock-pin power {clock_share} W above its sign-off internal power {internal} W")
        register_clock_power[name] = clock_share
        register_group.add(clock_share, 0.0, leakage, 1)
        unit_register_data[unit_of(name)].add(internal - clock_share, switching, 0.0)
        unit_groups[unit_of(name)].add(internal - clock_share, switching, 0.0)
    elif cell_kind == "macro":
        clock_share = quiet[name][0]
        if clock_share > internal + 1e-12:
            fail(f"{name}: clock-pin power {clock_share} W above its sign-off internal power {internal} W")
        macro_group["Macro clock pins"].add(clock_share, 0.0, 0.0, 1)
        macro_group["Macro data pins and leakage"].add(internal - clock_share, switching, leakage)
    elif name in first_stage:
        stage = first_stage[name]
        stage_groups[stage].add(internal, switching, leakage, 1)
        stage_families[(stage, family_of(name, cell_kind))].add(internal, switching, leakage, 1)
    else:
        units = set()
        for out in outputs[name]:
            if out not in fed:
                fail(f"{name} drives {out}, which no net search reached")
            units |= fed[out]
        if len(units) == 1:
            unit = next(iter(units))
        else:
            unit = "several units" if units else "no load"
            shared_sets[" and ".join(sorted(units)) or "none"].add(internal, switching, leakage, 1)
        unit_logic[unit].add(internal, switching, leakage, 1)
        unit_groups[unit].add(internal, switching, leakage, 1)

# Holding register and macro pins still must leave every other instance as
# it was
for name in quiet:
    if kind[name] not in ("register", "macro") and quiet[name] != annotated[name]:
        fail(f"{name} changed power when only register and macro pins were held")

allowance = Group()
for name in macros:
    if master[name] not in allowances:
        fail(f"no macro_mw allowance for {master[name]}")
    allowance.extra += allowances[master[name]] / MW

# ----------------------------------------------------------------------------
# Main table
# ----------------------------------------------------------------------------

units_listed = [unit for unit in UNIT_ORDER if unit in unit_groups]
units_listed += sorted(unit for unit in unit_groups if unit not in UNIT_ORDER)

rows = []
total = Group()


def add_row(label, group):
    rows.append(group.row(label))
    total.add(group.internal, group.switching, group.leakage, group.cells)
    total.extra += group.extra


for label, group in clock_group.items():
    add_row(label, group)
add_row("Register clock pins", register_group)
for unit in units_listed:
    add_row(f"Data logic, {unit}", unit_groups[unit])
for stage, group in stage_groups.items():
    if group.cells:
        add_row(f"Added at {STAGES[stage].lower()}", group)
for label, group in macro_group.items():
    add_row(label, group)
add_row("Macro allowances", allowance)
rows.append(total.row("Total"))

print_table("Groups (mW)", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)

for label, figure, value in (("internal", "internal_power_mw", total.internal),
                             ("switching", "switching_power_mw", total.switching),
                             ("leakage", "leakage_power_mw", total.leakage),
                             ("total", "power_mw", total.total)):
    if abs(value * MW - figures[figure]) > SUM_TOLERANCE_MW:
        fail(f"groups give {value * MW:.4f} mW of {label} power, the sign-off {figures[figure]:.4f} mW")
standard_cells = sum(1 for name in master if kind[name] not in ("physical", "macro"))
print(f"Groups add up to the sign-off's {figures['power_mw']:.2f} mW within {SUM_TOLERANCE_MW} mW "
      f"in every column; cells {standard_cells:,} placed and routed, taps, fill and macros excluded, "
      f"and {len(macros)} macros.")
print()

# ----------------------------------------------------------------------------
# Session against the sign-off
# ----------------------------------------------------------------------------

rows = []
difference_total = 0.0
for label, members in (("Registers", registers), ("Macros", macros),
                       ("Other instances", [name for name in master if kind[name] not in ("register", "macro")])):
    ours = sum(sum(annotated[name]) for name in members)
    theirs = sum(sum(signoff[name]) for name in members)
    differing = sum(1 for name in members if abs(sum(annotated[name]) - sum(signoff[name])) > 1e-12)
    difference_total += ours - theirs
    rows.append([label, count(len(members)), mw(theirs), mw(ours), mw(ours - theirs), count(differing)])
print_table("Session against the sign-off (mW)",
            ["Instances", "Count", "Sign-off", "Session", "Difference", "Differing"], rows)
if abs(difference_total) * MW > SESSION_TOLERANCE_MW:
    fail(f"the session's power differs from the sign-off's by {difference_total * MW:.3f} mW")

# ----------------------------------------------------------------------------
# Data logic by unit
# ----------------------------------------------------------------------------

registers_of = collections.Counter(unit_of(name) for name in registers)
clock_power_of = collections.Counter()
for name, value in register_clock_power.items():
    clock_power_of[unit_of(name)] += value
rows = []
for unit in units_listed:
    rows.append([unit, count(registers_of[unit]), count(unit_logic[unit].cells), mw(unit_logic[unit].total),
                 mw(unit_register_data[unit].total), mw(unit_groups[unit].total), mw(clock_power_of[unit])])
print_table("Data logic by unit (mW)",
            ["Unit", "Registers", "Logic cells", "Logic", "Register data", "Data total", "Register clock pins"], rows)

rows = []
rest = Group()
for label, group in sorted(shared_sets.items(), key=lambda item: -item[1].total):
    if group.total * MW >= 0.005:
        rows.append([label, count(group.cells), mw(group.total)])
    else:
        rest.add(group.internal, group.switching, group.leakage, group.cells)
if rest.cells:
    rows.append(["Other sets, each under 0.005 mW", count(rest.cells), mw(rest.total)])
print_table("Logic that feeds several units (mW)", ["Units fed", "Cells", "Power"], rows)

# ----------------------------------------------------------------------------
# Cells added after synthesis
# ----------------------------------------------------------------------------

rows = []
for (stage, family), group in stage_families.items():
    rows.append(group.row(f"{STAGES[stage]}, {family}"))
rows.sort(key=lambda row: (list(STAGES.values()).index(row[0].split(",")[0]), row[0]))
print_table("Cells added after synthesis, by stage and name (mW)",
            ["Stage and names", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)

kinds = collections.Counter((first_stage[name], kind[name]) for name in first_stage if name not in clock_cells)
rows = []
for stage in STAGES:
    if stage_groups[stage].cells:
        rows.append([STAGES[stage]] + [count(kinds[(stage, cell_kind)])
                                       for cell_kind in ("buffer", "inverter", "delay", "logic", "tie")])
print_table("Cells added after synthesis, by stage and kind",
            ["Stage", "Buffers", "Inverters", "Delay cells", "Logic", "Tie cells"], rows)

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

clock_masters = {master[name] for name in clock_cells} | {master[name] for name in registers} | {master[name] for name in macros}
liberty_paths = sorted(glob.glob(os.path.join(arguments.kit, "lib", "asap7sc7p5t_*_TT_nldm_*.lib")))
liberty_paths += sorted(glob.glob(os.path.join(arguments.kit, "lib", "fake*.lib")))
if not liberty_paths:
    fail(f"no TT Liberty under {arguments.kit}/lib")
capacitance, volts = read_liberty(liberty_paths, clock_masters)

# A net's switching power is C V^2 density / 2, which gives its whole
# capacitance. The Liberty capacitance of its register and macro clock pins
# and of its gate and buffer inputs is taken from that, and the rest is wire.
net_split = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
for net, driver in clock_nets.items():
    if driver is None:
        continue
    place = "under gates" if clock_cells[driver] == "gate" or gates_above[driver] else "trunk"
    switching = signoff[driver][1]
    out_pin = "GCLK" if clock_cells[driver] == "gate" else "Y"
    density = activity.get(f"{driver}.{out_pin}")
    if density is None:
        fail(f"{driver}.{out_pin} has no workload activity")
    if density[0] == 0.0:
        if switching:
            fail(f"clock net {net} draws switching power without activity")
        continue
    whole = 2.0 * switching / (volts * volts * density[0]) * 1e15
    sinks = 0.0
    tree_inputs = 0.0
    for inst, pin in net_loads[net]:
        if pin not in capacitance.get(master[inst], {}):
            fail(f"no Liberty capacitance for {master[inst]}/{pin}")
        if kind[inst] in ("register", "macro"):
            sinks += capacitance[master[inst]][pin]
        else:
            tree_inputs += capacitance[master[inst]][pin]
    if sinks + tree_inputs > whole * 1.001 + 1e-3:
        fail(f"clock net {net}: load pins {sinks + tree_inputs:.3f} fF above its whole capacitance {whole:.3f} fF")
    net_split[place][0] += switching * sinks / whole
    net_split[place][1] += switching * tree_inputs / whole
    net_split[place][2] += switching * max(0.0, 1.0 - (sinks + tree_inputs) / whole)

buffers_below = collections.Counter()
registers_below = collections.Counter()
for name, (clock, gates) in register_clock.items():
    if gates:
        registers_below[gates[-1]] += 1
tree = collections.defaultdict(Group)
tree_masters = collections.defaultdict(collections.Counter)
for name, cell in clock_cells.items():
    place = "under gates" if cell == "gate" or gates_above[name] else "trunk"
    label = "gates" if cell == "gate" else "buffers"
    tree[(place, label)].add(signoff[name][0], 0.0, signoff[name][2], 1)
    if cell == "buffer":
        tree_masters[place][master[name].split("_ASAP7")[0]] += 1
        if gates_above[name]:
            buffers_below[gates_above[name][-1]] += 1

rows = []
for place in ("trunk", "under gates"):
    buffers = tree[(place, "buffers")]
    gates = tree[(place, "gates")]
    sizes = ", ".join(f"{number} {size}" for size, number in tree_masters[place].most_common())
    rows.append([place.capitalize(), sizes, mw(buffers.internal + buffers.leakage),
                 mw(gates.internal + gates.leakage)] + [mw(value) for value in net_split[place]])
print_table(f"Clock network (mW), its nets split by capacitance at {volts} V",
            ["Part", "Buffers", "Buffer power", "Gate power", "Nets, register and macro pins",
             "Nets, gate and buffer pins", "Nets, wire"], rows)

shapes = collections.defaultdict(list)
for name, cell in clock_cells.items():
    if cell == "gate":
        shapes[buffers_below[name]].append(registers_below[name])
rows = []
for buffers in sorted(shapes):
    counts = shapes[buffers]
    spread = f"{min(counts)} to {max(counts)}" if min(counts) != max(counts) else count(min(counts))
    rows.append([count(buffers), count(len(counts)), spread,
                 count(collections.Counter(counts).most_common(1)[0][0])])
print_table("Clock gates by tree buffers below them",
            ["Buffers below", "Gates", "Registers", "Most common register count"], rows)

# ----------------------------------------------------------------------------
# Shares that only the RTL can move
# ----------------------------------------------------------------------------

rows = []
macro_idle = 0.0
macro_pins = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, []])
for name in macros:
    pins = sorted(pin for inst, pin in macro_clock if inst == name)
    for pin in pins:
        enable = activity.get(f"{name}.{MACRO_ENABLES[pin]}")
        if enable is None:
            fail(f"{name}.{MACRO_ENABLES[pin]} has no workload activity")
        # Both clock pins of a 1R1W macro carry the same Liberty energy and
        # the same activity, so each takes half of the macro's clock power
        share = quiet[name][0] / len(pins)
        entry = macro_pins[(master[name], pin)]
        entry[1] += 1
        entry[2] += share
        entry[3] += share * (1.0 - enable[1])
        entry[4].append(enable[1])
        macro_idle += share * (1.0 - enable[1])
for (cell, pin), (_, pins, power, idle, duties) in sorted(macro_pins.items()):
    rows.append([f"{cell} {pin}", count(pins), MACRO_ENABLES[pin],
                 f"{percent(min(duties))} to {percent(max(duties))}" if min(duties) != max(duties) else percent(duties[0]),
                 mw(power), mw(idle)])
print_table("Macro clock pins (mW), clocked every cycle",
            ["Macro and pin", "Pins", "Enable", "Enable high", "Clock-pin power", "With the enable low"], rows)

holding = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, (clock, gates) in register_clock.items():
    clock_activity = activity.get(f"{name}.CLK")
    output = activity.get(f"{name}.QN")
    if clock_activity is None or output is None:
        fail(f"{name} has no workload activity on CLK or QN")
    edges = clock_activity[0] / 2.0
    hold = max(0.0, 1.0 - output[0] / edges) if edges else 0.0
    entry = holding[("gated" if gates else "free", clock, unit_of(name))]
    entry[0] += 1
    entry[1] += register_clock_power[name]
    entry[2] += register_clock_power[name] * hold
rows = []
for (clocking, clock, unit), (number, power, hold) in sorted(
        holding.items(), key=lambda item: (item[0][0], item[0][1], UNIT_ORDER.index(item[0][2]))):
    rows.append([f"{clocking.capitalize()} on {clock}", unit, count(number), mw(power), mw(hold)])
register_hold = sum(entry[2] for entry in holding.values())
rows.append(["Total", "", count(len(registers)), mw(sum(register_clock_power.values())), mw(register_hold)])
print_table("Register clock pins (mW), free or behind a gate",
            ["Clock", "Unit", "Registers", "Clock-pin power", "On edges that change nothing"], rows)

# ----------------------------------------------------------------------------
# Shares by what can move them
# ----------------------------------------------------------------------------

hold_free = sum(entry[2] for key, entry in holding.items() if key[0] == "free")
placement = stage_groups["global_place"]
later = sum((group.total for stage, group in stage_groups.items()
             if list(STAGES).index(stage) > list(STAGES).index("global_place")), 0.0)
logic = sum((group.total for group in unit_logic.values()), 0.0)
macro_leakage = sum(signoff[name][2] for name in macros)
tree_nets = sum(net_split[place][1] + net_split[place][2] for place in net_split)
sink_nets = sum(net_split[place][0] for place in net_split)
macro_clock_power = macro_group["Macro clock pins"].total
rows = [
    ["Flow", "Tree buffers", mw(clock_group["Tree buffers"].total)],
    ["Flow", "Clock nets, gate and buffer pins and wire", mw(tree_nets)],
    ["Flow", "Global placement's buffers, internal and leakage", mw(placement.internal + placement.leakage)],
    ["Flow", "Global placement's buffers, switching", mw(placement.switching)],
    ["Flow", "Cells added from detailed placement on", mw(later)],
    ["Flow", "Synthesized logic", mw(logic)],
    ["Flow", "Standard-cell leakage", mw(total.leakage - macro_leakage)],
    ["RTL", "Macro clock pins with the enable low", mw(macro_idle)],
    ["RTL", "Register clock pins on edges that change nothing, free registers", mw(hold_free)],
    ["RTL", "Register clock pins on edges that change nothing, gated registers", mw(register_hold - hold_free)],
    ["RTL", "Clock nets, register and macro clock pins", mw(sink_nets)],
    ["Neither", "Macro clock pins with the enable high", mw(macro_clock_power - macro_idle)],
    ["Neither", "Macro data pins and leakage", mw(macro_group["Macro data pins and leakage"].total)],
    ["Neither", "Macro allowances", mw(allowance.total)],
]
print_table("Shares by what can move them (mW); rows overlap the groups above",
            ["Moved by", "Share", "Power"], rows)
