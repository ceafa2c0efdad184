"""Reads the strict antenna deck's report. Metal ratios up to 220 pass;
this allowance over the deck's 200 was set with the check and is not
derived here. Via ratios pass up to the deck's 20, and any other rule of
the deck fails on its first item."""
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
       "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
METAL_LIMIT = 220.0
VIA_LIMIT = 20.0

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"ANTENNA FAIL no report {path} ({error})")
    sys.exit(1)

categories = {element.findtext("name") for element in root.iter("category")}
if "Ant.b_Metal1" not in categories or "Ant.d_Via1" not in categories:
    print(f"ANTENNA FAIL {path} lists no metal or via rule")
    sys.exit(1)

gates = {}
failures = []
unparsed = 0
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon:")), "")
    corner = re.match(r"polygon: \(([-0-9.]+),([-0-9.]+)", polygon)
    location = f"({float(corner.group(1)):.2f}, {float(corner.group(2)):.2f})" if corner else "(no location)"
    rule = re.match(r"Ant\.([bedf])_(\w+)$", category)
    if not rule or rule.group(2) not in (METAL if rule.group(1) in "be" else VIA):
        failures.append((float("inf"), f"{category} at {location}"))
        continue
    kind, layer = rule.groups()
    key = (METAL if kind in "be" else VIA)[layer]
    figure = None
    for value in values:
        match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", value)
        if match and match.group(1) == key:
            figure = float(match.group(2))
    if figure is None:
        unparsed += 1
        continue
    limit = METAL_LIMIT if kind in "be" else VIA_LIMIT
    gate = (location, "metal" if kind in "be" else "via")
    if gate not in gates or figure > gates[gate][0]:
        gates[gate] = (figure, layer, limit)

accepted = []
for (location, kind), (figure, layer, limit) in gates.items():
    text = f"{kind} ratio {figure:.1f} at {layer} for the gate at {location}, at most {limit:.0f}"
    (failures if figure > limit else accepted).append((figure, text))

flagged = len(gates)
print(f"antenna: {flagged} gates at or over a rule's limit, {len(failures)} over the accepted figure, {unparsed} items unparsed")
for figure, text in sorted(failures, reverse=True)[:20]:
    print(f"  {text}")
for figure, text in sorted(accepted, reverse=True)[:10]:
    print(f"  accepted: {text}")
if failures or unparsed:
    print("ANTENNA FAIL")
    sys.exit(1)
print("ANTENNA PASS")
