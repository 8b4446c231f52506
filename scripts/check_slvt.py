#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scripts/check_slvt.py                        SLVT share of one level's cells
# ----------------------------------------------------------------------------
import argparse
import collections
import re
import sys

# Vt mix of every level (specification, section 5.1)
SLVT_SHARE_MAX_PCT = 25.0

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def fail(message):
    print(f"OWN CHECK FAIL slvt: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the kit cells in a gate netlist.")
    parser.add_argument("netlist", help="the level's final netlist (signoff's layout/final.v)")
    parser.add_argument("--top", required=True, help="module of the level")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")

    text = re.sub(r"//[^\n]*", "", text)
    modules = dict(re.findall(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.S | re.M))
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")

    # Count
    flavours = collections.Counter()
    others = collections.Counter()
    for master, _ in INSTANCE.findall(modules[args.top]):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        match = KIT_CELL.match(master)
        if not match:
            others[master] += 1
        elif not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1

    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no kit cells found in {args.top}")
    share = 100.0 * flavours["SL"] / cells
    mix = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("SL", "L", "R", "SRAM") if flavours[flavour])
    print(f"  {args.top}: {cells} kit cells ({mix})")
    for master, count in sorted(others.items()):
        print(f"  {args.top}: {count} x {master} not counted")

    verdict = "PASS" if share <= SLVT_SHARE_MAX_PCT else "FAIL"
    print(f"OWN CHECK {verdict} slvt: {args.top} {share:.1f}% SLVT of {cells} cells "
          f"(at most {SLVT_SHARE_MAX_PCT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
