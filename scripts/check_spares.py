#!/usr/bin/env python3
"""Spare cells of ubedal_cse in the final netlist and layout."""
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

import check_floorplan
import hold_buffers
import spare_islands

FLOP_PREFIXES = ("SDF", "DFF")
FLOP_RULE = "every instance whose master name starts with SDF or DFF, spares excepted"
USED_FLOP_RULE = ("every instance whose master name starts with SDF or DFF, unused spares excepted; the used spare "
                  "flip-flops count, because they now hold design state and a later fix of their logic needs spares "
                  "within reach as any other register does")
LIBERTY_FILES = "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"
SHOWN = 10


class InputError(Exception):
    pass


def read_def_nets(path):
    """Pins of the DEF nets that touch a spare or carry its name, as {net: [(instance, pin)]}; ports are ("PIN", name)."""
    nets = {}
    declared = None
    count = 0
    name = None
    pins = []
    connecting = False

    def keep():
        if name is not None and (name.startswith("spare_") or any(cell.startswith("spare_") for cell, _ in pins)):
            nets[name] = pins

    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["NETS"]:
                    declared = int(words[1])
                continue
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                keep()
                break
            if words[0] == "-" and len(words) > 1:
                keep()
                name = words[1].replace("\\", "")
                pins = []
                connecting = True
                count += 1
                words = words[2:]
            elif not connecting:
                if words[0] not in ("+", "NEW", ";"):
                    raise InputError(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
                continue
            position = 0
            while position < len(words):
                if words[position] == "(" and words[position + 3:position + 4] == [")"]:
                    pins.append((words[position + 1].replace("\\", ""), words[position + 2]))
                    position += 4
                elif words[position] in ("+", ";"):
                    connecting = False
                    break
                else:
                    raise InputError(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
        else:
            raise InputError(f"{path}: no NETS section" if declared is None else f"{path}: the NETS section has no end")
    if count != declared:
        raise InputError(f"{path}: {count} nets, {declared} declared")
    return nets


def read_chains(path):
    """Registers of every scan chain, by chain header."""
    chains = {}
    header = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            found = re.fullmatch(r"chain (\d+) (\S+) (\d+) inversions (\d+)", " ".join(words))
            if found:
                header = found.group(0)
                chains[header] = (int(found.group(3)), [])
            elif len(words) == 1 and header:
                chains[header][1].append(words[0])
            else:
                raise InputError(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
    if not chains:
        raise InputError(f"{path}: no chains")
    for header, (length, members) in chains.items():
        if len(members) != length:
            raise InputError(f"{path}: '{header}' lists {len(members)} registers")
    return chains


def read_used(path):
    """Spares that an ECO used, as {instance: role}, with the problems of the list."""
    used = {}
    problems = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            name = words[0].replace("\\", "")
            if len(words) < 2:
                problems.append(f"{path} line {number}: {name} has no role")
            if name in used:
                problems.append(f"{path} line {number}: {name} is listed twice")
            used[name] = " ".join(words[1:])
    return used, problems


def read_leakage(lib_dir, masters):
    """Leakage of each master found in the TT Liberty files, and the unit of those files."""
    paths = sorted(glob.glob(os.path.join(lib_dir, LIBERTY_FILES)))
    if not paths:
        raise InputError(f"no Liberty files {LIBERTY_FILES} in {lib_dir}")
    leakage = {}
    units = set()
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as source:
            text = source.read()
        unit = re.search(r"leakage_power_unit\s*:\s*\"?([^\";\s]+)\"?\s*;", text)
        if not unit:
            raise InputError(f"{path}: no leakage_power_unit")
        starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text)]
        for position, (start, cell) in enumerate(starts):
            if cell not in masters or cell in leakage:
                continue
            units.add(unit.group(1))
            end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
            body = text[start:end]

            # These libraries give no cell_leakage_power, so the groups without
            # a when condition (the average over input states) stand for it.
            total = re.search(r"\bcell_leakage_power\s*:\s*([-+\d.eE]+)\s*;", body)
            if total:
                leakage[cell] = float(total.group(1))
                continue
            values = [re.search(r"\bvalue\s*:\s*([-+\d.eE]+)\s*;", group).group(1)
                      for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
                      if "when" not in group and re.search(r"\bvalue\s*:", group)]
            if not values:
                raise InputError(f"{path}: {cell} has no leakage")
            leakage[cell] = sum(float(value) for value in values)
    if len(units) > 1:
        raise InputError(f"leakage units differ between Liberty files: {', '.join(sorted(units))}")
    return leakage, units.pop() if units else None


class Connections:
    """Nets of the spare pins in one view of the design, the netlist or the DEF."""

    def __init__(self, view, pin_net, members, pins_of):
        self.view = view
        self.pin_net = pin_net
        self.members = members
        self.pins_of = pins_of


def netlist_connections(netlist):
    index_of = {name: index for index, name in enumerate(netlist.names)}

    def pin_net(cell, pin):
        bits = netlist.pins[index_of[cell]].get(pin)
        if not bits:
            return None
        if len(bits) != 1 or bits[0] is None:
            return "a constant"
        return netlist.find(bits[0])

    def members(net):
        found = [("PIN", pin) if index < 0 else (netlist.names[index], pin)
                 for table in (netlist.drivers, netlist.loads, netlist.unknown) for index, pin in table.get(net, [])]
        if net in netlist.output_ports:
            found.append(("PIN", netlist.output_ports[net]))
        return found

    return Connections("netlist", pin_net, members, lambda cell: set(netlist.pins[index_of[cell]]))


def def_connections(nets):
    net_of = {}
    pins_of = defaultdict(set)
    for net, pins in nets.items():
        for cell, pin in pins:
            net_of.setdefault((cell, pin), []).append(net)
            pins_of[cell].add(pin)

    def pin_net(cell, pin):
        found = net_of.get((cell, pin))
        if not found:
            return None
        return found[0] if len(found) == 1 else "several nets"

    return Connections("DEF", pin_net, lambda net: nets.get(net, []), lambda cell: pins_of.get(cell, set()))


def check_ties(connections, island, cells, sizes):
    """Every input of the island on its tie net, which holds nothing else, and no output driving anything."""
    problems = []
    view = connections.view
    tie_net = connections.pin_net(island.tie_cell, "L") if island.tie_cell in cells else None
    if tie_net is None or tie_net in ("a constant", "several nets"):
        problems.append(f"{view}: {island.tie_cell}/L is not on a net")
        tie_net = None
    elif tie_net != island.tie_net:
        problems.append(f"{view}: {island.tie_cell}/L drives {tie_net}, not {island.tie_net}")

    for cell, master in cells.items():
        kind = island.cells[cell][0]
        problems.extend(f"{view}: {cell} has no pin {pin}" for pin in sorted(connections.pins_of(cell) - set(sizes[("pins", master)])))
        for pin, direction in sizes[("pins", master)].items():
            net = connections.pin_net(cell, pin)
            tied = direction == "INPUT" or (kind == "tielo" and pin == "L")
            if tied and (net is None or net != tie_net):
                problems.append(f"{view}: {cell}/{pin} on {net or 'no net'}, not on {island.tie_net}")
            elif not tied and direction != "OUTPUT":
                problems.append(f"{view}: {cell}/{pin} has direction {direction}")
            elif not tied and net is not None:
                loads = [member for member in connections.members(net) if member != (cell, pin)]
                if loads or net in ("a constant", "several nets"):
                    shown = ", ".join("/".join(member) for member in loads[:3])
                    problems.append(f"{view}: output {cell}/{pin} drives {net} ({shown})")

    if tie_net is not None:
        for member in connections.members(tie_net):
            cell, pin = member
            master = cells.get(cell)
            if member == (island.tie_cell, "L"):
                continue
            if master is None or sizes[("pins", master)].get(pin) != "INPUT":
                problems.append(f"{view}: {island.tie_net} reaches {cell}/{pin}")
    return problems


def off_tie(connections, island, cell, master, sizes):
    """Pins of a spare that have left its island's tie net: inputs elsewhere, outputs driving something."""
    pins = []
    for pin, direction in sizes[("pins", master)].items():
        net = connections.pin_net(cell, pin)
        if direction == "INPUT" and net != island.tie_net:
            pins.append(f"{pin} on {net or 'no net'}")
        elif direction == "OUTPUT" and net is not None and island.cells[cell][0] != "tielo":
            if net in ("a constant", "several nets") or any(member != (cell, pin) for member in connections.members(net)):
                pins.append(f"{pin} drives {net}")
    return pins


def check_used(connections, cell, master, sizes, tie_nets):
    """Every input of a used spare on a design net and every output driving something."""
    problems = []
    view = connections.view
    for pin, direction in sizes[("pins", master)].items():
        net = connections.pin_net(cell, pin)
        if direction == "INPUT":
            if net in tie_nets:
                problems.append(f"{view}: {cell}/{pin} is listed as used but still on {net}")
            elif net is None or net in ("a constant", "several nets"):
                problems.append(f"{view}: {cell}/{pin} is listed as used but on {net or 'no net'}")
        elif direction == "OUTPUT":
            if net is None or net in ("a constant", "several nets") or \
                    not any(member != (cell, pin) for member in connections.members(net)):
                problems.append(f"{view}: output {cell}/{pin} of a listed spare drives {net or 'no net'}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, action="append", help="flow settings file, in the order the flow sources them")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib-dir", required=True, help="folder of the NLDM Liberty files")
    parser.add_argument("--chains", required=True, help="scan chain file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", metavar="FILE", help="spares that an ECO used, one a line: instance, then its role")
    args = parser.parse_args()

    lines = ["spare cells of ubedal_cse", ""]
    lines.append(f"netlist   {args.netlist}")
    lines.append(f"layout    {args.layout}")
    lines.append(f"settings  {' '.join(args.settings)}")
    lines.append(f"LEF       {args.lef_dir}")
    lines.append(f"Liberty   {os.path.join(args.lib_dir, LIBERTY_FILES)}")
    lines.append(f"chains    {args.chains}")
    if args.used:
        lines.append(f"used      {args.used}")
    lines.append("")

    def finish(status):
        text = "\n".join(lines) + "\n"
        print(text, end="")
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as target:
            target.write(text)
        return status

    try:
        rule = spare_islands.Rule(spare_islands.read_settings(args.settings))
        sizes = check_floorplan.read_lef_sizes(args.lef_dir)
        design = check_floorplan.read_def(args.layout)
        nets = read_def_nets(args.layout)
        netlist = hold_buffers.read(args.netlist)
        chains = read_chains(args.chains)
        islands = spare_islands.layout_islands(design, sizes, rule)
        expected, present, findings = spare_islands.check_cells(design["components"], islands, sizes)
        spare_masters = {master for _, _, master, *_ in present.values()}
        leakage, leakage_unit = read_leakage(args.lib_dir, spare_masters)
        used, listing = read_used(args.used) if args.used else ({}, [])
    except (OSError, ValueError, UnicodeDecodeError, EOFError, hold_buffers.NetlistError,
            spare_islands.SpareError, InputError) as error:
        lines.append(f"FAIL  cannot read the inputs: {error}")
        lines.append("nothing was checked")
        return finish(1)

    passes = []
    failures = []

    def check(problems, text):
        if problems:
            failures.append(f"{text}: {len(problems)}")
            failures.extend(f"        {problem}" for problem in problems[:SHOWN])
            if len(problems) > SHOWN:
                failures.append(f"        and {len(problems) - SHOWN} more")
        else:
            passes.append(text)

    # Known masters
    unknown = sorted({master for _, master, *_ in design["components"] if master not in sizes}
                     | {master for master in netlist.masters if master not in sizes})
    check(unknown, "every cell of the layout and the netlist has a LEF view")

    # Islands and cells in the layout
    by_island = defaultdict(list)
    for name in findings["missing"]:
        by_island[expected[name][0].name].append(name)
    missing = []
    for island in islands:
        names = by_island.get(island.name, [])
        if len(names) == len(island.cells):
            missing.append(f"island {island.name} at ({island.x:.3f}, {island.y:.3f}): all {len(names)} cells")
        else:
            missing.extend(names)
    check(missing, "layout: every expected island and spare is present")
    check(findings["unexpected"], "layout: no spare_* cell outside the expected set")
    check(findings["wrong master"], "layout: every spare has its master")
    check(findings["unplaced"], "layout: every spare is placed or fixed")
    check(findings["off island"], "layout: every spare lies inside its island box")

    # Cells in the netlist
    connections = netlist_connections(netlist)
    in_netlist = {name: master for name, master in zip(netlist.names, netlist.masters) if name.startswith("spare_")}
    check([name for name in expected if name not in in_netlist], "netlist: every expected spare is present")
    check([f"{name} ({master})" for name, master in in_netlist.items() if name not in expected],
          "netlist: no spare_* cell outside the expected set")
    check([f"{name} is {master}, {expected[name][2]} expected" for name, master in in_netlist.items()
           if name in expected and master != expected[name][2]], "netlist: every spare has its master")

    # Spares used by the ECO
    # A tie-low cell holds every spare of its island, so no fix can take it.
    if args.used:
        listing += [f"{name} is no spare of this layout" for name in used if name not in expected]
        listing += [f"{name} ties its island and cannot be used" for name in used
                    if name in expected and expected[name][1] == "tielo"]
        check(listing, "every listed instance is a usable spare of the layout, listed once with its role")
    in_use = {name for name in used if name in expected and expected[name][1] != "tielo"}

    # Ties and open outputs
    tie_nets = {island.tie_net for island in islands}
    views = [(connections, {name: master for name, master in in_netlist.items() if name in expected}),
             (def_connections(nets), {name: entry[2] for name, entry in present.items()})]
    for view, cells in views:
        problems = []
        unlisted = []
        unfinished = []
        for island in islands:
            own = {name: master for name, master in cells.items() if name in island.cells and master in sizes}
            spare = {name: master for name, master in own.items() if name not in in_use}
            problems.extend(check_ties(view, island, spare, sizes))
            for name, master in spare.items():
                pins = off_tie(view, island, name, master, sizes) if args.used else []
                if pins:
                    unlisted.append(f"{view.view}: {name} is not listed as used: {', '.join(pins[:3])}")
            for name, master in own.items():
                if name in in_use:
                    unfinished.extend(check_used(view, name, master, sizes, tie_nets))
        if args.used:
            check(unlisted, f"{view.view}: every spare with a pin off its island's tie net is listed as used")
            check(unfinished, f"{view.view}: every listed spare has every input off the tie nets and its output connected")
        check(problems, f"{view.view}: {'unused ' if args.used else ''}spare inputs on their island's tie net alone, outputs open")

    # Flip-flops within reach of a complete island
    # A complete island holds an unused spare of every kind. A flip-flop beyond
    # reach of every complete island still passes when an island that the ECO
    # made incomplete lies within reach, because the report names those islands.
    def kinds_left(island, taken):
        return Counter(kind for name, (_, kind, master, *_) in present.items()
                       if name in island.cells and master == island.cells[name][1] and name not in taken)

    complete = []
    emptied = []
    for island in islands:
        if set(rule.kinds) <= set(kinds_left(island, in_use)):
            complete.append(island)
        elif set(rule.kinds) <= set(kinds_left(island, set())):
            emptied.append(island)
    worst = None
    far = []
    lost = []
    flops = 0
    for name, master, x, y, orientation, _ in design["components"]:
        if not master.startswith(FLOP_PREFIXES) or (name.startswith("spare_") and name not in in_use) or master not in sizes:
            continue
        flops += 1
        if x is None:
            far.append((float("inf"), name, "nothing, as it is not placed"))
            continue
        box = spare_islands.placed_box(x, y, orientation, sizes[master])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distance, nearest = min(((abs(centre[0] - island.x) + abs(centre[1] - island.y), island.name) for island in complete),
                                default=(float("inf"), "none"))
        if worst is None or distance > worst[0]:
            worst = (distance, name, nearest)
        if distance > rule.reach:
            if any(abs(centre[0] - island.x) + abs(centre[1] - island.y) <= rule.reach for island in emptied):
                lost.append(name)
            else:
                far.append((distance, name, nearest))
    far.sort(reverse=True)
    reach_rule = f"every flip-flop within {rule.reach} um of a complete island"
    if args.used:
        reach_rule += ", or of an island that the ECO made incomplete and this report names"
    check([f"{name} {distance:.3f} um from {nearest}" for distance, name, nearest in far], reach_rule)
    check([] if flops else ["none"], "the layout holds flip-flops")

    # Leakage of every master in use
    check([f"{master} in {os.path.join(args.lib_dir, LIBERTY_FILES)}" for master in sorted(spare_masters - set(leakage))],
          "every spare master has a TT leakage figure")

    # Scan chains
    listed = [f"{name} in {header}" for header, (_, members) in chains.items()
              for name in members if name.startswith("spare_") and name not in in_use]
    check(listed, f"no {'unused ' if args.used else ''}spare in the scan chains")
    if args.used:
        chained = {name for _, members in chains.values() for name in members}
        check([f"{name} is in no chain" for name in sorted(in_use)
               if expected[name][2].startswith(FLOP_PREFIXES) and name not in chained],
              "every used spare flip-flop is in a scan chain")

    # Figures
    lines.append(f"{len(islands)} islands on a {rule.pitch_x} x {rule.pitch_y} um grid, "
                 f"{rule.half_x * 2} x {rule.half_y * 2:.2f} um each, and a cell may stand "
                 f"{spare_islands.PLACEMENT_TOLERANCE[0]} um (x) and {spare_islands.PLACEMENT_TOLERANCE[1]} um (y) "
                 f"outside its island")
    if args.used:
        lines.append(f"complete island: holds at least one unused spare of every kind ({', '.join(rule.kinds)}) with its master")
        lines.append(f"flip-flops: {USED_FLOP_RULE}")
        lines.append(f"reach: {reach_rule}; a flip-flop beyond both fails")
    else:
        lines.append(f"complete island: holds at least one spare of every kind ({', '.join(rule.kinds)}) with its master")
        lines.append(f"flip-flops: {FLOP_RULE}")
    lines.append("")
    lines.append(f"{'island':<10}{'x um':>10}{'y um':>10}{'cluster':>9}{'cells':>7}{'area um2':>10}{'complete':>10}")
    island_cells = Counter()
    island_area = Counter()
    for name, (island, _, master, *_) in present.items():
        island_cells[island.name] += 1
        island_area[island.name] += sizes[master][0] * sizes[master][1] if master in sizes else 0
    for island in islands:
        lines.append(f"{island.name:<10}{island.x:>10.3f}{island.y:>10.3f}{'yes' if island.cluster else 'no':>9}"
                     f"{island_cells[island.name]:>7}{island_area[island.name]:>10.3f}"
                     f"{'yes' if island in complete else 'no':>10}")
    lines.append("")

    # Spares that the ECO used, by island
    taken = [name for name in used if name in in_use and name in present]
    if args.used and not taken:
        lines.append("spares used by the ECO: none")
        lines.append("")
    elif args.used:
        lines.append(f"spares used by the ECO: {len(taken)} in {len({present[name][0].name for name in taken})} islands")
        lines.append(f"{'instance':<20}{'kind':<7}role")
        lines.extend(f"{name:<20}{present[name][1]:<7}{used[name]}" for name in taken)
        lines.append("")
        lines.append(f"{'island':<10}{'used':>5}  {'complete':<9}kinds now fewer")
        for island in islands:
            before = kinds_left(island, set())
            after = kinds_left(island, in_use)
            if before == after:
                continue
            fewer = ", ".join(f"{kind} {before[kind]} to {after[kind]}" for kind in sorted(before) if after[kind] < before[kind])
            lines.append(f"{island.name:<10}{sum(before.values()) - sum(after.values()):>5}  "
                         f"{'yes' if island in complete else 'no':<9}{fewer}")
        lines.append("")
        if emptied:
            lines.append("islands made incomplete by the ECO: " + ", ".join(
                f"{island.name} (no {' or '.join(sorted(set(rule.kinds) - set(kinds_left(island, in_use))))} left)"
                for island in emptied))
            shown = ", ".join(lost[:SHOWN]) + (", ..." if len(lost) > SHOWN else "")
            lines.append(f"flip-flops beyond {rule.reach} um of every complete island and within it of one of these: "
                         f"{len(lost)}" + (f" ({shown})" if lost else ""))
        else:
            lines.append("islands made incomplete by the ECO: none")
        lines.append("")

    lines.append(f"{'kind':<8}{'cells':>7}  master")
    kinds = Counter((kind, master) for _, kind, master, *_ in present.values())
    for (kind, master), number in sorted(kinds.items(), key=lambda item: (item[0][0] in ("tielo", "tiehi"), item[0])):
        lines.append(f"{kind:<8}{number:>7}  {master}")
    lines.append(f"{'total':<8}{sum(kinds.values()):>7}")
    lines.append("")

    spare_area = sum(island_area.values())
    placed_area = 0.0
    tap_area = 0.0
    for name, master, x, *_ in design["components"]:
        if x is None or sizes.get(("class", master)) != "CORE" or master.startswith("FILLER") or master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        placed_area += area
        if master.startswith("TAPCELL"):
            tap_area += area
    if placed_area > tap_area:
        lines.append(f"spare area {spare_area:.3f} um2, {100 * spare_area / placed_area:.3f} % of the placed standard-cell "
                     f"area of {placed_area:.3f} um2 (FILLER* excluded, spares included), "
                     f"{100 * spare_area / (placed_area - tap_area):.3f} % without the {tap_area:.3f} um2 of tap cells")
    check([] if placed_area > tap_area else ["none"], "the layout holds placed standard cells")
    if worst:
        lines.append(f"worst flip-flop distance to a complete island {worst[0]:.3f} um, {worst[1]} to {worst[2]}, "
                     f"of {flops} flip-flops, reach {rule.reach} um")
    total = sum(leakage.get(master, 0.0) for _, _, master, *_ in present.values())
    scale = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}.get(leakage_unit)
    in_microwatts = f"{total * scale:.4f} uW, " if scale else ""
    if present:
        lines.append(f"spare leakage at TT {in_microwatts}{total:.1f} in the Liberty unit of {leakage_unit}, the sum over "
                     f"{len(present)} spares of the state-average leakage of their masters "
                     f"(leakage_power groups without a when condition, VDD and VSS)")
    lines.append("")
    lines.append("not checked here: legality and overlaps of the spares, their routing and power connections")
    lines.append("")

    lines.extend(f"pass  {text}" for text in passes)
    lines.extend(text if text.startswith(" ") else f"FAIL  {text}" for text in failures)
    lines.append(f"{len(passes)} passed, {sum(not text.startswith(' ') for text in failures)} failed")
    return finish(1 if failures else 0)


if __name__ == "__main__":
    sys.exit(main())
