#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
WORK = BUILD / "scan"
BENCH = ROOT / "tests" / "scan"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

# Port that carries the scan clock, and hardened blocks whose chains run through their own netlist
LEVELS = {
    "savu_engine": {"clock": "clk", "blocks": []},
    "savu_tf": {"clock": "scan_clk", "blocks": ["savu_engine"]},
}
CHAIN_HEADER = re.compile(r"^chain (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) length (\d+)$")
PORT_BIT = re.compile(r"^([A-Za-z_]\w*)(?:\[(\d+)\])?$")
STAGE_DEF = re.compile(r"^(\d+)_\w+\.def$")
THREADS = "4"


class ScanError(Exception):
    pass


def run(command, log, env=None, timeout=900):
    started = time.monotonic()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        raise ScanError(f"{command[0]} exited {result.returncode}, see {log}:\n" + "\n".join(tail))
    return time.monotonic() - started


# INPUTS
def stitched_def(build, stage):
    folder = BUILD / build
    if stage:
        path = folder / f"{stage}.def"
        if not path.is_file():
            raise ScanError(f"no database {path}")
        return path
    stages = []
    for path in folder.glob("*.def"):
        match = STAGE_DEF.match(path.name)
        if match and int(match.group(1)) >= 5:
            stages.append((int(match.group(1)), path))
    if not stages:
        raise ScanError(f"no stitched database (5_stitch.def or later) in {folder}")
    return max(stages)[1]


# The level's scan chain description: a header line per chain, then its flops in shift order.
def read_chains(path):
    if not path.is_file():
        raise ScanError(f"no chain description {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            index, scan_in, scan_out, clock, length = header.groups()
            if int(index) != len(chains) or not PORT_BIT.match(scan_in) or not PORT_BIT.match(scan_out):
                raise ScanError(f"{path}:{number}: cannot parse '{line}'")
            chains.append({"name": f"{scan_in} to {scan_out}, {clock}", "clock": clock, "in": scan_in,
                           "out": scan_out, "flops": int(length), "order": [], "line": number})
        elif line.startswith("chain ") or not chains or len(line.split()) != 1:
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
        else:
            chains[-1]["order"].append(line.strip())
    if not chains:
        raise ScanError(f"{path}: no chains")
    for chain in chains:
        if len(chain["order"]) != chain["flops"]:
            raise ScanError(f"{path}:{chain['line']}: length {chain['flops']}, but {len(chain['order'])} flops follow")
    return chains


# SRAMs from the kit, hardened blocks from their own build folder
def macro_lefs(def_path):
    text = def_path.read_text()
    masters = set(re.findall(r"^\s*-\s+\S+\s+((?:RM_IHPSG13|savu)_\w+)\b", text, re.MULTILINE))
    lefs = []
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13"):
            lefs.append(KIT / "sg13g2_sram" / "lef" / f"{master}.lef")
        else:
            lefs.append(BUILD / master / f"{master}.lef")
    for lef in lefs:
        if not lef.is_file():
            raise ScanError(f"no LEF {lef}")
    return lefs


# NETLISTS AND CELL MODELS
def write_netlist(level, def_path, folder):
    lefs = macro_lefs(def_path)
    netlist = folder / "netlist.v"
    env = dict(os.environ, DEF=str(def_path), NETLIST=str(netlist), MACRO_LEFS=" ".join(map(str, lefs)),
               QT_QPA_PLATFORM="offscreen")
    run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", str(ROOT / "scripts" / "scan_shift.tcl")],
        folder / "netlist.log", env)
    return netlist


def write_cell_models(macros, folder):
    commands = [f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}",
                f"write_verilog -noattr {folder / 'stdcells.v'}"]
    for macro in macros:
        commands.insert(1, f"read_liberty -lib {KIT / 'sg13g2_sram' / 'lib' / (macro + '_typ_1p20V_25C.lib')}")
    files = [folder / "stdcells.v"]
    if macros:
        commands.append(f"write_verilog -noattr -blackboxes {folder / 'macros.v'}")
        files.append(folder / "macros.v")
    env = dict(os.environ, TMPDIR="/tmp")
    run(["yosys", "-q", "-p", "; ".join(commands)], folder / "cells.log", env)
    return files


def module_ports(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.MULTILINE)
    if not start:
        raise ScanError(f"{netlist}: no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                             text[start.end():end], re.MULTILINE):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 0
        ports[name] = (direction, width)
    return ports


def block_instances(netlist, block):
    return re.findall(rf"^\s*{block}\s+(\\?\S+)\s*\(", netlist.read_text(), re.MULTILINE)


# CHAINS IN THE NETLIST
# Each chain of the description is followed through the simulated netlist: from its scan input through
# buffers, inverters and delay cells to the scan data pin of each flop in turn, through the chains
# of hardened blocks in their own netlists, to its scan output.
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def net_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        items = re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1] + " ")
        return [bit for item in items for bit in net_bits(item, widths)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    part = re.match(r"^(\w+)\[(\d+):(\d+)\]$", expression)
    if part:
        name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if widths.get(expression):
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def read_module(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.MULTILINE)
    if not start:
        raise ScanError(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    widths = {}
    outputs = set()
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;",
                                            body, re.MULTILINE):
        name = name.lstrip("\\")
        widths[name] = (int(high), int(low)) if high else None
        if kind == "output":
            outputs |= set(net_bits(name, widths))
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("(") or re.match(r"^(input|output|inout|wire|reg)\b", statement):
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases += list(zip(net_bits(right, widths), net_bits(left, widths)))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise ScanError(f"{netlist}: cannot parse '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
            pins[pin] = net_bits(expression, widths)
        instances[name.lstrip("\\")] = (cell, pins)
    return {"instances": instances, "aliases": aliases, "widths": widths, "outputs": outputs}


def bus_bit(pins, pin):
    name, bit = port_bit(pin)
    bits = pins.get(name, [])
    index = len(bits) - 1 - (bit or 0)
    if index < 0 or index >= len(bits):
        return None
    return bits[index]


def load_index(module, blocks):
    loads = {}
    for right, left in module["aliases"]:
        loads.setdefault(right, []).append(("alias", left, None))
    for name, (cell, pins) in module["instances"].items():
        if SCAN_FLOP.match(cell) and pins.get("SCD"):
            loads.setdefault(pins["SCD"][0], []).append(("flop", name, None))
        elif PASSING.match(cell) and pins.get("A"):
            output = pins.get("X") or pins.get("Y")
            if output:
                loads.setdefault(pins["A"][0], []).append(("pass", name, output[0]))
        elif cell in blocks:
            for pin, bits in pins.items():
                if pin.startswith("scan_in"):
                    width = blocks[cell]["widths"].get(pin)
                    for position, net in enumerate(bits):
                        bit = f"{pin}[{width[0] - position}]" if width else pin
                        loads.setdefault(net, []).append(("block", name, bit))
    return loads


def scan_stops(net, loads, outputs):
    found = [("port", net, None)] if net in outputs else []
    for kind, name, detail in loads.get(net, []):
        if kind in ("alias", "pass"):
            found += scan_stops(name if kind == "alias" else detail, loads, outputs)
        else:
            found.append((kind, name, detail))
    return found


def follow_chain(level, module, loads, blocks, start, order, position, prefix):
    outputs = {port for port in module["outputs"] if port.startswith("scan_out")}
    net = start
    while True:
        found = scan_stops(net, loads, outputs)
        if len(found) != 1:
            raise ScanError(f"{level}: net {net} reaches {len(found)} scan loads, where the description expects "
                            f"{order[position] if position < len(order) else 'the scan output'}")
        kind, name, detail = found[0]
        if kind == "port":
            return position, name
        if kind == "flop":
            expected = order[position] if position < len(order) else "the scan output"
            if prefix + name != expected:
                raise ScanError(f"{level}: the netlist shifts into {prefix + name} after net {net}, the description "
                                f"names {expected}")
            position += 1
            net = module["instances"][name][1]["Q"][0]
            continue
        cell, pins = module["instances"][name]
        block = blocks[cell]
        position, block_out = follow_chain(cell, block, block["loads"], blocks, detail, order, position,
                                           f"{prefix}{name}/")
        net = bus_bit(pins, block_out)
        if net is None:
            raise ScanError(f"{level}: {name} has no connection on {block_out}")


def check_order(level, netlist, block_netlists, chains):
    blocks = {}
    for block, path in block_netlists.items():
        blocks[block] = read_module(path, block)
    for block in blocks.values():
        block["loads"] = load_index(block, blocks)
    module = read_module(netlist, level)
    loads = load_index(module, blocks)
    for index, chain in enumerate(chains):
        position, out = follow_chain(level, module, loads, blocks, chain["in"], chain["order"], 0, "")
        if out != chain["out"] or position != len(chain["order"]):
            raise ScanError(f"chain {index} ({chain['name']}): the netlist reaches {out} after {position} flops, "
                            f"the description {chain['out']} after {len(chain['order'])}")


# TESTBENCH HOOKUP
def port_bit(name):
    match = PORT_BIT.match(name)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def port_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def bit_range(width):
    return list(range(width - 1, -1, -1)) if width else [None]


# Scan inputs come from the bench, the shift clock is scan_clk, test_mode, scan_en and active-low
# resets are held high, and every other input is held low.
def write_hookup(level, ports, chains, folder):
    drive = {}
    observe = {}
    for index, chain in enumerate(chains):
        drive[port_bit(chain["in"])] = index
        observe[port_bit(chain["out"])] = index
    for (name, bit), index in list(drive.items()) + list(observe.items()):
        if name not in ports or (bit is None) != (ports[name][1] == 0) or (bit or 0) >= max(ports[name][1], 1):
            raise ScanError(f"chain {index} names port {port_name(name, bit)}, which {level} lacks")
    for name, (direction, width) in ports.items():
        if name.startswith("scan_in") or name.startswith("scan_out"):
            for bit in bit_range(width):
                if (name, bit) not in drive and (name, bit) not in observe:
                    raise ScanError(f"port {port_name(name, bit)} of {level} is on no chain of the chain list")

    count = len(chains)
    lines = ["module scan_dut (",
             "  input  wire scan_clk,",
             f"  input  wire [{count - 1}:0] chain_in,",
             f"  output wire [{count - 1}:0] chain_out",
             ");", ""]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            values = []
            for bit in bit_range(width):
                if (name, bit) in drive:
                    values.append(f"chain_in[{drive[(name, bit)]}]")
                elif name == LEVELS[level]["clock"]:
                    values.append("scan_clk")
                elif name in ("test_mode", "scan_en") or name.endswith("_n"):
                    values.append("1'b1")
                else:
                    values.append("1'b0")
            if len(values) == 1:
                value = values[0]
            elif len(set(values)) == 1 and values[0] in ("1'b0", "1'b1"):
                value = "'" + values[0][-1]
            else:
                value = "{" + ", ".join(values) + "}"
            lines.append(f"  wire {vector}level_{name} = {value};")
        else:
            lines.append(f"  wire {vector}level_{name};")
            for bit in bit_range(width):
                if (name, bit) in observe:
                    lines.append(f"  assign chain_out[{observe[(name, bit)]}] = level_{port_name(name, bit)};")
        connections.append(f"    .{name} (level_{name})")

    lines += ["", f"  {level} u_level (", ",\n".join(connections), "  );", "", "endmodule", ""]
    hookup = folder / "scan_dut.sv"
    hookup.write_text("\n".join(lines))

    longest = max(chain["flops"] for chain in chains)
    table = [f"localparam int CHAINS = {count};",
             f"localparam int LONGEST = {longest};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["flops"]) for chain in chains) + "};",
             "localparam string NAME [CHAINS] = '{" + ", ".join(f'"{chain["name"]}"' for chain in chains) + "};",
             ""]
    (folder / "chains.svh").write_text("\n".join(table))
    return hookup


# LEVEL
# A level's layout, chain description and results live in folders named after its build folder, which is
# the level's own unless another is given (the ECO of release 1.2 keeps the top savu_tf in savu_tf_eco).
def prepare(level, stage, netlist=None, chain_list=None, build=None):
    build = build or level
    folder = WORK / build
    folder.mkdir(parents=True, exist_ok=True)
    chains = read_chains(Path(chain_list) if chain_list else BUILD / build / f"{level}_scan_chains.txt")
    if netlist:
        netlist = Path(netlist)
        if not netlist.is_file():
            raise ScanError(f"no netlist {netlist}")
        source = netlist
    else:
        source = stitched_def(build, stage)
        netlist = write_netlist(level, source, folder)
    return netlist, source, chains


def simulate(level, stage, netlist_override, chain_override, seed, build=None):
    started = time.monotonic()
    folder = WORK / (build or level)
    netlist, source, chains = prepare(level, stage, netlist_override, chain_override, build)
    print(f"scan_shift: {level} from {source.relative_to(ROOT) if source.is_relative_to(ROOT) else source}")
    netlists = [netlist]
    ports = module_ports(netlist, level)

    block_netlists = {}
    for block in LEVELS[level]["blocks"]:
        block_netlist, block_source, _ = prepare(block, None)
        print(f"scan_shift: {block} from {block_source.relative_to(ROOT)}")
        module_ports(block_netlist, block)
        block_netlists[block] = block_netlist
        netlists.insert(0, block_netlist)
    check_order(level, netlist, block_netlists, chains)
    print(f"scan_shift: the netlist holds the {len(chains)} chains of the description, flop by flop")

    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", "".join(path.read_text() for path in netlists),
                                   re.MULTILINE)))
    models = write_cell_models(macros, folder)
    hookup = write_hookup(level, ports, chains, folder)

    # Verilator is two-state: flops start from random values, so the flush is checked from any state.
    objects = folder / "obj"
    build_time = run(["verilator", "--binary", "--timing", "--build-jobs", THREADS, "--threads", "1",
                      "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps", "--x-assign", "unique",
                      "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "--Mdir", str(objects), "-o", "scan_shift", f"-I{folder}",
                      *map(str, models), str(BENCH / "gating_cells.v"), *map(str, netlists),
                      str(hookup), str(BENCH / "scan_shift_tb.sv")],
                     folder / "build.log", timeout=1800)
    log = folder / "scan_shift.log"
    with open(log, "w") as out:
        result = subprocess.run([str(objects / "scan_shift"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{seed}"], stdout=out, stderr=subprocess.STDOUT, timeout=900)
    output = log.read_text(errors="replace")
    for line in output.splitlines():
        if line.startswith("scan_shift:") or "%Error" in line or "%Fatal" in line:
            print(line)
    elapsed = time.monotonic() - started
    print(f"scan_shift: {len(chains)} chains, build {build_time:.0f} s, total {elapsed:.0f} s")
    summary = f"scan_shift: PASS, {len(chains)} of {len(chains)} chains deliver the pattern"
    failures = [line for line in output.splitlines() if "FAIL" in line or line.startswith("%")]
    return result.returncode == 0 and summary in output.splitlines() and not failures


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a level.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--stage", help="database to write the netlist from, such as 6_place (default: latest)")
    parser.add_argument("--netlist", help="simulate this netlist of the level instead")
    parser.add_argument("--chains", help="chain description to use instead of the level's LEVEL_scan_chains.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", help="folder under build/ that holds the level's layout and chain description, "
                                        "and names the results folder under build/scan (default: the level)")
    arguments = parser.parse_args()
    try:
        passed = simulate(arguments.level, arguments.stage, arguments.netlist, arguments.chains, arguments.seed,
                          arguments.build)
    except (ScanError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan_shift: ERROR, {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
