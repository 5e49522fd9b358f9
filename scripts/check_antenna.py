#!/usr/bin/env python3
# Antenna ratios of a GDS, counted the strict way
#
# The kit's antenna deck gives a net a protection diode when any source or
# drain diffusion joins it on any layer, so a long wire whose diffusion only
# joins through a higher metal is judged against the with-diode limit (20000
# in this kit). This check runs a copy of the kit's deck, edited at run time so that
# no net has a diode as a whole and a layer's metal adds to a gate's ratio
# only while the net joined up to that layer has no diffusion over 0.16 um2.
# The copy keeps the deck's ratios as values of its markers, which the check
# reads from the report and judges against the technology LEF's cumulative
# limit of 200, with a margin up to --stand for the pessimism of the count.

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = "libs.tech/klayout/tech/drc/rule_decks"
LIMIT = 200.0

# Ratio value of each cumulative rule, as the deck names its steps
METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
          ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
          ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]

# Every rule the deck outputs, with the value that holds its ratio
RULES = {"Ant.a": None, "Ant.c": None}
for metal, tag in METALS:
    RULES[f"Ant.b_{metal}"] = tag
    RULES[f"Ant.e_{metal}"] = tag
for via, tag in VIAS:
    RULES[f"Ant.d_{via}"] = tag
    RULES[f"Ant.f_{via}"] = tag
RULES.update({"Ant.g": None, "Ant.h": None, "Ant.i": None})

# Only the cumulative metal rules are held to the LEF's 200 with a margin.
# A marker of any other rule fails: the via limit is 20, and no net has a
# diode in the strict count, so Ant.e and Ant.f should never report.
STANDING_RULES = [f"Ant.b_{metal}" for metal, _ in METALS]

FLOAT_VALUE = re.compile(r"^\[#?([^\]]+)\]\s*float:\s*(\S+)$")
GEOMETRY_VALUE = re.compile(r"^(polygon|box|edge|edge-pair|path|point): (.*)$")
POINT = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")
ERROR = re.compile(r"\berror\b", re.IGNORECASE)


def fail(message):
    print(f"check_antenna: FAIL {message}")
    sys.exit(1)


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the strict deck, its log and its report")
    parser.add_argument("--stand", type=float, default=220.0,
                        help="highest cumulative metal ratio that may stand")
    parser.add_argument("--report", help="judge this report of the strict deck without running it")
    args = parser.parse_args()
    if not args.gds and not args.report:
        parser.error("a GDS or --report is needed")
    return args


# Edit the kit's deck into the strict count
def strict_deck(kit):
    rule_dir = os.path.join(kit, DECK)
    deck = os.path.join(rule_dir, "antenna.drc")
    if not os.path.isfile(deck):
        fail(f"no kit deck {deck}")
    edits = [
        ("no net has a diode as a whole", "area(d) > 0.16 ? 1 : 0",
         re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
        ("each layer step sees the diffusion", "{ var =>",
         re.escape("{ var =>"), '{ "d" => diode, var =>'),
        ("a layer counts only before a diffusion joins", "area(#{var})",
         re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
        ("rule values are read from the kit", "script_dir = ...",
         r"^ *script_dir = .*", f"script_dir = '{rule_dir}'"),
    ]
    with open(deck, encoding="utf-8") as text:
        lines = text.read().splitlines(keepends=True)
    matched = [0] * len(edits)
    for number, line in enumerate(lines):
        for index, (_, _, pattern, replacement) in enumerate(edits):
            line, count = re.subn(pattern, lambda _match, new=replacement: new, line, count=1)
            matched[index] += count
        lines[number] = line

    # Each edit must hit exactly one line, or the copy is not the strict count
    for (name, shown, _, _), count in zip(edits, matched):
        if count != 1:
            fail(f"the kit's deck {deck} has {count} lines for the edit '{name}' ({shown}), not 1")
    return deck, "".join(lines)


# The script that made a report must be the strict copy of this kit's deck
def check_generator(generator, report, text):
    match = re.match(r"^drc: script='(.*)'$", generator.strip())
    if not match:
        fail(f"the report names no deck script (generator '{generator}')")
    script = match.group(1)
    if not os.path.isabs(script) and not os.path.isfile(script):
        script = os.path.join(os.path.dirname(report), script)
    try:
        with open(script, encoding="utf-8") as deck:
            made_by = deck.read()
    except OSError:
        fail(f"cannot read {script}, the deck that made the report")
    if made_by != text:
        fail(f"the report was made by {script}, which is not the strict copy of the kit's deck")
    print(f"check_antenna: the report was made by {script}, the strict copy of the kit's deck")


# Run the strict deck and keep its output
def run_deck(deck, args, work):
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "deck.log")
    for old in (report, log):
        if os.path.exists(old):
            os.remove(old)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
               "-rd", f"log={log}"]
    start = time.time()
    run = subprocess.run(command, capture_output=True, text=True, check=False)
    with open(os.path.join(work, "deck.out"), "w", encoding="utf-8") as out:
        out.write(run.stdout + run.stderr)
    print(f"check_antenna: the deck took {time.time() - start:.0f} s")
    if run.returncode != 0:
        print(run.stderr[-2000:])
        fail(f"the strict deck exited with {run.returncode} (output in {work}/deck.out)")

    # The deck's logger drops the severity, so any line naming an error fails
    logged = run.stdout + run.stderr
    if os.path.isfile(log):
        with open(log, encoding="utf-8", errors="replace") as text:
            logged += text.read()
    errors = [line for line in logged.splitlines() if ERROR.search(line)]
    if errors:
        for line in errors[:10]:
            print(f"check_antenna: {line.strip()}")
        fail(f"the deck's log shows {len(errors)} error lines")
    return report


def category_name(text):
    parts = re.findall(r"'([^']*)'|([^.']+)", text.strip())
    return ".".join(quoted or bare for quoted, bare in parts)


# Read the categories, cells and items of a report
def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{path} is not a report database")

    categories = []

    def collect(node, prefix):
        for category in node.findall("category"):
            name = prefix + category.findtext("name", "")
            categories.append(name)
            below = category.find("categories")
            if below is not None:
                collect(below, name + ".")

    collect(root.find("categories"), "")

    cells = {}
    for cell in root.iter("cell"):
        if cell.find("name") is None:
            continue
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        qualified = f"{name}:{variant}" if variant else name
        references = []
        for reference in cell.iter("ref"):
            parent = reference.findtext("parent", "")
            try:
                trans = db.DCplxTrans.from_s(reference.findtext("trans", ""))
            except RuntimeError:
                trans = None
            references.append((parent, trans))
        cells[qualified] = (name, variant, references)

    items = []
    for item in root.find("items").findall("item"):
        values = [value.text or "" for value in item.iter("value")]
        items.append({
            "rule": category_name(item.findtext("category", "")),
            "cell": (item.findtext("cell") or "").strip(),
            "values": values,
        })
    return root.findtext("top-cell", ""), root.findtext("generator", ""), categories, cells, items


# Centre of a marker in its cell, or None
def marker_centre(values):
    for value in values:
        match = GEOMETRY_VALUE.match(value.strip())
        if match:
            points = [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
            if not points:
                return None
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            return db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return None


def marker_values(values):
    found = {}
    for value in values:
        match = FLOAT_VALUE.match(value.strip())
        if match:
            try:
                found[match.group(1)] = float(match.group(2))
            except ValueError:
                pass
    return found


# Placement of a cell in the top by the report's own references
def report_placement(cells, cell, top):
    trans = db.DCplxTrans()
    seen = set()
    while cell != top:
        if cell in seen or cell not in cells or not cells[cell][2]:
            return None
        seen.add(cell)
        parent, step = cells[cell][2][0]
        if step is None:
            return None
        trans = step * trans
        cell = parent
    return [trans]


# Every placement of cells in the top, from the GDS's hierarchy alone
def gds_placements(gds, top_name, names):
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no top cell {top_name} in {gds}")
    known = {}

    def placements(index):
        if index == top.cell_index():
            return [db.DCplxTrans()]
        if index not in known:
            known[index] = []
            found = []
            for parent in layout.cell(index).each_parent_inst():
                above = placements(parent.parent_cell_index())
                for each in parent.child_inst().dcell_inst.each_cplx_trans():
                    found += [trans * each for trans in above]
            known[index] = found
        return known[index]

    result = {}
    for name in names:
        cell = layout.cell(name)
        result[name] = placements(cell.cell_index()) if cell is not None else []
    return result


def main():
    args = parse()
    kit_deck, text = strict_deck(args.kit)
    if args.report:
        report = args.report
        print(f"check_antenna: judging the report {report}, no deck run")
    else:
        if not os.path.isfile(args.gds):
            fail(f"no GDS {args.gds}")
        # The deck takes a relative report path from the GDS's folder, so every path is made absolute
        args.gds = os.path.abspath(args.gds)
        work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="check_antenna."))
        os.makedirs(work, exist_ok=True)
        deck = os.path.join(work, "strict.drc")
        with open(deck, "w", encoding="utf-8") as out:
            out.write(text)
        print(f"check_antenna: strict copy of {kit_deck} in {deck}")
        print(f"check_antenna: running it on {args.gds}, top {args.top}, {args.threads} threads")
        report = run_deck(deck, args, work)
        print(f"check_antenna: report {report}")

    top, generator, categories, cells, items = read_report(report)
    if args.report:
        check_generator(generator, report, text)
    if top != args.top:
        fail(f"the report's top cell is {top or 'not given'}, not {args.top}")

    # Find where each marker's cell is placed in the top
    lower = sorted({item["cell"] for item in items if item["cell"] != top})
    placed = {}
    if lower and args.gds and os.path.isfile(args.gds):
        plain = [cell for cell in lower if cell in cells and not cells[cell][1]]
        found = gds_placements(args.gds, args.top, [cells[cell][0] for cell in plain])
        placed = {cell: found[cells[cell][0]] for cell in plain}
    for cell in lower:
        if cell not in placed:
            placed[cell] = report_placement(cells, cell, top) or []
            if args.gds is None:
                print(f"check_antenna: markers in {cell} are placed by the report's first "
                      "reference only, since no GDS is given")
    placed[top] = [db.DCplxTrans()]

    # Judge every placed marker
    markers = []
    for item in items:
        rule = item["rule"]
        centre = marker_centre(item["values"])
        tag = RULES.get(rule)
        ratio = marker_values(item["values"]).get(tag) if tag else None
        where = f" in {item['cell']}" if item["cell"] != top else ""
        if centre is None or not placed.get(item["cell"]):
            markers.append((rule, ratio, f"at an unreadable place{where}", "fail"))
            continue
        for trans in placed[item["cell"]]:
            point = trans * centre
            place = f"at ({point.x:.3f}, {point.y:.3f}){where}"
            if ratio is None:
                verdict = "fail"
            elif rule in STANDING_RULES and ratio <= args.stand:
                verdict = "standing"
            else:
                verdict = "fail"
            markers.append((rule, ratio, place, verdict))

    order = {rule: index for index, rule in enumerate(RULES)}
    markers.sort(key=lambda marker: (order.get(marker[0], len(order)), marker[0],
                                     -(marker[1] or 0), marker[2]))
    for rule in list(RULES) + sorted(set(categories) - set(RULES)):
        count = sum(1 for marker in markers if marker[0] == rule)
        if rule in categories:
            print(f"check_antenna: {rule} {count} markers")
    for rule, ratio, place, verdict in markers:
        shown = f"ratio {ratio:.2f}" if ratio is not None else "no ratio in the report"
        label = "FAIL" if verdict == "fail" else "standing"
        print(f"check_antenna: {label} {rule} {shown} {place}")

    # Sum up
    missing = [rule for rule in RULES if rule not in categories]
    for rule in missing:
        print(f"check_antenna: FAIL {rule} is not in the report")
    unknown = sorted({marker[0] for marker in markers} - set(RULES))
    for rule in unknown:
        print(f"check_antenna: FAIL markers of {rule}, a rule this check does not know")
    failed = sum(1 for marker in markers if marker[3] == "fail")
    unread = sum(1 for marker in markers if marker[3] == "fail" and marker[1] is None)
    standing = sum(1 for marker in markers if marker[3] == "standing")

    # A gate on a long net has a marker for each cumulative rule it breaks
    def places(verdict):
        count = len({marker[2] for marker in markers if marker[3] == verdict})
        return f"at {count} place" + ("s" if count != 1 else "")

    standing_note = "no marker standing"
    if standing:
        standing_note = (f"{standing} markers standing from {LIMIT:.0f} to {args.stand:.0f} "
                         f"{places('standing')}")
    if failed or missing or unknown:
        parts = []
        if failed:
            unread_note = f" ({unread} without a ratio)" if unread else ""
            parts.append(f"{failed} markers fail {places('fail')}{unread_note}")
        if missing:
            parts.append(f"{len(missing)} rules not in the report")
        if unknown:
            parts.append(f"{len(unknown)} unknown rules")
        print(f"check_antenna: FAIL {', '.join(parts)}, {standing_note}")
        sys.exit(1)
    print(f"check_antenna: PASS {len(RULES)} rules, no marker over {args.stand:.0f}, {standing_note}")


if __name__ == "__main__":
    main()
