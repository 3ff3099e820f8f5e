#!/usr/bin/env python3
# ============================================================================
# check_decompositions.py    Decomposition table against the Liberty functions
# ============================================================================

import argparse
import glob
import itertools
import os
import re
import sys

VTS = ("L", "R", "SL")


def read_cells(liberty_dir):
    cells = {}
    paths = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_TT_nldm_*.lib")))
    if len(paths) != 15:
        sys.exit(f"expected 15 typical-corner Liberty files in {liberty_dir}, found {len(paths)}")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            pins = re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S)
            inputs = [name for name, pin in pins if re.search(r"direction\s*:\s*\"?input", pin)]
            functions = {}
            for name, pin in pins:
                found = re.search(r"function\s*:\s*\"([^\"]+)\"", pin)
                if found and re.search(r"direction\s*:\s*\"?output", pin):
                    functions[name] = found.group(1)
            cells[match.group(1)] = {
                "inputs": inputs,
                "functions": functions,
                "dont_use": bool(re.search(r"^\s*dont_use\s*:\s*true", body, re.M)),
            }
    return cells


def stem(cell):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)
    found = re.match(r"^(.*?)x[\dp]+\w*$", base)
    return found.group(1) if found else base


def evaluate(function, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: str(values[name.group(0)]), function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"__builtins__": {}}) & 1


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            function, rest = line.split(None, 1)
            stages = []
            for text in rest.split(";"):
                found = re.fullmatch(r"\s*(\w+)((?:\s+\w+=\w+)*)\s*>\s*(\w+)\s*", text)
                if not found:
                    sys.exit(f"{path}:{number}: cannot read stage '{text.strip()}'")
                pins = dict(pair.split("=") for pair in found.group(2).split())
                stages.append((found.group(1), pins, found.group(3)))
            if function in rows:
                sys.exit(f"{path}:{number}: {function} has two rows")
            rows[function] = stages
    return rows


def check_row(function, stages, cells, banned_by_stem):
    """Problems of one row; an empty list proves it over every input vector."""
    problems = []
    reference = sorted(banned_by_stem[function])[0]
    inputs = cells[reference]["inputs"]
    target = cells[reference]["functions"].get("Y")
    if target is None:
        return [f"{reference} has no output Y"]
    known = set(inputs)
    for cell, pins, output in stages:
        for vt in VTS:
            name = f"{cell}_ASAP7_75t_{vt}"
            if name not in cells:
                problems.append(f"{name} is not in the kit")
            elif cells[name]["dont_use"]:
                problems.append(f"{name} is banned")
        library = cells.get(f"{cell}_ASAP7_75t_R")
        if library is None:
            continue
        if sorted(pins) != sorted(library["inputs"]):
            problems.append(f"{cell} connects {' '.join(sorted(pins))}, its inputs are {' '.join(sorted(library['inputs']))}")
        problems += [f"{cell}.{pin} reads {source}, which nothing drives yet" for pin, source in pins.items() if source not in known]
        known.add(output)
    if stages[-1][2] != "Y":
        problems.append("the last stage does not drive Y")
    if problems:
        return problems

    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        for cell, pins, output in stages:
            library = cells[f"{cell}_ASAP7_75t_R"]
            values[output] = evaluate(library["functions"]["Y"], {pin: values[source] for pin, source in pins.items()})
        if values["Y"] != evaluate(target, values):
            vector = " ".join(f"{pin}={bit}" for pin, bit in zip(inputs, bits))
            return [f"differs from {reference} at {vector}: {values['Y']} against {evaluate(target, values)}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="eco/decompositions.txt")
    parser.add_argument("--liberty", default="build/kit_eco/lib")
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    rows = read_table(arguments.table)

    # Functions left without an allowed cell in any Vt
    by_stem = {}
    for name, cell in cells.items():
        by_stem.setdefault(stem(name), []).append((name, cell))
    banned_by_stem = {key: [name for name, _ in members] for key, members in by_stem.items()
                      if all(cell["dont_use"] for _, cell in members)}
    if not banned_by_stem:
        sys.exit(f"no banned cells in {arguments.liberty}: dont_use marks missing")

    failed = 0
    for function in sorted(set(banned_by_stem) - set(rows)):
        print(f"FAIL {function:<10} banned, and the table has no row for it")
        failed += 1
    for function in sorted(set(rows) - set(banned_by_stem)):
        print(f"FAIL {function:<10} has a row, but the kit still allows a cell of it")
        failed += 1
    for function in sorted(set(rows) & set(banned_by_stem)):
        problems = check_row(function, rows[function], cells, banned_by_stem)
        inputs = len(cells[sorted(banned_by_stem[function])[0]]["inputs"])
        if problems:
            print(f"FAIL {function:<10} {'; '.join(problems)}")
            failed += 1
        else:
            print(f"PASS {function:<10} {len(rows[function])} cells, all {2 ** inputs} input vectors")
    print(f"{len(rows) - failed if failed <= len(rows) else 0} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
