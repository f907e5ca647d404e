#!/usr/bin/env python3
# Static IR drop of the lane and of the top added for each rail, against the specification's 3%
# Run with: scripts/check_ir_sum.py [FOLDER]  (FOLDER holds signoff's lucca_lane/ and lucca_cms/, default build/signoff)
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
LEVELS = ("lucca_lane", "lucca_cms")
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at ")

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff")


def fail(message):
    print(f"FAIL: IR drop sum, {message}")
    sys.exit(1)


def drops(level):
    path = folder / level / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"no sign-off run of {level} to read ({error})")
    if report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')!r}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check (verdict {report.get('verdict')})")

    items = {item.get("name"): item for item in check.get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"{level} has no drop/{rail} item")
        if item.get("status") not in ("pass", "fail"):
            fail(f"drop/{rail} of {level} was not measured: {item.get('text')}")
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"cannot read drop/{rail} of {level}: {item.get('text')!r}")
        found[rail] = (float(match.group(1)), float(match.group(2)))

    # The level's figure is the worst of its rails
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{level} has no ir_drop_pct figure")
    worst = max(share for share, _ in found.values())
    if abs(figure - worst) > 1e-4 * max(1.0, figure):
        fail(f"ir_drop_pct of {level} is {figure}, but its worst rail is {worst}")
    return found


lane = drops("lucca_lane")
top = drops("lucca_cms")

print(f"{'rail':5} {'lane %':>7} {'top %':>7} {'sum %':>7} {'sum mV':>7}")
sums = []
for rail in RAILS:
    share = lane[rail][0] + top[rail][0]
    millivolts = lane[rail][1] + top[rail][1]
    print(f"{rail:5} {lane[rail][0]:7.3f} {top[rail][0]:7.3f} {share:7.3f} {millivolts:7.2f}")
    sums.append((share, rail))

share, rail = max(sums)
if share > LIMIT_PCT:
    print(f"FAIL: IR drop sum above {LIMIT_PCT:g}% on {rail} ({share:.3f}%, {folder})")
    sys.exit(1)
print(f"PASS: IR drop sum at most {LIMIT_PCT:g}% on every rail (worst {rail}, {share:.3f}%, {folder})")
