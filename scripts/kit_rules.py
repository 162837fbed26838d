"""Two of the kit's layout rules that the sign-off command's drc does not report, run on a GDS.

antenna: the kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc), in a stricter
    copy written at run time into the output folder. The kit's deck counts a diode or a driver on
    the net at every layer once any metal joins it; the copy counts a layer's metal as protected
    only when the metal up to that layer joins a diode, so that a driver or a diode that only a
    higher metal reaches does not protect the lower layers. Every gate is then held to the rule
    without a diode (Ant.b, cumulative metal over gate area, 200 in the kit's rule values). A
    ratio up to 220 stands, since the deck's areas come from the drawn GDS and the technology LEF's
    limit is 200; each ratio from 200 to 220 is listed. Any ratio over 220, or any marker of
    another antenna rule, fails the check.
tm2: the kit's deck with only its TopMetal2 table (run_drc.py --table=topmetal2), recommended
    rules on, as the kit's run script sets by default. Only the recommended rule TM2.bR (5.0 um
    beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um) is judged here, since
    the sign-off command's drc judges TM2.a and TM2.b itself.

A run that stops, times out, or leaves a report that cannot be read fails, as does a report
without the rule's category.

usage: kit_rules.py antenna|tm2 GDS OUTDIR [--timeout SECONDS]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

DECKS = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
TOP = "kenema"
RATIO_LIMIT = 200.0   # Ant.b in the kit's rule values, and the technology LEF's limit
RATIO_STANDS = 220.0  # a ratio up to this stands

# The strict copy: each edit must match exactly once in the kit's deck, or the check stops.
EDITS = [
    # a gate is never judged under the looser rule with a diode
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each layer's ratio sees the diodes that the metal up to that layer joins
    ("{ var =>", '{ "d" => diode, var =>'),
    # and counts that layer's area only where none is joined
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# The cumulative ratio that each Ant.b category is judged on.
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def strict_deck(out):
    text = (DECKS / "rule_decks/antenna.drc").read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck has {text.count(old)} of '{old}', where the strict copy expects one")
        text = text.replace(old, new)
    # The copy lies outside the kit, so the rule values are read from the kit's folder.
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{DECKS / 'rule_decks'}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, where the strict copy expects once")
    deck = out / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def run(command, log, timeout, codes=(0,)):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s: see {log}")
    if result.returncode not in codes:
        fail(f"{command[0]} ended with code {result.returncode}: see {log}")


def read_report(path):
    """[(category, [values])] for each marker, and the set of categories that the report declares."""
    if not path.is_file():
        fail(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"report {path} cannot be read: {error}")
    categories = {node.findtext("name") for node in root.iter("category") if node.find("name") is not None}
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


def property_of(values, name):
    for value in values:
        match = re.fullmatch(rf"\[#{name}\] float: (\S+)", value.strip())
        if match:
            return float(match.group(1))
    return None


def polygon_of(values):
    for value in values:
        if value.startswith("polygon: "):
            points = [tuple(float(v) for v in point.split(",")) for point in value[9:].strip("()").split(";")]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


def antenna(gds, out, timeout):
    deck = strict_deck(out)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    # The deck takes every core for its tiles unless told; four keep it beside the other checks.
    run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={TOP}",
         "-rd", f"report={report}", "-rd", "threads=4"], out / "antenna.log", timeout)
    if "Executing rule Ant.i" not in (out / "antenna.log").read_text():
        fail(f"the antenna deck did not reach its last rule: see {out / 'antenna.log'}")
    categories, items = read_report(report)
    for layer in CUMULATIVE:
        if f"Ant.b_{layer}" not in categories:
            fail(f"report {report} has no category Ant.b_{layer}")

    # Each gate is reported at every layer from the first one over the limit: keep its worst.
    worst = {}
    other = []
    for category, values in items:
        if not category.startswith("Ant.b_"):
            other.append((category, polygon_of(values)))
            continue
        layer = category[len("Ant.b_"):]
        ratio = property_of(values, CUMULATIVE.get(layer, ""))
        where = polygon_of(values)
        if ratio is None or where is None:
            fail(f"a marker of {category} has no ratio or gate: {values}")
        if where not in worst or ratio > worst[where][0]:
            worst[where] = (ratio, layer)
    over = sorted(((ratio, layer, where) for where, (ratio, layer) in worst.items()), reverse=True)
    misses = [entry for entry in over if entry[0] > RATIO_STANDS]
    print(f"antenna: {len(over)} gates at a ratio of {RATIO_LIMIT:.0f} or more, {len(misses)} over {RATIO_STANDS:.0f};"
          f" {len(other)} markers of other antenna rules")
    for ratio, layer, (x, y) in over:
        verdict = "over" if ratio > RATIO_STANDS else "stands, at most"
        print(f"  ratio {ratio:.1f} on {layer} at the gate at ({x:.2f}, {y:.2f}): {verdict} {RATIO_STANDS:.0f}")
    for category, where in other:
        print(f"  {category} at {where}")
    if misses or other:
        fail(f"{len(misses)} gates over an antenna ratio of {RATIO_STANDS:.0f} and {len(other)} markers of other"
             f" antenna rules in {gds}")
    print(f"PASS antenna: no gate over a ratio of {RATIO_STANDS:.0f} in {gds}")


def tm2(gds, out, timeout):
    run_dir = out / "tm2"
    if run_dir.exists():
        for path in run_dir.iterdir():
            path.unlink()
    # The kit's run script ends with code 1 when it finds a marker, so its own log tells a run
    # that ended from one that stopped.
    run([sys.executable, str(DECKS / "run_drc.py"), f"--path={gds}", "--table=topmetal2", f"--topcell={TOP}",
         f"--run_dir={run_dir}"], out / "tm2.log", timeout, codes=(0, 1))
    reports = sorted(run_dir.glob("*topmetal2.lyrdb"))
    if len(reports) != 1:
        fail(f"{len(reports)} TopMetal2 reports in {run_dir}")
    log = "".join(path.read_text() for path in run_dir.glob("*topmetal2.log"))
    if "Executing rule TM2.bR" not in log or "KLayout DRC run for tables 'topmetal2' completed" not in log:
        fail(f"the TopMetal2 table did not run rule TM2.bR to its end: see {run_dir}")
    categories, items = read_report(reports[0])
    if "TM2.bR" not in categories:
        fail(f"report {reports[0]} has no category TM2.bR")
    markers = [values for category, values in items if category == "TM2.bR"]
    print(f"tm2: {len(markers)} markers of TM2.bR")
    for values in markers:
        print(f"  TM2.bR {values[0] if values else ''}")
    if markers:
        fail(f"{len(markers)} markers of TM2.bR in {gds}")
    print(f"PASS tm2: no marker of TM2.bR in {gds}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("rule", choices=["antenna", "tm2"])
    parser.add_argument("gds", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    if not args.gds.is_file():
        fail(f"no GDS {args.gds}")
    args.out.mkdir(parents=True, exist_ok=True)
    {"antenna": antenna, "tm2": tm2}[args.rule](args.gds.resolve(), args.out.resolve(), args.timeout)


if __name__ == "__main__":
    main()
