#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scripts/mux_timing.py                 Clock-mux register slack from sign-off
# ----------------------------------------------------------------------------
import argparse
import collections
import json
import os
import re
import sys

MUX = "u_clkmux/"
PCLK_SOURCE = "u_clkmux/u_pclk_or/u_cell/Y"

# Flops of sfl_clkmux as the netlist names them, with their clock and the
# checks that each must show in a functional mode. Synthesis names the
# fclk_enable flop after its output, fclk_on. The first release stages load
# a constant, so only their clear is timed, and the synchronizers' first
# stages keep a max-delay bound with their hold dropped as crossings.
REGISTERS = {
    "fclk_release[0]$_DFF_PN0_":          ("fclk", "recovery:RESETN"),
    "fclk_release[1]$_DFF_PN0_":          ("fclk", "setup:D hold:D recovery:RESETN"),
    "fclk_on$_DFF_PN1_":                  ("fclk", "setup:D hold:D recovery:SETN removal:SETN"),
    "toggle_last$_DFF_P_":                ("fclk", "setup:D hold:D"),
    "quiet_cycles[0]$_DFFE_PN1P_":        ("fclk", "setup:D hold:D recovery:SETN removal:SETN"),
    "quiet_cycles[1]$_DFFE_PN1P_":        ("fclk", "setup:D hold:D recovery:SETN removal:SETN"),
    "quiet_cycles[2]$_DFFE_PN1P_":        ("fclk", "setup:D hold:D recovery:SETN removal:SETN"),
    "quiet_cycles[3]$_DFFE_PN1P_":        ("fclk", "setup:D hold:D recovery:SETN removal:SETN"),
    "lclk_forced_off$_DFFE_PN1P_":        ("fclk", "setup:D hold:D recovery:SETN removal:SETN"),
    "restart_edges[0]$_DFFE_PN0P_":       ("fclk", "setup:D hold:D recovery:RESETN removal:RESETN"),
    "restart_edges[1]$_DFFE_PN0P_":       ("fclk", "setup:D hold:D recovery:RESETN removal:RESETN"),
    "restart_edges[2]$_DFFE_PN0P_":       ("fclk", "setup:D hold:D recovery:RESETN removal:RESETN"),
    "u_lclk_enable_sync/capture$_DFF_P_": ("fclk", "setup:D"),
    "u_lclk_enable_sync/q$_DFF_P_":       ("fclk", "setup:D hold:D"),
    "u_lclk_toggle_sync/capture$_DFF_P_": ("fclk", "setup:D"),
    "u_lclk_toggle_sync/q$_DFF_P_":       ("fclk", "setup:D hold:D"),
    "lclk_release[0]$_DFF_PN0_":          ("lclk", "recovery:RESETN"),
    "lclk_release[1]$_DFF_PN0_":          ("lclk", "setup:D hold:D recovery:RESETN"),
    "lclk_toggle$_DFF_PN0_":              ("lclk", "setup:D hold:D recovery:RESETN removal:RESETN"),
    "lclk_enable$_DFF_PN0_":              ("lclk", "setup:D hold:D recovery:RESETN removal:RESETN"),
    "u_select_sync/capture$_DFF_P_":      ("lclk", "setup:D"),
    "u_select_sync/q$_DFF_P_":            ("lclk", "setup:D hold:D"),
    "u_fclk_enable_sync/capture$_DFF_P_": ("lclk", "setup:D"),
    "u_fclk_enable_sync/q$_DFF_P_":       ("lclk", "setup:D hold:D"),
}

# The core gate's enable is tied high, so only these two have an enable check.
GATES = {
    "u_fclk_gate/u_cell": ("fclk", "setup:ENA hold:ENA"),
    "u_lclk_gate/u_cell": ("lclk", "setup:ENA hold:ENA"),
}

KINDS = ("setup", "hold", "recovery", "removal")
ROLES = {"setup": "setup", "latch setup": "setup", "hold": "hold", "latch hold": "hold",
         "recovery": "recovery", "removal": "removal"}
ITEM_FIGURE = re.compile(r"^\s*(-?[0-9.]+(?:[eE][-+]?\d+)?) ns")

problems = []


def fail(message):
    print(f"OWN CHECK FAIL mux-timing: {message}")
    sys.exit(1)


def display(instance):
    return instance.split("$")[0]


def picoseconds(value):
    return "--" if value is None else f"{value * 1000:.1f}"


def read_items(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    items = {}
    for check in ("slack", "constrained"):
        for item in report.get("checks", {}).get(check, {}).get("items", []):
            items[f"{check}:{item.get('name', '')}"] = item
    if not any(name.startswith("slack:") for name in items):
        fail(f"{path} holds no slack items")
    return report, items


def read_session(path):
    """One mode and corner of sign-off's timing, as its sta.tsv lists it."""
    session = {
        "checks": collections.defaultdict(dict),
        "worst": {kind: (None, "") for kind in KINDS},
        "registers": {},
        "sinks": {},
        "widths": {},
        "clocks": {},
        "origins": {},
        "ended": False,
    }
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    for line in lines:
        fields = line.split("\t")
        record = fields[0]
        if record == "slack" and len(fields) >= 6:
            _, _, role, at_port, slack, pin = fields[:6]
            kind = ROLES.get(role)
            if kind is None or at_port != "0":
                continue
            slack = float(slack)
            worst, _ = session["worst"][kind]
            if worst is None or slack < worst:
                session["worst"][kind] = (slack, pin)
            if pin.startswith(MUX):
                instance, pin_name = pin[len(MUX):].rsplit("/", 1)
                key = (kind, pin_name)
                session["checks"][instance][key] = min(slack, session["checks"][instance].get(key, slack))
        elif record == "register":
            session["registers"][fields[1]] = fields[2:6]
        elif record == "sink":
            session["sinks"][fields[2]] = fields[1]
        elif record == "width":
            pin = fields[2]
            slack = float(fields[1])
            session["widths"][pin] = min(slack, session["widths"].get(pin, slack))
        elif record == "clock":
            session["clocks"][fields[1]] = (float(fields[2]), fields[3], fields[4:])
        elif record == "origin":
            session["origins"][fields[1]] = fields[2]
        elif record == "end":
            session["ended"] = True

    if not session["ended"]:
        problems.append(f"{path} has no end line, so its session stopped early")
    return session


def item_figure(items, name):
    item = items.get(f"slack:{name}")
    if item is None:
        problems.append(f"report.json has no slack item {name}")
        return None, ""
    match = ITEM_FIGURE.match(item.get("text", ""))
    if not match:
        problems.append(f"slack item {name} has no figure ({item.get('text', '')})")
        return None, item.get("status", "")
    return float(match.group(1)), item.get("status", "")


def agrees(ours, theirs):
    return ours is not None and theirs is not None and abs(ours - theirs) <= 1e-5 + 1e-4 * abs(theirs)


def judge_instance(mode, corner, instance, expected, session):
    checks = session["checks"].get(instance, {})
    label = f"{mode} {corner}: {MUX}{display(instance)}"
    for requirement in expected.split():
        kind, pin = requirement.split(":")
        if (kind, pin) not in checks:
            problems.append(f"{label} has no {kind} check at {pin}")
        elif checks[(kind, pin)] < 0:
            problems.append(f"{label} misses {kind} at {pin} by {picoseconds(-checks[(kind, pin)])} ps")
    return {kind: min((slack for (role, _), slack in checks.items() if role == kind), default=None)
            for kind in KINDS}, sorted({pin for (_, pin) in checks})


def judge_register(mode, corner, instance, clock, session):
    pin = f"{MUX}{instance}/CLK"
    label = f"{mode} {corner}: {MUX}{display(instance)}"
    fields = session["registers"].get(pin)
    if fields is None:
        problems.append(f"{label} is missing from the register list")
        return None
    _, tied, clocked, ideal = fields
    if clocked != "1" or tied != "0" or ideal != "0":
        problems.append(f"{label} has no propagated clock at CLK")
    if session["sinks"].get(pin) != clock:
        problems.append(f"{label} is clocked by {session['sinks'].get(pin, 'nothing')}, not {clock}")
    width = session["widths"].get(pin)
    if width is None:
        problems.append(f"{label} has no pulse-width check at CLK")
    elif width < 0:
        problems.append(f"{label} misses pulse width by {picoseconds(-width)} ps")
    return width


def main():
    parser = argparse.ArgumentParser(description="Slack of every clock-mux register in a sign-off run of sfl_port.")
    parser.add_argument("run", help="signoff's out folder of the partition")
    parser.add_argument("--modes", nargs="+", default=["fabric", "link"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    report, items = read_items(args.run)

    # Read each session
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            folder = os.path.join(args.run, "timing", mode, corner)
            sessions[(mode, corner)] = read_session(os.path.join(folder, "sta.tsv"))
            try:
                tool_width = open(os.path.join(folder, "min_pulse_width.rpt")).read().splitlines()
            except OSError as error:
                fail(f"cannot read {os.path.join(folder, 'min_pulse_width.rpt')}: {error.strerror}")
            sessions[(mode, corner)]["tool_width"] = next(
                (line.split() for line in tool_width if re.search(r"\((MET|VIOLATED)\)", line)), None)

    for mode in args.modes:
        for name in (f"clock/{mode}", f"endpoints/{mode}"):
            if f"constrained:{name}" not in items:
                problems.append(f"report.json has no constrained item {name}")

    # Judge each session
    rows = {}
    summary = {}
    for (mode, corner), session in sessions.items():
        # The sessions must be the ones that the verdict judged.
        for kind in KINDS:
            figure, _ = item_figure(items, f"{kind}/{mode}/{corner}")
            ours, pin = session["worst"][kind]
            if figure is not None and not agrees(ours, figure):
                problems.append(f"{mode} {corner}: worst {kind} in sta.tsv is {picoseconds(ours)} ps at {pin}, "
                                f"report.json says {picoseconds(figure)} ps")
        width_figure, _ = item_figure(items, f"pulse_width/{mode}/{corner}")
        all_widths = min(session["widths"].values(), default=None)
        if width_figure is not None and not agrees(all_widths, width_figure):
            problems.append(f"{mode} {corner}: worst pulse width in sta.tsv is {picoseconds(all_widths)} ps, "
                            f"report.json says {picoseconds(width_figure)} ps")

        # Mux flops and gates
        for instance, (clock, expected) in REGISTERS.items():
            slacks, pins = judge_instance(mode, corner, instance, expected, session)
            width = judge_register(mode, corner, instance, clock, session)
            rows[(mode, corner, instance)] = (slacks, pins, width)
        for instance, (_, expected) in GATES.items():
            slacks, pins = judge_instance(mode, corner, instance, expected, session)
            rows[(mode, corner, instance)] = (slacks, pins, None)
        known = set(REGISTERS) | set(GATES)
        for pin in session["registers"]:
            if pin.startswith(MUX) and pin[len(MUX):].rsplit("/", 1)[0] not in known:
                problems.append(f"{mode} {corner}: {pin} is a mux register that this script does not know")

        # pclk sinks
        if session["origins"].get("pclk") != PCLK_SOURCE or "pclk" not in session["clocks"]:
            problems.append(f"{mode} {corner}: pclk is not defined at {PCLK_SOURCE}")
        pclk_pins = [pin for pin, clock in session["sinks"].items() if clock == "pclk"]
        pclk_widths = [(session["widths"][pin], pin) for pin in pclk_pins if pin in session["widths"]]
        if not pclk_pins:
            problems.append(f"{mode} {corner}: no register is clocked by pclk")
        elif len(pclk_widths) != len(pclk_pins):
            problems.append(f"{mode} {corner}: {len(pclk_pins) - len(pclk_widths)} pclk pins have no pulse-width check")
        pclk_worst = min(pclk_widths, default=(None, ""))
        if pclk_worst[0] is not None and pclk_worst[0] < 0:
            problems.append(f"{mode} {corner}: pulse width at {pclk_worst[1]} misses by {picoseconds(-pclk_worst[0])} ps")

        flops = [rows[(mode, corner, instance)] for instance in REGISTERS]
        mux_width = min(((row[2], instance) for row, instance in zip(flops, REGISTERS) if row[2] is not None),
                        default=(None, ""))
        summary[(mode, corner)] = {
            "worst": {kind: min((row[0][kind] for row in flops if row[0][kind] is not None), default=None)
                      for kind in KINDS},
            "pclk": (len(pclk_pins), pclk_worst),
            "mux_width": mux_width,
            "item_width": (width_figure, items.get(f"slack:pulse_width/{mode}/{corner}", {}).get("status", "")),
        }

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {args.run}")

    # Report
    odb = next((f"{path}, sha256 {digest[:12]}" for path, digest in report.get("inputs", {}).items()
                if path.endswith(".odb")), "not listed")
    text = [f"Generated by scripts/{os.path.basename(__file__)} from {args.run}", ""]
    text += [
        f"Sign-off run of {report.get('name', '?')}, verdict {report.get('verdict', '?')}, on the layout {odb}.",
        f"The script read report.json, and sta.tsv and min_pulse_width.rpt of the {' and '.join(args.modes)} "
        f"modes at {' and '.join(args.corners)}.",
        "It read no other mode or corner and ran no timing of its own.",
        "Slack is in ps. Setup and hold are the worst over the data pins (D, and SI where timed).",
        "Recovery and removal are at the asynchronous set or reset, and pulse width is at CLK.",
        "The synchronizers' first stages are bounded by set_max_delay 1000 and have no hold check at D.",
        "Synthesis names the fclk_enable flop fclk_on.",
        "",
    ]

    for mode in args.modes:
        heading = f"{mode} mode: {len(REGISTERS)} flops and {len(GATES)} clock-gate enables"
        text += [heading, "=" * len(heading), ""]
        period, master, _ = sessions[(mode, args.corners[0])]["clocks"]["pclk"]
        count = summary[(mode, args.corners[0])]["pclk"][0]
        text += [f"pclk is a {period * 1000:.0f} ps clock from {master} at {PCLK_SOURCE}, on {count} register pins.", ""]
        columns = [f"{kind} {corner}" for kind in KINDS for corner in args.corners]
        columns += [f"width {corner}" for corner in args.corners]
        text.append(f"{'register':34} {'clock':5} " + " ".join(f"{column:>11}" for column in columns) + "  pins")
        for instance, (clock, _) in list(REGISTERS.items()) + list(GATES.items()):
            cells = [picoseconds(rows[(mode, corner, instance)][0][kind]) for kind in KINDS for corner in args.corners]
            cells += [picoseconds(rows[(mode, corner, instance)][2]) for corner in args.corners]
            pins = sorted(set().union(*(rows[(mode, corner, instance)][1] for corner in args.corners)))
            text.append(f"{display(instance):34} {clock:5} " + " ".join(f"{cell:>11}" for cell in cells)
                        + "  " + " ".join(pins))
        text.append("")

    text += ["Summary", "=======", ""]
    text.append(f"{'mode':7} {'corner':6} {'flops':>5} {'setup':>7} {'hold':>7} {'recovery':>8} {'removal':>7} "
                f"{'gate setup':>10} {'gate hold':>9}  {'pclk pins':>9} {'width':>7}  worst pclk pin")
    for (mode, corner), figures in summary.items():
        worst = figures["worst"]
        gates = [rows[(mode, corner, instance)][0] for instance in GATES]
        count, (pclk_width, pclk_pin) = figures["pclk"]
        cells = [picoseconds(worst[kind]) for kind in KINDS]
        cells += [picoseconds(min(gate[kind] for gate in gates)) for kind in ("setup", "hold")]
        text.append(f"{mode:7} {corner:6} {len(REGISTERS):>5} {cells[0]:>7} {cells[1]:>7} {cells[2]:>8} "
                    f"{cells[3]:>7} {cells[4]:>10} {cells[5]:>9}  {count:>9} {picoseconds(pclk_width):>7}  {pclk_pin}")
    text.append("")

    text += ["Sign-off items", "==============", ""]
    text.append("Each item's figure is the worst of the whole partition, beside the worst of the mux flops.")
    text.append("")
    text.append(f"{'item':28} {'status':6} {'figure':>7} {'mux':>7}  at")
    for (mode, corner), figures in summary.items():
        for kind in KINDS:
            figure, status = item_figure(items, f"{kind}/{mode}/{corner}")
            ours = figures["worst"][kind]
            text.append(f"{kind + '/' + mode + '/' + corner:28} {status:6} {picoseconds(figure):>7} "
                        f"{picoseconds(ours):>7}")
        figure, status = figures["item_width"]
        width, instance = figures["mux_width"]
        text.append(f"{'pulse_width/' + mode + '/' + corner:28} {status:6} {picoseconds(figure):>7} "
                    f"{picoseconds(width):>7}  {MUX}{display(instance)}/CLK")
    text.append("")

    text.append("The constrained check reads each mode at SS.")
    text.append("")
    for mode in args.modes:
        for name in (f"clock/{mode}", f"endpoints/{mode}"):
            item = items[f"constrained:{name}"]
            text.append(f"{'constrained/' + name:28} {item.get('status', ''):6}  {item.get('text', '')}")
    text.append("")

    text.append("OpenSTA's own pulse-width report names its worst pin in each session.")
    text.append("")
    text.append(f"{'session':10} {'required':>8} {'actual':>7} {'slack':>7}  pin")
    for (mode, corner) in summary:
        tool = sessions[(mode, corner)]["tool_width"]
        if tool is None:
            text.append(f"{mode + ' ' + corner:10} {'--':>8} {'--':>7} {'--':>7}  none")
            continue
        required, actual, slack = (picoseconds(float(value)) for value in tool[2:5])
        text.append(f"{mode + ' ' + corner:10} {required:>8} {actual:>7} {slack:>7}  {tool[0]} {tool[1]}")
    text.append("")

    output = "\n".join(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    else:
        print(output)

    least_width = min(figures["pclk"][1][0] for figures in summary.values())
    print(f"OWN CHECK PASS mux-timing: {len(REGISTERS)} mux flops and {len(GATES)} gate enables timed in "
          f"{', '.join(' '.join(session) for session in summary)}, pclk pulse-width slack at least "
          f"{picoseconds(least_width)} ps")


if __name__ == "__main__":
    main()
