"""Run the project's deck of the kit's recommended rules on a GDS.

    python3 scripts/recommended_drc.py GDS TOP --work DIR
    python3 scripts/recommended_drc.py --self-test --work DIR

Sign-off runs signoff/rules/recommended.drc itself on each sealed GDS
(decks.own). This script runs the same deck outside sign-off and lists its
markers; it exits 1 with 'RECOMMENDED FAIL' on any marker, and 2 when the
deck cannot run or leaves no readable report.

--self-test draws a case of the two faults that the chip's power ring had:
two 13 um TopMetal2 ring edges 2.0 um apart over 1,000 um, and a 10 um strap
4.8 um from a 13 um edge over 800 um. Beside them stand the same lines 5.0
and 5.8 um apart, and two 20 um straps 3.0 um apart over 45 um (a run under
the rule's 50 um). The deck must mark the first two alone: a marker at any
of the others, or a fault without one, ends the self-test with exit 3.
"""

import argparse
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "rules" / "recommended.drc"
TOPMETAL2 = (134, 0)

# Self-test case, um: (name, must be marked, rectangles)
CASE = [
    ("ring edges 2.0 um apart", True, [(0, 0, 1000, 13), (0, 15, 1000, 28)]),
    ("strap 4.8 um from a ring edge", True, [(0, 100, 800, 110), (0, 114.8, 800, 127.8)]),
    ("ring edges 5.0 um apart", False, [(0, 300, 1000, 313), (0, 318, 1000, 331)]),
    ("strap 5.8 um from a ring edge", False, [(0, 400, 800, 410), (0, 415.8, 800, 428.8)]),
    ("pad straps 3.0 um apart over 45 um", False, [(0, 600, 45, 620), (0, 623, 45, 643)]),
]


def draw_case(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("recommended_case")
    layer = layout.layer(*TOPMETAL2)
    for _, _, boxes in CASE:
        for box in boxes:
            top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))
    return top.name


def run_deck(gds, top, work):
    report = work / "recommended.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top}",
               "-rd", f"report={report}"]
    run = subprocess.run(command, capture_output=True, text=True)
    (work / "recommended.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"RECOMMENDED ERROR: klayout exited {run.returncode}; see {work / 'recommended.log'}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"RECOMMENDED ERROR: no readable report {report}: {error}")
    rules = [entry.findtext("name") for entry in root.iterfind(".//categories/category")]
    if "TM2.bR" not in rules:
        sys.exit(f"RECOMMENDED ERROR: the report holds no rule TM2.bR (rules: {rules})")
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        numbers = [float(n) for n in text.replace("edge-pair:", " ").replace("(", " ").replace(")", " ")
                   .replace(";", " ").replace("/", " ").replace(",", " ").split()]
        if len(numbers) != 8:
            sys.exit(f"RECOMMENDED ERROR: unread marker '{text}'")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("top", nargs="?")
    parser.add_argument("--work", default="build/checks/recommended")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        gds = work / "recommended_case.gds"
        top = draw_case(gds)
    elif args.gds and args.top:
        gds, top = pathlib.Path(args.gds).resolve(), args.top
    else:
        parser.error("give GDS and TOP, or --self-test")

    markers = run_deck(gds, top, work)
    for rule, x, y in markers:
        print(f"{rule} marker at ({x:.2f}, {y:.2f})")

    if args.self_test:
        wrong = []
        for name, bad, boxes in CASE:
            y0, y1 = min(b[1] for b in boxes), max(b[3] for b in boxes)
            marked = any(y0 <= y <= y1 for _, _, y in markers)
            if marked != bad:
                wrong.append(f"{name}: {'no marker' if bad else 'marked'}")
        if wrong:
            print("RECOMMENDED SELF-TEST WRONG: " + "; ".join(wrong))
            return 3

    if markers:
        rules = sorted({rule for rule, _, _ in markers})
        print(f"RECOMMENDED FAIL: {len(markers)} markers of {', '.join(rules)} in {top}")
        return 1
    print(f"RECOMMENDED PASS: no marker in {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
