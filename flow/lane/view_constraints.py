#!/usr/bin/env python3
"""Writes the lane view's input checks from view_inputs.tcl as tables over the pin's slew.

Usage: view_constraints.py VIEW.lib TABLE.tsv OUT.lib [KEPT_PIN ...]

Nothing is written unless every setup and hold arc of the view has its rows and every row has its arc.
"""
import re
import sys

TEMPLATE = "view_input_slew"
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}


def fail(message):
    print(f"view_constraints: FAIL {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    slews = None
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "related_pin", "check", "edge", "slew_ps", "constraint_ps"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            pin, related, check, edge, slew, value = fields
            try:
                rows.setdefault((pin, related, check, edge), []).append((float(slew), float(value)))
            except ValueError:
                fail(f"{path} line {number}: not a number in {line.strip()!r}")
    if not rows:
        fail(f"{path}: no rows")
    for key, points in rows.items():
        points.sort()
        these = [slew for slew, _ in points]
        if len(set(these)) != len(these):
            fail(f"{path}: {key} repeats a slew")
        if slews is None:
            slews = these
        elif these != slews:
            fail(f"{path}: {key} has slews {these}, others {slews}")
    return rows, slews


def rewrite(lines, rows, slews, kept):
    index = ", ".join(f"{slew:.5f}" for slew in slews)
    used = set()
    out = []
    pin = related = timing_type = None
    template_done = False
    i = 0
    while i < len(lines):
        line = lines[i]
        stripped = line.strip()
        if not template_done and stripped.startswith("lu_table_template("):
            out.append(f"  lu_table_template({TEMPLATE}) {{\n")
            out.append("    variable_1 : constrained_pin_transition;\n")
            out.append(f'    index_1("{index}");\n')
            out.append("  }\n")
            template_done = True
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin, related, timing_type = match.group(1), None, None
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(rise_constraint|fall_constraint)\((\w+)\)\s*\{", stripped)
        if match and timing_type in CHECKS and pin not in kept:
            if match.group(2) != "scalar":
                fail(f"pin {pin}: {match.group(1)} uses {match.group(2)}, not a scalar")
            value_line = lines[i + 1].strip() if i + 1 < len(lines) else ""
            close_line = lines[i + 2].strip() if i + 2 < len(lines) else ""
            if not re.match(r'values\("[-0-9.eE+]+"\);', value_line) or close_line != "}":
                fail(f"pin {pin}: {match.group(1)} is not one value and a closing brace")
            key = (pin, related, CHECKS[timing_type], EDGES[match.group(1)])
            if key not in rows:
                fail(f"no row for pin {pin}, related pin {related}, {key[2]}, {key[3]}")
            used.add(key)
            indent = line[: len(line) - len(line.lstrip())]
            values = ", ".join(f"{value:.5f}" for _, value in rows[key])
            out.append(f"{indent}{match.group(1)}({TEMPLATE}) {{\n")
            out.append(f'{indent}  index_1("{index}");\n')
            out.append(f'{indent}  values("{values}");\n')
            out.append(f"{indent}}}\n")
            i += 3
            continue
        out.append(line)
        i += 1
    if not template_done:
        fail("the view has no lu_table_template to put the slew template beside")
    unused = sorted(set(rows) - used)
    if unused:
        fail(f"{len(unused)} rows name no arc of the view, first {unused[0]}")
    return out, len(used)


def main():
    if len(sys.argv) < 4:
        fail("usage: view_constraints.py VIEW.lib TABLE.tsv OUT.lib [KEPT_PIN ...]")
    view, table, out_path = sys.argv[1:4]
    kept = set(sys.argv[4:])
    rows, slews = read_table(table)
    with open(view) as lib:
        lines = lib.readlines()
    out, count = rewrite(lines, rows, slews, kept)
    with open(out_path, "w") as lib:
        lib.writelines(out)
    print(f"view_constraints: {count} constraint groups of {view} as tables over {len(slews)} slews, to {out_path}")


if __name__ == "__main__":
    main()
