#!/usr/bin/env python3
# Antenna ratios of the SRAM pin nets

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
LISTING = "SRAM.ratios"

# Cumulative ratio that each section judges
RATIO_OF_RULE = {}
for metal, key in zip(METALS, METAL_SUMS):
    RATIO_OF_RULE[f"Ant.b_{metal}"] = key
    RATIO_OF_RULE[f"Ant.e_{metal}"] = key
for via, key in zip(VIAS, VIA_SUMS):
    RATIO_OF_RULE[f"Ant.d_{via}"] = key
    RATIO_OF_RULE[f"Ant.f_{via}"] = key
SECTIONS = ["Ant.a", "Ant.c", *RATIO_OF_RULE, "Ant.g", "Ant.h", "Ant.i", LISTING]

# Pin classes by the name without port letter and bit
CLASSES = [
    ("address", ["ADDR"]),
    ("data in", ["DIN"]),
    ("bit mask", ["BM"]),
    ("enables", ["MEN", "WEN", "REN"]),
    ("clock", ["CLK"]),
    ("delay select", ["DLY"]),
    ("BIST select", ["BIST_EN"]),
    ("BIST address", ["BIST_ADDR"]),
    ("BIST data in", ["BIST_DIN"]),
    ("BIST bit mask", ["BIST_BM"]),
    ("BIST enables", ["BIST_MEN", "BIST_WEN", "BIST_REN"]),
    ("BIST clock", ["BIST_CLK"]),
    ("data out", ["DOUT"]),
]
CLASS_OF_STEM = {stem: name for name, stems in CLASSES for stem in stems}

findings = []


def fail(message):
    findings.append(message)
    print(f"FAIL {message}")


def finish():
    if findings:
        print(f"sram_antennas: FAILED, {len(findings)} findings")
        sys.exit(1)
    print("sram_antennas: PASSED")
    sys.exit(0)


def pin_class(pin):
    stem = re.sub(r"\[\d+\]$", "", re.sub(r"^[AB]_", "", pin))
    return CLASS_OF_STEM.get(stem, stem)


def read_lef(path):
    """Return the macro's size and its signal pins."""
    pins = {}
    size = None
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["SIZE"] and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = "SIGNAL"
        elif name and words[:1] == ["USE"]:
            pins[name] = words[1]
        elif name and words == ["END", name]:
            name = None
    return size, [pin for pin, use in pins.items() if use == "SIGNAL"]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    """Return the macro instances with their masters and places, and the net on each macro pin."""
    instances = {}
    places = {}
    units = 1000.0
    net_of_pin = {}
    section = None
    net = None
    connecting = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and words[2] in masters:
                instances[unescape(words[1])] = words[2]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    places[unescape(words[1])] = (int(placed.group(1)) / units, int(placed.group(2)) / units,
                                                  placed.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    connecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if connecting:
                    head, plus, _ = line.partition("+")
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if unescape(instance) in instances:
                            net_of_pin[(unescape(instance), unescape(pin))] = net
                    if plus or ";" in head:
                        connecting = False
    return instances, places, net_of_pin


def read_report(path):
    database = rdb.ReportDatabase("")
    database.load(str(path))
    sections = {}
    for category in database.each_category():
        sections[category.name()] = {"description": category.description, "items": []}
    names = {category.rdb_id(): category.name() for category in database.each_category()}
    for item in database.each_item():
        polygon = None
        properties = {}
        for value in item.each_value():
            if value.is_polygon():
                polygon = value.polygon()
            elif value.is_box():
                polygon = klayout.db.DPolygon(value.box())
            elif value.tag_id:
                tag = database.tag_name(value.tag_id)
                properties[tag] = value.float() if value.is_float() else value.string()
        sections[names[item.category_id()]]["items"].append((polygon, properties))
    return sections


def gate_key(polygon):
    if polygon is None:
        return None
    box = polygon.bbox()
    return (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def where(key):
    if key is None:
        return "(no shape)"
    return f"({(key[0] + key[2]) / 2:.2f}, {(key[1] + key[3]) / 2:.2f})"


def severity(marks):
    return max(mark[1] if mark[1] is not None else float("inf") for mark in marks)


def layers_of(properties):
    parts = [f"{metal} {properties.get(key, 0.0):.1f}" for metal, key in zip(METALS, METAL_RATIOS)
             if properties.get(key, 0.0) > 0.05]
    return ", ".join(parts) if parts else "no metal"


arguments = argparse.ArgumentParser(description="Antenna ratios of the SRAM pin nets from the stricter deck")
arguments.add_argument("--report", type=Path, required=True)
arguments.add_argument("--def", dest="def_file", type=Path, required=True)
arguments.add_argument("--lef-dir", type=Path, required=True)
arguments.add_argument("--macros", nargs="+", required=True)
arguments.add_argument("--limit", type=float, default=200.0)
arguments.add_argument("--stand", type=float, default=220.0)
arguments.add_argument("--worst", type=int, default=10)
options = arguments.parse_args()

# Read the macros' pins
lef_pins = {}
sizes = {}
for macro in options.macros:
    lef = options.lef_dir / f"{macro}.lef"
    if not lef.is_file():
        fail(f"no LEF for {macro} at {lef}")
        finish()
    sizes[macro], lef_pins[macro] = read_lef(lef)
    print(f"sram_antennas: {macro} has {len(lef_pins[macro])} signal pins")

# Read the macro placement and the nets on their pins
if not options.def_file.is_file():
    fail(f"no DEF at {options.def_file}")
    finish()
instances, places, net_of_pin = read_def(options.def_file, set(options.macros))
print(f"sram_antennas: {len(instances)} macros in {options.def_file}, {len(net_of_pin)} of their pins on nets")
if not instances:
    fail("the DEF places none of the macros")
    finish()

# Take each macro's outline from its place and size
outlines = {}
for instance, master in instances.items():
    if instance not in places:
        fail(f"{instance} has no place in the DEF")
        finish()
    x, y, orientation = places[instance]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    outlines[instance] = (x, y, x + width, y + height)

# Read the report
if not options.report.is_file():
    fail(f"no report at {options.report}")
    finish()
try:
    sections = read_report(options.report)
except Exception as error:
    fail(f"unreadable report {options.report}: {error}")
    finish()
missing = [name for name in SECTIONS if name not in sections]
if missing:
    fail(f"report lacks the sections {', '.join(missing)}")
    finish()
markers = sum(len(sections[name]["items"]) for name in SECTIONS if name != LISTING)
print(f"sram_antennas: {options.report} has {len(sections)} sections and {markers} markers")

# Take each listed gate with its pins
gates = {}
unnamed = set()
for polygon, properties in sections[LISTING]["items"]:
    pins = []
    for text in properties.get("pins", "").split():
        instance, _, label = text.rpartition("/")
        pin = label.replace("<", "[").replace(">", "]")
        if instance not in instances:
            unnamed.add(instance)
            continue
        pins.append((instance, pin))
    gates[gate_key(polygon)] = {"properties": properties, "pins": pins}
if not gates:
    fail(f"section {LISTING} lists no gate")
    finish()
if unnamed:
    fail(f"{len(unnamed)} macros of the report are not in the DEF: {', '.join(sorted(unnamed)[:3])}")

# Worst ratio of each pin's net
# The macro's own gates lie inside its outline, and the rest of the net's gates outside.
worst_of_pin = {}
for key, gate in gates.items():
    metal = gate["properties"].get("sum_m1_tm2", 0.0)
    via = gate["properties"].get("sum_v1_tv2", 0.0)
    for pin in gate["pins"]:
        worst = worst_of_pin.setdefault(pin, {"metal": -1.0, "via": -1.0, "own": -1.0})
        if metal > worst["metal"]:
            worst["metal"], worst["metal_gate"] = metal, key
        worst["via"] = max(worst["via"], via)
        left, bottom, right, top = outlines[pin[0]]
        if left <= key[0] and key[2] <= right and bottom <= key[1] and key[3] <= top:
            worst["own"] = max(worst["own"], metal)
print(f"sram_antennas: {len(gates)} gates on the nets of {len(worst_of_pin)} macro pins")

# Check that every connected pin was seen
unseen = sorted(pin for pin in net_of_pin if pin not in worst_of_pin)
if unseen:
    shown = ", ".join(f"{instance}/{pin}" for instance, pin in unseen[:3])
    fail(f"{len(unseen)} macro pins on a net have no gate in the report: {shown}")

# Worst ratio per pin class
print()
print("sram_antennas: worst cumulative ratios per pin class, metal at the macro's own gates and on the whole net")
print(f"{'class':<14} {'macro':<32} {'pins':>5} {'nets':>5} {'own':>7} {'net':>7} {'via':>6}  worst net at")
classes = [name for name, _ in CLASSES]
classes += sorted({pin_class(pin) for pins in lef_pins.values() for pin in pins} - set(classes))
for name in classes:
    for macro in options.macros:
        pins = [pin for pin in lef_pins[macro] if pin_class(pin) == name]
        if not pins:
            continue
        placed = [(instance, pin) for instance, master in instances.items() if master == macro for pin in pins]
        seen = [worst_of_pin[pin] | {"pin": pin} for pin in placed if pin in worst_of_pin]
        if not seen:
            print(f"{name:<14} {macro:<32} {len(placed):>5} {0:>5} {'-':>7} {'-':>7} {'-':>6}")
            continue
        metal = max(seen, key=lambda worst: worst["metal"])
        via = max(seen, key=lambda worst: worst["via"])
        own = max(worst["own"] for worst in seen)
        shown = f"{own:.1f}" if own >= 0 else "-"
        print(f"{name:<14} {macro:<32} {len(placed):>5} {len(seen):>5} {shown:>7} {metal['metal']:>7.1f} "
              f"{via['via']:>6.2f}  {metal['pin'][0]}/{metal['pin'][1]}")

# Worst nets overall
print()
print(f"sram_antennas: the {options.worst} pin nets with the highest metal ratio")
ranked = sorted(worst_of_pin.items(), key=lambda entry: -entry[1]["metal"])
for (instance, pin), worst in ranked[:options.worst]:
    gate = gates[worst["metal_gate"]]
    print(f"  {worst['metal']:7.1f}  {instance}/{pin}  net {net_of_pin.get((instance, pin), '?')}  "
          f"gate at {where(worst['metal_gate'])}: {layers_of(gate['properties'])}")

# Markers per rule
print()
print(f"{'rule':<18} {'limit':>7} {'markers':>8} {'worst':>8}")
flagged = defaultdict(list)
for name in SECTIONS:
    if name == LISTING:
        continue
    section = sections[name]
    ratio_key = RATIO_OF_RULE.get(name)
    limit = []
    if ratio_key or name in ("Ant.a", "Ant.c"):
        limit = re.findall(r"[:=] (\d+(?:\.\d+)?)\.?$", section["description"])
    worst = None
    for polygon, properties in section["items"]:
        ratio = properties.get(ratio_key) if ratio_key else None
        if ratio is not None:
            worst = ratio if worst is None else max(worst, ratio)
        flagged[gate_key(polygon)].append((name, ratio, float(limit[-1]) if limit else None))
    shown = f"{worst:.1f}" if worst is not None else "-"
    print(f"{name:<18} {limit[-1] if limit else '-':>7} {len(section['items']):>8} {shown:>8}")
print()

# Judge each gate with a marker
standing = 0
for key, marks in sorted(flagged.items(), key=lambda entry: -severity(entry[1])):
    gate = gates.get(key)
    place = ", ".join(f"{instance}/{pin}" for instance, pin in gate["pins"]) if gate else "a net without a macro pin"
    rules = [mark[0] for mark in marks]
    worst = max(marks, key=lambda mark: severity([mark]))
    bounded = all(mark[1] is not None and mark[2] == options.limit and mark[1] <= options.stand for mark in marks)
    ratio = f"ratio {worst[1]:.1f}" if worst[1] is not None else "no ratio"
    layers = layers_of(gate["properties"]) if gate else "ratios not listed"
    line = f"gate at {where(key)} on {place}: {rules[0]} to {rules[-1]}, {ratio} against {worst[2]}; {layers}"
    if bounded:
        standing += 1
        print(f"STAND {line}")
    else:
        fail(line)
print(f"sram_antennas: {len(flagged)} gates with markers, {standing} standing at a ratio up to {options.stand:g}")
finish()
