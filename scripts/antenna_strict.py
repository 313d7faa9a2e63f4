"""Reads the strict antenna deck's report (scripts/antenna_strict.sh).

python3 scripts/antenna_strict.py REPORT.lyrdb GDS

Each marker is one gate of a net. Markers whose per-layer ratios are all
equal belong to one net, which is listed once: the first layer at which its
cumulative metal ratio reaches the kit's limit of 200, its highest
cumulative ratio, and the place of its first gate in the coordinates of
the cell that holds it (a partition's gate that no top wire reaches is
listed once for its four copies). A net above 220 fails: the deck's strict
count may stand up to 220 (the help text of the machine's sign-off command,
'closing', ihp-sg13g2). A net from 200 to 220 is listed as standing. Any
marker of another rule (poly, contact, via, diode size and well) fails. A
report that lacks a category of the deck, or a marker without its values,
fails too.
"""
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDS = 220.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
EXPECTED = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {f"Ant.{r}_{layer}" for r in "be" for layer in LAYERS} \
    | {f"Ant.{r}_{via}" for r in "df" for via in ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]}


def main():
    report, gds = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL: no readable report {report}: {error}")
        return 1
    categories = {c.findtext("name") for c in root.iter("category")}
    missing = EXPECTED - categories
    if missing:
        print(f"FAIL: the report lacks the deck's categories {sorted(missing)}")
        return 1
    nets = {}
    other = []
    markers = 0
    for item in root.find("items").findall("item"):
        markers += 1
        category = item.findtext("category").strip("'")
        cell = (item.findtext("cell") or "?").strip("'")
        values = {}
        polygon = None
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
        if polygon is None:
            print(f"FAIL: a marker of {category} without its gate's polygon")
            return 1
        layer = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
        polygon = f"{polygon} in {cell}"
        if layer is None:
            other.append((category, polygon))
            continue
        if CUMULATIVE[layer] not in values or not all(f"m{i}_ratio" in values for i in range(1, 6)):
            print(f"FAIL: a marker of {category} without its ratios: {values}")
            return 1
        key = tuple(round(values.get(tag, 0.0), 6) for tag in
                    ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"])
        net = nets.setdefault(key, {"layers": {}, "gates": set()})
        net["layers"][layer] = values[CUMULATIVE[layer]]
        net["gates"].add(polygon)
    failed = 0
    print(f"strict antenna ratios of {gds}: {markers} markers, {len(nets)} nets over {LIMIT:.0f}, "
          f"{len(other)} markers of other rules")
    for key, net in sorted(nets.items(), key=lambda kv: -max(kv[1]["layers"].values())):
        first = min(net["layers"], key=LAYERS.index)
        worst = max(net["layers"].values())
        verdict = "FAIL" if worst > STANDS else "stands"
        failed += verdict == "FAIL"
        gate = sorted(net["gates"])[0]
        print(f"  {verdict}: {worst:.0f} from {first} (cumulative, limit {LIMIT:.0f}), "
              f"{len(net['gates'])} gates, first at {gate}")
    for category, polygon in other:
        print(f"  FAIL: {category} at {polygon}")
        failed += 1
    if failed:
        print(f"FAIL: {failed} nets or markers")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
