#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scripts/check_scan_shift.py                  Scan chains traced and shifted
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import random
import re
import subprocess
import sys

# Chains of each level (specification, section 7)
CHAINS = {"sfl_port": 4, "sfl_top": 36}
PARTITION = "sfl_port"

BENCH = "tb/own/scan_shift_tb.sv"
EXTRA_CYCLES = 200
SEED = 7
TIME_LIMIT_S = 3600

# Cells a chain may pass: buffers, inverters, lockup latches and scan flops
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_")
LIBERTY_PARTS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                 "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                 "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]


def fail(message):
    print(f"OWN CHECK FAIL shift: {message}")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb) or (direction, None, None)
        self.vectors = {}      # declared vectors: name: (msb, lsb)
        self.instances = {}    # name: (master, {pin: [bits]})
        self.assigns = []      # (left bit, right bit)


def read_expression(text, module):
    """The bits of a port connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += read_expression(part, module)
        return bits
    if re.fullmatch(r"\d*'[bB][01xXzZ]+", text):
        return [f"const:{digit}" for digit in text.split("'")[1][1:]]
    if text.startswith("\\"):
        return [text.split()[0]]
    match = re.fullmatch(r"([A-Za-z_]\w*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", text)
    if not match:
        fail(f"{module.name}: cannot read the connection '{text}'")
    name, high, low = match.groups()
    if high is not None and low is None:
        return [f"{name}[{high}]"]
    if high is None:
        if name not in module.vectors:
            return [name]
        high, low = module.vectors[name]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top(text):
    """Splits at commas outside braces and escaped names."""
    parts, depth, current, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end]
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def read_pins(text, module):
    pins = {}
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return pins
        match = re.match(r"\.\s*(\w+)\s*\(", text[start:])
        if not match:
            fail(f"{module.name}: cannot read the pin list near '{text[start:start + 40]}'")
        index = start + match.end()
        depth = 1
        begin = index
        while depth:
            if index >= len(text):
                fail(f"{module.name}: unbalanced pin list near '{text[start:start + 40]}'")
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            index += 1
        pins[match.group(1)] = read_expression(text[begin:index - 1], module)


def read_netlist(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(name)
        declarations = []
        for statement in statements(body):
            head = re.match(r"(input|output|inout|wire|reg|tri)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if head:
                declarations.append(head.groups())
                continue
            if statement.startswith("assign"):
                match = re.fullmatch(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                if not match:
                    fail(f"{name}: cannot read '{statement[:60]}'")
                module.assigns.append(match.groups())
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if not match:
                fail(f"{name}: cannot read '{statement[:60]}'")
            module.instances[match.group(2)] = (match.group(1), match.group(3))
        for kind, high, low, names in declarations:
            for item in names.split(","):
                item = item.strip()
                if not item:
                    continue
                if high is not None:
                    module.vectors[item] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    module.ports[item] = (kind, int(high) if high else None, int(low) if low else None)
        module.instances = {instance: (master, read_pins(pins, module))
                            for instance, (master, pins) in module.instances.items()}
        assigns = []
        for left, right in module.assigns:
            left_bits, right_bits = read_expression(left, module), read_expression(right, module)
            if len(left_bits) != len(right_bits):
                fail(f"{name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            assigns += zip(left_bits, right_bits)
        module.assigns = assigns
        modules[name] = module
    if not modules:
        fail(f"no module in {path}")
    return modules


def statements(body):
    """Statements of a module body; escaped names may hold any character but blanks."""
    parts, current, index = [], "", 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current += body[index:end]
            index = end
            continue
        if char == ";":
            if current.strip():
                parts.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    return parts


def port_bits(module, name):
    direction, high, low = module.ports[name]
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def lef_directions(folder):
    """{master: {pin: direction}} from the kit's LEF files."""
    directions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        master, pin = None, None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
                pin = None
    if not directions:
        fail(f"no LEF files in {folder}")
    return directions


# ============================================================================
# Chains
# ============================================================================
def trace_level(module, directions, inner):
    """Traces every scan_out bit back to its scan_in. inner holds the chains of hardened blocks.

    Returns ({bit: (stages, inverted, flops)}, scan flops of this level left off every chain)."""
    drivers = {}
    for name, (direction, _, _) in module.ports.items():
        if direction == "input":
            for bit in port_bits(module, name):
                drivers[bit] = ("port", bit, None)
    for left, right in module.assigns:
        drivers[left] = ("assign", right, None)
    for instance, (master, pins) in module.instances.items():
        if master == PARTITION:
            pin_ways = {pin: way for pin, (way, _, _) in inner["module"].ports.items()}
        elif master in directions:
            pin_ways = directions[master]
        else:
            fail(f"{module.name}: no LEF or netlist for {master} ({instance})")
        for pin, bits in pins.items():
            if pin_ways.get(pin) == "output":
                for position, bit in enumerate(bits):
                    drivers[bit] = ("cell", instance, (pin, position, len(bits)))

    scan_flops = {instance for instance, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    chained = set()
    chains = {}
    outputs = port_bits(module, "scan_out")
    inputs = port_bits(module, "scan_in")
    for position, out_bit in enumerate(outputs):
        chain = len(outputs) - 1 - position
        want = inputs[len(inputs) - 1 - chain]
        net = out_bit
        stages = 0
        inverted = 0
        flops = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"{module.name}: chain {chain} loops at {net}")
            seen.add(net)
            if net not in drivers:
                fail(f"{module.name}: chain {chain} reaches the undriven net {net}")
            kind, source, detail = drivers[net]
            if kind == "port":
                if source != want:
                    fail(f"{module.name}: chain {chain} starts at {source}, not {want}")
                break
            if kind == "assign":
                net = source
                continue
            master, pins = module.instances[source]
            pin = detail[0]
            if master == PARTITION:
                bit = detail[2] - 1 - detail[1]
                inner_stages, inner_inverted, inner_flops = inner["chains"][bit]
                stages += inner_stages
                inverted ^= inner_inverted
                flops += inner_flops
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
            elif BUFFER.match(master):
                net = pins["A"][0]
            elif INVERTER.match(master):
                inverted ^= 1
                net = pins["A"][0]
            elif LATCH.match(master):
                net = pins["D"][0]
            elif SCAN_FLOP.match(master) and pin in ("Q", "QN"):
                stages += 1
                flops += 1
                inverted ^= pin == "QN"
                chained.add(source)
                net = pins["SI"][0]
            else:
                fail(f"{module.name}: chain {chain} passes through {master} {source} pin {pin}")
            if net.startswith("const:"):
                fail(f"{module.name}: chain {chain} is tied to a constant ahead of {source}")
        if stages == 0:
            fail(f"{module.name}: chain {chain} holds no flop")
        chains[chain] = (stages, inverted, flops)
    return chains, sorted(scan_flops - chained)


# ============================================================================
# Simulation
# ============================================================================
def cell_models(masters, directions, lib_folder, out):
    """Kit cells from Liberty by Yosys, clock gates as latch models, physical cells empty."""
    models = os.path.join(out, "cells.v")
    commands = [f"read_liberty -ignore_miss_func {os.path.join(lib_folder, 'asap7sc7p5t_' + part.format(vt=vt))}"
                for vt in ("RVT", "LVT", "SLVT") for part in LIBERTY_PARTS]
    for command in commands:
        path = command.split()[-1]
        if not os.path.isfile(path):
            fail(f"missing Liberty file {path}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands + [f"write_verilog -noattr {models}"])],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        fail("yosys could not read the kit's Liberty")
    known = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))

    extra = os.path.join(out, "cells_extra.v")
    with open(extra, "w") as output:
        for master in sorted(masters - known):
            pins = directions.get(master)
            if master.startswith("ICG") and pins and set(pins) == {"ENA", "SE", "CLK", "GCLK"}:
                # Yosys leaves the clock gates out: latch open while CLK is low.
                output.write(f"module {master} (input ENA, input SE, input CLK, output GCLK);\n"
                             "  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n"
                             "  assign GCLK = CLK & enable;\nendmodule\n")
            elif pins == {}:
                output.write(f"module {master} ();\nendmodule\n")
            else:
                fail(f"no simulation model for {master}")
    return [models, extra]


def simulate(args, top, chains, sources):
    out = args.out
    cycles = max(stages for stages, _, _ in chains.values()) + EXTRA_CYCLES
    build = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--top-module", "scan_shift_tb", "-Mdir", build]
    if top == "sfl_top":
        command.append("+define+SHIFT_TOP")
    command += [BENCH] + sources
    with open(os.path.join(out, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            fail(f"verilator ran past {TIME_LIMIT_S} s")
    if result.returncode != 0:
        fail(f"verilator could not build the bench ({out}/build.log)")

    run_log = os.path.join(out, "run.log")
    with open(run_log, "w") as log:
        try:
            result = subprocess.run([os.path.join(build, "Vscan_shift_tb"), f"+cycles={cycles}", f"+seed={SEED}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            fail(f"the shift run passed {TIME_LIMIT_S} s")
    text = open(run_log).read()
    if result.returncode != 0 or f"SHIFT DONE {cycles} cycles" not in text:
        fail(f"the shift run did not finish ({run_log})")
    rows = re.findall(r"^SHIFT (\d+) ([01xXzZ]+) ([01xXzZ]+)$", text, re.M)
    if len(rows) != cycles:
        fail(f"{len(rows)} of {cycles} shift cycles were printed ({run_log})")
    return rows


def compare(rows, chains):
    """scan_out after edge c must be scan_in of edge c - stages + 1, inverted as traced."""
    width = len(chains)
    seen_in = [row[1][::-1] for row in rows]
    seen_out = [row[2][::-1] for row in rows]
    if any(len(bits) != width for bits in seen_in + seen_out):
        fail(f"the bench printed vectors of another width than {width} chains")
    wrong = {}
    for chain, (stages, inverted, _) in chains.items():
        for cycle in range(stages, len(rows) + 1):
            sent = seen_in[cycle - stages][chain]
            got = seen_out[cycle - 1][chain]
            expected = str(int(sent) ^ inverted)
            if got != expected:
                wrong[chain] = (cycle, expected, got)
                break
    return wrong


# ============================================================================
# Main
# ============================================================================
def main():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Traces every scan chain of a level and shifts a pattern through it.")
    parser.add_argument("--top", required=True, choices=sorted(CHAINS), help="level")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--port-netlist", help="the partition's final netlist, for the top")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--lef", default=os.path.join(flow, "platforms/asap7/lef"))
    parser.add_argument("--lib", default=os.path.join(flow, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    directions = lef_directions(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    level = modules[args.top]
    netlists = [args.netlist]
    inner = None
    if args.top != PARTITION:
        if not args.port_netlist:
            fail("the top needs --port-netlist")
        port_modules = read_netlist(args.port_netlist)
        if PARTITION not in port_modules:
            fail(f"no module {PARTITION} in {args.port_netlist}")
        port_chains, port_loose = trace_level(port_modules[PARTITION], directions, None)
        if port_loose:
            fail(f"{len(port_loose)} scan flops of {PARTITION} on no chain, e.g. {port_loose[0]}")
        inner = {"module": port_modules[PARTITION], "chains": port_chains}
        modules.update(port_modules)
        netlists.append(args.port_netlist)

    for name in ("scan_in", "scan_out"):
        if name not in level.ports:
            fail(f"{args.top} has no port {name}")

    # Trace
    chains, loose = trace_level(level, directions, inner)
    if len(chains) != CHAINS[args.top]:
        fail(f"{args.top} has {len(chains)} chains, {CHAINS[args.top]} expected")
    if loose:
        fail(f"{len(loose)} scan flops of {args.top} on no chain, e.g. {loose[0]}")
    flops = sum(count for _, _, count in chains.values())
    for chain, (stages, inverted, _) in sorted(chains.items()):
        print(f"  chain {chain}: {stages} flops, scan_out {'inverted' if inverted else 'true'}")

    # Shift
    masters = {master for module in modules.values() for master, _ in module.instances.values()} - set(modules)
    for path in args.model:
        if not os.path.isfile(path):
            fail(f"missing model {path}")
        masters -= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    sources = netlists + args.model + cell_models(masters, directions, args.lib, args.out)
    rows = simulate(args, args.top, chains, sources)
    wrong = compare(rows, chains)
    for chain, (cycle, expected, got) in sorted(wrong.items()):
        print(f"  chain {chain}: scan_out {got} at cycle {cycle}, {expected} expected")

    verdict = "FAIL" if wrong else "PASS"
    print(f"OWN CHECK {verdict} shift: {args.top} {len(chains) - len(wrong)} of {len(chains)} chains shift "
          f"as traced, {flops} flops, {len(rows)} cycles")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
