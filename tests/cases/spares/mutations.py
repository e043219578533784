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


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def pin_nets(layout, pins):
    """DEF net of each (instance, pin), with names as the DEF writes them."""
    wanted = {f"( {cell} {pin} )": (cell, pin) for cell, pin in pins}
    found = {}
    net = None
    for line in layout[re.search(r"^NETS \d+ ;", layout, re.M).end():].splitlines():
        if line.startswith("END NETS"):
            break
        words = line.split(maxsplit=2)
        if words[:1] == ["-"]:
            net = words[1]
        if "(" in line:
            for text, key in wanted.items():
                if text in line:
                    found[key] = net
    missing = [f"{cell}/{pin}" for cell, pin in pins if (cell, pin) not in found]
    if missing:
        raise ValueError(f"no net for {', '.join(missing)}")
    return found


def connect(layout, netlist, cell, pin, tie, net):
    """Move one spare pin from its tie net onto a DEF net, in the DEF and the netlist."""
    layout = replace_once(layout, f"( {cell} {pin} )", "")
    layout = replace_once(layout, f"\n    - {net} (", f"\n    - {net} ( {cell} {pin} ) (")
    wire = verilog_name(net.replace("\\", ""))
    netlist = edit_instance(netlist, cell, lambda text: replace_once(text, f".{pin}({tie})", f".{pin}({wire})"))
    return layout, netlist


def use_spares(layout, netlist, chains, components, island):
    """A made-up ECO in one island: a spare flip-flop spliced into the scan link
    nearest the island, with its data from the spare AO22 and an INV on design
    nets. The AO22 is the island's only one, so the island becomes incomplete."""
    flop, gate, inverter = f"{island.name}_dff_0", f"{island.name}_ao22_0", f"{island.name}_inv_0"
    tie = island.tie_net
    place = {name: (x, y) for name, master, x, y, *_ in components if x is not None}

    # Nearest link from one flip-flop's QN straight to the next one's SI
    links = []
    header = None
    previous = None
    for line in chains.splitlines():
        if line.startswith("chain "):
            header = line if line.split()[2] == "clk_core" else None
            previous = None
        elif header:
            if previous:
                x, y = place[previous]
                links.append((abs(x - island.x) + abs(y - island.y), previous, line.strip(), header))
            previous = line.strip()
    candidates = sorted(links)[:20]
    nets = pin_nets(layout, [(def_name(first), pin) for _, first, _, _ in candidates for pin in ("QN", "CLK", "SE", "D")]
                    + [(def_name(second), "SI") for _, _, second, _ in candidates])
    direct = [(first, second, header) for _, first, second, header in candidates
              if nets[(def_name(first), "QN")] == nets[(def_name(second), "SI")]]
    if not direct:
        raise ValueError(f"no direct scan link near {island.name}")
    first, second, header = direct[0]
    link = nets[(def_name(first), "QN")]

    # Spare pins onto design nets
    for cell, pin, net in [(flop, "CLK", nets[(def_name(first), "CLK")]), (flop, "SE", nets[(def_name(first), "SE")]),
                           (flop, "SI", link), (inverter, "A", nets[(def_name(first), "D")]),
                           (gate, "A2", nets[(def_name(first), "D")]), (gate, "B1", link), (gate, "B2", link)]:
        layout, netlist = connect(layout, netlist, cell, pin, tie, net)

    # New nets from the spare outputs
    added = [("eco_link", (flop, "QN"), (def_name(second), "SI")), ("eco_inverted", (inverter, "Y"), (gate, "A1")),
             ("eco_data", (gate, "Y"), (flop, "D"))]
    for _, _, load in added:
        layout = replace_once(layout, f"( {load[0]} {load[1]} )", "")
    heading = re.search(r"^NETS \d+ ;\n", layout, re.M)
    text = "".join(f"    - {name} ( {driver[0]} {driver[1]} ) ( {load[0]} {load[1]} ) + USE SIGNAL ;\n"
                   for name, driver, load in added)
    layout = recount(layout[:heading.end()] + text + layout[heading.end():], "NETS", len(added))
    netlist = edit_instance(netlist, verilog_name(second), lambda text: re.sub(r"\.SI\([^)]*\)", ".SI(eco_link)", text))
    netlist = edit_instance(netlist, flop, lambda text: replace_once(text, f".D({tie})", ".D(eco_data)"))
    netlist = edit_instance(netlist, gate, lambda text: replace_once(text, f".A1({tie})", ".A1(eco_inverted)"))
    for cell, pin, net in [(flop, "QN", "eco_link"), (gate, "Y", "eco_data"), (inverter, "Y", "eco_inverted")]:
        netlist = edit_instance(netlist, cell, lambda text: text.replace(" (", f" (.{pin}({net}),\n    ", 1))
    wires = re.search(r"^ wire ", netlist, re.M)
    netlist = netlist[:wires.start()] + "".join(f" wire {name};\n" for name, *_ in added) + netlist[wires.start():]

    # Chain through the spare, one register and one inversion more
    number, clock, length, inversions = re.fullmatch(r"chain (\d+) (\S+) (\d+) inversions (\d+)", header).groups()
    grown = f"chain {number} {clock} {int(length) + 1} inversions {int(inversions) + 1}"
    chains = replace_once(chains, f"{header}\n", f"{grown}\n")
    chains = replace_once(chains, f"\n{first}\n{second}\n", f"\n{first}\n{flop}\n{second}\n")

    used = f"{flop} register between {first} and {second}\n{gate} its data term\n{inverter} input inversion\n"
    return layout, netlist, chains, used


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
    design = check_floorplan.read_def(paths["layout"])
    islands = spare_islands.layout_islands(design, sizes, rule)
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

    # Spares in use
    # A made-up ECO in an island away from the cases above and from the removed
    # islands, then each rule of a used spare broken once.
    taken = set(island[:10]) | set(removed)
    eco_island, cut_island = [found for found in islands if found.name in spares and found.name not in taken
                              and abs(found.x - flop_x) + abs(found.y - flop_y) > 3 * rule.reach][-2:]
    eco_layout, eco_netlist, eco_chains, used = use_spares(layout, netlist, chains, design["components"], eco_island)
    in_use = dict(layout=eco_layout, netlist=eco_netlist, chains=eco_chains)
    case(f"spares of {eco_island.name} in use and listed", None, used=used, **in_use)
    lines = used.splitlines(keepends=True)
    case("used spare not listed", "is not listed as used", used="".join(lines[:-1]), **in_use)
    case("listed spare still tied", "is listed as used but still on",
         used=used + f"{eco_island.name}_nand2_0 spare gate never connected\n", **in_use)
    cell = f"{cut_island.name}_nor2_0"
    case("unused spare with one input cut", f"{cell}/A on no net, not on {cut_island.tie_net}", used=used,
         layout=replace_once(eco_layout, f"( {cell} A )", ""), netlist=edit_instance(
             eco_netlist, cell, lambda text: replace_once(text, f".A({cut_island.tie_net}),", "")), chains=eco_chains)
    case("used spare flip-flop left out of the scan chains", "every used spare flip-flop is in a scan chain",
         used=used, layout=eco_layout, netlist=eco_netlist)
    case("listed instance that is no spare", "is no spare of this layout",
         used=used + f"{flop_name} a design register\n", **in_use)
    cut = remove_instances(eco_netlist, names)
    for found in removed:
        cut = cut.replace(f" wire {found}_tie_low;\n", "")
    case(f"islands {', '.join(removed)} removed near {flop_name}, spares in use",
         "or of an island that the ECO made incomplete", used=used,
         layout=remove_nets(remove_components(eco_layout, names), [f"{found}_tie_low" for found in removed]),
         netlist=cut, chains=eco_chains)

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
            files[key] = os.path.join(folder, os.path.basename(paths.get(key, "spares_used.txt")))
            with open(files[key], "w") as target:
                target.write(text)
        if check == "spares":
            command = [sys.executable, os.path.join(ROOT, "scripts", "check_spares.py"),
                       "--netlist", files["netlist"], "--def", files["layout"], "--chains", files["chains"],
                       "--lef-dir", os.path.join(platform, "lef"), "--lib-dir", os.path.join(platform, "lib", "NLDM"),
                       "--report", os.path.join(folder, "spares.txt")]
            if "used" in files:
                command += ["--used", files["used"]]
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
