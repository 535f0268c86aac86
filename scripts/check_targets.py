#!/usr/bin/env python3
"""Hold both levels to the targets of the specification that sign-off does not measure."""

import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

# targets of the specification and the figures of the design plan
SLVT_MAX_PCT = 32.0
ASPECT = 1.5
UTILIZATION_PCT = 54.0
DIE_STEP_UM = (0.81, 0.54)
CHANNEL_MAX_UM = 12.0
M6_FREE_FRACTION = 1.0 / 3.0
CLOCK_SKEW_MAX_PS = 30.0
IR_SCALE = 1.25
IR_MAX_PCT = 3.0
RAILS = ("VDD", "VSS")

# ports of the top by end of the spine
WEST_PORTS = ("ahb_", "enq_", "scan_", "core_clk", "bus_clk", "core_rst_n", "bus_rst_n")
EAST_PORTS = ("deq_", "fetch_", "credit_")
# the chains of slices 2, 3, 6 and 7 end at the east end of the spine
EAST_SCAN_BITS = set(range(8, 16)) | set(range(24, 32))
SCAN_BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def port_side(name):
    bit = SCAN_BIT.match(name)
    if bit and int(bit.group(2)) in EAST_SCAN_BITS:
        return "east"
    if name.startswith(WEST_PORTS):
        return "west"
    if name.startswith(EAST_PORTS):
        return "east"
    return None

# Tap, fill and decap cells carry no logic, so the Vt share counts every other standard cell, at both levels.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Results:
    def __init__(self):
        self.failed = 0

    def line(self, ok, target, text):
        print(f"{'PASS' if ok else 'FAIL'}  {target}: {text}")
        if not ok:
            self.failed += 1

    def missing(self, target, paths):
        absent = [path for path in paths if not path or not os.path.isfile(path)]
        for path in absent:
            self.line(False, target, f"missing input {path}")
        return bool(absent)


class Unreadable(Exception):
    pass


def run(results, target, paths, check):
    if results.missing(target, paths):
        return
    try:
        check()
    except Unreadable as error:
        results.line(False, target, f"cannot read {error}")


# Vt share

def slvt_share(results, level, def_path):
    _, _, components, _, _, _ = read_def(def_path)
    cells = [master for master, *_ in components.values()
             if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    if not cells:
        raise Unreadable(f"{def_path}: no standard cells")
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    share = 100.0 * slvt / len(cells)
    results.line(share <= SLVT_MAX_PCT, f"SLVT share {level}",
                 f"{share:.1f}% ({slvt} of {len(cells)} cells without tap, fill and decap; at most {SLVT_MAX_PCT:.0f}%)")


# slice outline and starting utilization

def netlist_masters(path):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise Unreadable(f"{path}: expected one flat module, found {len(modules)}")
    masters = re.findall(r"^\s*([A-Za-z_][\w]*)\s+(?:\\\S+|[A-Za-z_][\w.\[\]]*)\s*\(", text, re.M)
    return [master for master in masters if master not in ("module", "input", "output", "inout", "wire")]


def outline(results, def_path, synth_path, lef_paths):
    die, rows, _, _, _, _ = read_def(def_path)
    width = die[2] - die[0]
    height = die[3] - die[1]
    results.line(width > height and abs(width - ASPECT * height) <= DIE_STEP_UM[0] + 1e-6, "slice outline",
                 f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1 against 3:2 within one step "
                 f"({DIE_STEP_UM[0]} um)")

    if not rows:
        raise Unreadable(f"{def_path}: no rows")
    sizes, _ = read_lef_sizes(lef_paths)
    site = float(rows[0][4]) / 1000.0
    row_height = 0.27
    core_width = max(float(row[0]) / 1000.0 + int(row[2]) * site for row in rows) - min(float(row[0]) for row in rows) / 1000.0
    core_height = max(float(row[1]) for row in rows) / 1000.0 + row_height - min(float(row[1]) for row in rows) / 1000.0

    # Flip-flops count at the area of their scan twins, which replace them after the floorplan.
    area = 0.0
    unknown = set()
    for master in netlist_masters(synth_path):
        twin = re.sub(r"^DFF([HL])QN(x\d+)", r"SDF\1\2", master)
        name = twin if twin in sizes else master
        if name not in sizes:
            unknown.add(master)
            continue
        area += sizes[name][0] * sizes[name][1]
    if unknown:
        raise Unreadable(f"{synth_path}: masters without a LEF size: {' '.join(sorted(unknown)[:5])}")
    utilization = 100.0 * area / (core_width * core_height)
    smaller = 100.0 * area / ((core_width - DIE_STEP_UM[0]) * (core_height - DIE_STEP_UM[1]))
    results.line(utilization <= UTILIZATION_PCT < smaller, "slice starting utilization",
                 f"{utilization:.1f}% ({area:.0f} um2 of cells at scan-twin area and macros, core "
                 f"{core_width:.2f} x {core_height:.2f} um), one die step smaller {smaller:.1f}%; "
                 f"the least 3:2 step that holds {UTILIZATION_PCT:.0f}%")


def drop_in(results, def_path, outline_text):
    die = read_def(def_path)[0]
    width = die[2] - die[0]
    height = die[3] - die[1]
    old_width, old_height = (float(value) for value in outline_text.lower().split("x"))
    same = abs(width - old_width) < 1e-3 and abs(height - old_height) < 1e-3
    step = abs(width - old_width - DIE_STEP_UM[0]) < 1e-3 and abs(height - old_height - DIE_STEP_UM[1]) < 1e-3
    results.line(same or step, "drop-in outline",
                 f"{width:.2f} x {height:.2f} um against {old_width:.2f} x {old_height:.2f} um: "
                 f"{'the same outline' if same else 'one 3:2 step larger, not a drop-in' if step else 'neither the same nor one step larger'}")


# slices in the top: channels and the spine

def slice_instances(components):
    return {name: (x, y, orient) for name, (master, x, y, orient) in components.items() if master == "tms_slice"}


def read_slice_lef(path):
    text = open(path).read()
    size = re.search(r"MACRO tms_slice.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not size:
        raise Unreadable(f"{path}: no tms_slice SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        rects = [tuple(float(v) for v in rect) for rect in
                 re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
        pins[name] = (use.group(1) if use else "SIGNAL", rects)
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def channels(results, top_def, slice_lef):
    (width, _), _ = read_slice_lef(slice_lef)
    _, _, components, _, _, _ = read_def(top_def)
    slices = slice_instances(components)
    rows = {}
    for name, (x, y, _) in slices.items():
        rows.setdefault(round(y, 3), []).append((x, name))
    shape = sorted(len(row) for row in rows.values())
    gaps = []
    for row in rows.values():
        row.sort()
        gaps += [(right[0] - left[0] - width, left[1], right[1]) for left, right in zip(row, row[1:])]
    widest = max(gaps, default=(float("nan"), "", ""))
    ok = shape == [4, 4] and all(0.0 <= gap <= CHANNEL_MAX_UM for gap, _, _ in gaps)
    results.line(ok, "channels between slices",
                 f"{len(slices)} slices in rows of {shape}, widest channel {widest[0]:.3f} um "
                 f"({widest[1]} to {widest[2]}), narrowest {min(gaps, default=(float('nan'),))[0]:.3f} um; "
                 f"at most {CHANNEL_MAX_UM:.0f} um")


def slice_pins(results, slice_lef, slice_def, top_def):
    (width, height), pins = read_slice_lef(slice_lef)
    signal = {name: rects for name, (use, rects) in pins.items() if use not in ("POWER", "GROUND")}
    off_edge = sorted(name for name, rects in signal.items() if not rects or any(rect[1] > 1e-3 for rect in rects))
    results.line(width > height and signal and not off_edge, "slice pins on the long edge (LEF)",
                 f"{len(signal) - len(off_edge)} of {len(signal)} signal pins on the south edge of "
                 f"{width:.2f} x {height:.2f} um (off it: {' '.join(off_edge[:5]) or 'none'})")

    if slice_def:
        die, _, _, def_pins, _, _ = read_def(slice_def)
        placed = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        off_edge = sorted(name for name, pin in placed.items() if pin["xy"] is None or abs(pin["xy"][1] - die[1]) > 1.0)
        results.line(bool(placed) and not off_edge, "slice pins on the long edge (DEF)",
                     f"{len(placed) - len(off_edge)} of {len(placed)} signal pins on the south edge "
                     f"(off it: {' '.join(off_edge[:5]) or 'none'})")

    # The south edge faces the spine when a slice stands above it at N, or below it mirrored (FS).
    die, _, components, _, _, _ = read_def(top_def)
    middle = (die[1] + die[3]) / 2
    turned_away = []
    for name, (x, y, orient) in sorted(slice_instances(components).items()):
        upper = y >= middle
        if not ((upper and orient == "N") or (not upper and orient == "FS")):
            turned_away.append(f"{name} {orient}")
    count = len(slice_instances(components))
    results.line(count == 8 and not turned_away, "slice pins face the spine",
                 f"{count - len(turned_away)} of {count} slices turn their pin edge to the spine "
                 f"(away: {', '.join(turned_away) or 'none'})")


def top_ports(results, top_def, slice_lef):
    (_, slice_height), _ = read_slice_lef(slice_lef)
    die, _, components, pins, _, _ = read_def(top_def)
    slices = slice_instances(components)
    lower = [y for _, y, _ in slices.values() if y < (die[1] + die[3]) / 2]
    upper = [y for _, y, _ in slices.values() if y >= (die[1] + die[3]) / 2]
    if not lower or not upper:
        raise Unreadable(f"{top_def}: no two rows of slices")
    spine = (max(lower) + slice_height, min(upper))
    wrong = []
    counted = {"west": 0, "east": 0}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = port_side(name)
        if side is None or pin["xy"] is None:
            wrong.append(f"{name} (no end)")
            continue
        x, y = pin["xy"]
        edge_x = die[0] if side == "west" else die[2]
        if abs(x - edge_x) > 1.0 or not spine[0] <= y <= spine[1]:
            wrong.append(f"{name} ({x:.1f}, {y:.1f})")
            continue
        counted[side] += 1
    results.line(not wrong and counted["west"] and counted["east"], "top ports at the ends of the spine",
                 f"{counted['west']} at the west end, {counted['east']} at the east end, spine "
                 f"{spine[0]:.2f} to {spine[1]:.2f} um (elsewhere: {', '.join(wrong[:5]) or 'none'})")


# M6 tracks

def read_tech(path):
    text = open(path).read()
    layer = re.search(r"^LAYER M6\b(.*?)^END M6", text, re.M | re.S)
    if not layer:
        raise Unreadable(f"{path}: no layer M6")
    width = float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", layer.group(1), re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING\s+(\S+)\s*;", layer.group(1), re.M).group(1))
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.groups()
        shapes = {}
        current = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current:
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                shapes.setdefault(current, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        vias[name] = shapes
    return width, spacing, vias


def def_vias(text, units):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        shapes = {}
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            box = [float(v) / units for v in (x1, y1, x2, y2)]
            shapes.setdefault(layer, []).append((min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
        if "VIARULE" in body:
            def numbers(key, count):
                found = re.search(r"\+\s*" + key + r"((?:\s+-?\d+){" + str(count) + "})", body)
                return [float(v) / units for v in found.group(1).split()] if found else None
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            cut = numbers("CUTSIZE", 2)
            gap = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
            origin = numbers("ORIGIN", 2) or [0.0, 0.0]
            offset = numbers("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
            if not (layers and cut and gap and enclosure):
                raise Unreadable(f"via {name}: a rule via without its sizes")
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            half_w = (columns * cut[0] + (columns - 1) * gap[0]) / 2
            half_h = (rows * cut[1] + (rows - 1) * gap[1]) / 2
            for index, layer in ((0, layers.group(1)), (2, layers.group(3))):
                cx = origin[0] + offset[index]
                cy = origin[1] + offset[index + 1]
                ex, ey = enclosure[index], enclosure[index + 1]
                shapes.setdefault(layer, []).append((cx - half_w - ex, cy - half_h - ey, cx + half_w + ex, cy + half_h + ey))
        vias[name] = shapes
    return vias


# DEF keywords of a net that take one argument, which is never a via
ONE_ARGUMENT = {"MASK", "SHAPE", "STYLE", "TAPERRULE", "USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL",
                "NONDEFAULTRULE", "VOLTAGE", "ESTCAP", "SHIELDNET"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def m6_spans(def_path, tech):
    """Y extents of every M6 shape of a DEF (wires, vias and pins), in the DEF's own frame."""
    width, _, lef_vias = tech
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(lef_vias)
    vias.update(def_vias(text, units))
    spans = []

    # Regular wires take the widest M6 width of the default and the nondefault rules, whichever a net has.
    rules = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if rules:
        for ndr_width in re.findall(r"\+\s*LAYER\s+M6\s+WIDTH\s+(\d+)", rules.group(1)):
            width = max(width, float(ndr_width) / units)

    def number(word, default):
        return default if word == "*" else float(word) / units

    def via_at(name, y, orient):
        for box in vias[name].get("M6", []):
            low, high = (box[0], box[2]) if orient in ("E", "W", "FE", "FW") else (box[1], box[3])
            spans.append((y + low, y + high))

    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{def_path}: no {section_name} section")
        special = section_name == "SPECIALNETS"
        for entry in section.group(1).split(";"):
            words = entry.replace("(", " ( ").replace(")", " ) ").split()
            layer = None
            wire = width
            last = None
            at = 0
            while at < len(words):
                word = words[at]
                previous = words[at - 1] if at else ""

                # a new path: + ROUTED LAYER, NEW LAYER, + SHIELD NET LAYER, with a width in special nets
                if (previous == "+" and word in ("ROUTED", "FIXED", "COVER", "SHIELD")) or word == "NEW":
                    at += 2 if word == "SHIELD" else 1
                    layer = words[at]
                    at += 1
                    wire = width
                    last = None
                    if special and at < len(words) and re.fullmatch(r"\d+", words[at]):
                        wire = float(words[at]) / units
                        at += 1
                    continue

                # shapes of a special net: + RECT LAYER ( ) ( ), + POLYGON LAYER ( ) ..., + VIA NAME [ORIENT] ( ) ...
                if previous == "+" and word in ("RECT", "POLYGON"):
                    shape_layer = words[at + 1]
                    at += 2
                    ys = []
                    while at < len(words) and words[at] == "(":
                        ys.append(words[at + 2])
                        at += 4
                    if shape_layer == "M6":
                        values = [float(v) / units for v in ys if v != "*"]
                        if not values:
                            raise Unreadable(f"{def_path}: an M6 {word.lower()} without points")
                        spans.append((min(values), max(values)))
                    layer = None
                    continue
                if previous == "+" and word == "VIA":
                    name = words[at + 1]
                    at += 2
                    orient = "N"
                    if at < len(words) and words[at] in ORIENTS:
                        orient = words[at]
                        at += 1
                    if name not in vias:
                        raise Unreadable(f"{def_path}: via {name} is defined nowhere")
                    while at < len(words) and words[at] == "(":
                        via_at(name, float(words[at + 2]) / units, orient)
                        at += 4
                    layer = None
                    continue

                if layer is None or word == "+":
                    at += 1
                    continue
                if word in ONE_ARGUMENT:
                    at += 2
                    continue
                if word == "PROPERTY":
                    at += 3
                    continue

                # points of a path; a patch is relative to the point before it
                if word == "(":
                    close = words.index(")", at)
                    if close - at < 3 or last is None and "*" in words[at + 1:at + 3]:
                        raise Unreadable(f"{def_path}: point {' '.join(words[at:close + 1])}")
                    y = number(words[at + 2], last[1] if last else 0.0)
                    if last is not None and layer == "M6":
                        spans.append((min(last[1], y) - wire / 2, max(last[1], y) + wire / 2))
                    last = (0.0, y)
                    at = close + 1
                    continue
                if word == "RECT":
                    if last is None or words[at + 1] != "(":
                        raise Unreadable(f"{def_path}: a patch without a point before it")
                    if layer == "M6":
                        y1, y2 = float(words[at + 3]) / units, float(words[at + 5]) / units
                        spans.append((last[1] + min(y1, y2), last[1] + max(y1, y2)))
                    at += 7
                    continue
                if word == "VIRTUAL":
                    last = (0.0, number(words[at + 3], last[1] if last else 0.0))
                    at += 5
                    continue
                if word in ("TAPER", "FIXEDBUMP"):
                    at += 1
                    continue

                # a via at the last point, after which the path goes on on its other layer
                if last is None:
                    raise Unreadable(f"{def_path}: {word} before any point")
                if word not in vias:
                    raise Unreadable(f"{def_path}: via {word} is defined nowhere")
                orient = "N"
                if at + 1 < len(words) and words[at + 1] in ORIENTS:
                    orient = words[at + 1]
                    at += 1
                via_at(word, last[1], orient)
                other = [name for name in vias[word] if re.fullmatch(r"M\d+", name) and name != layer]
                if other:
                    layer = other[0]
                at += 1

    # pin shapes on M6
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            for port in re.split(r"\+\s*PORT", entry):
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                for y1, y2 in re.findall(r"\+\s*LAYER\s+M6\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?"
                                         r"\(\s*-?\d+\s+(-?\d+)\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", port):
                    if not place:
                        raise Unreadable(f"{def_path}: an M6 pin shape without a place")
                    base = float(place.group(2)) / units
                    low, high = sorted((float(y1) / units, float(y2) / units))
                    if place.group(3) in ("S", "FS"):
                        low, high = -high, -low
                    elif place.group(3) not in ("N", "FN"):
                        raise Unreadable(f"{def_path}: an M6 pin turned {place.group(3)}")
                    spans.append((base + low, base + high))
    return spans


def m6_tracks(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = re.search(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6\b", text, re.M)
    if not tracks:
        raise Unreadable(f"{def_path}: no horizontal M6 tracks")
    start, count, step = (int(v) for v in tracks.groups())
    return [(start + index * step) / units for index in range(count)], step / units


def full_width_bands(blockages, die):
    return sorted((box[1], box[3]) for kind, box in blockages if kind == "layer:M6"
                  and box[0] <= die[0] + 1e-3 and box[2] >= die[2] - 1e-3)


def track_usage(tracks, spans, clearance):
    """Tracks that no M6 shape comes within the clearance of, anywhere along them."""
    edges = sorted(spans)
    free = []
    index = 0
    reach = -math.inf
    for y in tracks:
        while index < len(edges) and edges[index][0] < y + clearance:
            reach = max(reach, edges[index][1])
            index += 1
        if reach <= y - clearance:
            free.append(y)
    return free


def m6_level(results, level, def_path, tech, slice_def=None, slice_height=None):
    width, spacing, _ = tech
    die, _, components, _, blockages, _ = read_def(def_path)
    tracks, _ = m6_tracks(def_path)
    spans = m6_spans(def_path, tech)
    if slice_def:
        inner = m6_spans(slice_def, tech)
        for name, (x, y, orient) in slice_instances(components).items():
            if orient == "N":
                spans += [(y + low, y + high) for low, high in inner]
            elif orient == "FS":
                spans += [(y + slice_height - high, y + slice_height - low) for low, high in inner]
            else:
                raise Unreadable(f"{def_path}: slice {name} turned {orient}")
    # A track is free when a wire of the minimum width on it keeps the minimum spacing to every shape.
    clearance = width / 2 + spacing
    free = track_usage(tracks, spans, clearance)
    share = len(free) / len(tracks)
    results.line(share >= M6_FREE_FRACTION, f"M6 tracks free across {level}",
                 f"{len(free)} of {len(tracks)} tracks ({100 * share:.1f}%) carry no M6 shape over the whole width, "
                 f"from {len(spans)} shapes; at least a third")

    bands = full_width_bands(blockages, die)
    in_bands = [y for y in tracks if any(low <= y - width / 2 and y + width / 2 <= high for low, high in bands)]
    free = set(free)
    occupied = [y for y in in_bands if y not in free]
    band_share = len(in_bands) / len(tracks)
    results.line(bands and band_share >= M6_FREE_FRACTION and not occupied, f"M6 bands of {level}",
                 f"{len(bands)} bands over the whole width hold {len(in_bands)} of {len(tracks)} tracks "
                 f"({100 * band_share:.1f}%, at least a third), {len(occupied)} of them with a shape"
                 + (f" (first at y {occupied[0]:.3f} um)" if occupied else ""))


# clocks, from the flat timing reports

def read_flat(path):
    arrivals = {}
    edges = {}
    gates = {}
    with open(path) as table:
        for row in csv.reader(table, delimiter="\t"):
            if row and row[0] == "arrival" and len(row) == 6:
                arrivals[row[1]] = tuple(float(v) for v in row[2:])
            elif row and row[0] == "edge_skew" and len(row) == 5:
                edges[row[1]] = (int(row[2]), float(row[3]), row[4])
            elif row and row[0] == "gate_skew" and len(row) == 6:
                gates[row[1]] = (int(row[2]), float(row[3]), float(row[4]), row[5])
    if "top" not in arrivals or len(edges) != 8 or any(not name.startswith("u_slice") for name in edges):
        raise Unreadable(f"{path}: no arrival of the top or not eight slice edges")
    if sorted(gates) != sorted(edges):
        raise Unreadable(f"{path}: clock-gate paths not given for the eight slice edges")
    return arrivals, edges, gates


def clocks(results, corner, path):
    arrivals, edges, gates = read_flat(path)
    worst = max(edges.items(), key=lambda item: item[1][1])
    crossing = sum(count for count, _, _ in edges.values())
    results.line(crossing > 0 and worst[1][1] <= CLOCK_SKEW_MAX_PS, f"clock skew at the slice edges, func {corner}",
                 f"worst {worst[1][1]:.1f} ps at {worst[0]} ({worst[1][2]}), over {crossing} paths between "
                 f"registers; at most {CLOCK_SKEW_MAX_PS:.0f} ps")
    # A clock gate's enable is captured early in the tree by design, so these paths are held to their slack.
    gate_count = sum(values[0] for values in gates.values())
    gate_worst = max(gates.items(), key=lambda item: item[1][1])
    gate_slack = min(values[2] for values in gates.values() if values[0] > 0) if gate_count else 0.0
    results.line(gate_slack >= 0, f"clock-gate enables across the slice edges, func {corner}",
                 f"{gate_count} paths, skew up to {gate_worst[1][1]:.1f} ps at {gate_worst[0]} ({gate_worst[1][3]}), "
                 f"worst slack {gate_slack:.1f} ps; slack at least 0")
    top_mean = arrivals["top"][2]
    slices = {name: values for name, values in arrivals.items() if name != "top"}
    if len(slices) != 8:
        raise Unreadable(f"{path}: {len(slices)} slices with arrivals")
    offsets = {name: values[2] - top_mean for name, values in slices.items()}
    name = max(offsets, key=lambda key: abs(offsets[key]))
    spread = max(values[3] - values[1] for values in slices.values())
    results.line(abs(offsets[name]) <= CLOCK_SKEW_MAX_PS, f"clock insertion, slices against the top, func {corner}",
                 f"top registers {top_mean:.1f} ps on average, slice registers {min(v[2] for v in slices.values()):.1f} "
                 f"to {max(v[2] for v in slices.values()):.1f} ps, worst offset {offsets[name]:+.1f} ps at {name}; "
                 f"spread inside a slice {spread:.1f} ps, top {arrivals['top'][3] - arrivals['top'][1]:.1f} ps; "
                 f"offset at most {CLOCK_SKEW_MAX_PS:.0f} ps")


# static IR

def ir_drops(path, level):
    report = json.load(open(path))
    if report.get("top") != level:
        raise Unreadable(f"{path}: a report of {report.get('top')}, not {level}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?)\s*%", item.get("text", ""))
        if not value:
            raise Unreadable(f"{path}: {item.get('name')}: {item.get('text')}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path}: no drop of {' '.join(missing)}")
    return drops


def static_ir(results, slice_report, top_report, shares):
    slice_drops = ir_drops(slice_report, "tms_slice")
    top_drops = ir_drops(top_report, "tms_top")
    for level, drops in (("tms_slice", slice_drops), ("tms_top", top_drops)):
        for rail in RAILS:
            results.line(drops[rail] <= shares[level], f"static IR {level} {rail}",
                         f"{drops[rail]:.3f}% of the supply; its share of the split at most {shares[level]}%")
    for rail in RAILS:
        total = IR_SCALE * (slice_drops[rail] + top_drops[rail])
        results.line(total <= IR_MAX_PCT, f"static IR {rail}",
                     f"({slice_drops[rail]:.3f}% slice + {top_drops[rail]:.3f}% top) x {IR_SCALE} = {total:.2f}% "
                     f"of the supply; at most {IR_MAX_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-synth", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flat", action="append", default=[], metavar="CORNER=TSV")
    parser.add_argument("--slice-ir", required=True)
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--ir-split", default="0.5,1.9", metavar="SLICE,TOP",
                        help="each level's share of the IR limit at the workload's power, in %% of the supply")
    parser.add_argument("--drop-in", metavar="WIDTHxHEIGHT",
                        help="the slice outline that the grade replaces; the slice must keep it or grow one 3:2 step")
    args = parser.parse_args()
    split = [float(value) for value in args.ir_split.split(",")]
    shares = {"tms_slice": split[0], "tms_top": split[1]}

    results = Results()
    if not args.lef:
        results.line(False, "inputs", "no cell LEF given")
    run(results, "SLVT share tms_slice", [args.slice_def], lambda: slvt_share(results, "tms_slice", args.slice_def))
    run(results, "SLVT share tms_top", [args.top_def], lambda: slvt_share(results, "tms_top", args.top_def))
    run(results, "slice outline", [args.slice_def, args.slice_synth] + args.lef,
        lambda: outline(results, args.slice_def, args.slice_synth, args.lef))
    if args.drop_in:
        run(results, "drop-in outline", [args.slice_def], lambda: drop_in(results, args.slice_def, args.drop_in))
    run(results, "channels between slices", [args.top_def, args.slice_lef],
        lambda: channels(results, args.top_def, args.slice_lef))
    run(results, "slice pins", [args.slice_lef, args.slice_def, args.top_def],
        lambda: slice_pins(results, args.slice_lef, args.slice_def, args.top_def))
    run(results, "top ports", [args.top_def, args.slice_lef], lambda: top_ports(results, args.top_def, args.slice_lef))

    def m6():
        tech = read_tech(args.tech_lef)
        (_, slice_height), _ = read_slice_lef(args.slice_lef)
        m6_level(results, "tms_slice", args.slice_def, tech)
        m6_level(results, "tms_top", args.top_def, tech, args.slice_def, slice_height)
    run(results, "M6 tracks", [args.tech_lef, args.slice_lef, args.slice_def, args.top_def], m6)

    corners = dict(entry.split("=", 1) for entry in args.flat)
    if not corners:
        results.line(False, "clocks", "no flat timing report given")
    for corner, path in corners.items():
        run(results, f"clocks func {corner}", [path], lambda: clocks(results, corner, path))

    run(results, "static IR", [args.slice_ir, args.top_ir], lambda: static_ir(results, args.slice_ir, args.top_ir, shares))

    print(f"{results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
