#!/usr/bin/env python3
"""The kit's DRC decks, main rules and extra rules, on the surroundings of each kit macro of a GDS.

Sign-off's DRC takes the kit's memories as black boxes, so the memories' own shapes are never held
against their neighbours: against another memory, the top's wires and cells, or a block's edge. This
script cuts a window around each instance of a kit macro out of the merged GDS, with the macro's full
layout in it, and runs the kit's ihp-sg13g2.drc (every table) and sg13g2_maximal.drc on it through the
kit's run_drc.py, without density rules, which only hold over a whole die.

A window is the macro's box grown by BAND um on every side; the clip is the window grown by CONTEXT um
more, the border that the kit's deck gives its own tiles, and markers wholly in that border are cut
edges and are not counted. The clip holds the top's own shapes cut at its edge and every instance that
reaches into it whole, so that the macro keeps the hierarchy that it has alone (a clip that cut cells
into variants gave the extra rules' M2.c1 inside the memory, which the memory alone does not give). Markers of the macro's own layout, found by the same decks on the macro
alone in each rotation and mirror that it is placed in, are counted apart as the kit's. Every other
marker in a window fails the check, and so does a run that did not finish every table, a report that
the script cannot read or place, or a GDS with no kit macro. With --direct only the macros placed in
the top cell itself are taken, not those inside a block.

Writes windows.txt (each window and its macro) and markers.txt (each counted marker) into OUTDIR, and
each run's GDS, logs and report below it.

Usage: kit_drc.py GDS TOPCELL OUTDIR [--pattern RM_IHPSG13_*] [--band 10] [--context 30]
                  [--jobs 4] [--mp 2] [--direct]
Runs with a Python that has the klayout module.
"""
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

TABLE_FOLDERS = ["feol", "beol", "forbidden", "geometry", "pin"]
# Margin in um of the flat cut on which each marker of the deep run is confirmed.
CONFIRM = 10.0


def kit_drc_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("kit_drc: PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    if not (path / "run_drc.py").is_file() or not (path / "rule_decks/sg13g2_maximal.drc").is_file():
        sys.exit(f"kit_drc: the kit's DRC decks are not in {path}")
    return path


def macro_placements(layout, top, pattern, direct=False):
    """Every instance of a cell whose name matches pattern, as (cell, transformation into top), found
    through the hierarchy, or in the top cell alone with direct; a matched cell is not entered."""
    memo = {}

    def below(cell):
        if cell.cell_index() in memo:
            return memo[cell.cell_index()]
        found = []
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index)
            if fnmatch.fnmatchcase(child.name, pattern):
                found.extend((child, inst.dcplx_trans * element) for element in array_elements(inst))
            elif child.child_cells() > 0 and not direct:
                for macro, trans in below(child):
                    found.extend((macro, inst.dcplx_trans * element * trans) for element in array_elements(inst))
        memo[cell.cell_index()] = found
        return found

    return below(top)


def array_elements(inst):
    """The displacements of an instance array's elements (the identity for a single instance)."""
    if not inst.is_regular_array():
        return [db.DCplxTrans()]
    return [db.DCplxTrans(inst.da * i + inst.db * j) for i in range(inst.na) for j in range(inst.nb)]


def orientation(trans):
    """The rotation and mirror of a placement, without its displacement."""
    return db.DCplxTrans(1.0, trans.angle, trans.is_mirror(), 0.0, 0.0)


def orientation_name(trans):
    return f"r{round(trans.angle) % 360}{'m' if trans.is_mirror() else ''}"


def write_clip(layout, top, box, name, path, pattern):
    """A window of the top cell in a cell of its own: the top's own shapes cut at the box, and each
    instance that reaches into the box whole, so that a macro's layout keeps its own hierarchy, as on
    the macro alone. A large instance that crosses the box's edge and is no kit macro (a block) is cut
    at it instead."""
    clip = layout.create_cell(name)
    region = db.Region(db.DBox(box.left, box.bottom, box.right, box.top).to_itype(layout.dbu))
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        if shapes.is_empty():
            continue
        clip.shapes(layer).insert(db.Region(shapes) & region)
        for shape in shapes.each_overlapping(region.bbox()):
            if shape.is_text():
                clip.shapes(layer).insert(shape)
    for inst in top.each_overlapping_inst(region.bbox()):
        placed = inst.bbox()
        whole = fnmatch.fnmatchcase(layout.cell(inst.cell_index).name, pattern)
        if whole or placed.inside(region.bbox()) or placed.width() * placed.height() * layout.dbu ** 2 < 1000.0:
            clip.insert(inst.cell_inst)
        else:
            inner = inst.cell_inst.trans.inverted() * region.bbox() if not inst.is_complex() else \
                inst.cell_inst.cplx_trans.inverted() * region.bbox()
            part = layout.clip(inst.cell_index, inner)
            clip.insert(db.CellInstArray(part, inst.cell_inst.cplx_trans if inst.is_complex() else inst.cell_inst.trans))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(clip.cell_index())
    layout.write(str(path), options)


def write_alone(layout, cell, trans, name, path):
    """The macro alone in a cell of its own, in the rotation and mirror of trans."""
    wrapper = layout.create_cell(name)
    wrapper.insert(db.DCellInstArray(cell.cell_index(), trans))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(wrapper.cell_index())
    layout.write(str(path), options)


def run_decks(gds, topcell, run_dir, mp, deck_dir, mode="deep"):
    """One run of both decks on one GDS, in the decks' deep or flat mode; returns (problems, report
    path)."""
    run_dir.mkdir(parents=True, exist_ok=True)
    command = [os.environ.get("PYTHON_EXE", sys.executable), str(deck_dir / "run_drc.py"),
               f"--path={gds}", f"--topcell={topcell}", f"--run_dir={run_dir}", f"--mp={mp}",
               "--no_density", "--density_thr=1", f"--run_mode={mode}"]
    with open(run_dir / "run.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=run_dir)
    problems = []
    text = (run_dir / "run.log").read_text(errors="replace")
    if "Total DRC Run time" not in text:
        problems.append("the deck runner did not finish")
    if re.search(r"exception|Traceback", text):
        problems.append("the deck runner reported an exception")
    expected = sum(len(list((deck_dir / "rule_decks" / folder).glob("*.drc"))) for folder in TABLE_FOLDERS)
    tables = [p for p in run_dir.glob(f"{Path(gds).stem}_{topcell}_*.log")]
    main_done = [p for p in tables if re.search(r"run for tables '.*' completed in", p.read_text(errors="replace"))]
    extra_done = [p for p in tables if "maximum ruleSet completed in" in p.read_text(errors="replace")]
    if len(main_done) != expected:
        problems.append(f"{len(main_done)} of {expected} main tables finished")
    if len(extra_done) != 1:
        problems.append("the extra rules did not finish")
    reports = list(run_dir.glob(f"{Path(gds).stem}_{topcell}_full.lyrdb"))
    if len(reports) != 1:
        problems.append("no merged report")
        return problems, None
    return problems, reports[0]


def read_markers(report, topcell):
    """Markers as (rule, box in um in the top cell); a marker that the deck keeps in a cell below the
    top counts once for each placement of that cell. Raises on a report of another top cell, or on an
    item without coordinates or without a path to the top."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    if database.top_cell_name != topcell:
        raise ValueError(f"{report}: top cell {database.top_cell_name}, not {topcell}")
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    placements = {}

    def into_top(cell_id, depth=0):
        if cell_id in placements:
            return placements[cell_id]
        cell = cells.get(cell_id)
        if cell is None or depth > 50:
            raise ValueError(f"{report}: a marker's cell has no path to {topcell}")
        if cell.qname() == topcell:
            found = [db.DCplxTrans()]
        else:
            found = [above * reference.trans for reference in cell.each_reference()
                     for above in into_top(reference.parent_cell_id, depth + 1)]
            if not found:
                raise ValueError(f"{report}: cell {cell.qname()} has no placement in {topcell}")
        placements[cell_id] = found
        return found

    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).path().strip("'")
        values = [str(value) for value in item.each_value()]
        numbers = [float(x) for v in values for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", v)]
        if not rule or len(numbers) < 2 or len(numbers) % 2:
            raise ValueError(f"{report}: cannot place the item {values}")
        xs, ys = numbers[0::2], numbers[1::2]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        for trans in into_top(item.cell_id()):
            markers.append((rule, trans * box))
    return markers


def write_confirmation(clip_gds, clip_name, boxes, margin, name, path):
    """The clip's shapes within margin um of the given marker boxes, flattened, in a cell of its own."""
    layout = db.Layout()
    layout.read(str(clip_gds))
    top = layout.cell(clip_name)
    area = db.Region()
    for box in boxes:
        area.insert(box.enlarged(margin, margin).to_itype(layout.dbu))
    area.merge()
    cut = layout.create_cell(name)
    for layer in layout.layer_indexes():
        shapes = db.Region()
        for part in area.each():
            found = db.Region(top.begin_shapes_rec_touching(layer, part.bbox()))
            shapes.insert(found & db.Region(part))
        shapes.merge()
        cut.shapes(layer).insert(shapes)
        for part in area.each():
            texts = top.begin_shapes_rec_touching(layer, part.bbox())
            while not texts.at_end():
                if texts.shape().is_text() and part.bbox().contains(texts.trans() * texts.shape().text.position()):
                    cut.shapes(layer).insert(texts.shape().text.transformed(texts.trans()))
                texts.next()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(cut.cell_index())
    layout.write(str(path), options)


def same_box(a, b, tolerance=0.002):
    return (abs(a.left - b.left) <= tolerance and abs(a.bottom - b.bottom) <= tolerance
            and abs(a.right - b.right) <= tolerance and abs(a.top - b.top) <= tolerance)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out")
    parser.add_argument("--pattern", default="RM_IHPSG13_*")
    parser.add_argument("--band", type=float, default=10.0)
    parser.add_argument("--context", type=float, default=30.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--mp", type=int, default=2)
    parser.add_argument("--direct", action="store_true", help="only the macros placed in the top cell itself")
    args = parser.parse_args()

    deck_dir = kit_drc_dir()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell)
    if top is None:
        sys.exit(f"kit_drc: no cell {args.topcell} in {args.gds}")
    placements = macro_placements(layout, top, args.pattern, args.direct)
    if not placements:
        sys.exit(f"kit_drc: no instance of {args.pattern} under {args.topcell}")

    # Each kit macro alone in each orientation that it is placed in, for its own markers; then a clip
    # around each instance.
    runs = {}
    for name, turn in sorted({(cell.name, orientation_name(trans)) for cell, trans in placements}):
        trans = next(orientation(t) for c, t in placements if c.name == name and orientation_name(t) == turn)
        alone = f"{name}_{turn}"
        path = out / "macros" / f"{alone}.gds"
        path.parent.mkdir(parents=True, exist_ok=True)
        write_alone(layout, layout.cell(name), trans, alone, path)
        runs[("macro", alone)] = (path, alone, out / "macros" / alone)
    kinds = len(runs)
    windows = []
    for k, (cell, trans) in enumerate(placements):
        box = trans * cell.dbbox()
        window = box.enlarged(args.band, args.band)
        clip = window.enlarged(args.context, args.context)
        name = f"clip_{k:02d}"
        path = out / "clips" / f"{name}.gds"
        path.parent.mkdir(parents=True, exist_ok=True)
        write_clip(layout, top, clip, name, path, args.pattern)
        windows.append((name, f"{cell.name}_{orientation_name(trans)}", trans, window))
        runs[("clip", name)] = (path, name, out / "clips" / name)
    with open(out / "windows.txt", "w") as listing:
        for name, alone, trans, window in windows:
            listing.write(f"{name} {alone} {trans} window ({window.left:.3f}, {window.bottom:.3f}) to "
                          f"({window.right:.3f}, {window.top:.3f}) um\n")
    print(f"kit_drc: {len(placements)} kit macro instances under {args.topcell}, {kinds} kinds and orientations")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_decks, gds, topcell, run_dir, args.mp, deck_dir): key
                   for key, (gds, topcell, run_dir) in runs.items()}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    failed = False
    own = {}
    for key, (problems, report) in sorted(results.items()):
        for problem in problems:
            print(f"kit_drc: {key[1]}: {problem}")
            failed = True
        if key[0] == "macro" and report is not None:
            own[key[1]] = read_markers(report, key[1])
            rules = sorted({rule for rule, _ in own[key[1]]})
            print(f"kit_drc: {key[1]} alone: {len(own[key[1]])} markers of the kit's own layout"
                  f"{' (' + ', '.join(rules) + ')' if rules else ''}")
    if failed:
        print("kit_drc: the markers below come from the runs that wrote a report, which may lack tables")

    counted = {}
    kits = 0
    for name, macro, trans, window in windows:
        problems, report = results[("clip", name)]
        if report is None:
            continue
        # The macro alone stands in its orientation at the origin: back to its own frame, then placed.
        into = trans * orientation(trans).inverted()
        own_here = [(rule, into * box) for rule, box in own.get(macro, [])]
        for rule, box in read_markers(report, name):
            if box.right < window.left or box.left > window.right or box.top < window.bottom or box.bottom > window.top:
                continue
            if any(rule == r and same_box(box, b) for r, b in own_here):
                kits += 1
                continue
            counted.setdefault((rule, box.left, box.bottom, box.right, box.top), (rule, box, name, macro))

    # The decks' deep mode gave markers inside the memories that the same decks do not give on the
    # memory alone, nor flat on a cut of that place. Each marker is therefore confirmed on a flat cut of
    # its clip within CONFIRM um of it, in the decks' flat mode: it counts if any marker there touches
    # it, of any rule, since a cut can break the nets that tell NW.b from NW.b1.
    unconfirmed = {}
    by_clip = {}
    for key, (rule, box, name, macro) in counted.items():
        by_clip.setdefault(name, []).append(key)
    confirmations = {}
    for name, keys in by_clip.items():
        cut = f"confirm_{name}"
        path = out / "confirm" / f"{cut}.gds"
        path.parent.mkdir(parents=True, exist_ok=True)
        write_confirmation(runs[("clip", name)][0], name, [counted[k][1] for k in keys], CONFIRM, cut, path)
        confirmations[name] = (path, cut, out / "confirm" / cut)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_decks, gds, cut, run_dir, args.mp, deck_dir, "flat"): name
                   for name, (gds, cut, run_dir) in confirmations.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            problems, report = future.result()
            for problem in problems:
                print(f"kit_drc: confirm_{name}: {problem}")
                failed = True
            if report is None:
                continue
            flat = [b for _, b in read_markers(report, confirmations[name][1])]
            for key in by_clip[name]:
                box = counted[key][1].enlarged(0.005, 0.005)
                if not any(b.right >= box.left and b.left <= box.right and b.top >= box.bottom and b.bottom <= box.top
                           for b in flat):
                    unconfirmed[key] = counted.pop(key)
    for rule, box, name, macro in unconfirmed.values():
        print(f"kit_drc: not counted, no marker on the flat cut: {rule} ({box.left:.3f}, {box.bottom:.3f}) in {name}")

    with open(out / "markers.txt", "w") as listing:
        for rule, box, name, macro in counted.values():
            listing.write(f"{rule} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, {name} at {macro}\n")
    rules = {}
    for rule, box, _, _ in counted.values():
        rules.setdefault(rule, []).append(box)
    for rule, boxes in sorted(rules.items()):
        places = "; ".join(f"({b.left:.3f}, {b.bottom:.3f})" for b in boxes[:3])
        print(f"kit_drc: {rule}: {len(boxes)} markers, at {places}{' and more' if len(boxes) > 3 else ''}")
    print(f"kit_drc: {len(windows)} windows, {kits} markers of the kit's own layout and {len(unconfirmed)} not on "
          f"the flat cut not counted, {len(counted)} counted")
    if counted or failed:
        print("kit_drc: FAIL")
        return 1
    print("kit_drc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
