#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import gzip
import os
import re
import sys

# targets of the specification, by level
TARGETS = {
    "tms_slice": {
        "aspect": 1.5,
        "utilization_pct": 54.0,
        "utilization_tolerance_pct": 3.0,
        "pin_edge": "south",
        "clock_pin": "core_clk",
        "clock_offset_um": 3.0,
        "macros": 6,
        "halo_um": 1.0,
        "macro_step_um": 2.16,
        "macro_order": ["frame", "flow", "queue"],
        "chains": 4,
        "chain_max_flops": 1200,
        "max_routing_layer": "M6",
        "m6_reserved_fraction": 1.0 / 3.0,
    },
}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, what):
        print(("ok    " if ok else "FAIL  ") + what)
        if not ok:
            self.items.append(what)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"DIRECTION (\w+)", rest)
        use = re.search(r"USE (\w+)", rest)
        pins[name] = {
            "net": net,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "xy": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        }

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not rect:
                continue
            box = [float(v) / units for v in rect.groups()]
            layer = re.search(r"LAYER (\S+)", entry)
            kind = "layer:" + layer.group(1) if layer else ("partial" if "PARTIAL" in entry else "placement")
            blockages.append((kind, box))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return die, rows, components, pins, blockages, nets


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--legalized", action="store_true")
    args = parser.parse_args()

    target = TARGETS[args.level]
    failures = Failures()
    for path in [args.def_file, args.config]:
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            return 1

    lefs = []
    for pattern in args.lef:
        lefs += glob.glob(pattern)
    if not lefs:
        print("FAIL  no LEF given")
        return 1
    sizes, classes = read_lef_sizes(lefs)
    die, rows, components, pins, blockages, nets = read_def(args.def_file)
    settings = read_config(args.config)

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    failures.check(width > height, f"long edge horizontal ({width:.2f} x {height:.2f} um)")
    failures.check(abs(width / height - target["aspect"]) < 0.02,
                   f"aspect {width / height:.3f} against {target['aspect']}")

    # utilization of cells and macros over the core (the rows' extent)
    if not rows:
        failures.check(False, "rows present")
        return 1
    site_w = float(rows[0][4]) / 1000.0
    core = [min(float(r[0]) for r in rows) / 1000.0, min(float(r[1]) for r in rows) / 1000.0, 0.0, 0.0]
    row_h = sizes.get("asap7sc7p5t", (0, 0.27))[1]
    core[2] = max(float(r[0]) / 1000.0 + int(r[2]) * site_w for r in rows)
    core[3] = max(float(r[1]) for r in rows) / 1000.0 + 0.27
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({m for m, *_ in components.values() if m not in sizes})
    failures.check(not unknown, f"every master has a LEF size (missing: {' '.join(unknown[:5])})")
    cell_area = 0.0
    macro_area = 0.0
    macro_boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += w * h
            if x is not None:
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                macro_boxes[name] = (master, orient, [x, y, x + w, y + h])
        elif "WELLTAP" in kind or "TAPCELL" in master.upper():
            continue
        else:
            cell_area += w * h
    utilization = 100.0 * (cell_area + macro_area) / core_area
    failures.check(abs(utilization - target["utilization_pct"]) <= target["utilization_tolerance_pct"],
                   f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                   f"core {core_area:.0f} um2) against {target['utilization_pct']}%")

    # macros: count, one row along the north edge, facing pairs, order by function
    failures.check(len(macro_boxes) == target["macros"], f"{len(macro_boxes)} macros placed")
    ordered = sorted(macro_boxes.items(), key=lambda item: item[1][2][0])
    # macros sit on a grid of eight rows (2.16 um), so a top edge may lie up to one step below the core's
    tops = [box[3] for _, (_, _, box) in ordered]
    failures.check(bool(tops) and all(core[3] - top < target["macro_step_um"] + 0.01 for top in tops),
                   "macros stand in one row along the north edge "
                   f"(top edges {min(tops, default=0):.2f} to {max(tops, default=0):.2f} um, core {core[3]:.2f} um)")
    for left, right in zip(ordered[0::2], ordered[1::2]):
        facing = left[1][1] in ("FN", "MY") and right[1][1] == "N"
        failures.check(facing, f"facing pair {left[0]} ({left[1][1]}) and {right[0]} ({right[1][1]})")
    groups = []
    for name, _ in ordered:
        group = next((g for g in target["macro_order"] if g in name), "?")
        if not groups or groups[-1] != group:
            groups.append(group)
    failures.check(groups in (target["macro_order"], target["macro_order"][::-1]),
                   f"macro order by function {' '.join(groups)}")

    # keep-outs: a hard blockage covers each macro and a halo around it inside the core
    hard = [box for kind, box in blockages if kind == "placement"]
    halo = target["halo_um"]
    bare = []
    for name, (_, _, box) in macro_boxes.items():
        grown = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                 min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        if not any(k[0] <= grown[0] + 0.01 and k[1] <= grown[1] + 0.01 and k[2] >= grown[2] - 0.01
                   and k[3] >= grown[3] - 0.01 for k in hard):
            bare.append(name)
    failures.check(bool(macro_boxes) and not bare, f"a keep-out of {halo} um around every macro (without: {bare[:3]})")
    if args.legalized:
        intruders = []
        for name, (master, x, y, orient) in components.items():
            if x is None or master not in sizes or classes.get(master, "").startswith("BLOCK"):
                continue
            w, h = sizes[master]
            if any(overlap([x, y, x + w, y + h], keep) for keep in hard):
                intruders.append(name)
        failures.check(not intruders, f"no cell inside a keep-out ({len(intruders)}, e.g. {intruders[:3]})")
    else:
        print("note  cells inside keep-outs are not judged before legalization")

    # pins on the spine edge, clock pin in its middle
    wrong_side = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None:
            wrong_side.append(name)
            continue
        x, y = pin["xy"]
        edge = {"south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}[target["pin_edge"]]
        if not edge:
            wrong_side.append(name)
    signal_pins = [p for p in pins.values() if p["use"] not in ("POWER", "GROUND")]
    failures.check(bool(signal_pins) and not wrong_side,
                   f"{len(signal_pins)} signal pins on the {target['pin_edge']} edge (off it: {wrong_side[:5]})")
    clock = pins.get(target["clock_pin"])
    middle = (die[0] + die[2]) / 2
    failures.check(clock is not None and clock["xy"] is not None
                   and abs(clock["xy"][0] - middle) <= target["clock_offset_um"],
                   f"clock pin within {target['clock_offset_um']} um of the edge's middle")

    # routing layers and the M6 reservation
    failures.check(settings.get("MAX_ROUTING_LAYER") == target["max_routing_layer"],
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    bands = [box for kind, box in blockages if kind == "layer:M6" and box[0] <= die[0] and box[2] >= die[2]]
    reserved = sum(box[3] - box[1] for box in bands) / height
    failures.check(reserved >= target["m6_reserved_fraction"] - 0.005,
                   f"M6 bands across the whole width reserve {100 * reserved:.1f}% of the height")

    # scan chains, traced back from each scan output through buffers and inverters
    drivers = {}
    loads = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
    plain_flops = {name for name, (master, *_) in components.items()
                   if master.startswith("DFF") or master.startswith("DHL") or master.startswith("DLL")}
    failures.check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} are not)")
    chained = set()
    chain_count = 0
    for c in range(target["chains"]):
        port = f"scan_out[{c}]"
        if port not in pins:
            failures.check(False, f"port {port} present")
            continue
        net = pins[port]["net"]
        length = 0
        steps = 0
        ends_at_input = False
        while steps < 100000:
            steps += 1
            driver = drivers.get(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "PIN":
                ends_at_input = pin == f"scan_in[{c}]"
                break
            if inst in scan_flops:
                if inst in chained:
                    break
                chained.add(inst)
                length += 1
                net = net_of.get((inst, "SI"))
            else:
                net = net_of.get((inst, "A"))
            if net is None:
                break
        chain_count += ends_at_input
        failures.check(ends_at_input and length <= target["chain_max_flops"],
                       f"chain {c}: scan_in[{c}] to {port} through {length} flops")
    failures.check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")
    # the enable's tree may hold pairs of inverters: a flop counts only where the inversions cancel
    enable_reach = set()
    frontier = [(pins["scan_en"]["net"], 0)] if "scan_en" in pins else []
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if inst in scan_flops and pin == "SE" and not inverted:
                enable_reach.add(inst)
            elif pin == "A" and master.startswith(("BUF", "HB")):
                frontier.append((net_of.get((inst, "Y")), inverted))
            elif pin == "A" and master.startswith("INV"):
                frontier.append((net_of.get((inst, "Y")), 1 - inverted))
    failures.check(bool(scan_flops) and enable_reach == scan_flops,
                   f"scan_en reaches the enable of {len(enable_reach)} of {len(scan_flops)} scan flops")

    print(f"{len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
