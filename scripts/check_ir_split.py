#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scripts/check_ir_split.py                    IR drop of both levels, per rail
# ----------------------------------------------------------------------------
import argparse
import csv
import json
import os
import re
import sys

# Static drop per rail, both levels added (specification, section 6.3)
RAIL_DROP_MAX_PCT = 2.5

ITEM_TEXT = re.compile(r"^\s*([0-9.eE+-]+) % \(at most [0-9.eE+-]+\), ([0-9.eE+-]+) mV at ")


def fail(message):
    print(f"OWN CHECK FAIL ir: {message}")
    sys.exit(1)


def level_drops(folder):
    """Worst drop of each rail as signoff's ir check measured it: {net: (pct, mV)}."""
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"{path}: {item['name']} has no measured drop ({item.get('text', '')})")
        drops[item["name"][len("drop/"):]] = (float(match.group(1)), float(match.group(2)))
    if not drops:
        fail(f"{path}: the ir check has no drop items")
    return drops


def instance_drops(folder, net, supply_volts, pattern):
    """Worst drop at each partition instance of the top, in percent of the supply."""
    path = os.path.join(folder, "ir", re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or not {"Instance", "Voltage"} <= rows[0].keys():
        fail(f"{path} has no Instance and Voltage columns")
    rail_volts = None
    drops = {}
    for row in rows:
        name = row["Instance"].replace("\\", "")
        if not re.fullmatch(pattern, name):
            continue
        try:
            volts = float(row["Voltage"])
        except ValueError:
            fail(f"{path}: voltage '{row['Voltage']}' of {name} is not a number")
        # Ground sits at 0 V and power at the supply.
        rail_volts = 0.0 if volts < supply_volts / 2 else supply_volts
        drop = 100.0 * abs(volts - rail_volts) / supply_volts
        drops[name] = max(drops.get(name, 0.0), drop)
    return drops


def main():
    parser = argparse.ArgumentParser(description="Adds the partition's own drop to the top's drop at each copy.")
    parser.add_argument("--port", required=True, help="signoff's out folder of the partition")
    parser.add_argument("--top", required=True, help="signoff's out folder of the top")
    parser.add_argument("--instances", default=r"u_port\d+", help="regular expression for the partition copies")
    parser.add_argument("--copies", type=int, default=8, help="partition copies that the top must show")
    args = parser.parse_args()

    port = level_drops(args.port)
    top = level_drops(args.top)
    if port.keys() != top.keys():
        fail(f"the levels' rails differ: partition {sorted(port)}, top {sorted(top)}")

    worst_total = 0.0
    worst_text = ""
    for net in sorted(top):
        top_pct, top_mv = top[net]
        if top_pct <= 0:
            fail(f"top {net}: a drop of {top_pct}% gives no supply voltage")
        supply_volts = top_mv / 1000.0 / (top_pct / 100.0)

        at_copies = instance_drops(args.top, net, supply_volts, args.instances)
        if len(at_copies) != args.copies:
            fail(f"top {net}: {len(at_copies)} partition copies in the voltage file, {args.copies} expected")
        copy, at_copy = max(at_copies.items(), key=lambda entry: entry[1])
        total = at_copy + port[net][0]
        print(f"  {net}: partition {port[net][0]:.3f}% + top {at_copy:.3f}% at {copy} = {total:.3f}% "
              f"(top's own worst {top_pct:.3f}%)")
        if total > worst_total:
            worst_total = total
            worst_text = f"{net} at {copy}"

    verdict = "PASS" if worst_total <= RAIL_DROP_MAX_PCT else "FAIL"
    print(f"OWN CHECK {verdict} ir: {worst_total:.3f}% worst rail drop over both levels, {worst_text} "
          f"(at most {RAIL_DROP_MAX_PCT}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
