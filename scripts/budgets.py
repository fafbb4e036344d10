#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "bist", "shift"]
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
PORT_DELAY = re.compile(r"^set_(input|output)_delay (\S+) .*-(max|min) .*\[get_ports \{(.+?)\}\]$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$")
COLUMNS = ["group", "direction", "bits", "delay_max", "max_instance", "delay_min", "min_instance", "driver",
           "load_pf", "load_instance", "engine_max", "allowed_max", "top_margin", "engine_margin",
           "engine_min", "allowed_min", "top_hold_margin", "engine_hold_margin"]


class BudgetError(Exception):
    pass


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def value(text):
    if text in ("INF", "-INF"):
        return None
    return float(text)


def read_rows(path):
    if not path.is_file():
        raise BudgetError(f"no session output {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not rows:
        raise BudgetError(f"{path} is empty")
    return rows


# SESSION OUTPUTS
def top_pins(raw, mode, corner):
    clocks = {}
    pins = []
    for row in read_rows(raw / f"{mode}_{corner}_savu_tf.tsv"):
        if row[0] == "clock" and len(row) == 7:
            clocks[row[1]] = {"clock": row[3], "period": float(row[4]), "early": float(row[5]), "late": float(row[6])}
        elif row[0] == "pin" and len(row) == 10:
            pins.append({"instance": row[1], "port": row[2], "direction": row[3], "arrival_max": value(row[4]),
                         "arrival_min": value(row[5]), "required_max": value(row[6]),
                         "required_min": value(row[7]), "driver": row[8],
                         "load": None if row[9] == "-" else float(row[9])})
        else:
            raise BudgetError(f"{mode} {corner}: cannot read the row {row}")
    if len(clocks) != 4:
        raise BudgetError(f"{mode} {corner}: {len(clocks)} engine clock pins, where four are placed")
    return clocks, pins


def engine_alone(raw, mode, corner):
    latency = None
    slacks = {}
    for row in read_rows(raw / f"{mode}_{corner}_savu_engine.tsv"):
        if row[0] == "latency" and len(row) == 3:
            latency = float(row[2])
        elif row[0] == "port" and len(row) == 5:
            slacks[row[1]] = (value(row[3]), value(row[4]))
        else:
            raise BudgetError(f"{mode} {corner}: cannot read the row {row}")
    if latency is None:
        raise BudgetError(f"{mode} {corner}: no mean clock arrival of the engine")
    return latency, slacks


def engine_allowances(path):
    found = {}
    for line in path.read_text().splitlines():
        match = PORT_DELAY.match(line)
        if match:
            found[(match.group(4), match.group(3))] = float(match.group(2))
    if not found:
        raise BudgetError(f"{path} has no port delays")
    return found


def uncertainties(path, clock):
    found = {}
    for line in path.read_text().splitlines():
        match = UNCERTAINTY.match(line)
        if match and match.group(3) == clock:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"setup", "hold"}:
        raise BudgetError(f"{path} gives {clock} no setup and hold uncertainty")
    return found


# ONE MODE
# Delays count from the mean of the early and late rising-edge arrival at each engine's clock pin.
# Output delays leave out the clock uncertainty, which the engine's own constraints add again.
def mode_budget(raw, sdc_folder, mode, top_build):
    slow_clocks, slow_pins = top_pins(raw, mode, SLOW)
    fast_clocks, fast_pins = top_pins(raw, mode, FAST)
    clock = next(iter(slow_clocks.values()))["clock"]
    period = next(iter(slow_clocks.values()))["period"]
    margins = uncertainties(sdc_folder / top_build / "sdc" / f"{mode}.sdc", clock)
    slow_latency, slow_slacks = engine_alone(raw, mode, SLOW)
    fast_latency, fast_slacks = engine_alone(raw, mode, FAST)
    allowed = engine_allowances(sdc_folder / "savu_engine" / "sdc" / f"{mode}.sdc")

    def pin_mean(clocks, instance):
        return (clocks[instance]["early"] + clocks[instance]["late"]) / 2

    groups = {}
    for pin in slow_pins:
        entry = groups.setdefault(group_name(pin["port"]), {"direction": pin["direction"], "ports": set(),
                                                          "max": [], "min": [], "drivers": set(), "loads": []})
        entry["ports"].add(pin["port"])
        if pin["direction"] == "input" and pin["arrival_max"] is not None:
            entry["max"].append((pin["arrival_max"] - pin_mean(slow_clocks, pin["instance"]), pin["instance"]))
        if pin["direction"] == "output" and pin["required_max"] is not None:
            delay = period + pin_mean(slow_clocks, pin["instance"]) - pin["required_max"] - margins["setup"]
            entry["max"].append((delay, pin["instance"]))
        if pin["driver"] != "-" and pin["direction"] == "input":
            entry["drivers"].add(pin["driver"])
        if pin["load"] is not None:
            entry["loads"].append((pin["load"], pin["instance"]))
    for pin in fast_pins:
        entry = groups[group_name(pin["port"])]
        if pin["direction"] == "input" and pin["arrival_min"] is not None:
            entry["min"].append((pin["arrival_min"] - pin_mean(fast_clocks, pin["instance"]), pin["instance"]))
        if pin["direction"] == "output" and pin["required_min"] is not None:
            delay = pin_mean(fast_clocks, pin["instance"]) - pin["required_min"] + margins["hold"]
            entry["min"].append((delay, pin["instance"]))

    rows = []
    for name in sorted(groups):
        entry = groups[name]
        ports = sorted(entry["ports"])
        row = {"group": name, "direction": entry["direction"], "bits": str(len(ports))}
        timed = entry["max"] and entry["min"]
        if timed:
            worst_max = max(entry["max"])
            worst_min = min(entry["min"])
            row.update(delay_max=f"{worst_max[0]:.3f}", max_instance=worst_max[1], delay_min=f"{worst_min[0]:.3f}",
                       min_instance=worst_min[1])
            # The engine's port budgets count from its mean register clock arrival, which lies its own
            # insertion delay after the pin.
            sign = -1 if entry["direction"] == "input" else 1
            engine_max = worst_max[0] + sign * slow_latency
            engine_min = worst_min[0] + sign * fast_latency
            kind = entry["direction"]
            allowed_max = max(allowed.get((port, "max"), math.nan) for port in ports)
            allowed_min = min(allowed.get((port, "min"), math.nan) for port in ports)
            engine_setup = min((slow_slacks.get(port, (None, None))[0] for port in ports
                                if slow_slacks.get(port, (None, None))[0] is not None), default=None)
            engine_hold = min((fast_slacks.get(port, (None, None))[1] for port in ports
                               if fast_slacks.get(port, (None, None))[1] is not None), default=None)
            if math.isnan(allowed_max) or math.isnan(allowed_min):
                raise BudgetError(f"{mode}: the engine's constraints give {kind} group {name} no port delay")
            row.update(engine_max=f"{engine_max:.3f}", allowed_max=f"{allowed_max:.3f}",
                       top_margin=f"{allowed_max - engine_max:.3f}",
                       engine_margin="-" if engine_setup is None else f"{engine_setup:.3f}",
                       engine_min=f"{engine_min:.3f}", allowed_min=f"{allowed_min:.3f}",
                       top_hold_margin=f"{engine_min - allowed_min:.3f}",
                       engine_hold_margin="-" if engine_hold is None else f"{engine_hold:.3f}")
        if entry["drivers"]:
            row["driver"] = ",".join(sorted(entry["drivers"]))
        if entry["loads"]:
            load = max(entry["loads"])
            row.update(load_pf=f"{load[0]:.4f}", load_instance=load[1])
        rows.append(row)

    header = [
        f"# savu_engine port budgets in {mode} mode, given by the routed savu_tf (build/{top_build}/final.odb, its "
        f"own extraction)",
        f"# clock {clock}, period {period:g} ns; delays in ns from the mean rising-edge arrival at the engine's clk "
        f"pin, loads in pF",
        "# delay_max and the setup margins at the slow corner, delay_min and the hold margins at the fast corner, "
        "each the worst of the four engines",
        "# engine_max and engine_min count from the engine's mean register clock arrival, as its constraints do; "
        "a group without figures is held constant in this mode",
    ]
    for corner, clocks, latency in ((SLOW, slow_clocks, slow_latency), (FAST, fast_clocks, fast_latency)):
        early = min((item["early"], name) for name, item in clocks.items())
        late = max((item["late"], name) for name, item in clocks.items())
        header.append(f"# clock pin at {corner}: earliest {early[0]:.3f} ns ({early[1]}), latest {late[0]:.3f} ns "
                      f"({late[1]}); engine insertion to its mean register {latency:.3f} ns")
    lines = header + ["\t".join(COLUMNS)] + ["\t".join(row.get(column, "-") for column in COLUMNS) for row in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Gather the engine's port budgets from the budget sessions.")
    parser.add_argument("--raw", type=Path, default=ROOT / "build" / "savu_engine" / "budgets" / "raw")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "savu_engine" / "budgets")
    parser.add_argument("--top", default="savu_tf",
                        help="the top's build folder under build/: savu_tf, or savu_tf_eco for release 1.2")
    arguments = parser.parse_args()
    try:
        for mode in MODES:
            text = mode_budget(arguments.raw, ROOT / "build", mode, arguments.top)
            (arguments.out / f"{mode}.txt").write_text(text)
            print(f"budgets: {arguments.out / (mode + '.txt')}")
    except (BudgetError, OSError, ValueError) as error:
        print(f"budgets: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
