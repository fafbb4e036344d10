#!/usr/bin/env python3
"""Capacitance of named nets in two SPEF files: total, to ground and coupled, and the other nets that
couple most, with the SPEF's C_UNIT applied. Written to find what changed a clock net's load between
two extractions (make trace-clock-eco). With --def, also whether each net's pins and routed wires in
two DEF files are the same, and with --tree REGEX, the same for every net whose name matches, such as
the nets of one clock tree. Fails on a net missing from any file, or on a SPEF without C_UNIT or name
map."""
import argparse
import collections
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def read(path, wanted):
    names = {}
    unit = None
    found = {}
    current = None
    section = None
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * UNITS[scale.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                name = names.get(key, key).replace("\\", "")
                current = None
                if name in wanted:
                    current = {"name": name, "total": float(total), "ground": 0.0,
                               "coupled": collections.Counter()}
                    found[name] = current
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
                if line.startswith("*END"):
                    current = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2])
                elif len(fields) == 4:
                    nodes = [names.get(n.split(":")[0], n.split(":")[0]) for n in fields[1:3]]
                    others = [n for n in nodes if n != current["name"]] or nodes[1:]
                    current["coupled"][others[0]] += float(fields[3])
    if unit is None or not names:
        sys.exit(f"spef_net: {path} has no C_UNIT or no name map")
    missing = sorted(set(wanted) - set(found))
    if missing:
        sys.exit(f"spef_net: {path} lacks net {missing[0]}")
    return unit, found


def routes(path, wanted, optional=(), pattern=None):
    found = {}
    with open(path) as layout:
        in_nets = False
        name = None
        text = []
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = []
            text.append(stripped)
            if stripped.endswith(";"):
                if name in wanted or name in optional or (pattern and pattern.search(name)):
                    found[name] = " ".join(text)
                name = None
    missing = sorted(set(wanted) - set(found))
    if missing:
        sys.exit(f"spef_net: {path} lacks net {missing[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--top", type=int, default=5, help="coupled nets listed per net")
    parser.add_argument("--def", dest="layouts", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="DEF files whose pins and wires of each net are compared")
    parser.add_argument("--tree", metavar="REGEX", help="with --def: compare every net that matches")
    args = parser.parse_args()
    if args.tree and not args.layouts:
        parser.error("--tree needs --def")
    pattern = re.compile(args.tree) if args.tree else None
    wanted = set(args.nets)
    unit_a, before = read(args.before, wanted)
    unit_b, after = read(args.after, wanted)
    coupled = {other for net in args.nets for other, _ in after[net]["coupled"].most_common(args.top)}
    layouts = [routes(path, wanted, coupled, pattern) for path in args.layouts] if args.layouts else None
    if pattern:
        tree = [sorted(n for n in layout if pattern.search(n)) for layout in layouts]
        if not tree[0]:
            sys.exit(f"spef_net: no net matches {args.tree} in {args.layouts[0]}")
        kinds = collections.defaultdict(list)
        for net in sorted(set(tree[0]) | set(tree[1])):
            if net not in layouts[0]:
                kinds["new"].append(net)
            elif net not in layouts[1]:
                kinds["removed"].append(net)
            elif layouts[0][net] == layouts[1][net]:
                kinds["same"].append(net)
            elif layouts[0][net].split("+ ROUTED")[0] == layouts[1][net].split("+ ROUTED")[0]:
                kinds["same pins, wires changed"].append(net)
            else:
                kinds["pins changed"].append(net)
        print(f"tree {args.tree}: {len(tree[0])} nets before, {len(tree[1])} after")
        for kind in ("same", "same pins, wires changed", "pins changed", "new", "removed"):
            names = kinds[kind]
            print(f"  {kind}: {len(names)}" + (f" ({' '.join(names)})" if names and kind != "same" else ""))
    for net in args.nets:
        a, b = before[net], after[net]
        print(f"{net}: total {a['total'] * unit_a * 1e3:.1f} -> {b['total'] * unit_b * 1e3:.1f} fF, "
              f"ground {a['ground'] * unit_a * 1e3:.1f} -> {b['ground'] * unit_b * 1e3:.1f} fF, "
              f"coupled {sum(a['coupled'].values()) * unit_a * 1e3:.1f} -> "
              f"{sum(b['coupled'].values()) * unit_b * 1e3:.1f} fF")
        if layouts:
            same = layouts[0][net] == layouts[1][net]
            print(f"  pins and wires in the DEF files: {'the same' if same else 'different'}")
        for other, value in b["coupled"].most_common(args.top):
            state = ""
            if layouts:
                if other not in layouts[1]:
                    state = ", not a net of the DEF files (an instance's pin)"
                elif other not in layouts[0]:
                    state = ", a new net"
                else:
                    state = ", same wires" if layouts[0][other] == layouts[1][other] else ", wires changed"
            print(f"  after: {other} {value * unit_b * 1e3:.2f} fF{state}")


if __name__ == "__main__":
    main()
