#!/usr/bin/env python3
"""Zero-delay Verilog models of the ASAP7 cells that the given netlists use, written from the Liberty."""
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Flops and latches start unknown, or all at 0, all at 1 or at random with +start_zeros, +start_ones, +start_random.
# Every net leaves x at time 0, so a clock net that settles at 1 makes an edge there, and its flops take data that
# has not settled yet. Such a flop takes its start again at 1 ps, when no clock moves.
START_VALUE = ("if ($test$plusargs(\"start_zeros\")) {state} = 1'b0; "
               "else if ($test$plusargs(\"start_ones\")) {state} = 1'b1; "
               "else if ($test$plusargs(\"start_random\")) {state} = $urandom;")
START = f"  initial begin {START_VALUE} #1 if ({{state}} === 1'bx) begin {START_VALUE} end end"


def fail(message):
    print(f"FAIL: cell models: {message}")
    sys.exit(1)


def block_end(text, brace):
    depth = 0
    for match in re.finditer(r"[{}]", text[brace:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return brace + match.end()
    fail("unbalanced braces in the Liberty")


def top_level(body):
    """The attributes of a group without its nested groups."""
    kept = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def groups(body, kind):
    """(arguments, inner text) of each group of a kind directly inside body."""
    found = []
    for match in re.finditer(r"(?<![\w])" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        end = block_end(body, match.end() - 1)
        found.append(([a.strip().strip('"') for a in match.group(1).split(",")], body[match.end():end - 1]))
    return found


# Liberty functions: ! and ' negate, ^ is xor, * & and a space are and, + and | are or
def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^*&+|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"~{factor()}"
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced function {text}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            fail(f"cannot read function {text}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if position != len(tokens):
        fail(f"cannot read function {text}")
    return result


def model(name, body):
    own = top_level(body)
    pins = {}
    for (pin,), text in groups(body, "pin"):
        pins[pin] = top_level(text)
    if not pins:
        return f"module {name} ();\nendmodule\n"

    lines = []
    for pin, text in pins.items():
        direction = attribute(text, "direction")
        if direction not in ("input", "output", "internal"):
            fail(f"{name}: pin {pin} has direction {direction}")
        if direction != "internal":
            lines.append(f"  {direction} {pin};")

    gating = attribute(own, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            fail(f"{name}: clock gate style {gating} has no model")
        role = {}
        for pin, text in pins.items():
            for kind in ("clock", "enable", "test", "out"):
                if attribute(text, f"clock_gate_{kind}_pin") == "true":
                    role[kind] = pin
        if sorted(role) != ["clock", "enable", "out", "test"]:
            fail(f"{name}: clock gate pins {role}")
        # The latch is open while the clock is low and holds through the high phase
        lines.append("  reg IQ;")
        lines.append(START.format(state="IQ"))
        lines.append(f"  always_latch if (!{role['clock']}) IQ = {role['enable']} | {role['test']};")
        lines.append(f"  assign {role['out']} = {role['clock']} & IQ;")
    else:
        for (state, complement), text in groups(body, "ff"):
            attrs = top_level(text)
            if attribute(attrs, "clear") or attribute(attrs, "preset"):
                fail(f"{name}: flops with clear or preset have no model")
            clock = attribute(attrs, "clocked_on")
            edge = "posedge"
            if clock.startswith("!"):
                edge, clock = "negedge", clock[1:].strip()
            if not re.fullmatch(r"\w+", clock):
                fail(f"{name}: clock {clock}")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            lines.append(START.format(state=state))
            lines.append(f"  always @({edge} {clock}) {state} <= {expression(attribute(attrs, 'next_state'))};")
        for (state, complement), text in groups(body, "latch"):
            attrs = top_level(text)
            if attribute(attrs, "clear") or attribute(attrs, "preset"):
                fail(f"{name}: latches with clear or preset have no model")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            lines.append(START.format(state=state))
            lines.append(f"  always_latch if ({expression(attribute(attrs, 'enable'))}) "
                         f"{state} = {expression(attribute(attrs, 'data_in'))};")
        for pin, text in pins.items():
            if attribute(text, "direction") != "output":
                continue
            function = attribute(text, "function")
            if function is None:
                fail(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")

    ports = ", ".join(pin for pin, text in pins.items() if attribute(text, "direction") != "internal")
    return f"module {name} ({ports});\n" + "\n".join(lines) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--external", nargs="*", default=[], help="modules that other files define")
    parser.add_argument("--cells", nargs="*", default=[], help="kit cells that the RTL instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()

    needed = set(args.cells)
    defined = set(args.external)
    for path in args.netlists:
        try:
            _, modules = netlist.read(path)
        except netlist.NetlistError as error:
            fail(str(error))
        defined |= set(modules)
        for module in modules.values():
            needed |= {inst.cell for inst in module.instances}
    needed -= defined

    by_vt = {}
    for cell in needed:
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell)
        if not match:
            fail(f"{cell} is neither a kit cell nor a module of the netlists")
        by_vt.setdefault(VT_OF_SUFFIX[match.group(1)], set()).add(cell)

    models = {}
    for vt, cells in sorted(by_vt.items()):
        files = sorted(f for f in os.listdir(args.liberty) if re.match(rf"asap7sc7p5t_\w+_{vt}_TT_\w+\.lib(\.gz)?$", f))
        if not files:
            fail(f"no {vt} TT Liberty in {args.liberty}")
        for file in files:
            path = os.path.join(args.liberty, file)
            opener = gzip.open if file.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"(?<![\w])cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in cells and name not in models:
                    end = block_end(text, match.end() - 1)
                    models[name] = model(name, text[match.end():end - 1])

    missing = sorted(needed - set(models))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    with open(args.out, "w") as out:
        out.write("// Generated by sim/cell_models.py from the ASAP7 TT Liberty. Do not edit.\n`timescale 1ps/1ps\n")
        for name in sorted(models):
            out.write(models[name])
    print(f"cell models: {len(models)} cells written to {args.out}")


if __name__ == "__main__":
    main()
