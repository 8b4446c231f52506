#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py                                    Four-state reset check in Icarus
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import re
import subprocess
import sys

# --- Settings ---------------------------------------------------------------

# Data outputs, free to stay unknown after reset. The ring-stop's tag, op,
# generation, response and beat fields are payload that its valid qualifies.
DATA_OUTPUTS = [
    r"phy\d+_tx_data",
    r"ring_\w+_data",
    r"ring_\w+_addr",
    r"ring_\w+_(?:tag|gen|op|resp|beat)",
    r"apb_prdata",
    r"mc_out_\w+",
    r"scan_out",
]

RESET_HOLD_NS = 300.0
CHECK_FROM_NS = 150.0
RUN_AFTER_NS  = 1000.0
CHECK_STEP_NS = 1.0
TIME_LIMIT_S  = 110

EXIT_UNKNOWN  = 1
EXIT_BROKEN   = 2


def broken(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(EXIT_BROKEN)


# --- Port list --------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def range_width(text, port):
    if not text:
        return 1
    match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", text.strip())
    if not match:
        broken(f"cannot read the range {text.strip()} of port {port}")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def read_ports(files, top):
    header = None
    for path in files:
        text = strip_comments(open(path, errors="replace").read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if match:
            header = match.group(1)
            break
    if header is None:
        broken(f"module {top} not found in the given files")

    if re.match(r"\s*#", header):
        broken(f"{top} has a parameter list, which this check does not read")
    open_at = header.index("(")
    depth = 0
    for index in range(open_at, len(header)):
        depth += {"(": 1, ")": -1}.get(header[index], 0)
        if depth == 0:
            break
    port_text = header[open_at + 1:index]
    body = header[index + 1:]

    names = []
    directions = {}
    widths = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?(\[[^\]]*\])?\s*(.*)$", re.S)

    # ANSI header items
    direction = None
    width = 1
    for item in port_text.split(","):
        if not item.strip():
            continue
        match = declaration.match(item)
        if match:
            direction = match.group(1)
            name = match.group(3).strip()
            width = range_width(match.group(2), name)
        else:
            name = item.strip()
        if not re.fullmatch(r"\w+", name):
            broken(f"cannot read the port item '{item.strip()}' of {top}")
        names.append(name)
        if direction:
            directions[name] = direction
            widths[name] = width

    # Non-ANSI body declarations, as written by synthesis and place-and-route
    for statement in body.split(";"):
        match = declaration.match(statement)
        if not match:
            continue
        for name in match.group(3).split(","):
            name = name.strip()
            if name in names:
                directions[name] = match.group(1)
                widths[name] = range_width(match.group(2), name)

    missing = [name for name in names if name not in directions]
    if missing:
        broken(f"no direction found for {', '.join(missing)}")
    inouts = [name for name in names if directions[name] == "inout"]
    if inouts:
        broken(f"inout ports are not handled: {', '.join(inouts)}")
    return [(name, directions[name], widths[name]) for name in names]


# --- Cell library -----------------------------------------------------------

# The kit ships RVT cell models only. The L and SL copies differ in their
# module names alone, so they are written to the build folder with the
# primitives left out to avoid declaring them twice.
def cell_models(cell_dir, out_dir):
    sources = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        broken(f"no ASAP7 cell models in {cell_dir}")
    files = list(sources)
    for flavour in ("L", "SL"):
        copy = os.path.join(out_dir, f"cells_{flavour}.v")
        with open(copy, "w") as output:
            for source in sources:
                text = open(source, errors="replace").read()
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
                text = re.sub(r"\b(module\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + flavour, text)
                output.write(text)
        files.append(copy)
    return files


# --- Testbench --------------------------------------------------------------

def write_bench(path, top, ports, clocks, resets):
    data_pattern = re.compile("|".join(f"(?:{pattern})" for pattern in DATA_OUTPUTS))
    checked = [name for name, direction, _ in ports if direction == "output" and not data_pattern.fullmatch(name)]
    steps = int((RESET_HOLD_NS + RUN_AFTER_NS - CHECK_FROM_NS) / CHECK_STEP_NS)

    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            start = "1'b0"
            if name in resets:
                start = "1'b1" if resets[name] == "high" else "1'b0"
            lines.append(f"  reg  {vector}{name} = {start if width == 1 else '0'};")
        else:
            lines.append(f"  wire {vector}{name};")
            lines.append(f"  reg  {name}_unknown = 1'b0;")

    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")

    for name, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")

    lines.append("  initial begin")
    lines.append(f"    #{RESET_HOLD_NS:.1f};")
    for name, active in resets.items():
        lines.append(f"    {name} = {'1' if active == 'low' else '0'};")
    lines.append("  end")

    lines.append("  initial begin")
    lines.append(f"    #{CHECK_FROM_NS + 0.25:.2f};")
    lines.append(f"    repeat ({steps}) begin")
    for name in checked:
        lines.append(f"      if (^{name} === 1'bx && !{name}_unknown) begin")
        lines.append(f"        {name}_unknown = 1'b1;")
        lines.append(f"        $display(\"XCHECK UNKNOWN {name} %b at %0.2f ns\", {name}, $realtime);")
        lines.append("      end")
    lines.append(f"      #{CHECK_STEP_NS:.2f};")
    lines.append("    end")
    lines.append("    $display(\"XCHECK DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")

    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return checked


# --- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks that no control output of the top is X or Z after reset.")
    parser.add_argument("--design", default="design.json", help="design description with files, top, clocks and resets")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist to simulate in place of the RTL (repeat for each level)")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models, used with --netlist")
    parser.add_argument("--out", default="build/xcheck", help="output folder")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
    except (OSError, ValueError) as error:
        broken(f"cannot read {args.design}: {error}")
    top = design.get("top")
    files = design.get("files") or []
    if not top or not files:
        broken(f"{args.design} names no top or no files")

    os.makedirs(args.out, exist_ok=True)

    if args.netlist:
        macro_files = [path for path in files
                       if os.path.splitext(os.path.basename(path))[0] in (design.get("macros") or [])]
        sources = args.netlist + macro_files + cell_models(args.cells, args.out)
        port_files = args.netlist
    else:
        sources = files
        port_files = files
    absent = [path for path in sources if not os.path.isfile(path)]
    if absent:
        broken(f"missing files: {', '.join(absent)}")

    ports = read_ports(port_files, top)
    names = {name for name, _, _ in ports}

    clocks = {}
    for clock in design.get("clocks") or []:
        if clock.get("period_ns"):
            clocks[clock["port"]] = float(clock["period_ns"])
    resets = {}
    for reset in [design.get("reset")] + (design.get("more_resets") or []):
        if reset:
            resets[reset["port"]] = reset["active"]
    unknown = [name for name in list(clocks) + list(resets) if name not in names]
    if unknown:
        broken(f"clocks or resets that {top} lacks: {', '.join(unknown)}")
    if not clocks or not resets:
        broken("the design names no clock or no reset")

    bench = os.path.join(args.out, "xcheck_tb.v")
    checked = write_bench(bench, top, ports, clocks, resets)
    if not checked:
        broken(f"{top} has no control output to check")

    # Compile
    image = os.path.join(args.out, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "xcheck_tb"]
    command += [f"-I{path}" for path in design.get("inc") or []]
    command += [f"-D{define}" for define in design.get("defines") or []]
    command += [bench] + sources
    with open(os.path.join(args.out, "compile.cmd"), "w") as output:
        output.write(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        broken("iverilog is not installed")
    except subprocess.TimeoutExpired:
        broken(f"iverilog ran past {TIME_LIMIT_S} s")
    with open(os.path.join(args.out, "compile.log"), "w") as output:
        output.write(result.stdout + result.stderr)
    if result.returncode != 0:
        messages = [line for line in (result.stdout + result.stderr).splitlines()
                    if "warning" not in line and "constant selects" not in line]
        print("\n".join(messages[:60]))
        broken("iverilog could not compile the design (compile.log)")

    # Simulate
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        broken(f"vvp ran past {TIME_LIMIT_S} s")
    with open(os.path.join(args.out, "run.log"), "w") as output:
        output.write(result.stdout + result.stderr)
    if result.returncode != 0 or "XCHECK DONE" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        broken("the simulation did not finish (run.log)")

    found = [line for line in result.stdout.splitlines() if line.startswith("XCHECK UNKNOWN")]
    for line in found:
        print(line)
    level = "netlist" if args.netlist else "RTL"
    if found:
        print(f"XCHECK FAIL: {len(found)} of {len(checked)} control outputs of {top} ({level}) unknown after reset")
        sys.exit(EXIT_UNKNOWN)
    print(f"XCHECK PASS: {len(checked)} control outputs of {top} ({level}) known from {CHECK_FROM_NS:.0f} ns "
          f"into a {RESET_HOLD_NS:.0f} ns reset to {RESET_HOLD_NS + RUN_AFTER_NS:.0f} ns")


if __name__ == "__main__":
    main()
