#!/usr/bin/env python3
"""Hold the floorplan and the placed design of ubedal_cse to the floorplan targets."""
import argparse
import glob
import os
import re
import sys

import spare_islands

EDGES = {
    "south": ("cap_", "pt_in_"),
    "north": ("pt_out_",),
    "east": ("fft_", "cand_"),
    "west": ("res_", "ring_", "clk_", "rst_", "scan_"),
}
# The side of the die that a macro's pin edge faces in each orientation
PIN_SIDE = {"N": "west", "FN": "east", "S": "east", "FS": "west"}
# Which way each macro's pins must face, by its place among macros of its unit
FACING = {
    "u_capbuf": ("east", "west"),
    "u_sss_rx": ("east", "east", "west", "west"),
    "u_correlator": ("east",),
    "u_peak": ("west", "west"),
}
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
OUTLINE = (199.26, 132.84)
UTILIZATION_TOLERANCE = 0.01
HALO_TOLERANCE = 0.01


def read_lef_sizes(lef_dir):
    """Size, class and signal pin directions of every macro, the last two under ("class", name) and ("pins", name)."""
    sizes = {}
    paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not paths:
        raise OSError(f"no LEF files in {lef_dir}")
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                sizes[("pins", macro)] = {}
            elif macro and pin is None and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and pin is None and len(words) >= 2 and words[0] == "CLASS":
                sizes.setdefault(("class", macro), words[1])
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = [words[1], None, "SIGNAL"]
            elif pin and len(words) >= 2 and words[0] in ("DIRECTION", "USE"):
                pin[1 if words[0] == "DIRECTION" else 2] = words[1]
            elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin[0]:
                if pin[2] not in ("POWER", "GROUND"):
                    sizes[("pins", macro)][pin[0]] = pin[1]
                pin = None
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "rows": [], "die": None, "units": 1000}
    text = open(path).read()

    def find(pattern, what, flags=0):
        found = re.search(pattern, text, flags)
        if not found:
            raise ValueError(f"{path}: no {what}")
        return found

    design["units"] = int(find(r"UNITS DISTANCE MICRONS (\d+)", "UNITS DISTANCE").group(1))
    scale = design["units"]
    die = find(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", "DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))
    section = find(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", "COMPONENTS section", re.M | re.S)
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name, master, status, x, y, orientation = found.groups()
            design["components"].append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation, status))
        elif re.match(r"\s*-\s+\S+\s+\S+", entry):
            design["components"].append((entry.split()[1].replace("\\", ""), entry.split()[2], None, None, None, "UNPLACED"))
        else:
            raise ValueError(f"{path}: cannot read the component entry {entry.strip()[:80]!r}")
    if len(design["components"]) != int(section.group(1)):
        raise ValueError(f"{path}: {len(design['components'])} components, {section.group(1)} declared")
    design["regions"] = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        name = re.match(r"\s*-\s+(\S+)", entry)
        rectangles = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if entry.strip() and not (name and rectangles):
            raise ValueError(f"{path}: cannot read the region entry {entry.strip()[:80]!r}")
        if name:
            design["regions"][name.group(1)] = [tuple(int(value) / scale for value in box) for box in rectangles]
    section = find(r"^PINS \d+ ;(.*?)^END PINS", "PINS section", re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            design["pins"][name.group(1)] = (
                layer.group(1) if layer else None,
                int(place.group(1)) / scale if place else None,
                int(place.group(2)) / scale if place else None,
            )
    return design


def edge_of(x, y, die):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    failures = []
    passes = []

    def check(condition, text):
        (passes if condition else failures).append(text)

    settings = spare_islands.read_settings(args.settings)
    sizes = read_lef_sizes(args.lef_dir)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    # Outline
    left, bottom, right, top = placed["die"]
    width, height = right - left, top - bottom
    check(width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"outline {width:.3f} x {height:.3f} um, aspect {width / height:.4f} against {ASPECT} wider than tall")
    check(floorplan["die"] == placed["die"], "outline unchanged since the floorplan")
    check(abs(width - OUTLINE[0]) < 0.001 and abs(height - OUTLINE[1]) < 0.001,
          f"outline {width:.3f} x {height:.3f} um against the RTL freeze's {OUTLINE[0]} x {OUTLINE[1]} um")
    die_size = tuple(float(value) for value in settings["die_size"].split())
    check(die_size == OUTLINE, f"settings die_size {settings['die_size']}")

    # Starting utilization
    rows = floorplan["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for name, master, *_ in floorplan["components"]:
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if sizes.get(("class", master)) == "BLOCK":
            macro_area += area
        elif not master.startswith("TAPCELL"):
            cell_area += area
    target = float(settings["utilization"])
    utilization = cell_area / (core_area - macro_area)
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"starting utilization {100 * utilization:.1f} % against {100 * target:.0f} %")

    # Macros: orientation and keep-outs
    halo = float(settings["macro_halo"])
    macros = [entry for entry in placed["components"] if sizes.get(("class", entry[1])) == "BLOCK"]
    boxes = []
    for unit, facing in FACING.items():
        members = sorted((entry for entry in macros if entry[0].startswith(unit + ".")),
                         key=lambda entry: (entry[2], -entry[3]))
        check(len(members) == len(facing), f"{unit}: {len(members)} macros, {len(facing)} expected")
        for (name, master, x, y, orientation, _), side in zip(members, facing):
            check(PIN_SIDE.get(orientation) == side,
                  f"{name} ({orientation}) pins face {PIN_SIDE.get(orientation, 'no side')}, {side} expected")
            size_x, size_y = sizes[master]
            boxes.append((name, x - halo, y - halo, x + size_x + halo, y + size_y + halo))
            pin_x = x if PIN_SIDE.get(orientation) == "west" else x + size_x
            check(abs(pin_x - left) > halo and abs(right - pin_x) > halo, f"{name} pin edge clear of the die edge")
    intruders = 0
    for name, master, x, y, orientation, _ in placed["components"]:
        if x is None or sizes.get(("class", master)) == "BLOCK" or master not in sizes:
            continue
        size_x, size_y = sizes[master]
        for box in boxes:
            if (x < box[3] - HALO_TOLERANCE and x + size_x > box[1] + HALO_TOLERANCE
                    and y < box[4] - HALO_TOLERANCE and y + size_y > box[2] + HALO_TOLERANCE):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name} ({master}) inside the keep-out of {box[0]}")
    check(intruders == 0, f"{intruders} cells inside macro keep-outs of {halo} um")
    unplaced = sum(1 for entry in placed["components"] if entry[2] is None)
    check(unplaced == 0, f"{unplaced} unplaced cells")

    # Pins by edge, the pass-through in one column, layers within the signal range
    low, high = settings["signal_layers"].split()
    allowed = {f"M{level}" for level in range(int(low[1:]), int(high[1:]) + 1)}
    check(low == "M2" and high == "M7", f"signal layers {low} to {high}")
    wrong_edge = []
    wrong_layer = []
    for name, (layer, x, y) in placed["pins"].items():
        if x is None:
            wrong_edge.append(f"{name} unplaced")
            continue
        expected = [edge for edge, prefixes in EDGES.items() if name.startswith(prefixes)]
        if not expected:
            wrong_edge.append(f"{name} belongs to no edge")
        elif edge_of(x, y, placed["die"]) != expected[0]:
            wrong_edge.append(f"{name} on the {edge_of(x, y, placed['die'])} edge, {expected[0]} expected")
        if layer not in allowed:
            wrong_layer.append(f"{name} on {layer}")
    check(not wrong_edge, f"pin edges ({len(wrong_edge)} wrong{': ' + ', '.join(wrong_edge[:5]) if wrong_edge else ''})")
    check(not wrong_layer, f"pin layers ({len(wrong_layer)} outside {low} to {high}{': ' + ', '.join(wrong_layer[:5]) if wrong_layer else ''})")
    misaligned = []
    for bit in list(range(256)) + ["valid"]:
        source = f"pt_in_data[{bit}]" if bit != "valid" else "pt_in_valid"
        sink = f"pt_out_data[{bit}]" if bit != "valid" else "pt_out_valid"
        if source not in placed["pins"] or sink not in placed["pins"]:
            misaligned.append(f"{source} or {sink} missing")
        elif placed["pins"][source][1] != placed["pins"][sink][1]:
            misaligned.append(f"{source} at x {placed['pins'][source][1]}, {sink} at x {placed['pins'][sink][1]}")
    check(not misaligned, f"pass-through column ({len(misaligned)} misaligned{': ' + ', '.join(misaligned[:3]) if misaligned else ''})")

    # Spare islands
    try:
        rule = spare_islands.Rule(settings)
        found = spare_islands.layout_islands(placed, sizes, rule)
        expected, _, findings = spare_islands.check_cells(placed["components"], found, sizes)
    except spare_islands.SpareError as error:
        failures.append(f"spare islands: {error}")
    else:
        check(found, f"{len(found)} spare islands, {sum(island.cluster for island in found)} of them in the cluster, "
                     f"{len(expected)} spare cells expected")
        for kind, names in findings.items():
            check(not names, f"spare cells {kind} ({len(names)}{': ' + ', '.join(names[:5]) if names else ''})")

    for text in passes:
        print(f"pass  {text}")
    for text in failures:
        print(f"FAIL  {text}")
    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
