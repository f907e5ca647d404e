#!/usr/bin/env python3
"""Tables of the integration notes from the top's sign-off folder"""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "scan")
CORNERS = ("SS", "FF")

# Port groups of the budget tables, in the notes' order
GROUPS = [
    ("``laneN_key_*``", r"lane(\d)_key_\w+"),
    ("``laneN_rpt_*``", r"lane(\d)_rpt_\w+"),
    ("``s_axi_*``", r"s_axi_\w+"),
    ("``qdrN_`` commands", r"qdr(\d)_(rd_en|rd_addr|wr_en|wr_addr|wr_data)"),
    ("``qdrN_rd_data``", r"qdr(\d)_rd_data"),
    ("``sync``", r"sync"),
    ("``scan_in``", r"scan_in"),
    ("``scan_out``", r"scan_out"),
    ("``core_rst_n``", r"core_rst_n"),
    ("``axi_aresetn``", r"axi_aresetn"),
    ("``laneN_rst_n``", r"lane(\d)_rst_n"),
]

# Each mode's clock input is a plain input in the other mode
CLOCK_INPUTS = ("core_clk", "scan_clk")

# Fields after the row kind: the least number, and whether more may follow
ROW_FIELDS = {
    "clock": (4, True),
    "origin": (3, False),
    "sink": (3, False),
    "register": (7, False),
    "slack": (6, False),
    "port": (5, True),
    "sdc": (1, True),
    "end": (0, False),
}


class BadInput(Exception):
    pass


def picoseconds(text, where):
    try:
        return float(text) * 1000
    except ValueError:
        raise BadInput(f"{where}: '{text}' is not a time")


def objects(word, kind):
    names = []
    for item in word.split():
        found, colon, name = item.partition(":")
        if found == kind and colon:
            names.append(name)
    return names


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def clock_words(clock):
    return re.sub(r"_clk$", " clock", clock)


class Session:
    """One mode and corner of sign-off's timing, as its sta.tsv records it"""

    def __init__(self, folder, mode, corner):
        self.label = f"{mode}/{corner}"
        self.path = folder / "timing" / mode / corner / "sta.tsv"
        if not self.path.is_file():
            raise BadInput(f"{self.path} is missing")
        self.clocks = {}
        self.origins = {}
        self.sinks = {}
        self.registers = {}
        self.slacks = []
        self.ports = {}
        self.delays = {}
        self.bounds = {}
        self.no_hold = set()
        self.held = {}
        ended = False

        with open(self.path) as source:
            for row, line in enumerate(source, 1):
                where = f"{self.path}:{row}"
                kind, *fields = line.rstrip("\n").split("\t")
                if not re.fullmatch(r"[a-z_]+", kind):
                    raise BadInput(f"{where}: unreadable row '{line.strip()[:60]}'")
                if kind not in ROW_FIELDS:
                    continue
                least, more = ROW_FIELDS[kind]
                if len(fields) < least or len(fields) > least and not more:
                    raise BadInput(f"{where}: a {kind} row with {len(fields)} fields, not {least}")
                if ended:
                    raise BadInput(f"{where}: rows after the end row")
                getattr(self, f"read_{kind}")(fields, where)
                if kind == "end":
                    ended = True
        if not ended:
            raise BadInput(f"{self.path} is cut off before its end row")
        for kind, table in (("clock", self.clocks), ("port", self.ports), ("slack", self.slacks), ("sink", self.sinks)):
            if not table:
                raise BadInput(f"{self.path} has no {kind} rows")

    def read_end(self, fields, where):
        pass

    def read_clock(self, fields, where):
        name, period, master, *sources = fields
        self.clocks[name] = (picoseconds(period, where), master, sources)

    def read_origin(self, fields, where):
        clock, pin, arrival = fields
        self.origins[(clock, pin)] = picoseconds(arrival, where)

    def read_sink(self, fields, where):
        clock, pin, arrival = fields
        self.sinks.setdefault(pin, {})[clock] = picoseconds(arrival, where)

    def read_register(self, fields, where):
        pin = fields[0]
        if "/" not in pin:
            raise BadInput(f"{where}: register clock pin '{pin}' names no instance")
        self.registers.setdefault(pin.rsplit("/", 1)[0], []).append(pin)

    def read_slack(self, fields, where):
        side, role, on_port, slack, end, start = fields
        if side not in ("max", "min") or on_port not in ("0", "1"):
            raise BadInput(f"{where}: slack row of side '{side}' and port flag '{on_port}'")
        self.slacks.append((side, on_port == "1", picoseconds(slack, where), end, start))

    def read_port(self, fields, where):
        name, direction = fields[:2]
        if direction not in ("input", "output"):
            raise BadInput(f"{where}: port {name} of direction '{direction}'")
        self.ports[name] = direction

    def read_sdc(self, fields, where):
        command, *words = fields
        if command in ("set_input_delay", "set_output_delay"):
            self.read_delay(command, words, where)
        elif command == "set_max_delay":
            for port in self.sources(words, where):
                self.bounds[port] = picoseconds(words[-1], where)
        elif command == "set_false_path" and "-hold" in words and "-setup" not in words:
            self.no_hold.update(self.sources(words, where))
        elif command == "set_case_analysis":
            for port in objects(words[-1], "ports"):
                self.held[port] = words[0]

    def sources(self, words, where):
        if "-from" not in words:
            return []
        at = words.index("-from") + 1
        if at >= len(words):
            raise BadInput(f"{where}: -from without a value")
        return objects(words[at], "ports")

    def read_delay(self, command, words, where):
        value = None
        clock = None
        reference = None
        sides = []
        port = objects(words[-1], "ports") if words else []
        if len(port) != 1:
            raise BadInput(f"{where}: {command} on '{words[-1] if words else ''}', not on one port")
        remaining = iter(words[:-1])
        for word in remaining:
            if word == "-clock":
                clock = next(remaining, "").partition(":")[2]
            elif word == "-reference_pin":
                reference = next(remaining, "").partition(":")[2]
            elif word in ("-max", "-min"):
                sides.append(word[1:])
            elif word == "-add_delay":
                continue
            elif value is None and not word.startswith("-"):
                value = picoseconds(word, where)
            else:
                raise BadInput(f"{where}: {command} with '{word}', which this script does not read")
        if value is None or not clock:
            raise BadInput(f"{where}: {command} without a delay or a clock")
        for side in sides or ["max", "min"]:
            entries = self.delays.setdefault(port[0], {}).setdefault(side, [])
            entries.append((value, clock, reference))

    def forwarded(self):
        """Clocks defined on output ports, in the order of the constraints: {port: clock}"""
        found = {}
        for clock, (_, _, sources) in self.clocks.items():
            if len(sources) == 1 and self.ports.get(sources[0]) == "output":
                found[sources[0]] = clock
        return found

    def pin_arrival(self, port):
        clock = self.forwarded().get(port)
        if clock is None:
            raise BadInput(f"{self.path} defines no clock on the output {port}")
        if (clock, port) not in self.origins:
            raise BadInput(f"{self.path} records no arrival of {clock} at {port}")
        return self.origins[(clock, port)]

    def worst(self, side, ports):
        slacks = [slack for row_side, on_port, slack, end, start in self.slacks
                  if row_side == side and (on_port and end in ports or start in ports)]
        return min(slacks) if slacks else None

    def unrecorded(self, side, ports):
        inputs = {port for port in ports if self.ports[port] == "input"}
        starts = {start for row_side, _, _, _, start in self.slacks if row_side == side and start in inputs}
        return len(inputs - starts), len(inputs)


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise BadInput(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise BadInput(f"{path} is not valid JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise BadInput(f"{path} has no figures")
    return path, report["figures"]


def number(value):
    text = f"{value:,.1f}"
    return text[:-2] if text.endswith(".0") else text


def table(caption, header, rows):
    widths = [max(len(line[column]) for line in header + rows) for column in range(len(header[0]))]
    rule = "  ".join("=" * width for width in widths)

    def text(line):
        return "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()

    body = [rule] + [text(line) for line in header] + [rule] + [text(line) for line in rows] + [rule]
    return [f".. table:: {caption}", ""] + ["   " + line for line in body]


# Forwarded clocks and the top's mean arrivals

def arrival_table(sessions, figures_path, figures):
    main = sessions[("func", "SS")]
    ports = list(main.forwarded())
    if not ports:
        raise BadInput(f"{main.path} defines no forwarded clock")
    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    rows = []
    for port in ports:
        rows.append([f"``{port}`` pin"] + [f"{sessions[key].pin_arrival(port):.1f}" for key in columns])

    means = {}
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_(\w+)_(func|scan)_(SS|TT|FF)_ns", key)
        if match:
            if not isinstance(value, (int, float)):
                raise BadInput(f"{figures_path}: {key} is {value!r}, not a number")
            clock, mode, corner = match.groups()
            means.setdefault(clock, {})[(mode, corner)] = value * 1000
    if not means:
        raise BadInput(f"{figures_path} has no clock_arrival_* figures")
    for clock, found in means.items():
        row = [f"{clock_words(clock)}, mean at top registers"]
        for mode, corner in columns:
            if (mode, corner) in found:
                row.append(f"{found[(mode, corner)]:.1f}")
            elif any(key[0] == mode for key in found):
                raise BadInput(f"{figures_path} has no clock_arrival_{clock}_{mode}_{corner}_ns")
            else:
                row.append("")
        rows.append(row)
    header = [["Clock at (ps)"] + [f"{mode} {corner}" for mode, corner in columns]]
    return header, rows, []


# PHY port registers against the forwarded clock at its pin

def register_arrivals(session, clock, ports):
    if clock not in session.clocks:
        raise BadInput(f"{session.path} defines no clock {clock}")
    master = session.clocks[clock][1]
    arrivals = {}
    for port in ports:
        if session.ports[port] == "output":
            pins = [start for side, on_port, _, end, start in session.slacks if side == "max" and on_port and end == port]
        else:
            pins = [end for side, _, _, end, start in session.slacks if side == "max" and start == port]
        if not pins:
            raise BadInput(f"{session.path} records no setup path of {port}")
        for pin in pins:
            clock_pins = session.registers.get(pin.rsplit("/", 1)[0], [])
            if len(clock_pins) != 1:
                raise BadInput(f"{session.path}: {port} meets {pin}, which is not a register with one clock pin")
            found = session.sinks.get(clock_pins[0], {})
            if master not in found:
                raise BadInput(f"{session.path} records no arrival of {master} at {clock_pins[0]}")
            arrivals[clock_pins[0]] = found[master]
    return arrivals.values()


def phy_table(sessions):
    main = sessions[("func", "SS")]
    phys = sorted((re.fullmatch(r"qdr(\d)_clk", port).group(1), port, clock)
                  for port, clock in main.forwarded().items() if re.fullmatch(r"qdr(\d)_clk", port))
    if not phys:
        raise BadInput(f"{main.path} defines no qdrN_clk")
    rows = []
    for phy, clock_port, clock in phys:
        ports = [port for port in main.ports if port.startswith(f"qdr{phy}_") and port != clock_port]
        for corner in CORNERS:
            session = sessions[("func", corner)]
            arrivals = register_arrivals(session, clock, ports)
            low, high = min(arrivals), max(arrivals)
            pin = session.pin_arrival(clock_port)
            rows.append([f"{phy}, {corner}", f"{low:.1f} to {high:.1f}", f"{pin:.1f}",
                         f"{pin - high:.1f} to {pin - low:.1f} ps"])
    header = [["PHY", "Registers (ps)", "Pin clock (ps)", "Pin clock behind the registers"]]
    return header, rows, []


# Port budgets

def group_ports(session):
    groups = {label: [] for label, _ in GROUPS}
    sources = {source for _, _, clock_sources in session.clocks.values() for source in clock_sources}
    for port in session.ports:
        labels = []
        for label, pattern in GROUPS:
            match = re.fullmatch(pattern, bus(port))
            if match:
                groups[label].append((port, match))
                labels.append(label)
        if len(labels) > 1:
            raise BadInput(f"{session.path}: {port} falls in the groups {', '.join(labels)}")
        if not labels and port not in sources and port not in session.held and port not in CLOCK_INPUTS:
            raise BadInput(f"{session.path}: {port} is in no port group, is no clock and is not held")
    for label, ports in groups.items():
        if not ports:
            raise BadInput(f"{session.path}: the group {label} matches no port")
    return groups


def budget(session, port, match):
    side_entries = session.delays.get(port, {})
    if set(side_entries) != {"max", "min"} or any(len(entries) != 1 for entries in side_entries.values()):
        raise BadInput(f"{session.path}: {port} does not have exactly one -max and one -min delay")
    (maximum, clock, reference), = side_entries["max"]
    (minimum, min_clock, _), = side_entries["min"]
    if min_clock != clock:
        raise BadInput(f"{session.path}: {port} has its -max delay on {clock} and its -min on {min_clock}")
    if clock not in session.clocks:
        raise BadInput(f"{session.path}: {port} is timed against {clock}, which is not defined")
    period, _, sources = session.clocks[clock]
    if reference:
        text = f"{clock_words(clock)}, mean"
    elif len(sources) == 1 and sources[0] in session.ports:
        text = f"``{sources[0]}`` pin"
    else:
        text = f"``{clock}``"
    if match.groups():
        unit = port[:match.end(1)]
        text = text.replace(unit, unit[:-1] + "N")
    return (text, number(maximum), number(minimum), f"{100 * maximum / period:.1f}%")


def same(values, what, session, label):
    values = set(values)
    if len(values) != 1:
        raise BadInput(f"{session.path}: the group {label} has several {what}: {', '.join(sorted(map(str, values)))}")
    return values.pop()


def budget_table(sessions, mode):
    main = sessions[(mode, "SS")]
    hold_sessions = [main, sessions[(mode, "FF")]] if mode == "func" else [sessions[(mode, "FF")]]
    groups = group_ports(main)
    rows = []
    gaps = []
    for label, members in groups.items():
        names = {port for port, _ in members}
        directions = {main.ports[port] for port in names}
        direction = "both" if len(directions) > 1 else {"input": "in", "output": "out"}[directions.pop()]
        held = [main.held.get(port) for port in names]

        if any(held):
            level = same(held, "case analysis levels (or none)", main, label)
            rows.append([label, direction, f"held at {level}", "", "", "", "", ""])
            continue

        bounded = [port in main.bounds for port in names]
        if any(bounded):
            same(bounded, "bounds and budgets", main, label)
            limit = same((main.bounds[port] for port in names), "bounds", main, label)
            cells = ["none", f"{number(limit)} bound", "", ""]
        else:
            cells = list(same((budget(main, port, match) for port, match in members), "budgets", main, label))

        checks = [("setup", "max", main)]
        checked = [port not in main.no_hold for port in names]
        if any(checked):
            same(checked, "hold checks and false paths", main, label)
            checks += [("hold", "min", session) for session in hold_sessions]
        slacks = []
        for check, side, session in checks:
            slack = session.worst(side, names)
            if slack is None:
                raise BadInput(f"{session.path} records no {check} slack of the group {label}")
            slacks.append(f"{slack:,.1f}")
            missing, inputs = session.unrecorded(side, names)
            if missing:
                corner = session.label.split("/")[1]
                gaps.append(f"{label} {check} at {corner} ({missing} of {inputs})")
        rows.append([label, direction] + cells + [slacks[0], " / ".join(slacks[1:])])

    hold_corners = "SS / FF" if mode == "func" else "FF (ps)"
    header = [["Ports", "Dir", "Reference", "Max (ps)", "Min", "Outside", "Worst setup", "Worst hold"],
              ["", "", "", "", "", "(max)", "SS (ps)", hold_corners]]
    notes = []
    if gaps:
        listed = gaps[0] if len(gaps) == 1 else ", ".join(gaps[:-1]) + " and " + gaps[-1]
        notes = textwrap.wrap("Sign-off keeps only the worst path to each endpoint, so some inputs start no "
                              f"recorded path, and their own slack is not in the table: {listed}.", 78)
    return header, rows, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/signoff/lucca_cms", help="the top's sign-off folder")
    parser.add_argument("--run", required=True, help="run name for the captions, such as cms-14")
    options = parser.parse_args()
    folder = Path(options.folder)

    try:
        if not folder.is_dir():
            raise BadInput(f"{folder} is not a folder")
        figures_path, figures = read_figures(folder)
        sessions = {(mode, corner): Session(folder, mode, corner) for mode in MODES for corner in CORNERS}
        for session in sessions.values():
            if session.ports.keys() != sessions[("func", "SS")].ports.keys():
                raise BadInput(f"{session.path} and the func/SS session have different ports")
        blocks = [
            (f"Forwarded clocks at their pins, run {options.run}", arrival_table(sessions, figures_path, figures)),
            (f"PHY port registers and their clock, run {options.run}", phy_table(sessions)),
            (f"Port budgets in func mode, run {options.run}", budget_table(sessions, "func")),
            (f"Port budgets in scan mode, run {options.run}", budget_table(sessions, "scan")),
        ]
    except (BadInput, OSError) as error:
        print(f"integration_tables.py: {error}", file=sys.stderr)
        return 1

    for caption, (header, rows, notes) in blocks:
        print(f".. Generated by scripts/integration_tables.py from {options.folder} (run {options.run}). "
              "Do not edit by hand.")
        print()
        print("\n".join(table(caption, header, rows)))
        print()
        if notes:
            print("\n".join(notes))
            print()
        print(".. End of generated table")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
