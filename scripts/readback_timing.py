#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "bist", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
# The written SDC takes its port budgets' reference register over all three corners, where sign-off
# takes one at each corner alone. On the sign-off extraction of release 1.4's top the clock pin
# nearest the mean at every corner, a memory's, lies 7.5 ps from the slow corner's mean and 6.7 ps
# from the fast one's, and the top's port paths at the fast corner read back 6.7 ps from sign-off's
# for that reason (runs/30_spine_seam.rst).
TOLERANCE = 0.010


class ReadbackError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF FIGURES
# The figures count only if sign-off read the layout that the views come from. A level's views and SDCs
# lie in its build folder and its figures in its sign-off run, both named after the level unless given:
# the ECO of release 1.2 keeps the top savu_tf in build/savu_tf_eco, signed off as savu_tf_eco.
def signoff_figures(level, signoff, build, run):
    report = signoff / run / "report.json"
    if not report.is_file():
        raise ReadbackError(f"no sign-off report {report}")
    data = json.loads(report.read_text())
    layout = f"build/{build}/final.def"
    if data.get("inputs", {}).get(layout) != sha256(ROOT / layout):
        raise ReadbackError(f"{report} was made from another {layout}")
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in data.get("figures", {}):
                    raise ReadbackError(f"{report} has no figure {key}")
                figures[(mode, corner, kind)] = data["figures"][key]
    return figures


# ONE SESSION
def session(level, mode, corner, sdc_folder, signoff, out, build, run):
    folder = out / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, READBACK_LEVEL=level, READBACK_MODE=mode, READBACK_CORNER=corner,
               READBACK_OUT=str(folder), READBACK_SDC=str(sdc_folder / f"{mode}.sdc"),
               READBACK_NETLIST=f"build/{build}/{level}.v",
               READBACK_SPEF=str(signoff / run / "parasitics" / f"{corner}.spef"))
    log = folder / "session.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit",
                                 str(ROOT / "scripts" / "readback_timing.tcl")],
                                cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    lines = log.read_text(errors="replace").splitlines()
    # The readers only warn on a name that the netlist lacks, so every warning fails the session.
    problems = [line for line in lines if line.startswith("Warning") or line.startswith("Error")]
    summary = [line.split() for line in lines if line.startswith(f"readback {level} {mode} {corner} ")]
    if result.returncode != 0 or problems or len(summary) != 1 or len(summary[0]) != 8:
        first = problems[0] if problems else f"exit {result.returncode}"
        raise ReadbackError(f"{mode} {corner}: session failed, {first} (see {log})")
    setup, hold, unannotated, partial = summary[0][4:]
    if int(unannotated) or int(partial):
        raise ReadbackError(f"{mode} {corner}: {unannotated} unannotated and {partial} partially annotated "
                            f"drivers (see {folder / 'annotation.rpt'})")
    return float(setup), float(hold)


def main():
    parser = argparse.ArgumentParser(description="Time a level's written SDCs on its final netlist and the "
                                                 "sign-off parasitics, against the sign-off figures.")
    parser.add_argument("level")
    parser.add_argument("--build", help="folder under build/ with the level's final layout, netlist and SDCs "
                                        "(default LEVEL)")
    parser.add_argument("--run", help="sign-off run folder under --signoff with the figures and parasitics "
                                      "(default LEVEL)")
    parser.add_argument("--sdc", type=Path, help="folder of the written SDCs (default build/BUILD/sdc)")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff")
    parser.add_argument("--out", type=Path, help="results folder (default build/BUILD/readback)")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    level = arguments.level
    build = arguments.build or level
    signoff_run = arguments.run or level
    sdc_folder = arguments.sdc or ROOT / "build" / build / "sdc"
    out = arguments.out or ROOT / "build" / build / "readback"

    try:
        figures = signoff_figures(level, arguments.signoff, build, signoff_run)
        runs = [(mode, corner) for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(arguments.jobs) as pool:
            futures = {run: pool.submit(session, level, *run, sdc_folder, arguments.signoff, out, build,
                                        signoff_run) for run in runs}
            results = {run: future.result() for run, future in futures.items()}
    except (ReadbackError, OSError, subprocess.TimeoutExpired) as error:
        print(f"readback: FAIL {level}, {error}")
        return 1

    # COMPARISON
    rows = [["level", "mode", "corner", "setup", "signoff_setup", "setup_ps", "hold", "signoff_hold", "hold_ps",
             "result"]]
    failed = 0
    for mode, corner in runs:
        setup, hold = results[(mode, corner)]
        signed_setup = figures[(mode, corner, "setup")]
        signed_hold = figures[(mode, corner, "hold")]
        good = abs(setup - signed_setup) <= TOLERANCE and abs(hold - signed_hold) <= TOLERANCE
        failed += not good
        rows.append([level, mode, corner, f"{setup:.4f}", f"{signed_setup:.4f}",
                     f"{(setup - signed_setup) * 1000:+.1f}", f"{hold:.4f}", f"{signed_hold:.4f}",
                     f"{(hold - signed_hold) * 1000:+.1f}", "pass" if good else "FAIL"])
    text = "\n".join("\t".join(row) for row in rows) + "\n"
    (out / "summary.tsv").write_text(text)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if failed:
        print(f"readback: FAIL {level}, {failed} of {len(runs)} sessions differ from sign-off by more than "
              f"{TOLERANCE * 1000:.0f} ps")
        return 1
    print(f"readback: PASS {level}, {len(runs)} sessions within {TOLERANCE * 1000:.0f} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
