#!/usr/bin/env python3
"""Scan shift, divider and four-state simulations in Icarus, each ending in one RESULT line."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import netlist  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
SRAM_MODEL = os.path.join(FLOW_HOME, "platforms/asap7/verilog/fakeram7_2048x39.v")
SRAM = "fakeram7_2048x39"
VERDICT = re.compile(r"^(SCAN|DIVIDER|FOUR-STATE) SIM (PASS|FAIL)")

# Icarus 13 rejects the assignment of a whole unpacked array, so its copy of the RTL assigns element by element
ICARUS_REWRITES = {
    "flow_hash.sv": [(
        "    partial <= partial_next;",
        "    for (int h = 0; h < HASHES; h++) for (int b = 0; b < 32; b++) partial[h][b] <= partial_next[h][b];",
    )],
}


class Failure(Exception):
    pass


compiled = {}


def design_files(top):
    path = os.path.join(ROOT, "designs", f"{top}.json")
    try:
        return json.load(open(path))["files"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the file list of {path}: {error}")


def apply_edits(paths, edits):
    """Runs each sed script over the copies, which it must change."""
    for edit in edits:
        before = [open(path).read() for path in paths]
        result = subprocess.run(["sed", "-i", "-f", os.path.abspath(edit)] + paths, capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"sed -f {edit} failed: {result.stderr.strip()}")
        changed = [os.path.basename(path) for path, text in zip(paths, before) if open(path).read() != text]
        if not changed:
            raise Failure(f"{edit} changed nothing in {', '.join(paths)}")
        print(f"edit: {edit} changed {', '.join(name.removesuffix('.raw') for name in changed)}")


def copy_rtl(files, folder, edits=()):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for file in files:
        text = open(os.path.join(ROOT, file)).read()
        for old, new in ICARUS_REWRITES.get(os.path.basename(file), []):
            if old not in text:
                raise Failure(f"{file} no longer holds '{old.strip()}', which the Icarus copy rewrites")
            text = text.replace(old, new)
        copy = os.path.join(folder, os.path.basename(file))
        with open(copy, "w") as out:
            out.write(text)
        copies.append(copy)
    apply_edits(copies, edits)
    return copies


def copy_netlist(path, destination, edits=()):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    raw = destination + ".raw"
    with open(path) as source, open(raw, "w") as out:
        out.write(source.read())
    apply_edits([raw], edits)
    try:
        renamed = netlist.legal_copy(raw, destination)
    except netlist.NetlistError as error:
        raise Failure(str(error))
    os.remove(raw)
    if renamed:
        print(f"netlist: {len(renamed)} nets of {os.path.basename(path)} renamed because instances share their "
              f"names ({', '.join(renamed[:4])}{', ...' if len(renamed) > 4 else ''})")
    return destination


def kit_cells(files):
    cells = set()
    for file in files:
        cells |= set(re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", open(file).read()))
    return sorted(cells)


def cell_models(folder, netlists, cells):
    out = os.path.join(folder, "cells.v")
    command = [sys.executable, os.path.join(HERE, "cell_models.py")] + netlists + [
        "--liberty", LIBERTY, "--out", out, "--external", SRAM]
    if cells:
        command += ["--cells"] + cells
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        raise Failure(f"cell models: {result.stdout.strip()} {result.stderr.strip()}")
    return out


def sram_model(folder):
    """The kit's model without its specify block, which Icarus cannot parse. Under +start_zeros, +start_ones and
    +start_random its words and its read register start as the flops do (the register again at 1 ps where a
    clock edge at time 0 read an unsettled address), and an unknown address or enable, which the gates can give
    before the first reset, no longer makes every word unknown, and the read register holds in a cycle without a
    read where the model would make it unknown, since a chip's words and read data stay defined. Unknown read
    data otherwise came back through the scan chains in the divider simulation and made the shifted count
    unknown."""
    try:
        text = open(SRAM_MODEL).read()
    except OSError as error:
        raise Failure(f"no SRAM model {SRAM_MODEL}: {error.strerror}")
    text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    if count != 1:
        raise Failure(f"{SRAM_MODEL} has {count} specify blocks, expected 1")
    text, count = re.subn(r"\bif \(corrupt_mem_on_X_p &&", lambda match: match.group(0) + " !start_known &&", text)
    if count != 1:
        raise Failure(f"{SRAM_MODEL} has {count} tests of corrupt_mem_on_X_p, expected 1")
    text, count = re.subn(r"^(\s*)rd_out <= 'x;", lambda match: match.group(1) + "if (!start_known) rd_out <= 'x;", text,
                          flags=re.M)
    if count != 1:
        raise Failure(f"{SRAM_MODEL} has {count} unknown reads while disabled, expected 1")
    known = ("   reg start_known = $test$plusargs(\"start_zeros\") || $test$plusargs(\"start_ones\") ||\n"
             "     $test$plusargs(\"start_random\");\n")
    text, count = re.subn(r"^\s*parameter corrupt_mem_on_X_p\b.*\n", lambda match: match.group(0) + known, text, flags=re.M)
    if count != 1:
        raise Failure(f"{SRAM_MODEL} has {count} parameters corrupt_mem_on_X_p, expected 1")
    start = ("   function [BITS-1:0] start_value(input integer unused);\n"
             "     if ($test$plusargs(\"start_zeros\")) start_value = {BITS{1'b0}};\n"
             "     else if ($test$plusargs(\"start_ones\")) start_value = {BITS{1'b1}};\n"
             "     else start_value = {$urandom, $urandom};\n"
             "   endfunction\n"
             "   integer start_word;\n"
             "   initial if (start_known) begin\n"
             "     for (start_word = 0; start_word < WORD_DEPTH; start_word = start_word + 1) mem[start_word] = start_value(0);\n"
             "     if (^rd_out === 1'bx) rd_out = start_value(0);\n"
             "     #1 if (^rd_out === 1'bx) rd_out = start_value(0);\n"
             "   end\n")
    text, count = re.subn(r"^(\s*)endmodule\b", lambda match: start + match.group(0), text, count=1, flags=re.M)
    if count != 1:
        raise Failure(f"{SRAM_MODEL} has no endmodule")
    out = os.path.join(folder, f"{SRAM}.v")
    with open(out, "w") as handle:
        handle.write("`timescale 1ps/1ps\n" + text)
    return out


def simulate(folder, name, bench, sources, defines, plusargs, timeout, includes=()):
    """Compiles a bench once for each set of sources and runs it; returns (passed, log text)."""
    image = os.path.join(folder, f"{bench}.vvp")
    command = ["iverilog", "-g2012", "-I", HERE] + [f"-I{include}" for include in includes] + ["-s", bench, "-o", image]
    command += [f"-D{define}" for define in defines]
    command += sources + [os.path.join(HERE, f"{bench}.sv")]
    started = time.time()
    if compiled.get(image) != command:
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, f"{bench}.compile.log"), "w") as log:
            log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        if result.returncode != 0:
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
            raise Failure(f"{name}: iverilog failed: {'; '.join(errors[:3]) or result.returncode}")
        compiled[image] = command

    log_path = os.path.join(folder, f"{name}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", image] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name}: no verdict after {timeout} s, see {log_path}")
    text = open(log_path).read()

    # The kit's SRAM model prints a line for each access with an unknown address
    shown = [line for line in text.splitlines() if not line.startswith(f"warning: ce_in=")]
    hidden = len(text.splitlines()) - len(shown)
    for line in shown[-60:]:
        print(f"  {line}")
    if hidden:
        print(f"  ({hidden} warnings of the SRAM model about unknown addresses, in {log_path})")

    verdicts = [match.group(2) for match in map(VERDICT.match, text.splitlines()) if match]
    passed = result.returncode == 0 and verdicts == ["PASS"]
    if not verdicts:
        print(f"{name}: the bench gave no verdict (exit {result.returncode})")
    print(f"{name}: {'pass' if passed else 'fail'} in {time.time() - started:.0f} s")
    return passed, text


def scan_flop_count(path, module_name, bits):
    try:
        _, modules = netlist.read(path)
    except netlist.NetlistError as error:
        raise Failure(str(error))
    if module_name not in modules:
        raise Failure(f"{path} has no module {module_name}")
    module = modules[module_name]
    for port in ("scan_in", "scan_out"):
        if module.ports.get(port, (None, 0))[1] != bits:
            raise Failure(f"{module_name} in {path} has no {bits}-bit {port}")
    flops = len(netlist.scan_flops(module))
    if flops == 0:
        raise Failure(f"{module_name} in {path} has no scan flop")
    return flops


def run_scan(args, folder):
    lane = copy_netlist(args.lane, os.path.join(folder, "lucca_lane.v"), args.lane_edit)
    netlists = [lane]
    plusargs = [f"+lane_flops={scan_flop_count(lane, 'lucca_lane', 2)}"]
    defines = []
    if args.cms:
        cms = copy_netlist(args.cms, os.path.join(folder, "lucca_cms.v"))
        netlists.append(cms)
        plusargs.append(f"+top_flops={scan_flop_count(cms, 'lucca_cms', 20)}")
        defines.append("SCAN_CMS")
    print(f"scan flops: {' '.join(plusargs)}")
    sources = [cell_models(folder, netlists, [])] + netlists
    if args.cms:
        sources.insert(0, sram_model(folder))
    return [simulate(folder, "scan", "scan_tb", sources, defines, plusargs, args.timeout)]


def top_sources(args, folder):
    """The top's netlist, or with --cms rtl its RTL, over the lane netlist and its variants."""
    lane = copy_netlist(args.lane, os.path.join(folder, "lucca_lane.v"), args.lane_edit)
    variants = [copy_netlist(args.lane, os.path.join(folder, f"lucca_lane_variant{i}.v"), [edit])
                for i, edit in enumerate(args.lane_variant)]
    if not args.cms:
        raise Failure("needs the top's netlist, or rtl for its RTL")
    if args.cms == "rtl":
        print("top: RTL with the lane netlist")
        files = [file for file in design_files(args.cms_design) if os.path.basename(file) != "lucca_lane.sv"]
        rtl = copy_rtl(files, os.path.join(folder, "rtl"), args.top_edit)
        netlists = [lane] + variants
        cells = kit_cells(rtl)
    else:
        cms = copy_netlist(args.cms, os.path.join(folder, "lucca_cms.v"), args.top_edit)
        rtl = []
        netlists = [cms, lane] + variants
        cells = []
    sources = [sram_model(folder), cell_models(folder, netlists, cells)] + rtl + netlists
    return sources


ROT_LEAD = re.compile(r"^u_rotation\.rot_lead\[([0-3])\]\$")


def rotation_probe(args, folder):
    """Writes divider_probe.svh, which reads the top's lead count for the divider bench: the scan patterns shift
    until it is at the value mod 4 that each exit needs, and the log names the value left. The top's RTL has the
    count as u_rotation.rot_lead. A netlist has it in the flops that synthesis named after its bits, read here
    from their outputs in the RTL's polarity. The checks themselves read only the clock ports."""
    defines = []
    if args.cms == "rtl":
        probe = "dut.u_rotation.rot_lead"
        defines.append("CMS_RTL")
        print("count probe: u_rotation.rot_lead of the top's RTL")
    else:
        try:
            _, modules = netlist.read(os.path.join(folder, "lucca_cms.v"))
        except netlist.NetlistError as error:
            raise Failure(str(error))
        if "lucca_cms" not in modules:
            raise Failure(f"{args.cms} has no module lucca_cms")
        terms = {}
        for inst in modules["lucca_cms"].instances:
            match = ROT_LEAD.match(inst.name)
            if not match:
                continue
            if "QN" in inst.pins:
                terms[int(match.group(1))] = f"~dut.\\{inst.name} .QN"
            elif "Q" in inst.pins:
                terms[int(match.group(1))] = f"dut.\\{inst.name} .Q"
        if sorted(terms) != [0, 1, 2, 3]:
            raise Failure(f"the top netlist has flops for bits {sorted(terms)} of u_rotation.rot_lead, not 0 to 3, so "
                          f"the count left at each scan exit cannot be steered")
        probe = "{" + ", ".join(terms[bit] for bit in (3, 2, 1, 0)) + "}"
        print(f"count probe: {', '.join(sorted(inst for inst in terms.values()))}")
    with open(os.path.join(folder, "divider_probe.svh"), "w") as out:
        out.write("// Written by sim/simulate.py: the top's lead count for the divider bench\n"
                  f"wire [3:0] rot_lead_probe = {probe};\n")
    return defines


def run_dividers(args, folder):
    """From three power-up states, because the gates keep the rotation unknown from an unknown start."""
    sources = top_sources(args, folder)
    defines = rotation_probe(args, folder)
    return [simulate(folder, f"dividers_{start}", "divider_tb", sources, defines, [f"+start_{start}"], args.timeout,
                     includes=[folder])
            for start in ("zeros", "ones", "random")]


def run_four_state(args, folder):
    results = []
    for part in args.parts.split(","):
        part_folder = os.path.join(folder, part)
        os.makedirs(part_folder, exist_ok=True)
        print(f"four-state: {part}")
        if part == "lane-rtl":
            rtl = copy_rtl(design_files("lucca_lane"), os.path.join(part_folder, "rtl"), args.rtl_edit)
            sources = [cell_models(part_folder, [], kit_cells(rtl))] + rtl
            defines = []
        elif part == "cms-rtl":
            rtl = copy_rtl(design_files(args.cms_design), os.path.join(part_folder, "rtl"), args.rtl_edit)
            sources = [sram_model(part_folder), cell_models(part_folder, [], kit_cells(rtl))] + rtl
            defines = ["FOUR_STATE_CMS"]
        elif part == "lane-netlist":
            lane = copy_netlist(args.lane, os.path.join(part_folder, "lucca_lane.v"), args.lane_edit)
            sources = [cell_models(part_folder, [lane], []), lane]
            defines = []
        elif part == "cms-netlist":
            sources = top_sources(args, part_folder)
            defines = ["FOUR_STATE_CMS"]
        else:
            raise Failure(f"unknown part {part}")
        results.append(simulate(part_folder, part, "four_state_tb", sources, defines, [], args.timeout))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scan", "dividers", "four-state"])
    parser.add_argument("--target", required=True, help="name for the RESULT line and the work folder")
    parser.add_argument("--build", default="build/sim")
    parser.add_argument("--lane", help="lane netlist")
    parser.add_argument("--cms", help="top netlist, or rtl for the top's RTL over the lane netlist")
    parser.add_argument("--parts", default="lane-rtl,cms-rtl,lane-netlist,cms-netlist")
    parser.add_argument("--cms-design", default="lucca_cms", help="the design file under designs/ of the top's RTL")
    # Bad inputs: sed scripts for the copies of the lane netlist, the top (netlist or RTL) and the RTL,
    # and for extra copies of the lane netlist, which must rename their module
    parser.add_argument("--lane-edit", action="append", default=[])
    parser.add_argument("--top-edit", action="append", default=[])
    parser.add_argument("--rtl-edit", action="append", default=[])
    parser.add_argument("--lane-variant", action="append", default=[])
    parser.add_argument("--expect", help="the run must fail, with a line matching this pattern")
    parser.add_argument("--case", nargs=2, action="append", metavar=("LANE_EDIT", "PATTERN"),
                        help="a bad lane netlist and the failure that it must give, one run each")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    started = time.time()
    folder = os.path.join(args.build, args.target)
    os.makedirs(folder, exist_ok=True)
    kind = {"scan": run_scan, "dividers": run_dividers, "four-state": run_four_state}[args.kind]
    cases = [(args.lane_edit, args.expect, folder)]
    if args.case:
        cases = [([edit], pattern, os.path.join(folder, f"case{index}"))
                 for index, (edit, pattern) in enumerate(args.case)]
    outcomes = []
    try:
        if args.kind != "four-state" or "netlist" in args.parts:
            if not args.lane or args.kind == "scan" and args.cms == "rtl":
                raise Failure("needs the lane netlist, and the scan shift needs netlists at both levels")
        for lane_edit, pattern, case_folder in cases:
            os.makedirs(case_folder, exist_ok=True)
            args.lane_edit = lane_edit
            outcomes.append((pattern, kind(args, case_folder)))
    except Failure as failure:
        print(f"RESULT FAIL {args.target}: {failure}")
        return 1
    except Exception as error:
        print(f"RESULT FAIL {args.target}: {type(error).__name__}: {error}")
        return 1
    seconds = time.time() - started

    if not any(pattern for pattern, _ in outcomes):
        runs = [run for _, case_runs in outcomes for run in case_runs]
        if all(passed for passed, _ in runs):
            print(f"RESULT PASS {args.target} ({seconds:.0f} s)")
            return 0
        print(f"RESULT FAIL {args.target}: {sum(not passed for passed, _ in runs)} of {len(runs)} simulations "
              f"failed ({seconds:.0f} s), logs in {folder}")
        return 1

    # A bad input must fail every run, each for the stated reason
    seen = []
    for pattern, runs in outcomes:
        for passed, text in runs:
            lines = [line.strip() for line in text.splitlines() if re.search(pattern, line)]
            if passed:
                print(f"RESULT FAIL {args.target}: a bad input passed ({seconds:.0f} s)")
                return 1
            if not lines:
                print(f"RESULT FAIL {args.target}: a bad input failed, but without a line matching '{pattern}'")
                return 1
        seen.append(f"'{lines[0]}'")
    print(f"RESULT PASS {args.target}: every bad input failed as expected, {', '.join(seen)} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
