"""Markers and worst ratios of an antenna run's report database."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POINT = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
LIMIT = re.compile(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")

# The cumulative ratio that each rule judges, by the layer in its name
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def judged(category, values):
    rule, _, layer = category.partition("_")
    name = METALS.get(layer) if rule in ("Ant.b", "Ant.e") else VIAS.get(layer) if rule in ("Ant.d", "Ant.f") else None
    if name in values:
        return values[name]
    return max(values.values()) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb")
    parser.add_argument("--limit", type=float, default=200.0, help="the metal ratio limit that the allowance widens")
    parser.add_argument("--allowed", type=float, default=220.0, help="the largest metal ratio that may stand")
    args = parser.parse_args()

    root = ElementTree.parse(args.lyrdb).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = LIMIT.search(category.findtext("description") or "")
        if name and match:
            limits[name] = float(match.group(1))

    markers = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        values = {}
        box = ""
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif not box and text.split(":")[0] in ("polygon", "box", "edge-pair", "edge"):
                points = [(float(x), float(y)) for x, y in POINT.findall(text)]
                if points:
                    xs, ys = zip(*points)
                    box = f"({min(xs):.2f},{min(ys):.2f})-({max(xs):.2f},{max(ys):.2f})"
        markers.append((category, item.findtext("cell"), box, judged(category, values)))

    print(f"{len(markers)} markers")
    for category in sorted({marker[0] for marker in markers}):
        ratios = [marker[3] for marker in markers if marker[0] == category and marker[3] is not None]
        limit = limits.get(category)
        worst = f"{max(ratios):.1f}" if ratios else "-"
        count = sum(marker[0] == category for marker in markers)
        print(f"{category}: {count} markers, worst ratio {worst}, limit {limit}")

    # A gate over the limit after Metal4 is flagged again at every layer above, so markers are
    # listed once per place with every rule that flags them.
    places = {}
    for category, cell, box, ratio in markers:
        place = places.setdefault((cell, box), {"ratio": None, "rules": [], "allowed": None})
        place["rules"].append(category)
        if ratio is not None and (place["ratio"] is None or ratio > place["ratio"]):
            place["ratio"] = ratio
        limit = limits.get(category)
        allowed = args.allowed if limit == args.limit else limit
        if allowed is not None and (place["allowed"] is None or allowed < place["allowed"]):
            place["allowed"] = allowed
    over = 0
    print(f"{len(places)} places, worst first:")
    for (cell, box), place in sorted(places.items(), key=lambda item: -(item[1]["ratio"] or 0)):
        ratio = place["ratio"]
        beyond = place["allowed"] is None or ratio is None or ratio > place["allowed"]
        over += beyond
        shown = "-" if ratio is None else f"{ratio:.1f}"
        print(f"  {shown:>8}  {cell} {box}  {' '.join(sorted(place['rules']))}{'  over' if beyond else ''}")
    verdict = "FAIL" if over else "PASS"
    print(f"ANTENNA_STRICT {verdict}: {len(markers)} markers at {len(places)} places, {over} beyond what may stand"
          f" (metal ratio {args.allowed:g} against the limit of {args.limit:g})")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
