#!/usr/bin/env python3
"""Hand-off views of lucca_lane and lucca_cms for chip integration, with their manifest."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

DESIGNS = {"lane": "lucca_lane", "cms": "lucca_cms"}
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
FLAT_CORNERS = ["SS", "FF"]
MODES = ["func", "scan"]
LANE_CELL = "lucca_lane"
TOP_CELL = "lucca_cms"


class Item:
    def __init__(self, name, path, level, source, corner="", mode="", recorded=None):
        self.name = name
        self.path = Path(path)
        self.level = level
        self.source = source
        self.corner = corner
        self.mode = mode
        self.recorded = recorded
        self.sha256 = None
        self.size = None
        self.stamp = None


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while chunk := stream.read(1 << 22):
            digest.update(chunk)
    return digest.hexdigest()


def copy_with_hash(source, destination):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(destination, "wb") as writer:
        while chunk := reader.read(1 << 22):
            digest.update(chunk)
            writer.write(chunk)
    return digest.hexdigest()


def stamp_of(path):
    status = os.stat(path)
    return status.st_size, status.st_mtime_ns


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    return result.stdout.rstrip("\n") if result.returncode == 0 else None


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-build", required=True)
    parser.add_argument("--lane-views", required=True)
    parser.add_argument("--cms-build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--cross-ratio", default="doc/cross_ratio.rst")
    parser.add_argument("--lane-config", default="signoff/lucca_lane.toml")
    parser.add_argument("--cms-config", default="signoff/lucca_cms.toml")
    parser.add_argument("--lane-count", type=int, default=8)
    return parser.parse_args()


def read_config(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def lane_macro(config):
    for macro in config.get("macro", []):
        if macro.get("name") == LANE_CELL:
            return macro
    return {}


def mode_sdc(config, mode):
    for entry in config.get("mode", []):
        if entry.get("name") == mode:
            return entry.get("sdc", [None])[0]
    return None


def build_items(options, lane_config, cms_config):
    lane_build = Path(options.lane_build)
    lane_views = Path(options.lane_views)
    cms_build = Path(options.cms_build)
    signoff = Path(options.signoff)
    timing = Path(options.timing)
    constraints = Path(options.constraints)
    macro = lane_macro(cms_config)
    lane_run = f"sign-off run {signoff / 'lucca_lane'}"
    cms_run = f"sign-off run {signoff / 'lucca_cms'}"
    items = []

    # Layout and abstract
    items.append(Item("gds/lucca_cms.gds", cms_build / "final.gds", "top",
                      f"top final database, {TOP_CELL} and every lane copy merged", recorded=("cms", cms_config["files"]["gds"])))
    items.append(Item("lef/lucca_lane.lef", lane_views / "lucca_lane.lef", "lane",
                      "lane views from the final database", recorded=("cms", macro.get("lef"))))

    # Lane timing views
    for corner, flow_corner in CORNERS:
        items.append(Item(f"lib/lucca_lane_{flow_corner}.lib", lane_views / f"lucca_lane_{flow_corner}.lib", "lane",
                          "lane views from the final database and its SPEF", corner=corner, mode="func",
                          recorded=("cms", macro.get("lib", {}).get(flow_corner))))

    # Netlists
    items.append(Item("netlist/lucca_lane.v", lane_build / "final.v", "lane", "lane final database"))
    items.append(Item("netlist/lucca_cms.v", cms_build / "final.v", "top", "top final database"))

    # Parasitics of each level, then the joined top
    for level, design, run in (("lane", "lucca_lane", lane_run), ("top", "lucca_cms", cms_run)):
        for corner, _ in CORNERS:
            items.append(Item(f"spef/{design}_{corner}.spef", signoff / design / "parasitics" / f"{corner}.spef", level,
                              f"{run}, extraction", corner=corner))
    for corner in FLAT_CORNERS:
        items.append(Item(f"spef/lucca_cms_flat_{corner}.spef", timing / f"flat_top_{corner}.spef", "top",
                          "make flat-timing, both levels' sign-off SPEF joined", corner=corner))

    # Constraints by mode, as sign-off reads them
    for level, design, config, key in (("lane", "lucca_lane", lane_config, "lane"), ("top", "lucca_cms", cms_config, "cms")):
        for mode in MODES:
            recorded = mode_sdc(config, mode)
            path = constraints / Path(recorded).name if recorded else constraints / f"{design}.{mode}.sdc"
            items.append(Item(f"sdc/{path.name}", path, level, f"constraints of {design} in {mode}", mode=mode,
                              recorded=(key, recorded)))

    items.append(Item("doc/cross_ratio.rst", options.cross_ratio, "top", "make cross-ratio-table from the flat func runs",
                      corner="SS FF", mode="func"))
    return items


def check_present(items, reports):
    missing = [f"{item.path} (for {item.name})" for item in items if not item.path.is_file()]
    missing += [f"{path} (sign-off report of {DESIGNS[level]})" for level, path in reports.items() if not path.is_file()]
    return missing


def check_signoff(items, runs, lane_config, cms_config, signoff):
    problems = []
    for item in items:
        if item.recorded is None:
            continue
        level, key = item.recorded
        if key is None:
            problems.append(f"{item.name}: the sign-off configuration of {DESIGNS[level]} names no such file")
            continue
        recorded = runs[level]["inputs"].get(key)
        if recorded is None:
            problems.append(f"{item.path}: the sign-off run of {DESIGNS[level]} records no {key}")
        elif recorded != item.sha256:
            problems.append(f"{item.path} is not the file that the sign-off run of {DESIGNS[level]} read as {key} "
                            f"(sha256 {item.sha256[:12]} now, {recorded[:12]} then)")

    # The lane in the top's GDS must be the lane that passed its own sign-off
    lane_key = lane_config["files"]["gds"]
    merged_key = lane_macro(cms_config).get("gds")
    lane_hash = runs["lane"]["inputs"].get(lane_key)
    merged_hash = runs["cms"]["inputs"].get(merged_key)
    if lane_hash is None or merged_hash is None or lane_hash != merged_hash:
        problems.append(f"the top's sign-off run read a different {merged_key} from the lane's sign-off run; "
                        "build and sign off the top again on the current lane")

    # Netlists against the ones that sign-off extracted its SPEF with
    for item in items:
        if item.name.startswith("netlist/"):
            design = Path(item.name).stem
            exported = signoff / design / "layout" / "final.v"
            if not exported.is_file():
                problems.append(f"{exported} is missing, so {item.path} cannot be matched to the SPEF")
            elif sha256_of(exported) != item.sha256:
                problems.append(f"{item.path} differs from {exported}, the netlist of the {design} sign-off SPEF")
    return problems


def check_flat_spef(items, signoff):
    problems = []
    for item in items:
        if not item.name.startswith("spef/lucca_cms_flat_"):
            continue
        for design in ("lucca_lane", "lucca_cms"):
            level_spef = signoff / design / "parasitics" / f"{item.corner}.spef"
            if level_spef.is_file() and level_spef.stat().st_mtime_ns > item.path.stat().st_mtime_ns:
                problems.append(f"{item.path} is older than {level_spef}; run make flat-timing")
    return problems


def check_lane_geometry(gds, source, lane_count):
    # An abstract merge leaves the lane cell with no placed cells, which integration would see as a hole
    try:
        import klayout.db as kdb
    except ImportError:
        return [f"klayout's Python module is not available in {sys.executable}, so the lane geometry is unchecked"]
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(TOP_CELL)
    lane = layout.cell(LANE_CELL)
    if top is None or lane is None:
        return [f"{source} has no {TOP_CELL if top is None else LANE_CELL} cell"]
    copies = sum(1 for instance in top.each_inst() if instance.cell_index == lane.cell_index())
    layers = 0
    for layer in layout.layer_indexes():
        if not lane.begin_shapes_rec(layer).at_end():
            layers += 1
    print(f"{source}: {copies} copies of {LANE_CELL}, {lane.child_instances()} instances in it, layers with shapes {layers}")
    problems = []
    if copies != lane_count:
        problems.append(f"{source} places {copies} copies of {LANE_CELL}, not {lane_count}")
    if lane.child_instances() == 0 or layers < 2:
        problems.append(f"{LANE_CELL} in {source} is an empty abstract, not the lane's layout")
    return problems


def commit_line():
    commit = git("rev-parse", "--short", "HEAD")
    if commit is None:
        return "commit unknown (not a git work tree)"
    changed = [line[3:] for line in (git("status", "--porcelain") or "").splitlines()]
    if not changed:
        return f"commit {commit}, work tree clean"
    return f"commit {commit}, with uncommitted changes in {len(changed)} files: {', '.join(changed)}"


def source_of(item, runs):
    source = f"{item.path}, {item.source}"
    if item.recorded is not None:
        run = runs[item.recorded[0]]
        source += f", as the sign-off run of {run['name']} ({run['verdict']}) read it"
    return source


def write_manifest(path, items, runs, reports, out):
    header = ["file", "bytes", "sha256", "level", "corner", "mode", "source"]
    rows = [[item.name, str(item.size), item.sha256, item.level, item.corner or "-", item.mode or "-",
             source_of(item, runs)] for item in items]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = ["Lucca-CMS hand-off for chip integration", "",
             commit_line(),
             "sign-off: " + ", ".join(f"{runs[level]['name']} {runs[level]['verdict']} ({reports[level]})" for level in ("lane", "cms")),
             f"written to {out} by make handoff", ""]
    for row in [header] + rows:
        cells = [cell.ljust(width) for cell, width in zip(row, widths)] + [row[-1]]
        lines.append("  ".join(cells))

    # Corners that share one extraction
    notes = []
    first = {}
    for item in items:
        if item.name.startswith("spef/"):
            stem = item.name.rsplit("_", 1)[0]
            if (stem, item.sha256) in first:
                notes.append(f"{item.name} has the same content as {first[(stem, item.sha256)]}.")
            else:
                first[(stem, item.sha256)] = item.name
    if notes:
        lines += ["", "Notes"] + notes
    path.write_text("\n".join(lines) + "\n")


def fail(problems, out):
    for problem in problems:
        print(f"  {problem}")
    removed = ""
    if out.exists():
        shutil.rmtree(out)
        removed = f", and the earlier one in {out} is removed"
    print(f"RESULT FAIL: no hand-off written{removed}")
    return 1


def main():
    options = parse_arguments()
    out = Path(options.out)
    lane_config = read_config(options.lane_config)
    cms_config = read_config(options.cms_config)
    signoff = Path(options.signoff)
    reports = {"lane": signoff / "lucca_lane" / "report.json", "cms": signoff / "lucca_cms" / "report.json"}
    items = build_items(options, lane_config, cms_config)

    # Every input first
    missing = check_present(items, reports)
    if missing:
        print(f"{len(missing)} inputs are missing:")
        return fail(missing, out)

    for item in items:
        item.stamp = stamp_of(item.path)
        if item.recorded is not None or item.name.startswith("netlist/"):
            item.sha256 = sha256_of(item.path)
    runs = {level: json.loads(path.read_text()) for level, path in reports.items()}

    # Agreement with the sign-off runs
    problems = check_signoff(items, runs, lane_config, cms_config, signoff) + check_flat_spef(items, signoff)
    if problems:
        print(f"{len(problems)} inputs do not match the sign-off runs:")
        return fail(problems, out)

    # Copy into a staging folder, which replaces the hand-off only when it is whole
    staging = out.with_name(out.name + ".partial")
    if staging.exists():
        shutil.rmtree(staging)
    problems = []
    for item in items:
        destination = staging / item.name
        destination.parent.mkdir(parents=True, exist_ok=True)
        checked = item.sha256
        item.sha256 = copy_with_hash(item.path, destination)
        item.size = destination.stat().st_size
        if stamp_of(item.path) != item.stamp or (checked and checked != item.sha256):
            problems.append(f"{item.path} changed while it was copied")
    problems += check_lane_geometry(staging / items[0].name, items[0].path, options.lane_count)
    if problems:
        shutil.rmtree(staging)
        return fail(problems, out)

    write_manifest(staging / "MANIFEST.txt", items, runs, reports, out)
    if out.exists():
        shutil.rmtree(out)
    staging.rename(out)
    total = sum(item.size for item in items)
    print(f"RESULT PASS: {len(items)} files, {total / 1e6:.0f} MB, in {out}, listed in {out / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
