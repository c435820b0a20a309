"""Run the kit's antenna deck with diodes counted only where they join a net, and judge its report.

The kit's antenna deck counts a net as protected when a diode joins it at any metal level,
also one that a higher metal joins first. This check makes a run-time copy of the deck in
which each layer's area counts only while no diode has yet joined the net, and fails on any
marker. The copy is written to the run folder, never to the repository.

    python3 check_antenna_strict.py --gds GDS --top CELL --out FOLDER [--threads N]
    python3 check_antenna_strict.py --report FILE.lyrdb      (judge a report only)
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

NAME = "check_antenna_strict"


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def make_deck(kit_deck, strict_deck):
    # Count a layer's area only while no diode joins the net, and take no net as protected.
    with open(kit_deck) as source:
        text = source.read()
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the kit's deck has {count} places for the edit '{pattern}', not 1")
    deck_folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{deck_folder}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck has {count} script_dir lines, not 1")
    with open(strict_deck, "w") as target:
        target.write(text)


def judge(report):
    # Count the markers of each rule; any marker fails.
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"the report {report} has no categories or items section")
    rules = [c.findtext("name", "").strip("'") for c in categories.iter("category")]
    if not rules:
        fail(f"the report {report} lists no rule")
    counts = {}
    worst = (0.0, "")
    for item in items.iter("item"):
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        # Sum the metal layers' ratios of the marked gate, and keep the worst gate's place.
        ratio, place = 0.0, ""
        for value in item.iter("value"):
            text = value.text or ""
            metal = re.match(r"\[#(t?m[0-9]_ratio)\] float: ([-0-9.eE+]+)$", text)
            if metal:
                ratio += float(metal.group(2))
            elif text.startswith("polygon: (") and not place:
                place = text[len("polygon: ("):].split(";")[0]
        worst = max(worst, (ratio, place))
    if counts:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        fail(f"{sum(counts.values())} antenna markers: {listed}; "
             f"worst metal ratio {worst[0]:.1f} at ({worst[1]})")
    print(f"{NAME}: PASS no antenna marker in {len(rules)} rules")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--report")
    args = parser.parse_args()

    if args.report:
        judge(args.report)
        return
    if not (args.gds and args.top and args.out):
        fail("give --gds, --top and --out, or --report")
    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                            "drc", "rule_decks", "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    # The deck takes relative paths from the layout's folder: give it absolute ones.
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    strict_deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    make_deck(kit_deck, strict_deck)
    command = ["klayout", "-b", "-r", strict_deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"{NAME}: running the deck on {args.gds}", flush=True)
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"the deck stopped with exit {run.returncode} (see {args.out}/klayout.log)")
    with open(os.path.join(args.out, "klayout.log")) as log:
        errors = [line.strip() for line in log if line.startswith("ERROR")]
    if errors:
        fail(f"the deck stopped: {errors[0]}")
    judge(report)


if __name__ == "__main__":
    main()
