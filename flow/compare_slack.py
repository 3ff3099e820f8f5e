#!/usr/bin/env python3
# ============================================================================
# compare_slack.py    Flow slack against sign-off slack by endpoint
# ============================================================================

import argparse
import json
import os
import statistics
import subprocess
import sys
import time

CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Setup is compared at SS and hold at FF, in the functional mode
CHECKS = (
    ("Setup at SS", "SS", "max", "setup_slack_func_SS_ns"),
    ("Hold at FF",  "FF", "min", "hold_slack_func_FF_ns"),
)


def fail(message):
    sys.exit("compare_slack: " + message)


def require_file(path, what):
    if not os.path.isfile(path):
        fail("%s %s is missing" % (what, path))
    if os.path.getsize(path) == 0:
        fail("%s %s is empty" % (what, path))


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail("%s:%d: '%s' is not a number" % (path, line_number, text))

# ----------------------------------------------------------------------------
# Sign-off side
# ----------------------------------------------------------------------------

# Records of the sign-off's sta.tsv that the comparison does not need
SIGNOFF_OTHER_RECORDS = {
    "sdc", "call", "clock", "cell", "cell_arc", "loaded", "macro_pin",
    "nearest", "port", "register", "sink", "width",
}


# Slack lines hold kind, role, a port flag, slack in ns, endpoint and
# startpoint. The file closes with an end line.
def read_signoff(signoff_dir, corner, kind):
    path = os.path.join(signoff_dir, "timing", "func", corner, "sta.tsv")
    require_file(path, "sign-off endpoint report")
    ends = {}
    references = []
    worst = None
    closed = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            record = fields[0]
            if closed:
                fail("%s:%d: line after the end line" % (path, line_number))
            if record == "end" and len(fields) == 1:
                closed = True
            elif record == "slack" and len(fields) == 7:
                _, slack_kind, role, _, slack, pin, start = fields
                if slack_kind not in ("max", "min"):
                    fail("%s:%d: slack kind '%s' is neither max nor min" % (path, line_number, slack_kind))
                if slack_kind != kind:
                    continue
                slack = 1000 * number(slack, path, line_number)
                if pin not in ends or slack < ends[pin]["slack"]:
                    ends[pin] = {"slack": slack, "start": start, "role": role}
            elif record == "worst" and len(fields) == 3:
                if fields[1] == kind:
                    worst = 1000 * number(fields[2], path, line_number)
            elif record == "reference" and len(fields) == 4:
                references.append("%s %s" % (fields[1], fields[2]))
            elif record not in SIGNOFF_OTHER_RECORDS:
                fail("%s:%d: unparsed line '%s'" % (path, line_number, line.rstrip("\n")[:120]))
    if not closed:
        fail("%s has no end line, so it was not read whole" % path)
    if not ends:
        fail("%s holds no %s slack line" % (path, kind))
    if worst is None:
        fail("%s holds no worst %s line" % (path, kind))

    # The worst line and the endpoint lines are written to the same
    # rounding, so they must agree exactly
    lowest = min(record["slack"] for record in ends.values())
    if abs(lowest - worst) > 1e-6:
        fail("%s: worst %s %.3f ps but its endpoints give %.3f ps" % (path, kind, worst, lowest))
    return ends, worst, references, path


def read_report_figures(signoff_dir):
    report = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(report):
        return None
    try:
        with open(report) as handle:
            return json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        fail("%s unreadable: %s" % (report, error))

# ----------------------------------------------------------------------------
# Flow side
# ----------------------------------------------------------------------------

# One line per path end with kind, role, slack in ps, endpoint and
# startpoint, then the reference registers that the SDC chose for the port
# delays and an end line
FLOW_SESSION = r"""
set ::clock_tree_built 1
source flow/load_backend.tcl
open_routed_corners {%(db)s} {%(spef)s} 1

proc dump_endpoints {file_name kind corner} {
    set channel [open $file_name w]
    foreach end [sta::find_timing_paths -path_delay $kind -corner $corner -group_path_count 10000000] {
        puts $channel [join [list path $kind [$end check_role] \
            [format %%.4f [expr {1e12 * [$end slack]}]] \
            [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            puts $channel [join [list reference {*}[split $key ,]] \t]
        }
    }
    puts $channel end
    close $channel
}

dump_endpoints {%(out)s.max} max slow
dump_endpoints {%(out)s.min} min fast
"""


def run_flow_session(db_file, spef_file, kit_dir, out_dir, threads):
    build_dir = os.path.dirname(db_file)
    dump = os.path.join(out_dir, "flow.tsv")
    script = FLOW_SESSION % {
        "db": os.path.basename(db_file),
        "spef": os.path.relpath(spef_file, build_dir),
        "out": dump,
    }
    script_file = os.path.join(out_dir, "flow_session.tcl")
    log_file = os.path.join(out_dir, "flow_session.log")
    with open(script_file, "w") as handle:
        handle.write(script)
    for kind in ("max", "min"):
        if os.path.exists(dump + "." + kind):
            os.remove(dump + "." + kind)

    environment = dict(os.environ)
    environment.update({
        "BUILD_DIR": build_dir,
        "KIT_DIR": kit_dir,
        "SDC_FUNC": environment.get("SDC_FUNC", "sdc/velella_tex_func.sdc"),
        "THREADS": str(threads),
    })
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script_file]
    start = time.time()
    with open(log_file, "w") as log:
        try:
            status = subprocess.call(command, cwd=CHECKOUT, stdout=log, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            fail("openroad did not start: %s" % error)
    if status != 0:
        with open(log_file) as log:
            tail = log.readlines()[-15:]
        sys.stderr.write("".join(tail))
        fail("flow session failed with status %d, see %s" % (status, log_file))
    print("Flow session %.1f min, log %s" % ((time.time() - start) / 60, log_file))
    return dump


def read_flow(file_name, kind):
    require_file(file_name, "flow endpoint dump")
    ends = {}
    references = []
    closed = False
    with open(file_name) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if closed:
                fail("%s:%d: line after the end line" % (file_name, line_number))
            if fields[0] == "path" and len(fields) == 6 and fields[1] == kind:
                _, _, role, slack, pin, start = fields
                slack = number(slack, file_name, line_number)
                if pin not in ends or slack < ends[pin]["slack"]:
                    ends[pin] = {"slack": slack, "start": start, "role": role}
            elif fields[0] == "reference" and len(fields) == 3:
                references.append("%s %s" % (fields[1], fields[2]))
            elif fields == ["end"]:
                closed = True
            else:
                fail("%s:%d: unparsed line '%s'" % (file_name, line_number, line.rstrip("\n")[:120]))
    if not closed:
        fail("%s has no end line, so the session did not finish it" % file_name)
    if not ends:
        fail("%s holds no %s path end" % (file_name, kind))
    worst = min(record["slack"] for record in ends.values())
    return ends, worst, references, file_name

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# A port path starts or ends at a port, and its budget counts from the
# reference register of its clock
def is_port_path(pin, record):
    return "/" not in pin or "/" not in record["start"]


def worst_names(ends, count):
    return [pin for pin, _ in sorted(ends.items(), key=lambda item: (item[1]["slack"], item[0]))[:count]]


# Rounded first, so that a difference of -0.0004 ps reads +0.00
def ps(value):
    return "%+.2f" % (round(value, 2) + 0.0)


def spread(difference, names):
    values = [difference[pin] for pin in names]
    if not values:
        return "none"
    return "mean %6s  max %6s  min %6s ps (%d)" % (
        ps(statistics.mean(values)), ps(max(values)), ps(min(values)), len(values))


def compare(check, signoff, flow, count, report_figure, lines):
    signoff_ends, signoff_worst, signoff_references, _ = signoff
    flow_ends, flow_worst, flow_references, _ = flow

    common = [pin for pin in signoff_ends if pin in flow_ends]
    if not common:
        fail("%s: no endpoint of the sign-off is timed by the flow; the database does not match" % check)
    signoff_list = worst_names(signoff_ends, count)
    flow_list = worst_names(flow_ends, count)
    union = list(dict.fromkeys(signoff_list + flow_list))
    missing = [pin for pin in union if pin not in signoff_ends or pin not in flow_ends]
    if missing:
        fail("%s: %d of the worst endpoints are timed on one side only, such as %s"
             % (check, len(missing), missing[0]))

    # Without a reference register the port delays count from the ideal
    # clock edge, and every port path moves by the clock latency
    if signoff_references and not flow_references:
        fail("%s: the flow session chose no reference register for the port delays" % check)

    difference = {pin: flow_ends[pin]["slack"] - signoff_ends[pin]["slack"] for pin in common}
    ports = [pin for pin in union if is_port_path(pin, signoff_ends[pin])]
    registers = [pin for pin in union if pin not in ports]
    figure = "absent" if report_figure is None else "%.2f ps" % report_figure

    lines.append(check)
    rows = [
        ("Sign-off worst slack", "%.2f ps (report.json %s)" % (signoff_worst, figure)),
        ("Flow worst slack", "%.2f ps" % flow_worst),
        ("Endpoints, sign-off / flow", "%d / %d, %d on both" % (len(signoff_ends), len(flow_ends), len(common))),
        ("Worst %d of each side" % count, "%d endpoints compared" % len(union)),
        ("Flow - sign-off, sign-off's worst", spread(difference, signoff_list)),
        ("Flow - sign-off, compared", spread(difference, union)),
        ("Flow - sign-off, port paths", spread(difference, ports)),
        ("Flow - sign-off, register paths", spread(difference, registers)),
    ]

    for title, port_side in (("port paths", True), ("register paths", False)):
        names = [pin for pin in common if is_port_path(pin, signoff_ends[pin]) == port_side]
        if not names:
            continue
        moved = [pin for pin in names if abs(difference[pin]) >= 0.005]
        lowest = min((signoff_ends[pin]["slack"] for pin in moved), default=None)
        rows.append(("All endpoints, " + title, "%s to %s ps, %d of %d moved%s" % (
            ps(min(difference[pin] for pin in names)), ps(max(difference[pin] for pin in names)),
            len(moved), len(names), "" if lowest is None else ", the lowest at %.2f ps" % lowest)))

    rows.append(("Reference registers, sign-off", "; ".join(signoff_references) or "none"))
    rows.append(("Reference registers, flow", "; ".join(flow_references) or "none"))
    lines += ["  %-35s %s" % row for row in rows]
    lines.append("  Largest optimistic differences (flow better than sign-off)")
    lines.append("    %8s %8s %8s  %s" % ("flow", "sign-off", "diff", "endpoint (startpoint)"))
    optimistic = sorted((pin for pin in union if difference[pin] >= 0.005), key=lambda pin: (-difference[pin], pin))
    if not optimistic:
        lines.append("    none")
    for pin in optimistic[:5]:
        lines.append("    %8.2f %8.2f %8s  %s (%s)" % (
            flow_ends[pin]["slack"], signoff_ends[pin]["slack"], ps(difference[pin]), pin, signoff_ends[pin]["start"]))
    lines.append("")
    return union, difference, max(difference[pin] for pin in union)


def write_compared(file_name, signoff_ends, flow_ends, union, difference):
    with open(file_name, "w") as handle:
        handle.write("flow_ps\tsignoff_ps\tdifference_ps\tendpoint\tstartpoint\n")
        for pin in sorted(union, key=lambda name: (signoff_ends[name]["slack"], name)):
            handle.write("%.2f\t%.2f\t%s\t%s\t%s\n" % (
                flow_ends[pin]["slack"], signoff_ends[pin]["slack"], ps(difference[pin]),
                pin, signoff_ends[pin]["start"]))

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with the sign-off's own.")
    parser.add_argument("--db", required=True, help="routed database that the flow times, such as build/velella_tex/final.odb")
    parser.add_argument("--spef", required=True, help="the flow's SPEF of that database")
    parser.add_argument("--kit", required=True, help="the flow's kit folder, build/kit or build/kit_eco")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, such as build/signoff/full")
    parser.add_argument("--count", type=int, default=300, help="worst endpoints taken from each side")
    parser.add_argument("--out", required=True, help="folder for the session, its dumps and the summary")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.count < 1:
        fail("--count must be at least 1")
    db_file = os.path.abspath(arguments.db)
    spef_file = os.path.abspath(arguments.spef)
    kit_dir = os.path.abspath(arguments.kit)
    signoff_dir = os.path.abspath(arguments.signoff)
    out_dir = os.path.abspath(arguments.out)

    # Inputs
    require_file(db_file, "flow database")
    require_file(spef_file, "flow SPEF")
    require_file(os.path.join(kit_dir, "setRC.tcl"), "kit file")
    if not os.path.isdir(os.path.join(kit_dir, "lib")):
        fail("kit folder %s has no lib folder" % kit_dir)
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, and the flow's settings need it")

    # Sign-off side, read before any session starts
    signoff = {}
    for check, corner, kind, _ in CHECKS:
        signoff[kind] = read_signoff(signoff_dir, corner, kind)
    figures = read_report_figures(signoff_dir)

    # Flow side
    os.makedirs(out_dir, exist_ok=True)
    dump = run_flow_session(db_file, spef_file, kit_dir, out_dir, arguments.threads)

    # Comparison
    lines = ["Flow      %s" % db_file,
             "          %s" % spef_file,
             "Sign-off  %s" % signoff[CHECKS[0][2]][3],
             "          %s" % signoff[CHECKS[1][2]][3],
             ""]
    largest = []
    for check, corner, kind, figure in CHECKS:
        flow = read_flow("%s.%s" % (dump, kind), kind)
        value = None if figures is None or figures.get(figure) is None else 1000 * figures[figure]
        union, difference, most = compare(check, signoff[kind], flow, arguments.count, value, lines)
        write_compared(os.path.join(out_dir, "compared_%s.tsv" % corner), signoff[kind][0], flow[0], union, difference)
        largest.append("%s %s ps" % (check.split()[0].lower(), ps(most)))
    lines.append("Largest flow - sign-off in the worst %d: %s" % (arguments.count, ", ".join(largest)))

    summary = os.path.join(out_dir, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("Summary %s" % summary)


if __name__ == "__main__":
    main()
