"""Strict antenna check of a GDS, and the judge of its report.

Usage: python3 flow/antenna_strict.py run GDS TOPCELL WORKDIR
       python3 flow/antenna_strict.py judge REPORT.lyrdb
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RATIO_LIMIT = 200.0
RATIO_KEY = re.compile(r"\[#(\w+)\] float: ([0-9.eE+-]+)")

# The kit's deck counts a gate as protected when any diode shares its net,
# even one that only a higher metal joins, so the SRAM-side diodes hide
# nothing from it. These edits count every metal against the gate unless
# the diode is on the net already, as the tool notes for this kit describe.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def fail_to_run(message):
    print("ERROR antenna_strict: " + message)
    sys.exit(2)


def strict_deck(work):
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(decks, "antenna.drc")) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail_to_run("the kit's antenna deck has %d copies of %r, expected one" % (text.count(old), old))
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", "script_dir = '%s'" % decks, text)
    if count != 1:
        fail_to_run("the kit's antenna deck sets script_dir %d times, expected once" % count)
    path = os.path.join(work, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(gds, topcell, work):
    os.makedirs(work, exist_ok=True)
    deck = strict_deck(work)
    report = os.path.join(work, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", "input=" + gds,
                              "-rd", "topcell=" + topcell, "-rd", "report=" + report])
    if status != 0 or not os.path.exists(report):
        fail_to_run("klayout exited %d and wrote %s" % (status, "a report" if os.path.exists(report) else "none"))
    judge(report)


def judge(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail_to_run("cannot read %s: %s" % (report, error))
    if root.find("categories") is None:
        fail_to_run("%s has no rule categories" % report)

    # The cumulative rule marks the same gate once for every layer it
    # reaches, so gates are counted by place.
    gates = {}
    for item in root.iter("item"):
        category = item.find("category").text.strip("'")
        values = [value.text or "" for value in item.find("values")]
        place = values[0]
        ratios = [float(match.group(2)) for value in values for match in [RATIO_KEY.match(value)] if match]
        if not ratios:
            fail_to_run("marker %s at %s carries no ratio" % (category, place[:60]))
        gates[place] = max(gates.get(place, 0.0), max(ratios))
        if not category.startswith("Ant."):
            fail_to_run("unexpected rule %s in %s" % (category, report))

    worst = max(gates.values()) if gates else 0.0
    over = sorted((ratio, place) for place, ratio in gates.items() if ratio > RATIO_LIMIT)
    for ratio, place in over[-5:]:
        print("  ratio %.1f at %s" % (ratio, place[:70]))
    if over:
        print("FAIL antenna_strict: %d gates over a cumulative ratio of %.0f, worst %.1f"
              % (len(over), RATIO_LIMIT, worst))
        sys.exit(1)
    print("PASS antenna_strict: %d markers, worst cumulative ratio %.1f (at most %.0f)"
          % (len(gates), worst, RATIO_LIMIT))


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "run":
        run(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        judge(sys.argv[2])
    else:
        fail_to_run(__doc__.strip())
