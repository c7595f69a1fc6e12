#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of both placed levels
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

# Starting utilization of the top core, flat over both levels
TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0

# Chains per level, and the spread of lengths allowed among the chains of
# one clock
CHAINS = {"orc_top": 12, "orc_cal": 4}
CHAIN_SPREAD = 0.10

# Net fan-out that the scan enable tree may reach at any stage
SCAN_ENABLE_FANOUT = 16

# Spare groups of each level, the reach of a group (Manhattan, cell centre
# to group centre), the kit's fanout limit that spare ties and the networks
# feeding spares keep to, and the mix of every group: cell, count and the
# pins that join networks, every other input being tied low
SPARE_GROUPS = {"orc_top": 29, "orc_cal": 13}
SPARE_REACH = 300.0
SPARE_FANOUT = 8
SPARE_MIX = {
    "flop":  ("sg13g2_sdfrbpq_1", 2, ("CLK", "RESET_B", "SCE")),
    "gate":  ("sg13g2_slgcp_1",   1, ("CLK", "GATE")),
    "nand":  ("sg13g2_nand2_1",   4, ()),
    "nor":   ("sg13g2_nor2_1",    4, ()),
    "aoi":   ("sg13g2_a21oi_1",   2, ()),
    "oai":   ("sg13g2_o21ai_1",   2, ()),
    "mux":   ("sg13g2_mux2_1",    2, ()),
    "xor":   ("sg13g2_xor2_1",    1, ()),
    "inv":   ("sg13g2_inv_1",     4, ()),
    "buf":   ("sg13g2_buf_4",     2, ()),
    "diode": ("sg13g2_antennanp", 2, ()),
    "tielo": ("sg13g2_tielo",     7, ()),
}
SPARE = re.compile(rf"^spare_g(\d\d)_({'|'.join(SPARE_MIX)})(\d+)$")
SPARE_FLOP = re.compile(r"^spare_g\d\d_flop\d+$")
SPARE_TIE_NET = re.compile(r"^spare_g(\d\d)_low\d+$")
SPARE_MAP_COLUMNS = ["instance", "cell", "group", "x_um", "y_um", "tied", "networks"]
REVISION_TIE = re.compile(r"u_revision.*u_bit.*_(high|low)$")
REVISION_TIES = 16
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")

# DEF orientations of the turns the flow uses
R0, MX = "N", "FS"

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
FIRST_SYNC_STAGE = re.compile(r"(^|[./])meta\b")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


class Faults:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        if not passed:
            self.items.append(text)
        return passed


# ---- Readers ----------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size, class and pin directions of every macro and site in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            macros[found.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                      "class": "SITE", "pins": {}}
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = found.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                layers = re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "layers": set(layers),
                }
            macros[found.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins,
            }
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site = found.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups()[1:])
        rows.append((site, x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y - 1, 0) * step_y) / units))

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
        entry = {"master": found.group(2), "status": None}
        if placed:
            entry.update(status=placed.group(1), x=int(placed.group(2)) / units,
                         y=int(placed.group(3)) / units, orient=placed.group(4))
        components[unescape(found.group(1))] = entry

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        body = found.group(2)
        net = re.search(r"\+\s+NET\s+(\S+)", body)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        entry = {"net": unescape(net.group(1)) if net else None, "use": use.group(1) if use else "SIGNAL",
                 "direction": direction.group(1) if direction else None,
                 "layers": {layer[0] for layer in layers}, "shapes": []}
        if placed:
            px, py = int(placed.group(1)), int(placed.group(2))
            for layer, x1, y1, x2, y2 in layers:
                entry["shapes"].append((layer, (px + int(x1)) / units, (py + int(y1)) / units,
                                        (px + int(x2)) / units, (py + int(y2)) / units))
            entry["x"], entry["y"] = px / units, py / units
        pins.setdefault(unescape(found.group(1)), []).append(entry)

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        # Connections come before the first option; a routed DEF's wiring
        # follows with points of the same form
        listed = re.split(r"\s\+\s", found.group(2), maxsplit=1)[0]
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", listed)]
        nets[unescape(found.group(1))] = connections

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    special_layers = set(re.findall(r"(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD)|NEW)\s+(\S+)", special.group(1))) if special else set()
    stripes = []
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", special.group(1) if special else "", re.M | re.S):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                found.group(2)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs, ys = sorted((int(x1), int(x2))), sorted((int(y1), int(y2)))
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1]) if xs[0] == xs[1] else (xs[0], ys[0] - half, xs[1], ys[1] + half)
            stripes.append((found.group(1), layer, *(value / units for value in box)))

    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers, "stripes": stripes}


def read_guides(path):
    layers = set()
    boxes = []
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 5 and parts[4] in LAYERS:
            layers.add(parts[4])
            boxes.append((parts[4], *(int(value) for value in parts[:4])))
    return layers, boxes


def read_settings(path):
    """The plain numeric settings of a flow setup file."""
    return {name: float(value)
            for name, value in re.findall(r"^set\s+(\w+)\s+([-\d.]+)\s*$", Path(path).read_text(), re.M)}


def synthesized_area(path, lef):
    area = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S", Path(path).read_text(), re.M):
        cell = lef[master]
        area += cell["width"] * cell["height"]
    return area


# ---- Geometry ---------------------------------------------------------------

def outline(component, lef):
    cell = lef[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b, margin=0.001):
    """Boxes share area, not only an edge (margin in um against rounding)."""
    return (a[0] < b[2] - margin and b[0] < a[2] - margin
            and a[1] < b[3] - margin and b[1] < a[3] - margin)


def core_of(design, lef):
    """Rows and macros together span the core."""
    boxes = [(x1, y1, x2, y2 + lef[site]["height"]) for site, x1, y1, x2, y2 in design["rows"]]
    boxes += [outline(part, lef) for part in design["components"].values()
              if lef[part["master"]]["class"] == "BLOCK"]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def cells(design, lef, kind):
    return {name: part for name, part in design["components"].items()
            if (lef[part["master"]]["class"] == "BLOCK") == (kind == "macro")}


def macro_named(design, lef, name):
    pattern = re.compile(rf"(^|[./]){re.escape(name)}([./]|$)")
    found = [key for key in cells(design, lef, "macro") if pattern.search(key)]
    return found[0] if len(found) == 1 else None


# ---- Checks -----------------------------------------------------------------

class Connectivity:
    """Loads, drivers and ports of every net of a placed level."""

    def __init__(self, design, lef):
        self.components = design["components"]
        self.loads, self.driver, self.pin_net, self.ports = {}, {}, {}, {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                elif lef[self.components[inst]["master"]]["pins"][pin]["direction"] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def through_buffers(self, net):
        """Loads reached from a net through buffers and pairs of inverters,
        and the ports on the way, all at the net's own polarity."""
        found, reached, queue, seen = [], [], [(net, False)], set()
        while queue:
            current, inverted = queue.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            if not inverted:
                reached += self.ports.get(current, [])
            for inst, pin in self.loads.get(current, []):
                if BUFFER.match(self.master(inst)):
                    queue.append((self.pin_net.get((inst, "X")), inverted))
                elif INVERTER.match(self.master(inst)):
                    queue.append((self.pin_net.get((inst, "Y")), not inverted))
                elif not inverted:
                    found.append((inst, pin))
        return found, reached



def check_utilization(faults, top, cal, lef, netlists):
    core = core_of(top, lef)
    top_cells = sum(area(outline(part, lef)) for part in cells(top, lef, "cell").values())
    cal_cells = sum(area(outline(part, lef)) for part in cells(cal, lef, "cell").values())
    srams = [part for design in (top, cal) for part in cells(design, lef, "macro").values()
             if part["master"].startswith("RM_IHPSG13")]
    sram_area = sum(area(outline(part, lef)) for part in srams)
    cal_core = core_of(cal, lef)

    synthesized = sum(synthesized_area(path, lef) for path in netlists)
    starting = 100 * (synthesized + sram_area) / area(core)
    placed = 100 * (top_cells + cal_cells + sram_area) / area(core)
    top_macros = sum(area(outline(part, lef)) for part in cells(top, lef, "macro").values())
    top_level = 100 * (top_cells + top_macros) / area(core)
    cal_level = 100 * (cal_cells + sum(area(outline(part, lef)) for part in cells(cal, lef, "macro").values())) / area(cal_core)

    print(f"utilization: {len(srams)} SRAMs {sram_area:,.0f} um2, synthesized cells {synthesized:,.0f} um2, "
          f"top core {area(core):,.0f} um2")
    print(f"utilization: flat {starting:.1f}% as synthesized, {placed:.1f}% placed; "
          f"orc_top {top_level:.1f}% with the partition as one block, orc_cal {cal_level:.1f}%")
    faults.check(len(srams) == 12, f"utilization: {len(srams)} SRAMs counted, not 12")
    faults.check(abs(starting - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization: flat starting figure {starting:.1f}% is not {TARGET_UTILIZATION:.0f}% "
                 f"within {UTILIZATION_TOLERANCE:.0f} point")


def check_keepouts(faults, design, lef, settings, level):
    halo_x, halo_y = settings["halo_x"], settings["halo_y"]
    macros = [(name, outline(part, lef)) for name, part in cells(design, lef, "macro").items()]
    faults.check(all(part["status"] in ("FIXED", "FIRM") for part in cells(design, lef, "macro").values()),
                 f"{level}: a macro is not fixed")
    inside = []
    for name, part in cells(design, lef, "cell").items():
        if not faults.check(part["status"] is not None, f"{level}: {name} is not placed"):
            continue
        box = outline(part, lef)
        for macro, keepout in macros:
            keepout = (keepout[0] - halo_x, keepout[1] - halo_y, keepout[2] + halo_x, keepout[3] + halo_y)
            if overlaps(box, keepout):
                inside.append(f"{name} by {macro}")
    faults.check(not inside, f"{level}: {len(inside)} cells lie within macro halos, such as {inside[:3]}")
    print(f"keep-outs: {level}, {len(macros)} macros, halo {halo_x} x {halo_y} um, {len(inside)} cells inside")


def check_pins(faults, design, lef, level, supply_layer, allowed, west_table=None, partition_top=None):
    die = design["die"]
    signals = {name: entries[0] for name, entries in design["pins"].items() if entries[0]["use"] == "SIGNAL"}
    supplies = {name: entries for name, entries in design["pins"].items() if entries[0]["use"] != "SIGNAL"}

    def edge(pin):
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 <= die[0]:
                return "west"
            if x2 >= die[2]:
                return "east"
            if y1 <= die[1]:
                return "south"
            if y2 >= die[3]:
                return "north"
        return "inside"

    west = {}
    if west_table:
        with open(west_table) as table:
            rows = [line for line in table if not line.startswith("#")]
        west = {row["pin"]: row for row in csv.DictReader(rows)}
    for name, pin in signals.items():
        side = edge(pin)
        if name in west:
            row = west[name]
            faults.check(side == "west", f"{level}: {name} stands on the {side} edge, not the west")
            centre = [(y1 + y2) / 2 for _, _, y1, _, y2 in pin["shapes"]]
            faults.check(centre and abs(centre[0] - float(row["y_um"])) < 0.01,
                         f"{level}: {name} stands at y {centre[0] if centre else None}, the table says {row['y_um']}")
            faults.check(pin["layers"] == {row["layer"]}, f"{level}: {name} is on {pin['layers']}")
            faults.check(partition_top is None or float(row["y_um"]) > partition_top,
                         f"{level}: {name} lies beside the partition")
        else:
            faults.check(side == "north", f"{level}: {name} stands on the {side} edge, not the north")
        faults.check(pin["layers"] <= allowed, f"{level}: {name} is on {pin['layers']}")
    for name in west:
        faults.check(name in signals, f"{level}: the pin table names {name}, which the design lacks")
    if west:
        pixel = [float(row["y_um"]) for row in west.values() if row["group"] == "pixel"]
        move = [float(row["y_um"]) for row in west.values() if row["group"] == "move"]
        faults.check(min(pixel) > max(move), f"{level}: the pixel group is not north of the move group")
    for name, entries in supplies.items():
        layers = set().union(*(entry["layers"] for entry in entries))
        faults.check(layers == {supply_layer}, f"{level}: supply pin {name} is on {layers}, not {supply_layer}")
    print(f"pins: {level}, {len(signals)} signal pins ({len(west)} from the west table), supply pins "
          f"{', '.join(sorted(supplies))} on {supply_layer}")


def check_partition_macros(faults, cal, lef, settings):
    core = core_of(cal, lef)
    banks = sorted((part for part in cells(cal, lef, "macro").values()), key=lambda part: part["y"])
    faults.check(len(banks) == 4, f"orc_cal: {len(banks)} histogram macros, not 4")
    if len(banks) != 4:
        return
    faults.check([part["orient"] for part in banks] == [MX, R0, MX, R0],
                 f"orc_cal: histogram orientations south to north are {[part['orient'] for part in banks]}")
    for part in banks:
        box = outline(part, lef)
        faults.check(abs(box[2] - core[2]) < 0.5, "orc_cal: a histogram macro is off the east edge")
    for lower, upper in ((banks[0], banks[1]), (banks[2], banks[3])):
        channel = outline(upper, lef)[1] - outline(lower, lef)[3]
        faults.check(abs(channel - settings["pair_channel"]) < 0.01,
                     f"orc_cal: a pair channel is {channel:.2f} um, the flow sets {settings['pair_channel']}")
    logic_east = min(outline(part, lef)[0] for part in banks)
    pins = [entries[0] for entries in cal["pins"].values() if entries[0]["use"] == "SIGNAL"]
    faults.check(all(shape[3] <= logic_east for pin in pins for shape in pin["shapes"]),
                 "orc_cal: a pin stands beyond the logic column")
    print(f"macros: orc_cal, histogram column at x {logic_east:.2f}, pair channels {settings['pair_channel']} um")


def check_top_macros(faults, top, lef, settings):
    core = core_of(top, lef)
    names = ["u_occ", "u_log", "u_tgt", "u_thr", "u_wt3", "u_wt2", "u_wt1", "u_wt0"]
    found = {name: macro_named(top, lef, name) for name in names + ["u_cal"]}
    for name, key in found.items():
        faults.check(key is not None, f"orc_top: no single macro {name}")
    if None in found.values():
        return
    part = {name: top["components"][key] for name, key in found.items()}
    box = {name: outline(part[name], lef) for name in part}

    partition = box["u_cal"]
    faults.check(part["u_cal"]["orient"] == R0, "orc_top: the partition is turned")
    faults.check(abs(partition[0] - core[0]) < 0.01 and abs(partition[1] - core[1]) < 0.01
                 and abs(partition[2] - core[2]) < 0.5,
                 "orc_top: the partition does not span the core along its south edge")

    expected = {"u_occ": R0, "u_log": R0, "u_tgt": MX, "u_thr": R0, "u_wt3": MX, "u_wt2": R0, "u_wt1": MX, "u_wt0": R0}
    for name, orient in expected.items():
        faults.check(part[name]["orient"] == orient, f"orc_top: {name} is {part[name]['orient']}, not {orient}")
        faults.check(abs(box[name][2] - core[2]) < 0.5 or name == "u_log", f"orc_top: {name} is off the east edge")
    faults.check(abs(box["u_occ"][1] - box["u_log"][1]) < 0.01 and box["u_log"][2] <= box["u_occ"][0],
                 "orc_top: the loss log does not stand west of the occupancy images")
    faults.check(box["u_occ"][1] > partition[3], "orc_top: the column foot is not above the partition")
    for south, north in (("u_tgt", "u_thr"), ("u_wt3", "u_wt2"), ("u_wt1", "u_wt0")):
        channel = box[north][1] - box[south][3]
        faults.check(abs(channel - settings["pair_channel"]) < 0.01,
                     f"orc_top: the {south}/{north} channel is {channel:.2f} um")
    order = [box[name][1] for name in names[1:]]
    faults.check(order == sorted(order), "orc_top: the column is not in order from the foot northwards")

    # Clamps and input holds in the band over the partition
    clamps = [(name, item) for name, item in cells(top, lef, "cell").items()
              if item["master"] == "sg13g2_and2_1" and re.match(r"^u_iso[./].*[./]u_cell$", name)]
    band = partition[3] + settings["clamp_band"]
    outside = [name for name, item in clamps if not partition[3] <= item["y"] <= band]
    faults.check(clamps and not outside, f"orc_top: {len(outside)} of {len(clamps)} clamps lie outside the clamp band")
    print(f"macros: orc_top, partition {partition[2] - partition[0]:.2f} x {partition[3] - partition[1]:.2f} um, "
          f"{len(clamps)} clamps and holds in the band")


def check_taps(faults, top, partition):
    """A TopMetal1 strap of the tap's net runs through each of the chip's taps."""
    width, height = top["die"][2] - top["die"][0], top["die"][3] - top["die"][1]
    taps = [("VDD" if k % 2 == 0 else "VSS", (2 * k + 1) * width / 20, height / 2) for k in range(10)]
    taps += [("VDD_CAL", (2 * k + 1) * width / 8, (partition[1] + partition[3]) / 2) for k in range(4)]
    for net, x, y in taps:
        covered = any(owner == net and layer == "TopMetal1" and x1 <= x <= x2 and y1 <= y <= y2
                      for owner, layer, x1, y1, x2, y2 in top["stripes"])
        faults.check(covered, f"orc_top: no TopMetal1 strap of {net} runs through the tap at ({x:.2f}, {y:.2f})")
    over = [(owner, x1) for owner, layer, x1, y1, x2, y2 in top["stripes"] if layer == "TopMetal1"
            and owner == "VDD_CAL" and (y2 > partition[3] + 0.01 or y1 < partition[1] - 0.01)]
    faults.check(not over, f"orc_top: {len(over)} VDD_CAL straps run beyond the partition")
    into = [(owner, x1) for owner, layer, x1, y1, x2, y2 in top["stripes"] if layer == "TopMetal1"
            and owner == "VDD" and y1 < partition[3] - 0.01]
    faults.check(not into, f"orc_top: {len(into)} VDD straps run over the partition")
    print(f"taps: orc_top, {len(taps)} taps checked against the TopMetal1 straps")


def check_layers(faults, design, guides, level, top_layer, partition=None):
    limit = LAYERS.index(top_layer)
    layers, boxes = read_guides(guides)
    faults.check(layers, f"{level}: the route guides hold no routes")
    for layer in layers:
        faults.check(LAYERS.index(layer) <= limit, f"{level}: signals route on {layer}, above {top_layer}")
    faults.check("TopMetal2" not in design["special_layers"], f"{level}: the grid draws TopMetal2")
    for name, entries in design["pins"].items():
        for entry in entries:
            faults.check("TopMetal2" not in entry["layers"], f"{level}: pin {name} is on TopMetal2")
    crossing = 0
    if partition:
        units = design["units"]
        inner = (partition[0] * units, partition[1] * units, partition[2] * units, (partition[3] - 10) * units)
        for layer, *box in boxes:
            if layer != "TopMetal1" and overlaps(box, inner):
                crossing += 1
        faults.check(crossing == 0, f"{level}: {crossing} route guides cross the partition below TopMetal1")
    print(f"layers: {level}, routes on {', '.join(sorted(layers, key=LAYERS.index))}, "
          f"grid on {', '.join(sorted(design['special_layers'] & set(LAYERS), key=LAYERS.index))}")


def check_scan(faults, design, lef, level, spare_flops, enable="scan_en"):
    components = design["components"]
    wiring = Connectivity(design, lef)
    loads, driver, pin_net, ports = wiring.loads, wiring.driver, wiring.pin_net, wiring.ports
    through_buffers = wiring.through_buffers

    def clock_of(inst):
        net, inverted = pin_net.get((inst, "CLK")), False
        for _ in range(64):
            if net in ports and ports[net]:
                return ports[net][0], inverted
            source = driver.get(net)
            if source is None:
                return None, inverted
            master = components[source[0]]["master"]
            if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                net = pin_net.get((source[0], "CLK"))
            elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
                net, inverted = pin_net.get((source[0], "A")), inverted ^ master.startswith("sg13g2_inv")
            else:
                return None, inverted
        return None, inverted

    flops = {name for name, part in components.items() if SCAN_FLOP.match(part["master"])}
    stitched, chains = set(), []
    for chain in range(CHAINS[level]):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members, ended = [], False
        while net is not None and not ended and len(members) <= len(flops):
            found, reached = through_buffers(net)
            if f"scan_out[{chain}]" in reached:
                ended = True
                break
            shift = [inst for inst, pin in found if pin == "SCD" and inst in flops]
            if not faults.check(len(shift) == 1, f"{level}: chain {chain} forks or stops after {len(members)} flops"):
                break
            members.append(shift[0])
            net = pin_net.get((shift[0], "Q"))
        faults.check(ended, f"{level}: chain {chain} does not reach scan_out[{chain}]")
        clocks = {clock_of(inst)[0] for inst in members}
        faults.check(len(clocks) == 1 and None not in clocks, f"{level}: chain {chain} has clocks {clocks}")
        edges = [clock_of(inst)[1] for inst in members]
        faults.check(edges == sorted(edges, reverse=True), f"{level}: chain {chain} puts a rising-edge flop ahead of a falling-edge one")
        if members:
            faults.check(not FIRST_SYNC_STAGE.search(members[-1]),
                         f"{level}: chain {chain} ends on the synchronizer stage {members[-1]}")
        faults.check(not stitched & set(members), f"{level}: chain {chain} shares flops with another chain")
        stitched |= set(members)
        chains.append((chain, clocks.pop() if len(clocks) == 1 else None, len(members)))
    unstitched = flops - stitched

    # Spare flops stay off the chains: exactly those of the spare map
    exempt = {name for name in unstitched if SPARE_FLOP.match(name) and name in spare_flops}
    faults.check(len(exempt) == len(spare_flops),
                 f"{level}: {len(exempt)} spare flops are off the chains, the spare map holds {len(spare_flops)}")
    unstitched -= exempt
    faults.check(not unstitched, f"{level}: {len(unstitched)} scan flops are on no chain, "
                                 f"such as {', '.join(sorted(unstitched)[:3])}")

    # Chains of one clock form a group, balanced within the spread
    for clock in sorted({clock for _, clock, _ in chains if clock}):
        lengths = [length for _, owner, length in chains if owner == clock]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        faults.check(spread <= CHAIN_SPREAD, f"{level}: {clock} chains of {min(lengths)} to {max(lengths)} flops "
                                             f"differ by {100 * spread:.0f}%, over {100 * CHAIN_SPREAD:.0f}%")

    # Scan enable tree
    tree, queue, widest = 0, [pin_net.get(("PIN", enable))], 0
    while queue:
        net = queue.pop()
        widest = max(widest, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            if BUFFER.match(components[inst]["master"]) or INVERTER.match(components[inst]["master"]):
                tree += 1
                queue.append(pin_net.get((inst, "X" if BUFFER.match(components[inst]["master"]) else "Y")))
    faults.check(widest <= SCAN_ENABLE_FANOUT, f"{level}: a {enable} net drives {widest} pins")
    summary = ", ".join(f"{chain}:{clock}:{length}" for chain, clock, length in chains)
    print(f"scan: {level}, {len(flops)} scan flops, chains {summary}; {len(exempt)} spare flops off the chains; "
          f"{enable} tree of {tree} buffers, widest net {widest}")
    return chains


def check_partition_chains(faults, top, lef):
    """Top chains 12 to 15 pass one clamp or hold each way into the partition."""
    wiring = Connectivity(top, lef)
    partition = macro_named(top, lef, "u_cal")

    def gates(net):
        return [inst for inst, pin in wiring.through_buffers(net)[0]
                if wiring.master(inst) == "sg13g2_and2_1" and pin == "A"]

    for chain in range(4):
        entry = wiring.pin_net.get((partition, f"scan_in[{chain}]"))
        holds = gates(wiring.pin_net.get(("PIN", f"scan_in[{12 + chain}]")))
        reaches = any((partition, f"scan_in[{chain}]") in wiring.through_buffers(wiring.pin_net.get((hold, "X")))[0]
                      for hold in holds)
        faults.check(entry and reaches,
                     f"orc_top: scan_in[{12 + chain}] does not reach the partition's scan_in[{chain}] through a hold")
        clamps = gates(wiring.pin_net.get((partition, f"scan_out[{chain}]")))
        leaves = any(f"scan_out[{12 + chain}]" in wiring.through_buffers(wiring.pin_net.get((clamp, "X")))[1]
                     for clamp in clamps)
        faults.check(leaves,
                     f"orc_top: the partition's scan_out[{chain}] does not reach scan_out[{12 + chain}] through a clamp")


# ---- Spares -----------------------------------------------------------------

def read_spare_map(path, faults, level):
    """Rows of a spare map by instance, with their tied and network pins."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not faults.check(lines and lines[0].split("\t") == SPARE_MAP_COLUMNS,
                        f"{level}: {path} does not start with the header {' '.join(SPARE_MAP_COLUMNS)}"):
        return rows
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(SPARE_MAP_COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            instance, cell, group, x, y, tied, networks = fields
            pins = [dict(pair.split("=", 1) for pair in ([] if column == "-" else column.split(" ")))
                    for column in (tied, networks)]
            if not faults.check(instance not in rows, f"{level}: the spare map lists {instance} twice"):
                continue
            rows[instance] = {"cell": cell, "group": int(group), "x": float(x), "y": float(y),
                              "tied": pins[0], "networks": pins[1]}
        except ValueError as error:
            faults.check(False, f"{level}: line {number} of {path} is not read ({error})")
    return rows


def spare_areas(design, lef, spares):
    standard = [part for part in cells(design, lef, "cell").values() if not FILL.match(part["master"])]
    total = sum(lef[part["master"]]["width"] * lef[part["master"]]["height"] for part in standard)
    spare = sum(lef[design["components"][name]["master"]]["width"] * lef[design["components"][name]["master"]]["height"]
                for name in spares)
    return len(standard), total, spare


def check_spares(faults, design, lef, spare_map, level, clock_tree, used=frozenset()):
    components = design["components"]
    wiring = Connectivity(design, lef)
    input_ports = {entries[0]["net"] for entries in design["pins"].values() if entries[0]["direction"] == "INPUT"}

    def source(net):
        """Driver of a net: a cell output, an input port, or None."""
        if net in wiring.driver:
            return wiring.driver[net]
        return ("PIN", net) if net in input_ports else None

    def root(net):
        """Source behind buffers and inverters, with the polarity on the way."""
        inverted = False
        for _ in range(64):
            found = source(net)
            if found is None or found[0] == "PIN":
                return found, inverted
            master = wiring.master(found[0])
            if BUFFER.match(master) or INVERTER.match(master):
                net, inverted = wiring.pin_net.get((found[0], "A")), inverted ^ bool(INVERTER.match(master))
            else:
                return found, inverted
        return None, inverted

    def is_tie(found):
        return found is not None and found[0] != "PIN" and TIE.match(wiring.master(found[0]))

    def inputs(name):
        pins = lef[components[name]["master"]]["pins"]
        return [pin for pin, view in pins.items() if view["direction"] == "INPUT" and view["use"] == "SIGNAL"]

    # Spares of the DEF by the name pattern
    spares = {}
    for name, part in components.items():
        found = SPARE.match(name)
        if found:
            spares[name] = (int(found.group(1)), found.group(2), int(found.group(3)))
    copies = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    faults.check(not copies, f"{level}: {len(copies)} cells are named after spares outside the pattern "
                             f"(copies made by a repair), such as {', '.join(copies[:3])}")
    faults.check(all(components[name]["status"] == "FIXED" for name in spares),
                 f"{level}: {sum(components[name]['status'] != 'FIXED' for name in spares)} spares are not FIXED")

    # Groups and their mix
    groups = {}
    for name, (group, kind, index) in spares.items():
        groups.setdefault(group, []).append(name)
    faults.check(sorted(groups) == list(range(SPARE_GROUPS[level])),
                 f"{level}: {len(groups)} spare groups, the specification places {SPARE_GROUPS[level]}")
    for group, names in sorted(groups.items()):
        for kind, (cell, count, _) in SPARE_MIX.items():
            members = [name for name in names if spares[name][1] == kind]
            masters = {components[name]["master"] for name in members}
            indices = sorted(spares[name][2] for name in members)
            faults.check(indices == list(range(count)) and masters <= {cell},
                         f"{level}: group {group:02d} holds {len(members)} {kind} cells of {sorted(masters)}, "
                         f"the mix {count} of {cell}")

    # Map against the DEF. A spare that a metal change took into use has left
    # the map and is judged as a function cell.
    for name in sorted(used - set(spares)):
        faults.check(False, f"{level}: {name} is listed as used, but the DEF holds no such spare")
    for name in sorted(used & set(spare_map)):
        faults.check(False, f"{level}: {name} is listed as used, but the spare map still holds it")
    for name in sorted(set(spare_map) - set(spares)):
        faults.check(False, f"{level}: the spare map lists {name}, which the DEF lacks")
    for name in sorted(set(spares) - set(spare_map) - used):
        faults.check(False, f"{level}: the DEF holds {name}, which the spare map lacks")
    for name in sorted(set(spares) & set(spare_map)):
        row, part = spare_map[name], components[name]
        box = outline(part, lef)
        faults.check(row["cell"] == part["master"], f"{level}: the spare map gives {name} as {row['cell']}")
        faults.check(row["group"] == spares[name][0], f"{level}: the spare map puts {name} in group {row['group']}")
        faults.check(abs(row["x"] - (box[0] + box[2]) / 2) < 0.005 and abs(row["y"] - (box[1] + box[3]) / 2) < 0.005,
                     f"{level}: the spare map places {name} at ({row['x']}, {row['y']})")
        pins = {pin: wiring.pin_net[(name, pin)] for pin in lef[part["master"]]["pins"] if (name, pin) in wiring.pin_net}
        tied = {pin: net for pin, net in pins.items() if SPARE_TIE_NET.match(net)}
        networks = {pin: net for pin, net in pins.items() if not SPARE_TIE_NET.match(net)}
        listed = " ".join(f"{pin}={net}" for pin, net in sorted((row["tied"] | row["networks"]).items()))
        joined = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        faults.check(row["tied"] == tied and row["networks"] == networks,
                     f"{level}: the spare map joins {name} as {listed}, the DEF as {joined}")

    # No floating spare input: each input pin on a net with a driver
    checked, floating = 0, []
    for name in spares:
        for pin in inputs(name):
            checked += 1
            if source(wiring.pin_net.get((name, pin))) is None:
                floating.append(f"{name}/{pin}")
    faults.check(not floating, f"{level}: {len(floating)} spare inputs float, such as {', '.join(floating[:3])}")

    # Ties: pins that join no network sit on a tie of their own group,
    # which drives at most the kit's fanout
    ties = [name for name in spares if spares[name][1] == "tielo"]
    widest_tie, astray = 0, []
    for tie in ties:
        loads = wiring.loads.get(wiring.pin_net.get((tie, "L_LO")), [])
        widest_tie = max(widest_tie, len(loads))
        faults.check(len(loads) <= SPARE_FANOUT, f"{level}: {tie} drives {len(loads)} pins, over {SPARE_FANOUT}")
        astray += [f"{inst}/{pin}" for inst, pin in loads if spares.get(inst, (None,))[0] != spares[tie][0]]
    faults.check(not astray, f"{level}: spare ties drive {len(astray)} pins outside their group, "
                             f"such as {', '.join(astray[:3])}")
    untied = []
    for name, (group, kind, _) in spares.items():
        if name in used:
            continue
        for pin in set(inputs(name)) - set(SPARE_MIX[kind][2]):
            found = source(wiring.pin_net.get((name, pin)))
            if found is None or spares.get(found[0], (None, None))[:2] != (group, "tielo"):
                untied.append(f"{name}/{pin}")
    faults.check(not untied, f"{level}: {len(untied)} spare inputs are not held by a tie of their group, "
                             f"such as {', '.join(untied[:3])}")

    # Networks: reset and scan enable of each flop, clock of each gate.
    # Faults are gathered by pin and kind, with the first pins named.
    function_resets = {}
    for name, part in components.items():
        if SCAN_FLOP.match(part["master"]) and name not in spares:
            start = root(wiring.pin_net.get((name, "RESET_B")))[0]
            function_resets[start] = function_resets.get(start, 0) + 1
    widest = {"RESET_B": 0, "SCE": 0, "CLK": 0}
    spare_resets = set()
    problems = {}
    for name, (group, kind, _) in sorted(spares.items()):
        if kind not in ("flop", "gate"):
            continue
        gate = f"spare_g{group:02d}_gate0"
        opened = kind == "gate" and name in used
        for pin in SPARE_MIX[kind][2]:
            net = wiring.pin_net.get((name, pin))
            found = source(net)
            if kind == "flop" and pin == "CLK":
                if found != (gate, "GCLK"):
                    problems.setdefault("flop CLK not on its group's gate", []).append(name)
                continue
            if kind == "gate" and pin == "GATE" and opened:
                if found is None or found[0] not in used:
                    problems.setdefault("GATE of a used gate not driven by a used spare", []).append(name)
                continue
            if kind == "gate" and pin == "GATE":
                if net is None or net != wiring.pin_net.get((f"spare_g{group:02d}_flop0", "Q")):
                    problems.setdefault("GATE not on its group's flop0 Q", []).append(name)
                continue
            loads = len(wiring.loads.get(net, [])) + sum(1 for port in wiring.ports.get(net, []) if net not in input_ports)
            widest[pin] = max(widest[pin], loads)
            if found is None or SPARE_TIE_NET.match(net or "") or is_tie(found):
                driven = "nothing" if found is None else found[1] if found[0] == "PIN" else found[0]
                problems.setdefault(f"{pin} not driven by a network", []).append(f"{name} ({net} from {driven})")
                continue
            start, inverted = root(net)
            if pin == "RESET_B":
                spare_resets.add(start)
            if pin == "RESET_B" and (start not in function_resets or is_tie(start)):
                problems.setdefault("RESET_B on no function flop's reset", []).append(name)
            elif pin == "SCE" and (start != ("PIN", "scan_en") or inverted):
                problems.setdefault("SCE not reaching scan_en through buffers", []).append(name)
            elif pin == "CLK" and (start != ("PIN", "clk") or inverted):
                problems.setdefault("CLK not reaching clk through buffers", []).append(name)
            if pin == "CLK" and not clock_tree:
                if found != ("PIN", "clk"):
                    problems.setdefault("CLK not on the clock port's net before the clock tree", []).append(name)
                continue
            if loads > SPARE_FANOUT:
                problems.setdefault(f"{pin} on a net over {SPARE_FANOUT} loads", []).append(f"{name} ({net}, {loads})")
    for text, names in problems.items():
        faults.check(False, f"{level}: {len(names)} spares with {text}, such as {', '.join(names[:3])}")

    # Reach of the groups from every function cell
    centres = {}
    for group, names in groups.items():
        boxes = [outline(components[name], lef) for name in names]
        centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    worst, farthest, counted = 0.0, None, 0
    for name, part in cells(design, lef, "cell").items():
        if name in spares or FILL.match(part["master"]) or part["status"] is None or not centres:
            continue
        box = outline(part, lef)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - gx) + abs(y - gy) for gx, gy in centres.values())
        counted += 1
        if distance > worst:
            worst, farthest = distance, name
    faults.check(centres and worst <= SPARE_REACH,
                 f"{level}: {farthest} lies {worst:.1f} um from the nearest spare group, over {SPARE_REACH:.0f} um")

    # Figures
    placed, area_total, area_spare = spare_areas(design, lef, spares)
    revision = sum(1 for name in components if REVISION_TIE.search(name))
    faults.check(revision in (0, REVISION_TIES), f"{level}: {revision} revision ties, not {REVISION_TIES}")
    share = 100 * area_spare / area_total if area_total else 0.0
    clock_note = "" if clock_tree else " (clock port's net, before the clock tree)"
    print(f"spares: {level}, {len(groups)} groups, {len(spares)} spare cells, {area_spare:,.0f} um2 "
          f"of {area_total:,.0f} um2 standard-cell area ({share:.2f}%); {len(spare_map)} in the spare map")
    print(f"spares: {level}, {checked} spare inputs, {len(floating)} floating; ties drive at most {widest_tie} pins")
    print(f"spares: {level}, worst distance {worst:.1f} um ({farthest}) over {counted} placed cells "
          f"less spares and fill")
    resets = ", ".join(f"{start[1] if start[0] == 'PIN' else start[0]} ({function_resets.get(start, 0)} function flops)"
                       for start in sorted(spare_resets, key=str) if start) or "none"
    print(f"spares: {level}, network figures, most loads on a net: RESET_B {widest['RESET_B']}, "
          f"SCE {widest['SCE']}, gate CLK {widest['CLK']}{clock_note}; spare resets from {resets}")
    kept = len(spares) - len(used)
    print(f"spares: {level}, {placed} placed cells less fill, {placed - kept - revision} function cells "
          f"(less {kept} spares and {revision} revision ties; {len(used)} used spares counted as function cells)")


# ---- Main -------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--cal-def", required=True)
    parser.add_argument("--top-guide")
    parser.add_argument("--cal-guide")
    parser.add_argument("--netlist", nargs=2, help="synthesized netlists of both levels")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", default="flow/pins_west.csv")
    parser.add_argument("--top-spares", required=True, help="spare map of the top level")
    parser.add_argument("--cal-spares", required=True, help="spare map of the partition")
    parser.add_argument("--spares-only", action="store_true",
                        help="judge the spares and the chains' exemption alone")
    parser.add_argument("--top-used", help="spares that a metal change of the top took into use, one a line")
    parser.add_argument("--clock-tree", action="store_true",
                        help="the DEFs have their clock trees, so a spare gate's clock net is a tree leaf")
    arguments = parser.parse_args()
    if not arguments.spares_only and None in (arguments.top_guide, arguments.cal_guide, arguments.netlist):
        parser.error("--top-guide, --cal-guide and --netlist are needed unless --spares-only")
    return arguments


def check_spare_part(faults, top, cal, lef, arguments):
    """Spares, and the chains that leave exactly the spare map's flops off."""
    for level, design, path in (("orc_top", top, arguments.top_spares), ("orc_cal", cal, arguments.cal_spares)):
        spare_map = read_spare_map(path, faults, level)
        used = frozenset()
        if level == "orc_top" and arguments.top_used:
            used = frozenset(Path(arguments.top_used).read_text().split())
        check_spares(faults, design, lef, spare_map, level, arguments.clock_tree, used)
        check_scan(faults, design, lef, level, {name for name in spare_map if SPARE_FLOP.match(name)})


def main():
    arguments = parse_arguments()
    paths = [arguments.top_def, arguments.cal_def, arguments.top_spares, arguments.cal_spares, *arguments.lef]
    if arguments.top_used:
        paths.append(arguments.top_used)
    if not arguments.spares_only:
        paths += [arguments.top_guide, arguments.cal_guide, arguments.pins, *arguments.netlist]
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")

    lef = read_lef(arguments.lef)
    top, cal = read_def(arguments.top_def), read_def(arguments.cal_def)
    faults = Faults()
    if arguments.spares_only:
        check_spare_part(faults, top, cal, lef, arguments)
        finish(faults)

    limits = {level: tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())["routing"]
              for level in ("orc_top", "orc_cal")}
    settings = {level: read_settings(f"flow/{level}/setup.tcl") | read_settings("flow/lib/outline.tcl")
                for level in ("orc_top", "orc_cal")}

    check_utilization(faults, top, cal, lef, arguments.netlist)
    check_keepouts(faults, top, lef, settings["orc_top"], "orc_top")
    check_keepouts(faults, cal, lef, settings["orc_cal"], "orc_cal")

    partition = macro_named(top, lef, "u_cal")
    partition_box = outline(top["components"][partition], lef) if partition else None
    check_pins(faults, top, lef, "orc_top", limits["orc_top"]["top_supply_layer"],
               set(LAYERS[:LAYERS.index(limits["orc_top"]["top_layer"]) + 1]),
               west_table=arguments.pins, partition_top=partition_box[3] if partition_box else None)
    check_pins(faults, cal, lef, "orc_cal", limits["orc_cal"]["top_supply_layer"],
               set(LAYERS[:LAYERS.index(limits["orc_cal"]["top_layer"]) + 1]))

    check_top_macros(faults, top, lef, settings["orc_top"])
    check_partition_macros(faults, cal, lef, settings["orc_cal"])

    if partition_box:
        check_taps(faults, top, partition_box)
    check_layers(faults, top, arguments.top_guide, "orc_top", limits["orc_top"]["top_layer"], partition_box)
    check_layers(faults, cal, arguments.cal_guide, "orc_cal", limits["orc_cal"]["top_layer"])

    check_spare_part(faults, top, cal, lef, arguments)
    check_partition_chains(faults, top, lef)
    finish(faults)


def finish(faults):
    for item in faults.items:
        print(f"FAIL {item}")
    print(f"check_floorplan: {'FAIL' if faults.items else 'PASS'}, {len(faults.items)} faults")
    sys.exit(1 if faults.items else 0)


if __name__ == "__main__":
    main()
