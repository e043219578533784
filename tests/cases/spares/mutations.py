#!/usr/bin/env python3
"""Spare cell checks on a build and on broken copies of it, each of which must fail."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402
import spare_islands  # noqa: E402

SETTINGS = ["flow/settings/design.tcl", "flow/settings/floorplan.tcl", "flow/settings/spares.tcl"]
SITE = 0.054
SPARE = re.compile(r"^ *- (spare_(\d+)_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)


def replace_once(text, old, new):
    if old not in text:
        raise ValueError(f"cannot find {old[:60]!r}")
    return text.replace(old, new, 1)


def recount(text, section, change):
    found = re.search(rf"^{section} (\d+) ;", text, re.M)
    return text[:found.start(1)] + str(int(found.group(1)) + change) + text[found.end(1):]


def remove_components(layout, names):
    pattern = re.compile(r"^ *- (" + "|".join(re.escape(name) for name in names) + r") [^;]*;\n", re.M)
    layout, removed = pattern.subn("", layout)
    if removed != len(names):
        raise ValueError(f"removed {removed} of {len(names)} components")
    layout = re.sub(r"\( (" + "|".join(re.escape(name) for name in names) + r") \w+ \)\s?", "", layout)
    return recount(layout, "COMPONENTS", -removed)


def remove_nets(layout, names):
    pattern = re.compile(r"^ *- (" + "|".join(re.escape(name) for name in names) + r") .*?;\n", re.M | re.S)
    layout, removed = pattern.subn("", layout)
    if removed != len(names):
        raise ValueError(f"removed {removed} of {len(names)} nets")
    return recount(layout, "NETS", -removed)


def remove_instances(netlist, names):
    pattern = re.compile(r"^ \S+ (" + "|".join(re.escape(name) for name in names) + r") \(.*?\);\n", re.M | re.S)
    netlist, removed = pattern.subn("", netlist)
    if removed != len(names):
        raise ValueError(f"removed {removed} of {len(names)} instances")
    return netlist


def edit_instance(netlist, name, edit):
    found = re.search(r"^ \S+ " + re.escape(name) + r" \(.*?\);\n", netlist, re.M | re.S)
    if not found:
        raise ValueError(f"no instance {name}")
    return netlist[:found.start()] + edit(found.group(0)) + netlist[found.end():]


def move_east_of(layout, cell, box, sizes, units):
    """Put the east edge of a cell one site past the east side of a box."""
    found = re.search(r"^( *- " + re.escape(cell) + r" (\S+) \+ \w+ \( )(-?\d+)", layout, re.M)
    east = round((box[2] + SITE - sizes[found.group(2)][0]) * units)
    return layout[:found.start(3)] + str(east) + layout[found.end(3):], (east - int(found.group(3))) / units


def add_copy(layout, cell, name):
    line = re.search(r"^ *- " + re.escape(cell) + r" .*\n", layout, re.M).group(0)
    return recount(replace_once(layout, line, line + line.replace(cell, name)), "COMPONENTS", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder with final/, scan/chains.txt, floorplan.def and place_detail.def")
    parser.add_argument("--work", help="folder for the broken copies (default: a new temporary folder)")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        sys.exit("PLATFORM_DIR is not set")
    settings = [os.path.join(ROOT, path) for path in SETTINGS]
    paths = {
        "layout": os.path.join(args.build, "final", "ubedal_cse.def"),
        "netlist": os.path.join(args.build, "final", "ubedal_cse.v"),
        "chains": os.path.join(args.build, "scan", "chains.txt"),
        "floorplan": os.path.join(args.build, "floorplan.def"),
        "placed": os.path.join(args.build, "place_detail.def"),
    }
    original = {key: open(path).read() for key, path in paths.items() if key != "floorplan"}
    layout, netlist, chains, placed = original["layout"], original["netlist"], original["chains"], original["placed"]
    rule = spare_islands.Rule(spare_islands.read_settings(settings))
    sizes = check_floorplan.read_lef_sizes(os.path.join(platform, "lef"))
    islands = spare_islands.layout_islands(check_floorplan.read_def(paths["layout"]), sizes, rule)
    boxes = {found.name: found.box for found in islands}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))

    spares = {}
    for name, number, master, x, y in SPARE.findall(layout):
        spares.setdefault(f"spare_{int(number):02d}", []).append(name)
    island = sorted(spares)
    if len(island) < 10:
        sys.exit(f"{paths['layout']}: {len(island)} spare islands, too few to test")
    nets = layout[re.search(r"^NETS \d+ ;", layout, re.M).end():]
    design_net = re.search(r"^ *- ((?!spare_)[\w$]+) \(", nets, re.M).group(1)
    design_wire = re.search(r"^ wire ((?!spare_)[\w$]+);", netlist, re.M).group(1)

    runs = [("spares", "unchanged build", None, {}), ("floorplan", "unchanged placement", None, {})]

    def case(name, expected, check="spares", **changed):
        runs.append((check, name, expected, changed))

    # Deleted spare
    cell = f"{island[1]}_nand2_0"
    case("deleted spare", "every expected island and spare is present",
         layout=remove_components(layout, [cell]), netlist=remove_instances(netlist, [cell]))
    case("deleted spare", "spare cells missing", "floorplan", placed=remove_components(placed, [cell]))

    # Moved spare
    cell = f"{island[2]}_xor2_0"
    moved, step = move_east_of(layout, cell, boxes[island[2]], sizes, units)
    case(f"spare moved {step:.3f} um to the east", "every spare lies inside its island box", layout=moved)
    moved, step = move_east_of(placed, cell, boxes[island[2]], sizes, units)
    case(f"spare moved {step:.3f} um to the east", "spare cells off island", "floorplan", placed=moved)

    # Outputs on a design net
    cell = f"{island[3]}_buf_0"
    case("spare output on a design net in the netlist", "drives",
         netlist=replace_once(netlist, f" {cell} (", f" {cell} (.Y({design_wire}),\n    "))
    case("spare output on a design net in the DEF", "drives",
         layout=replace_once(layout, f"\n    - {design_net} (", f"\n    - {design_net} ( {cell} Y ) ("))

    # Inputs on a foreign net
    cell = f"{island[4]}_nand2_0"
    case("spare input on the tie net of another island in the netlist", f"not on {island[4]}_tie_low",
         netlist=edit_instance(netlist, cell, lambda text: replace_once(text, f".B({island[4]}_tie_low)", f".B({island[5]}_tie_low)")))
    case("spare input on a design net in the DEF", f"not on {island[4]}_tie_low",
         layout=replace_once(replace_once(layout, f"( {cell} B )", ""), f"\n    - {design_net} (", f"\n    - {design_net} ( {cell} B ) ("))

    # Flip-flop clock left open
    cell = f"{island[6]}_dff_0"
    case("spare flip-flop clock open in the netlist and the DEF", f"{cell}/CLK on no net",
         layout=re.sub(r"\( " + re.escape(cell) + r" CLK \)\s?", "", layout),
         netlist=edit_instance(netlist, cell, lambda text: re.sub(r",\s*\.CLK\([^)]*\)|\.CLK\([^)]*\),\s*", "", text)))

    # Wrong master, extra spare, unplaced spare
    cell = f"{island[7]}_inv_0"
    found = re.search(r"^ *- " + re.escape(cell) + r" (\S+) ", layout, re.M)
    case("spare of the wrong master", "every spare has its master",
         layout=layout[:found.start(1)] + "INVx2_ASAP7_75t_R" + layout[found.end(1):])
    case("spare outside the expected set", "no spare_* cell outside the expected set",
         layout=add_copy(layout, cell, f"{island[7]}_inv_99"))
    case("spare outside the expected set", "spare cells unexpected", "floorplan",
         placed=add_copy(placed, cell, f"{island[7]}_inv_99"))
    cell = f"{island[8]}_buf_0"
    found = re.search(r"^( *- " + re.escape(cell) + r" \S+ )([^;]*);", layout, re.M)
    case("unplaced spare", "every spare is placed or fixed",
         layout=layout[:found.start(2)] + "+ UNPLACED " + layout[found.end(2):])

    # Islands removed around a flip-flop
    flop = re.search(r"^ *- ((?!spare_)\S+) (?:SDF|DFF)\S* .*?\( (-?\d+) (-?\d+) \)", layout, re.M)
    flop_name = flop.group(1).replace("\\", "")
    flop_x, flop_y = int(flop.group(2)) / units, int(flop.group(3)) / units
    removed = [found.name for found in islands
               if abs(found.x - flop_x) + abs(found.y - flop_y) <= 2 * rule.reach and found.name in spares]
    names = [name for found in removed for name in spares[found]]
    cut = remove_instances(netlist, names)
    for found in removed:
        cut = cut.replace(f" wire {found}_tie_low;\n", "")
    case(f"islands {', '.join(removed)} removed near {flop_name}", "every flip-flop within",
         layout=remove_nets(remove_components(layout, names), [f"{found}_tie_low" for found in removed]), netlist=cut)

    # Spare in a scan chain
    header = re.search(r"^chain (\d+) (\S+) (\d+) inversions (\d+)\n", chains, re.M)
    length = int(header.group(3)) + 1
    case("spare flip-flop in a scan chain", "no spare in the scan chains",
         chains=chains[:header.start()] + f"chain {header.group(1)} {header.group(2)} {length} inversions {length}\n"
         + f"{island[9]}_dff_0\n" + chains[header.end():])

    # Unreadable inputs
    case("netlist cut in half", "cannot read the inputs", netlist=netlist[:len(netlist) // 2])
    case("DEF cut in half", "cannot read the inputs", layout=layout[:len(layout) // 2])

    work = args.work or tempfile.mkdtemp(prefix="spares_")
    failed = 0
    for number, (check, name, expected, changed) in enumerate(runs):
        folder = os.path.join(work, f"case_{number:02d}")
        os.makedirs(folder, exist_ok=True)
        files = dict(paths)
        for key, text in changed.items():
            files[key] = os.path.join(folder, os.path.basename(paths[key]))
            with open(files[key], "w") as target:
                target.write(text)
        if check == "spares":
            command = [sys.executable, os.path.join(ROOT, "scripts", "check_spares.py"),
                       "--netlist", files["netlist"], "--def", files["layout"], "--chains", files["chains"],
                       "--lef-dir", os.path.join(platform, "lef"), "--lib-dir", os.path.join(platform, "lib", "NLDM"),
                       "--report", os.path.join(folder, "spares.txt")]
        else:
            command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
                       "--floorplan", files["floorplan"], "--placed", files["placed"],
                       "--lef-dir", os.path.join(platform, "lef")]
        for path in settings:
            command += ["--settings", path]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = (result.stdout + result.stderr).splitlines()
        failing = [line for line in output if line.startswith(("FAIL", "        "))]
        if expected is None:
            good = result.returncode == 0 and not failing
            print(f"{'ok' if good else 'WRONG'}  {check}: {name}: exit {result.returncode}")
        else:
            good = result.returncode == 1 and any(expected in line for line in failing)
            print(f"{'ok' if good else 'WRONG'}  {check}: {name}: exit {result.returncode}, expected a failure naming '{expected}'")
        first = next((index for index, line in enumerate(failing) if expected and expected in line), 0)
        while first > 0 and not failing[first].startswith("FAIL"):
            first -= 1
        for line in failing[first:first + 3] if good else output[-20:]:
            print(f"      {line.strip()}")
        failed += not good
        shutil.rmtree(folder)
        if expected is None and not good:
            print("the unchanged build must pass before its broken copies say anything")
            return 1
    if not args.work:
        shutil.rmtree(work)
    print(f"{len(runs) - failed} of {len(runs)} runs as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
