"""Spare cell islands of ubedal_cse, recomputed from the layout and the placement settings."""
import re

ROW_HEIGHT = 0.27
# A moved island steps this far past the edge of the keep-out that blocked it
MOVE_STEP = 0.5
# The flow snaps the cells of an island to rows and sites, so a cell may stand
# this far (x, y in um) outside the nominal island box
PLACEMENT_TOLERANCE = (1.0, 0.6)
SETTINGS = ("spare_pitch_x", "spare_pitch_y", "spare_offset_y", "spare_island_width", "spare_island_rows",
            "spare_reach", "spare_cells", "spare_cluster_cells", "spare_tie_low", "spare_tie_high", "macro_halo")
ROTATED = {"E", "W", "FE", "FW"}


class SpareError(Exception):
    pass


def tcl_commands(text, path):
    """Words of each command of a Tcl file, braces and quotes removed and substitutions left as written."""
    commands = []
    words = []
    position = 0
    while position < len(text):
        char = text[position]
        if text.startswith("\\\n", position) or char in " \t":
            position += 2 if char == "\\" else 1
        elif char in "\n;":
            if words:
                commands.append(words)
                words = []
            position += 1
        elif char == "#" and not words:
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        elif char == "{":
            start = position
            depth = 0
            while True:
                if position >= len(text):
                    raise SpareError(f"{path}: no closing brace for {text[start:start + 40]!r}")
                if text[position] == "\\":
                    position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            words.append(text[start + 1:position - 1])
        elif char == "\"":
            end = position + 1
            while end < len(text) and text[end] != "\"":
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise SpareError(f"{path}: no closing quote for {text[position:position + 40]!r}")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            start = position
            depth = 0
            while position < len(text) and (depth or text[position] not in " \t\n;"):
                if text[position] == "\\":
                    position += 2
                    continue
                depth += {"[": 1, "]": -1}.get(text[position], 0)
                position += 1
            words.append(text[start:position])
    if words:
        commands.append(words)
    return commands


def read_settings(paths):
    """Variables set by the settings files, read in order; values that substitute are kept as written."""
    settings = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for words in tcl_commands(text, path):
            if len(words) != 3 or words[0] != "set":
                raise SpareError(f"{path}: cannot read the command '{' '.join(words)[:60]}'")
            settings[words[1]] = words[2]
    return settings


def cell_list(settings, name):
    words = settings[name].split()
    if not words or len(words) % 3:
        raise SpareError(f"{name} is not a list of kind, master and count")
    cells = []
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z0-9]+", kind) or not re.fullmatch(r"\w+", master) or not count.isdigit() or int(count) < 1:
            raise SpareError(f"{name}: cannot read '{kind} {master} {count}'")
        cells.append((kind, master, int(count)))
    return cells


class Rule:
    def __init__(self, settings):
        missing = [name for name in SETTINGS if name not in settings]
        if missing:
            raise SpareError(f"settings lack {', '.join(missing)}")
        try:
            self.pitch_x = float(settings["spare_pitch_x"])
            self.pitch_y = float(settings["spare_pitch_y"])
            self.offset_y = float(settings["spare_offset_y"])
            self.rows = int(settings["spare_island_rows"])
            self.reach = float(settings["spare_reach"])
            self.halo = float(settings["macro_halo"])
            self.half_x = float(settings["spare_island_width"]) / 2
        except ValueError as error:
            raise SpareError(f"spare settings: {error}") from None
        self.half_y = self.rows * ROW_HEIGHT / 2
        self.cells = cell_list(settings, "spare_cells")
        self.cluster_cells = cell_list(settings, "spare_cluster_cells")
        self.tie_low = settings["spare_tie_low"]
        self.tie_high = settings["spare_tie_high"]
        self.kinds = sorted({kind for kind, _, _ in self.cells + self.cluster_cells})


class Island:
    def __init__(self, index, x, y, cluster, rule):
        self.index = index
        self.name = f"spare_{index:02d}"
        self.x = x
        self.y = y
        self.cluster = cluster
        self.cells = {}
        for kind, master, count in rule.cluster_cells if cluster else rule.cells:
            for number in range(count):
                self.cells[f"{self.name}_{kind}_{number}"] = (kind, master)
        self.cells[f"{self.name}_tielo_0"] = ("tielo", rule.tie_low)
        self.cells[f"{self.name}_tiehi_0"] = ("tiehi", rule.tie_high)
        self.tie_cell = f"{self.name}_tielo_0"
        self.tie_net = f"{self.name}_tie_low"
        tolerance_x, tolerance_y = PLACEMENT_TOLERANCE
        self.box = (x - rule.half_x - tolerance_x, y - rule.half_y - tolerance_y,
                    x + rule.half_x + tolerance_x, y + rule.half_y + tolerance_y)


def core_box(rows):
    """Union of the rows, given as (x, y, right end) in um."""
    if not rows:
        raise SpareError("no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)


def placed_box(x, y, orientation, size):
    width, height = size
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def islands(rows, macro_boxes, cluster_boxes, rule):
    """Island centres in the order the flow keeps them.

    rows are (x, y, right end), macro_boxes the placed boxes of the macros in
    DEF order and cluster_boxes the rectangles of the cluster region, all in um.
    """
    left, bottom, right, top = core_box(rows)
    half_x, half_y = rule.half_x, rule.half_y
    keep_outs = [(x0 - rule.halo - half_x, y0 - rule.halo - half_y, x1 + rule.halo + half_x, y1 + rule.halo + half_y)
                 for x0, y0, x1, y1 in macro_boxes]

    def clamp(x, y):
        return (round(min(max(x, left + half_x), right - half_x), 6),
                round(min(max(y, bottom + half_y), top - half_y), 6))

    def blockers(x, y):
        return [box for box in keep_outs if box[0] < x < box[2] and box[1] < y < box[3]]

    kept = []
    row = 0
    while True:
        y = bottom + rule.offset_y + row * rule.pitch_y
        if y >= top + rule.pitch_y / 2:
            break
        column = 0
        while True:
            x = left + (rule.pitch_x / 2 if row % 2 else 0) + column * rule.pitch_x
            if x >= right + rule.pitch_x / 2:
                break
            column += 1
            point = clamp(x, y)

            # Blocked points move to the nearest free edge of a keep-out
            blocking = blockers(*point)
            if blocking:
                best = None
                for box in blocking:
                    for candidate in ((box[0] - MOVE_STEP, point[1]), (box[2] + MOVE_STEP, point[1]),
                                      (point[0], box[1] - MOVE_STEP), (point[0], box[3] + MOVE_STEP)):
                        candidate = clamp(*candidate)
                        if blockers(*candidate):
                            continue
                        distance = abs(candidate[0] - point[0]) + abs(candidate[1] - point[1])
                        if best is None or distance < best[0]:
                            best = (distance, candidate)
                if best is None:
                    continue
                point = best[1]

            # Spacing to islands already kept
            if any(abs(point[0] - other[0]) + abs(point[1] - other[1]) <= 2 * half_x for other in kept):
                continue
            kept.append(point)
        row += 1

    return [Island(index, x, y, any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in cluster_boxes), rule)
            for index, (x, y) in enumerate(kept)]


def layout_islands(design, sizes, rule):
    """Islands of a layout read by check_floorplan.read_def, with sizes from its LEF reader."""
    macro_boxes = []
    for name, master, x, y, orientation, _ in design["components"]:
        if sizes.get(("class", master)) == "BLOCK":
            if x is None:
                raise SpareError(f"macro {name} is not placed")
            macro_boxes.append(placed_box(x, y, orientation, sizes[master]))
    if not design["regions"].get("cluster"):
        raise SpareError("the layout has no region cluster")
    return islands(design["rows"], macro_boxes, design["regions"]["cluster"], rule)


def check_cells(components, found_islands, sizes):
    """Spare cells against the islands: what is missing, unexpected, of the wrong master, unplaced or off its island.

    components are (name, master, x, y, orientation, status) with x and y in um,
    sizes maps a master to its (width, height).
    """
    expected = {name: (island, kind, master) for island in found_islands for name, (kind, master) in island.cells.items()}
    present = {}
    findings = {"missing": [], "unexpected": [], "wrong master": [], "unplaced": [], "off island": []}
    for name, master, x, y, orientation, status in components:
        if not name.startswith("spare_"):
            continue
        if name not in expected:
            findings["unexpected"].append(f"{name} ({master})")
            continue
        island, kind, wanted = expected[name]
        present[name] = (island, kind, master, x, y, orientation)
        if master != wanted:
            findings["wrong master"].append(f"{name} is {master}, {wanted} expected")
        if status not in ("PLACED", "FIXED"):
            findings["unplaced"].append(f"{name} is {status or 'UNPLACED'}")
            continue
        if master not in sizes:
            raise SpareError(f"no LEF size for {master} of {name}")
        box = placed_box(x, y, orientation, sizes[master])
        limit = island.box
        if box[0] < limit[0] or box[1] < limit[1] or box[2] > limit[2] or box[3] > limit[3]:
            findings["off island"].append(
                f"{name} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}), "
                f"outside ({limit[0]:.3f}, {limit[1]:.3f}) to ({limit[2]:.3f}, {limit[3]:.3f})")
    findings["missing"] = [name for name in expected if name not in present]
    return expected, present, findings
