#!/usr/bin/env python3
# usage: scripts/scan_shift.py [NETLIST] [--top MODULE] [--out DIR] [--q-delay NS]

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
PERIOD_NS = 40.0
SHIFT_HOLD = {"test_mode": 1, "scan_en": 1}

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"

# cells a chain may pass through, and the pin that carries it
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d|dlygate)\w*"), "A", 0),
    (re.compile(r"sg13g2_inv\w*"), "A", 1),
    # the scan_out gate, opened by test_mode in shift
    (re.compile(r"sg13g2_and2\w*"), "A", 0),
]
LATCH_CELLS = re.compile(r"sg13g2_(dll|dlh)\w*")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w*")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


# netlist reading

def strip_comments(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_$][\w$]*|\d+|\S")


def tokens(text):
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(literal):
    width, value = literal.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if c == "x" else "zzzz" if c == "z" else f"{int(c, 16):04b}" for c in digits)
    elif base == "o":
        bits = "".join("xxx" if c == "x" else f"{int(c, 8):03b}" for c in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.port_order = ports
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(module, items):
    """Bits of an expression, most significant first."""
    position = 0

    def primary():
        nonlocal position
        token = items[position]
        if token == "{":
            position += 1
            if re.fullmatch(r"\d+", items[position]) and items[position + 1] == "{":
                count = int(items[position])
                position += 2
                inner = concatenation()
                position += 1
                return inner * count
            return concatenation()
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = bare(token)
        position += 1
        if position < len(items) and items[position] == "[":
            close = items.index("]", position)
            select = items[position + 1:close]
            position = close + 1
            if ":" in select:
                cut = select.index(":")
                msb, lsb = int("".join(select[:cut])), int("".join(select[cut + 1:]))
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{name}[{''.join(select)}]"]
        return module.bits_of(name)

    def concatenation():
        nonlocal position
        bits = []
        while True:
            bits += primary()
            if items[position] == ",":
                position += 1
                continue
            if items[position] == "}":
                position += 1
                return bits
            raise ValueError(f"unexpected {items[position]} in a concatenation")

    bits = primary()
    return bits


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for statement in text.split(";"):
            items = tokens(statement)
            if not items:
                continue
            head = items[0]
            if head == "endmodule":
                items = items[1:]
                if not items:
                    continue
                head = items[0]
            if head == "module":
                names = [bare(item) for item in items[3:] if item not in "(),"]
                module = Module(bare(items[1]), [name for name in names if name not in ("input", "output", "inout", "wire")])
                modules[module.name] = module
                continue
            if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                rest = [item for item in items[1:] if item not in ("wire", "reg", "signed")]
                span = None
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    cut = rest.index(":")
                    span = (int("".join(rest[1:cut])), int("".join(rest[cut + 1:close])))
                    rest = rest[close + 1:]
                for name in rest:
                    if name == ",":
                        continue
                    name = bare(name)
                    if span is not None:
                        module.ranges[name] = span
                    if head in ("input", "output", "inout"):
                        module.directions[name] = head
                continue
            if head == "assign":
                equal = items.index("=")
                module.assigns.append((parse_expression(module, items[1:equal]), parse_expression(module, items[equal + 1:])))
                continue
            if head in ("timescale", "`timescale", "`celldefine", "`endcelldefine"):
                continue
            # instance
            cell = bare(head)
            position = 1
            if items[position] == "#":
                depth, position = 0, position + 1
                while True:
                    depth += {"(": 1, ")": -1}.get(items[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = bare(items[position])
            position += 1
            if position < len(items) and items[position] == "[":
                close = items.index("]", position)
                name += "".join(items[position:close + 1])
                position = close + 1
            pins = {}
            body = items[position + 1:-1]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = bare(body[index + 1])
                    depth, start = 0, index + 2
                    end = start
                    while True:
                        depth += {"(": 1, ")": -1}.get(body[end], 0)
                        end += 1
                        if depth == 0:
                            break
                    inner = body[start + 1:end - 1]
                    pins[pin] = parse_expression(module, inner) if inner else []
                    index = end
                else:
                    index += 1
            module.instances.append((cell, name, pins))
    return modules


def read_cell_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
                for name in re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", declaration.group(2)).split(","):
                    if name.strip():
                        pins[name.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# chain trace

def trace_chains(module, cells):
    drivers = {}
    for name, direction in module.directions.items():
        if direction == "input":
            for bit in module.bits_of(name):
                drivers[bit] = ("port", bit, None)
    for target, source in module.assigns:
        for left, right in zip(target, source):
            drivers[left] = ("assign", right, None)
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            if cells.get(cell, {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (cell, name, pin)
    by_name = {name: (cell, pins) for cell, name, pins in module.instances}

    traces = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops, parity, seen, problem = [], 0, set(), None
        while True:
            if net in seen:
                problem = f"loop at {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                problem = f"{net} has no driver"
                break
            kind, name, pin = driver
            if kind == "port":
                if name != start:
                    problem = f"chain starts at port {name}"
                break
            if kind == "assign":
                if name.startswith("1'b"):
                    problem = f"chain is tied to {name} at {net}"
                    break
                net = name
                continue
            cell, pins = by_name[name]
            passing = [(port, invert) for pattern, port, invert in PASS_CELLS if pattern.fullmatch(cell)]
            if passing:
                port, invert = passing[0]
                parity ^= invert
                net = pins[port][0]
            elif SCAN_FLOPS.fullmatch(cell):
                flops.append(name)
                parity ^= 1 if pin == "Q_N" else 0
                net = pins.get("SCD", ["(unconnected)"])[0]
            elif LATCH_CELLS.fullmatch(cell):
                parity ^= 1 if pin == "Q_N" else 0
                net = pins["D"][0]
            else:
                problem = f"chain passes {cell} {name}, which is no buffer, inverter, scan flop or latch"
                break
            if net.startswith("1'b"):
                problem = f"chain is tied to {net} ahead of {name}"
                break
        traces.append({"chain": chain, "flops": list(reversed(flops)), "parity": parity, "problem": problem})
    return traces


# simulation

def delayed_models(folder):
    cells = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    # specify blocks go, so icarus stops warning on ifnone edge paths
    cells = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", cells, flags=re.M | re.S)

    # Flops, latches and clock gates read their pins only through delayed_* nets, which only the
    # timing checks drive. Each is tied to its own pin, or every sequential cell sees z.
    declared = set(re.findall(r"\bdelayed_\w+", cells))
    cells = re.sub(r"^\s*wire\s+delayed_.*$", lambda line: re.sub(r"\bdelayed_(\w+)", r"\g<0> = \1", line.group(0)),
                   cells, flags=re.M)
    tied = set(re.findall(r"\b(delayed_\w+) = \w+", cells))
    if len(tied) < 5 or tied != declared:
        fail(f"only {len(tied)} of {len(declared)} delayed_* cell nets tied to their pins")
    cells, count = re.subn(r"^(\s*)buf \((Q_?N?), (int_fwire_IQN?)\);", r"\1buf #(`CELL_Q_DELAY) (\2, \3);", cells, flags=re.M)
    if count < 20:
        fail(f"clock-to-output delay went into only {count} cell outputs")
    (folder / "sg13g2_stdcell_delayed.v").write_text(cells)
    core = (SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v").read_text()
    core, count = re.subn(r"^assign A_DOUT=\s*dr_r;", "assign #(`CELL_Q_DELAY) A_DOUT = dr_r;", core, flags=re.M)
    if count != 1:
        fail("SRAM model output not found for its delay")
    (folder / "sram_core_delayed.v").write_text("`timescale 1ns/1ps\n" + core)
    return [folder / "sg13g2_stdcell_delayed.v", CELL_MODELS / "sg13g2_udp.v", folder / "sram_core_delayed.v"]


def testbench(module, clocks, resets, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for name in module.port_order:
        direction = module.directions.get(name)
        if direction is None:
            fail(f"port {name} has no direction")
        if direction == "inout":
            continue
        span = module.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"    {'reg ' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f"        .{name}({name})")
    lines += [
        f"    reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];",
        "    integer cycle;",
        "",
        f"    {module.name} dut (",
        ",\n".join(connections),
        "    );",
        "",
    ]
    half = PERIOD_NS / 2
    lines += [f"    always #({half}) {clock} = ~{clock};" for clock in clocks]
    lines += ["", "    initial begin"]
    for name in module.port_order:
        if module.directions.get(name) == "input":
            value = 0
            if name in resets:
                value = 1
            if name in SHIFT_HOLD:
                value = SHIFT_HOLD[name]
            lines.append(f"        {name} = {value};")
    lines += [
        '        $readmemb("stimulus.mem", stimulus);',
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"            @(negedge {clocks[0]});",
        "            scan_in = stimulus[cycle];",
        "            #1;",
        '            $display("S %0d %b", cycle, scan_out);',
        "        end",
        '        $display("SHIFT DONE");',
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=f"build/{os.environ.get('BLOCK', 'ogee_dfa')}/final.v")
    parser.add_argument("--top", default=None)
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--q-delay", default="0.1", help="clock-to-output delay of the kit's flops, ns")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"missing or empty netlist {netlist}")
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["sh", "-c", f"command -v {tool}"], capture_output=True).returncode:
            fail(f"{tool} not found")
    design = json.loads(Path("design.json").read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    if any(reset["active"] != "low" for reset in [design["reset"]] + (design.get("more_resets") or [])):
        fail("the shift testbench holds only active-low resets")

    out = Path(arguments.out) / netlist.stem
    out.mkdir(parents=True, exist_ok=True)

    # trace
    srams = [SRAM_MODELS / "RM_IHPSG13_1P_256x16_c2_bm_bist.v", SRAM_MODELS / "RM_IHPSG13_1P_512x32_c2_bm_bist.v"]
    cells = read_cell_directions([CELL_MODELS / "sg13g2_stdcell.v"] + srams)
    modules = read_netlist([netlist])
    if arguments.top:
        top = modules.get(arguments.top)
    else:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [module for name, module in modules.items() if name not in used]
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        fail(f"no single top module in {netlist}; give --top")
    for port in ("scan_in", "scan_out", *SHIFT_HOLD, *clocks):
        if port not in top.directions:
            fail(f"{top.name} has no port {port}")
    traces = trace_chains(top, cells)
    longest = max(len(trace["flops"]) for trace in traces)

    # stimulus: a flush of zeros twice the longest chain, then a marker 1 and random bits
    flush = 2 * longest + 16
    pattern = longest + 64
    cycles = flush + pattern
    generator = random.Random(2024)
    bits = [[0] * flush + [1] + [generator.randint(0, 1) for _ in range(pattern - 1)] for _ in range(CHAINS)]
    with open(out / "stimulus.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    (out / "scan_shift_tb.v").write_text(testbench(top, clocks, resets, cycles))

    # simulate
    models = delayed_models(out)
    compile_command = ["iverilog", "-g2012", "-o", "sim.vvp", "-s", "scan_shift_tb", "-DFUNCTIONAL",
                       f"-DCELL_Q_DELAY={arguments.q_delay}", "scan_shift_tb.v", str(netlist.resolve())]
    compile_command += [str(Path(model).resolve()) for model in models + srams]
    built = subprocess.run(compile_command, cwd=out, capture_output=True, text=True)
    (out / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode:
        print("\n".join((built.stdout + built.stderr).splitlines()[-15:]))
        fail(f"{netlist} does not compile, see {out}/compile.log")
    try:
        ran = subprocess.run(["vvp", "-n", "sim.vvp"], cwd=out, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    (out / "shift.log").write_text(ran.stdout + ran.stderr)
    samples = {}
    for line in ran.stdout.splitlines():
        if line.startswith("S "):
            _, cycle, value = line.split()
            samples[int(cycle)] = value
    if ran.returncode or "SHIFT DONE" not in ran.stdout or len(samples) != cycles:
        fail(f"simulation did not finish ({len(samples)} of {cycles} cycles), see {out}/shift.log")

    # compare
    failed = 0
    print(f"scan_shift: {netlist}, {cycles} shift cycles at {PERIOD_NS:g} ns, Q delay {arguments.q_delay} ns")
    print(f"{'chain':>5} {'traced':>7} {'measured':>8} {'inverted':>8} {'errors':>6}  result")
    for trace in traces:
        chain = trace["chain"]
        stream = [samples[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        rest = trace["parity"]
        notes = []
        if trace["problem"]:
            notes.append(f"trace: {trace['problem']}")
        settled = stream[flush - 8:flush]
        if any(bit not in "01" for bit in settled) or len(set(settled)) != 1:
            notes.append(f"not flushed to a constant: {''.join(settled)}")
        else:
            rest = int(settled[0])
            if not trace["problem"] and rest != trace["parity"]:
                notes.append("flushed level disagrees with the traced inversion")
        measured = None
        for cycle in range(flush, cycles):
            if stream[cycle] != str(rest):
                measured = cycle - flush
                break
        errors = 0
        if measured is None:
            notes.append("marker never came out")
        else:
            for cycle in range(flush + measured, cycles):
                expected = str(bits[chain][cycle - measured] ^ rest)
                if stream[cycle] != expected:
                    errors += 1
            if errors:
                notes.append(f"{errors} bits differ or are unknown after the marker")
            if not trace["problem"] and measured != len(trace["flops"]):
                notes.append(f"measured {measured} flops against {len(trace['flops'])} traced")
        result = "pass" if not notes else "FAIL " + "; ".join(notes)
        failed += bool(notes)
        traced = "-" if trace["problem"] else len(trace["flops"])
        shown = "-" if measured is None else measured
        print(f"{chain:>5} {traced:>7} {shown:>8} {'yes' if rest else 'no':>8} {errors:>6}  {result}")
    flops = sum(len(trace["flops"]) for trace in traces)
    scan_flops = sum(1 for cell, _, _ in top.instances if SCAN_FLOPS.fullmatch(cell))
    print(f"scan_shift: {flops} flops on chains, {scan_flops} scan flops in the netlist")
    if flops != scan_flops:
        print(f"scan_shift: {scan_flops - flops} scan flops are on no chain")
        failed += 1
    if failed:
        fail(f"{failed} problems in {netlist}")
    print(f"scan_shift: PASS: {netlist}")


if __name__ == "__main__":
    main()
