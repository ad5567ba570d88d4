#!/usr/bin/env python3
# IR drop of the two levels together

import argparse
import json
import os
import re
import sys
import time

parser = argparse.ArgumentParser(description="Add the static IR drop of the partition and the top, rail by rail.")
parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
parser.add_argument("--level-limit", type=float, default=1.5, help="drop allowed in each level, in percent")
parser.add_argument("--block-limit", type=float, default=3.0, help="drop allowed in the levels together, in percent")
arguments = parser.parse_args()

failures = []


def say(message):
    print(f"ir_share: {message}", flush=True)


def read_level(path):
    """The level's name and its drop in percent for each rail, or None for all rails alike."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        failures.append(f"cannot read {path}: {error}")
        return os.path.basename(os.path.dirname(path)) or path, {}
    name = report.get("name") or os.path.basename(os.path.dirname(path))
    say(f"{name}: {path} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))}, "
        f"verdict {report.get('verdict', 'none')})")
    check = report.get("checks", {}).get("ir")
    if not check:
        failures.append(f"{name}: the report has no ir check")
        return name, {}

    # Take the drop of each supply net
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?) %", item.get("text", ""))
        if not match:
            failures.append(f"{name}: no drop for {net} ({item.get('status')}: {item.get('text')})")
            continue
        drops[net] = float(match.group(1))
    if drops:
        return name, drops

    # Fall back on the level's worst drop for every rail
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        failures.append(f"{name}: the ir check gives no drop (status {check.get('status')})")
        return name, {}
    say(f"{name}: no drop for each net, so its worst drop stands for every rail")
    return name, {None: float(figure)}


levels = [read_level(path) for path in arguments.reports]
if len(levels) < 2:
    failures.append("the drops of at least two levels are needed")

# Line up the rails of all levels
rails = sorted({net for _, drops in levels for net in drops if net is not None})
if not rails and all(None in drops for _, drops in levels):
    rails = ["all"]
table = {}
for rail in rails:
    row = []
    for name, drops in levels:
        value = drops.get(rail, drops.get(None))
        if value is None:
            if drops:
                failures.append(f"{name}: no drop for {rail}")
            row.append(None)
            continue
        if value > arguments.level_limit:
            failures.append(f"{name}: {rail} drops {value:.3g}% (at most {arguments.level_limit:g}%)")
        row.append(value)
    total = sum(value for value in row if value is not None) if None not in row else None
    if total is not None and total > arguments.block_limit:
        failures.append(f"{rail}: the levels drop {total:.3g}% together (at most {arguments.block_limit:g}%)")
    table[rail] = row + [total]

# Print the table
columns = [name for name, _ in levels] + ["sum"]
width = max([len(column) for column in columns] + [8])
if table:
    say(f"static IR drop in percent of the supply, each level at most {arguments.level_limit:g}, "
        f"the sum at most {arguments.block_limit:g}")
    say("  " + "rail".ljust(8) + "".join(column.rjust(width + 2) for column in columns))
    for rail, row in table.items():
        cells = "".join(("-" if value is None else f"{value:.3f}").rjust(width + 2) for value in row)
        say("  " + rail.ljust(8) + cells)
else:
    say("no drop was read")

# Give the verdict
for failure in failures:
    say(f"fail: {failure}")
if failures or not table:
    print("IR SHARE FAIL")
    sys.exit(1)
print("IR SHARE PASS")
