import argparse
import csv
import math
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

MARGIN_UM = 1.0
LATCH_UP_UM = 30.0  # the deck looks this far for a tap
WINDOW_UM = 10.0
PIN_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
NUMBER = r"-?\d+(?:\.\d+)?"


def grid(top):
    box = top.dbbox()
    columns, rows = math.ceil(box.width() / WINDOW_UM - 1e-9), math.ceil(box.height() / WINDOW_UM - 1e-9)
    xs = [box.left + box.width() * i / columns for i in range(columns + 1)]
    ys = [box.bottom + box.height() * j / rows for j in range(rows + 1)]
    return columns, rows, xs, ys


def drawn_windows(path, seeds):
    drawn, seen = set(), set()
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if int(row["seed"]) in seeds:
                drawn.add((int(row["column"]), int(row["row"])))
                seen.add(int(row["seed"]))
    if missing := sorted(set(seeds) - seen):
        sys.exit(f"drc_standin: {path} lists no window for seeds {missing}")
    return drawn


def read_stock(path):
    rules = {line.split("#")[0].strip() for line in open(path)} - {""}
    if not rules:
        sys.exit(f"drc_standin: {path} names no rule")
    return rules


def read_pins(path):
    pins = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["layer"] not in PIN_LAYERS:
                sys.exit(f"drc_standin: pin layer {row['layer']} in {path} has no GDS layer here")
            pins.append((row["layer"], db.DBox(*(float(row[k]) for k in ("x1", "y1", "x2", "y2")))))
    if not pins:
        sys.exit(f"drc_standin: {path} holds no pin")
    return pins


# Every shape that touches the window enlarged by the margin is kept whole, so no cut edge reads as a fault.
def cut(layout, top, taps, pins, window, path):
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(db.DVector(MARGIN_UM, MARGIN_UM))
    izone = zone.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        target = cell.shapes(part.layer(info.layer, info.datatype))
        for found in top.begin_shapes_rec_touching(index, izone).each():
            target.insert(found.shape(), found.trans())
    reach = zone.enlarged(db.DVector(LATCH_UP_UM, LATCH_UP_UM)).to_itype(layout.dbu)
    for tap_cell, trans in taps:
        if tap_cell.bbox().transformed(trans).touches(reach):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                target = cell.shapes(part.layer(info.layer, info.datatype))
                for found in tap_cell.begin_shapes_rec(index).each():
                    target.insert(found.shape(), trans * found.trans())
    for layer, box in pins:
        if box.touches(zone):
            cell.shapes(part.layer(PIN_LAYERS[layer], 0)).insert(box.to_itype(layout.dbu))
    part.write(str(path))


def rule_name(name, description):
    """The rule that a report category stands for. The deck gives one rule a blank name (its description
    then starts with the rule), and runs the name of some into their description ("X" "X : text")."""
    head = (name.strip() or description.strip()).split(" :")[0].strip()
    half = len(head) // 2
    return head[:half] if len(head) % 2 == 0 and head[:half] == head[half:] else head


def markers(report):
    """(the rules run, (rule, box) for each item) of a KLayout report database."""
    root = ElementTree.parse(report).getroot()
    rules = {}
    for category in root.find("categories"):
        rules[category.findtext("name")] = rule_name(category.findtext("name"), category.findtext("description") or "")
    found = []
    for item in root.find("items"):
        name = (item.findtext("category") or "")[1:-1]
        values = [v.text or "" for v in item.iter("value")]
        numbers = [float(n) for v in values for n in re.findall(NUMBER, v.split(":", 1)[-1])]
        if name not in rules or not rules[name] or len(numbers) < 2 or len(numbers) % 2:
            raise ValueError(f"{report}: an item reads {name!r} {values!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rules[name], db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return set(rules.values()), found


def run_window(deck, path, log):
    report = path.with_suffix(".lyrdb")
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
    start = time.time()
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=path.parent)
    seconds = time.time() - start
    if done.returncode != 0:
        return None, f"klayout exited {done.returncode} (log {log})", seconds
    if not report.exists():
        return None, f"klayout wrote no report (log {log})", seconds
    try:
        return markers(report), None, seconds
    except (ValueError, ElementTree.ParseError) as error:
        return None, str(error), seconds


def window_of(gds, x, y):
    """Prints the window, as column,row, that holds the point X, Y um of the die of GDS."""
    layout = db.Layout()
    layout.read(gds)
    columns, rows, xs, ys = grid(layout.top_cell())
    column = next((i for i in range(columns) if xs[i] <= x < xs[i + 1]), None)
    row = next((j for j in range(rows) if ys[j] <= y < ys[j + 1]), None)
    if column is None or row is None:
        sys.exit(f"drc_standin: {x}, {y} is outside the die of {gds}")
    print(f"{column},{row}")


def main():
    if sys.argv[1:2] == ["--window-of"]:
        if len(sys.argv) != 5:
            sys.exit("usage: drc_standin.py --window-of GDS X Y")
        return window_of(sys.argv[2], float(sys.argv[3]), float(sys.argv[4]))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--windows", required=True, help="CSV of seed,column,row drawn by signoff's drc check")
    parser.add_argument("--seeds", required=True, help="the seeds whose drc run passed, space separated")
    parser.add_argument("--stock", required=True, help="file naming the stock rule classes")
    parser.add_argument("--pins", required=True, help="CSV from scripts/drc_standin_pins.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="check only these of the windows that no seed drew, as column,row ...")
    args = parser.parse_args()

    start = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("window_*")) + [out / "markers.csv", out / "summary.txt"]:
        old.unlink(missing_ok=True)
    deck = Path(args.deck).resolve()
    if not deck.exists():
        sys.exit(f"drc_standin: no deck at {deck}")
    stock, pins = read_stock(args.stock), read_pins(args.pins)
    seeds = {int(s) for s in args.seeds.split()}
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_standin: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    columns, rows, xs, ys = grid(top)
    drawn = drawn_windows(args.windows, seeds)
    if any(c >= columns or r >= rows for c, r in drawn):
        sys.exit(f"drc_standin: {args.windows} names a window outside the {columns} x {rows} grid")
    todo = sorted(set((c, r) for c in range(columns) for r in range(rows)) - drawn)
    if args.only:
        only = {tuple(int(v) for v in pair.split(",")) for pair in args.only.split()}
        if only - set(todo):
            sys.exit(f"drc_standin: --only names windows that a seed drew or that are off the grid: {sorted(only - set(todo))}")
        todo = sorted(only)
    if not todo:
        sys.exit("drc_standin: no window to check")
    search = top.begin_instances_rec()
    search.targets = "TAPCELL*"
    taps = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]
    if not taps:
        sys.exit("drc_standin: the GDS has no tap cell")

    boxes = {w: db.DBox(xs[w[0]], ys[w[1]], xs[w[0] + 1], ys[w[1] + 1]) for w in todo}
    paths = {w: out / f"window_{w[0]}_{w[1]}.gds" for w in todo}
    for w in todo:
        cut(layout, top, taps, pins, boxes[w], paths[w])
    cut_seconds = time.time() - start
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(todo, pool.map(lambda w: run_window(deck, paths[w], paths[w].with_suffix(".log")), todo)))

    failures, counts, seconds = [], Counter(), []
    rules_ran = set()
    rows_out = []
    for w in todo:
        result, why, took = results[w]
        seconds.append(took)
        if result is None:
            failures.append(f"window {w[0]},{w[1]}: the deck did not run to its end: {why}")
            continue
        categories, found = result
        rules_ran.update(categories)
        # A marker only in the margin is judged with its own window, and one inside a macro pin on the pin's
        # layer belongs to the macro's abstract.
        for rule, box in found:
            inside_pin = any(rule.startswith(layer + ".") and box.inside(pin) for layer, pin in pins)
            if inside_pin:
                kind = "abstract"
            elif not box.touches(boxes[w]):
                kind = "margin"
            elif rule in stock:
                kind = "stock"
            else:
                kind = "beyond"
            counts[rule, kind] += 1
            rows_out.append((w[0], w[1], rule, kind, box.left, box.bottom, box.right, box.top))
    if missing := sorted(stock - rules_ran) if not failures else []:
        failures.append(f"the deck ran no rule named {', '.join(missing[:5])}: the stock list does not match the deck")
    with open(out / "markers.csv", "w") as handle:
        handle.write("column,row,rule,class,x1,y1,x2,y2\n")
        handle.writelines(f"{c},{r},{rule},{kind},{x1:.4f},{y1:.4f},{x2:.4f},{y2:.4f}\n"
                          for c, r, rule, kind, x1, y1, x2, y2 in rows_out)
    beyond = sorted({rule for (rule, kind) in counts if kind == "beyond"})
    for rule in beyond:
        places = [f"window {c},{r} at ({x1:.3f}, {y1:.3f})" for c, r, ru, kind, x1, y1, *_ in rows_out
                  if ru == rule and kind == "beyond"]
        failures.append(f"rule {rule}: {len(places)} markers outside the stock classes, first {places[0]}")
    lines = [f"gds {args.gds}", f"grid {columns} x {rows}; drawn by seeds {' '.join(map(str, sorted(seeds)))}: "
             f"{len(drawn)} windows; checked here: {len(todo)} windows",
             "windows " + " ".join(f"{c},{r}" for c, r in todo),
             f"rules run {len(rules_ran)}; cut {cut_seconds:.0f} s; deck {sum(seconds):.0f} s over {len(todo)} windows "
             f"(longest {max(seconds):.0f} s) with {args.jobs} jobs; wall {time.time() - start:.0f} s"]
    for kind in ("beyond", "stock", "margin", "abstract"):
        per_rule = {rule: n for (rule, k), n in counts.items() if k == kind}
        lines.append(f"{kind} markers {sum(per_rule.values())}: "
                     + (", ".join(f"{rule} {n}" for rule, n in sorted(per_rule.items())) or "none"))
    lines += [f"FAIL {line}" for line in failures]
    lines.append(f"DRC STAND-IN {'FAIL' if failures else 'PASS'}: {len(todo)} windows, "
                 f"{sum(n for (_, k), n in counts.items() if k == 'beyond')} markers outside the stock classes, "
                 f"{sum(n for (_, k), n in counts.items() if k == 'stock')} stock markers")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
