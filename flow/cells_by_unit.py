#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level unit (u_*), with area and threshold mix."""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def read_areas(libraries):
    areas = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                found = CELL.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = AREA.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def threshold(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return name
    return "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    libraries = []
    for family in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
        libraries += glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{family}_*VT_SS_nldm_*.lib*"))
    libraries += glob.glob(os.path.join(args.lib_dir, "fakeram*.lib"))
    areas = read_areas(libraries)

    units = collections.defaultdict(lambda: collections.Counter())
    mix = collections.Counter()
    missing = set()
    with open(args.netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            master, name = found.groups()
            name = name.lstrip("\\")
            unit = name.split(".")[0] if name.startswith("u_") and "." in name else "top level"
            if master not in areas:
                missing.add(master)
            counts = units[unit]
            counts["cells"] += 1
            counts["area"] += areas.get(master, 0.0)
            if master.startswith(("DFF", "SDF")):
                counts["flops"] += 1
            if master.startswith("fakeram"):
                counts["macros"] += 1
            mix[threshold(master)] += 1

    if missing:
        sys.exit(f"no Liberty area for {sorted(missing)}")
    if not units:
        sys.exit(f"no cells found in {args.netlist}")

    total = collections.Counter()
    rows = []
    for unit in sorted(units):
        counts = units[unit]
        total.update(counts)
        rows.append((unit, counts["cells"], counts["flops"], counts["macros"], counts["area"]))
    rows.append(("total", total["cells"], total["flops"], total["macros"], total["area"]))

    with open(args.output, "w") as report:
        report.write(f"{'unit':<16}{'cells':>9}{'flops':>8}{'macros':>8}{'area um2':>12}\n")
        for unit, cells, flops, macros, area in rows:
            report.write(f"{unit:<16}{cells:>9}{flops:>8}{macros:>8}{area:>12.1f}\n")
        logic = sum(mix[name] for name in ("LVT", "RVT", "SLVT"))
        report.write("\nthreshold mix of standard cells\n")
        for name in ("LVT", "RVT", "SLVT"):
            report.write(f"{name:<6}{mix[name]:>9}{100.0 * mix[name] / max(logic, 1):>8.1f} %\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
