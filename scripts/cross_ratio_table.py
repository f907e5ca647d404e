#!/usr/bin/env python3
"""Cross-ratio table for chip integration, from the JSON of the functional flat timing sessions."""

import argparse
import json
import os
import sys
import textwrap

CROSSINGS = [
    ("core_to_half", "core to half"),
    ("half_to_core", "half to core"),
    ("core_to_quarter", "core to quarter"),
    ("quarter_to_core", "quarter to core"),
]
CORNERS = [("slow", "SS"), ("fast", "FF")]
RUN_KEYS = ["level", "mode", "corner", "design", "commit", "inputs_list", "constraints", "setup_wns_ps",
            "hold_wns_ps", "crossing_list", "multicycle_list", "verdict"]
CROSSING_KEYS = ["setup_slack_ps", "hold_slack_ps", "widest_skew_ps", "widest_skew_start", "widest_skew_end",
                 "setup_endpoints_count", "hold_endpoints_count"]


class BadInput(Exception):
    pass


def require(record, keys, where):
    for key in keys:
        if key not in record:
            raise BadInput(f"{where} has no {key}")
        value = record[key]
        if key.endswith("_ps") and not isinstance(value, (int, float)):
            raise BadInput(f"{where} gives {key} as {value!r}, not a number")


def read_run(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path} is missing")
    try:
        with open(path) as source:
            run = json.load(source)
    except (OSError, ValueError) as error:
        raise BadInput(f"{path} is not valid JSON: {error}")
    if not isinstance(run, dict):
        raise BadInput(f"{path} holds no JSON object")
    require(run, RUN_KEYS, path)
    if run["mode"] != "func":
        raise BadInput(f"{path} is of mode {run['mode']}, and the crossings are timed in func")
    if not run["commit"]:
        raise BadInput(f"{path} names no commit")
    names = [crossing.get("crossing") for crossing in run["crossing_list"]]
    for name, _ in CROSSINGS:
        if names.count(name) != 1:
            raise BadInput(f"{path} has {names.count(name)} entries for the crossing {name}")
    for crossing in run["crossing_list"]:
        where = f"{path}, crossing {crossing.get('crossing')}"
        require(crossing, ["present_count", "launch_clock", "capture_clock"], where)
        if crossing["present_count"]:
            require(crossing, CROSSING_KEYS, where)
        elif run["level"] == "top":
            raise BadInput(f"{where} was not timed at the top")
    for multicycle in run["multicycle_list"]:
        require(multicycle, ["file", "line_count", "command", "reason"], f"{path}, multicycle")
    run["path"] = path
    return run


def figure(value):
    return f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()

    try:
        runs = [read_run(path) for path in options.runs]
        corners = {}
        for run in runs:
            if run["corner"] in corners:
                raise BadInput(f"{run['path']} and {corners[run['corner']]['path']} are both of corner {run['corner']}")
            corners[run["corner"]] = run
        for corner, _ in CORNERS:
            if corner not in corners:
                raise BadInput(f"no run of corner {corner} among {', '.join(options.runs)}")
        levels = {run["level"] for run in runs}
        if len(levels) != 1:
            raise BadInput(f"the runs are of several levels: {', '.join(sorted(levels))}")
    except BadInput as error:
        print(f"RESULT FAIL: {error}")
        return 1
    level = levels.pop()

    # Crossing rows, one per crossing and corner
    misses = []
    rows = []
    for name, title in CROSSINGS:
        for corner, label in CORNERS:
            run = corners[corner]
            crossing = next(entry for entry in run["crossing_list"] if entry["crossing"] == name)
            if not crossing["present_count"]:
                rows.append([title, label, "not timed", "not timed", "not timed", "", f"{level}-{corner}"])
                misses.append(f"{name} at {label} not timed")
                continue
            setup = crossing["setup_slack_ps"]
            hold = crossing["hold_slack_ps"]
            skew = crossing["widest_skew_ps"]
            if setup < 0:
                misses.append(f"{name} setup {figure(setup)} ps at {label}")
            if hold < 0:
                misses.append(f"{name} hold {figure(hold)} ps at {label}")
            if abs(skew) > options.skew_limit:
                misses.append(f"{name} skew {figure(skew)} ps at {label}")
            paths = f"{crossing['setup_endpoints_count']} / {crossing['hold_endpoints_count']}"
            rows.append([title, label, figure(setup), figure(hold), figure(skew), paths, f"{level}-{corner}"])

    for corner, label in CORNERS:
        run = corners[corner]
        if run["verdict"] != "PASS":
            misses.append(f"the {label} run failed ({run.get('failures', 'no reason given')})")

    # Multicycle exceptions, once each over the runs
    multicycles = {}
    for run in runs:
        for multicycle in run["multicycle_list"]:
            multicycles[(multicycle["file"], multicycle["line_count"])] = multicycle

    lines = [
        "Cross-ratio table",
        "=================",
        "",
        ".. Generated by scripts/cross_ratio_table.py (make cross-ratio-table) from the JSON that",
        "   scripts/flat_timing.tcl writes (make flat-timing). Do not edit by hand.",
        "",
    ]
    paragraphs = [
        "The core, half and quarter clocks are one synchronous family. Every path between two of them is "
        "timed as one core cycle, and the table gives the worst of each direction at both sign-off corners.",
    ]
    if level == "lane":
        paragraphs.append(
            "These figures come from the lane timed alone, by its own constraints, because the top has not "
            "yet been timed flat. The quarter clock then enters on ``qclk`` with the loop latency that the "
            "lane's constraints state, and the crossings between the core and half clocks, which lie in the "
            "top, are not timed.")
    paragraphs.append(
        "Slacks are in ps, with 5% derates and the specification's uncertainties. The skew is the largest "
        "launch minus capture clock arrival (late edges) over the worst path to every endpoint of the "
        f"crossing, against a limit of {figure(options.skew_limit)} ps. Endpoints counts the setup and hold "
        "endpoints of the crossing. Those on a scan input carry only shift data and are left out.")
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78) + [""]
    lines += table(["Crossing", "Corner", "Setup", "Hold", "Skew", "Endpoints", "Run"], rows)
    lines += ["", "Multicycle exceptions", "---------------------", ""]
    if multicycles:
        lines += table(["Constraint file", "Line", "Command", "Reason"],
                       [[entry["file"], entry["line_count"], entry["command"], entry["reason"]]
                        for _, entry in sorted(multicycles.items())])
    else:
        constraints = sorted({run["constraints"] for run in runs})
        lines += textwrap.wrap(f"None. The constraints as read ({', '.join(constraints)}) hold no multicycle "
                               "path.", 78)
    lines += ["", "Runs", "----", ""]
    lines += textwrap.wrap("Each run is one sta session on these netlists and parasitics, at the commit given. "
                           "The table is written by scripts/cross_ratio_table.py from the JSON that "
                           "scripts/flat_timing.tcl leaves (make flat-timing, then make cross-ratio-table).", 78)
    lines.append("")
    run_rows = []
    for corner, label in CORNERS:
        run = corners[corner]
        inputs = "; ".join(f"{entry['path']} ({entry['modified']} UTC)" for entry in run["inputs_list"])
        run_rows.append([f"{run['level']}-{corner}", f"func, {label}", run["commit"], run["verdict"], inputs])
    lines += table(["Run", "Session", "Commit", "Verdict", "Netlists and parasitics"], run_rows)
    for corner, label in CORNERS:
        run = corners[corner]
        if run["verdict"] != "PASS":
            lines += [""] + textwrap.wrap(f"The {label} run failed: {run.get('failures', 'no reason given')}.", 78)
    lines.append("")

    with open(options.out, "w") as output:
        output.write("\n".join(lines))
    print("\n".join(table(["Crossing", "Corner", "Setup", "Hold", "Skew", "Endpoints", "Run"], rows)))
    print(f"written: {options.out}")
    if misses:
        print(f"RESULT FAIL: {'; '.join(misses)}")
        return 1
    print(f"RESULT PASS: every crossing timed at SS and FF with no negative slack and skew within "
          f"{figure(options.skew_limit)} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
