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
    "savu_engine": {"clock": "clk", "blocks": {}},
    "savu_tf": {"clock": "scan_clk", "blocks": {"savu_engine": ("scan_in_eng", "scan_out_eng")}},
}
CHAIN_HEADER = ["chain", "clock", "scan_in", "scan_out", "flops"]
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
def stitched_def(level, stage):
    folder = BUILD / level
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


def read_chains(path):
    if not path.is_file():
        raise ScanError(f"no chain list {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != CHAIN_HEADER:
        raise ScanError(f"{path}:1: header is not {' '.join(CHAIN_HEADER)}")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[4].isdigit():
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
        if not PORT_BIT.match(fields[2]) or not PORT_BIT.match(fields[3]) or int(fields[4]) < 1:
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
        chains.append({"name": f"{fields[2]} to {fields[3]}, {fields[1]}", "clock": fields[1],
                       "in": fields[2], "out": fields[3], "flops": int(fields[4])})
    if not chains:
        raise ScanError(f"{path}: no chains")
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


# Chains of a hardened block run from the top's ports with the block's instance number to the
# block's own scan ports, with the lengths of the block's chain list.
def block_chains(netlist, block, prefixes, block_table):
    chains = []
    for instance in block_instances(netlist, block):
        number = re.search(r"(\d+)$", instance.lstrip("\\"))
        if not number:
            raise ScanError(f"instance {instance} of {block} has no number to find its scan ports by")
        for chain in block_table:
            in_bit = port_bit(chain["in"])[1]
            out_bit = port_bit(chain["out"])[1]
            top_in = f"{prefixes[0]}{number.group(1)}[{in_bit}]"
            top_out = f"{prefixes[1]}{number.group(1)}[{out_bit}]"
            chains.append({"name": f"{instance.lstrip(chr(92))} {chain['name']}", "clock": chain["clock"],
                           "in": top_in, "out": top_out, "flops": chain["flops"]})
    if not chains:
        raise ScanError(f"{netlist}: no instance of {block}")
    return chains


# LEVEL
def prepare(level, stage, netlist=None, chain_list=None):
    folder = WORK / level
    folder.mkdir(parents=True, exist_ok=True)
    chains = read_chains(Path(chain_list) if chain_list else BUILD / level / "scan_chains.tsv")
    if netlist:
        netlist = Path(netlist)
        if not netlist.is_file():
            raise ScanError(f"no netlist {netlist}")
        source = netlist
    else:
        source = stitched_def(level, stage)
        netlist = write_netlist(level, source, folder)
    return netlist, source, chains


def simulate(level, stage, netlist_override, chain_override, seed):
    started = time.monotonic()
    folder = WORK / level
    netlist, source, chains = prepare(level, stage, netlist_override, chain_override)
    print(f"scan_shift: {level} from {source.relative_to(ROOT) if source.is_relative_to(ROOT) else source}")
    netlists = [netlist]
    ports = module_ports(netlist, level)

    for block, prefixes in LEVELS[level]["blocks"].items():
        block_netlist, block_source, block_table = prepare(block, None)
        print(f"scan_shift: {block} from {block_source.relative_to(ROOT)}")
        module_ports(block_netlist, block)
        chains += block_chains(netlist, block, prefixes, block_table)
        netlists.insert(0, block_netlist)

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
    parser.add_argument("--chains", help="chain list to use instead of the level's scan_chains.tsv")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        passed = simulate(arguments.level, arguments.stage, arguments.netlist, arguments.chains, arguments.seed)
    except (ScanError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan_shift: ERROR, {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
