#!/usr/bin/env python3
# ==========================================================================
# marker_map.py  Router markers against their candidate causes
# ==========================================================================
# usage: openroad -python -exit scripts/marker_map.py REPORT DATABASE STEM

import bisect
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from layout_picture import write_png  # noqa: E402

# Distances in microns
STRIPE_BANDS = (0.1, 0.2, 0.3, 0.5)
NEAR_STRIPE = 0.3
PIN_REACH = 0.05
EDGE_REACH = 0.108
DENSITY_BIN = 10.0
DENSITY_BANDS = (0.5, 0.6, 0.7, 0.8, 0.9)
MACRO_EDGE = 2.0
CHANNEL = 8.0
RASTER = 0.05

PICTURE_SCALE = 4
ZOOM_SCALE = 50
ZOOM_SIZE = (12.0, 6.0)

LAYER_COLOURS = {"M1": (90, 90, 90), "M2": (220, 30, 30), "M3": (30, 80, 220), "M4": (20, 150, 40)}
UPPER_COLOUR = (230, 140, 0)

CATEGORIES = ("scan flop", "other flop", "clock gate", "hold buffer", "clock leaf buffer",
              "other clock cell", "tap cell", "other logic", "SRAM")


def fail(message):
    sys.exit(f"marker_map: {message}")


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
NUMBER = r"(-?\d+(?:\.\d+)?)"
VIOLATION = re.compile(r"violation type: (\S.*?)\s*$")
SOURCES = re.compile(r"\s+srcs:(.*)$")
COMMENT = re.compile(r"\s+comment:.*$")
BOX = re.compile(rf"\s+bbox = \(\s*{NUMBER},\s*{NUMBER}\s*\) - \(\s*{NUMBER},\s*{NUMBER}\s*\) on Layer (\S+)\s*$")
SOURCE = re.compile(r"(net|inst|iterm|bterm):(\S+)$")


def read_report(path):
    markers = []
    expect = "violation"
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path} line {number}"
            if expect == "violation":
                match = VIOLATION.match(line)
                if not match:
                    fail(f"{where}: expected 'violation type:', read {line[:120]!r}")
                current = {"type": match.group(1), "sources": []}
                expect = "sources"
            elif expect == "sources":
                match = SOURCES.match(line)
                if not match:
                    fail(f"{where}: expected 'srcs:', read {line[:120]!r}")
                for token in match.group(1).split():
                    if token == "obstruction:":
                        current["sources"].append(("obstruction", ""))
                        continue
                    source = SOURCE.match(token)
                    if not source:
                        fail(f"{where}: source {token[:120]!r} not understood")
                    current["sources"].append(source.groups())
                expect = "box"
            else:
                if COMMENT.match(line) and "comment" not in current:
                    current["comment"] = True
                    continue
                match = BOX.match(line)
                if not match:
                    fail(f"{where}: expected 'bbox = ( x1, y1 ) - ( x2, y2 ) on Layer L', read {line[:120]!r}")
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                if x2 < x1 or y2 < y1:
                    fail(f"{where}: box corners out of order")
                current.update(box=(x1, y1, x2, y2), layer=match.group(5))
                markers.append(current)
                expect = "violation"
    if expect != "violation":
        fail(f"{path} ends inside a marker")
    if not markers:
        fail(f"{path} holds no marker")
    return markers


# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------
def family(master_name):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master_name)


def category(inst):
    master = inst.getMaster()
    name = master.getName()
    leaf = inst.getName().split("/")[-1]
    if master.isBlock():
        return "SRAM"
    if name.startswith("SDF"):
        return "scan flop"
    if re.match(r"(DFF|DHL|DLL)", name):
        return "other flop"
    if name.startswith("ICG"):
        return "clock gate"
    if name.startswith("TAPCELL"):
        return "tap cell"
    if re.match(r"(hold|holdfix_fast_|holdfix_slow_)\d", leaf):
        return "hold buffer"
    if leaf.startswith("clkbuf_leaf_"):
        return "clock leaf buffer"
    if re.match(r"(clkbuf_|delaybuf_|clkload|clk_)", leaf):
        return "other clock cell"
    return "other logic"


def placed_box(box, inst):
    """A master-relative box moved to the instance's placement (single-row
    orientations only)."""
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"{inst.getName()} has orientation {orient}")
    bbox = inst.getBBox()
    width, height = bbox.xMax() - bbox.xMin(), bbox.yMax() - bbox.yMin()
    x1, y1, x2, y2 = box
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return (bbox.xMin() + x1, bbox.yMin() + y1, bbox.xMin() + x2, bbox.yMin() + y2)


class Layout:
    def __init__(self, path):
        database = odb.dbDatabase.create()
        if odb.read_db(database, str(path)) is None:
            fail(f"cannot read {path}")
        self.block = database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        die, core = self.block.getDieArea(), self.block.getCoreArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        self.layers = {layer.getName() for layer in database.getTech().getLayers()}

        # Rows
        self.rows = sorted((row.getBBox().yMin(), row.getBBox().yMax(), row.getBBox().xMin(), row.getBBox().xMax())
                           for row in self.block.getRows())
        if not self.rows:
            fail(f"{path} has no rows")
        self.site = self.block.getRows()[0].getSite().getWidth()
        self.row_height = self.rows[0][1] - self.rows[0][0]
        if any(row[1] - row[0] != self.row_height for row in self.rows):
            fail(f"{path} has rows of more than one height")
        self.rows_by_y = defaultdict(list)
        for row in self.rows:
            self.rows_by_y[row[0]].append(row)
        self.row_ys = sorted(self.rows_by_y)

        # Cells by row and macros
        self.cells = defaultdict(list)
        self.macros = []
        self.instances = Counter()
        self.pins = Counter()
        self.pin_area = Counter()
        self.pin_shapes = {}
        self.reach_areas = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            bbox = inst.getBBox()
            kind = category(inst)
            if master.isBlock():
                self.macros.append(self.macro_facts(inst))
                continue
            if master.getType() == "CORE_SPACER":
                continue
            key = (kind, family(master.getName()))
            self.instances[key] += 1
            self.pins[key] += sum(1 for iterm in inst.getITerms()
                                  if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"))
            self.pin_area[key] += sum(self.reach_areas_of(master).values())
            self.cells[bbox.yMin()].append((bbox.xMin(), bbox.xMax(), inst, key))
        for row_cells in self.cells.values():
            row_cells.sort(key=lambda cell: cell[0])
        self.row_starts = {y: [cell[0] for cell in row_cells] for y, row_cells in self.cells.items()}

        # Power stripes and via stacks
        self.stripes = []
        self.stacks = 0
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getBlockVia()
                        if via is not None and via.getName().startswith("VIA23"):
                            self.stacks += 1
                    elif shape.getTechLayer().getName() == "M5" and shape.getWireShapeType() == "STRIPE":
                        self.stripes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        if not self.stripes:
            fail(f"{path} has no M5 power stripe")
        self.stripes.sort()

    def macro_facts(self, inst):
        bbox = inst.getBBox()
        box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        pins = []
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                pin = iterm.getBBox()
                pins.append(((pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()), iterm.getNet().getName()))
        if not pins:
            fail(f"macro {inst.getName()} has no connected signal pin")
        centre_x = sum((pin[0] + pin[2]) / 2 for pin, net in pins) / len(pins)
        centre_y = sum((pin[1] + pin[3]) / 2 for pin, net in pins) / len(pins)
        gaps = {"west": centre_x - box[0], "east": box[2] - centre_x,
                "south": centre_y - box[1], "north": box[3] - centre_y}
        return {"name": inst.getName(), "box": box, "pin_side": min(gaps, key=gaps.get), "pins": pins}

    def master_shapes(self, master):
        """Signal pin shapes of a master on M1 and M2."""
        name = master.getName()
        if name not in self.pin_shapes:
            shapes = []
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for mpin in mterm.getMPins():
                    for geometry in mpin.getGeometry():
                        layer = geometry.getTechLayer()
                        if layer is not None and layer.getName() in ("M1", "M2"):
                            shapes.append((mterm.getName(), (geometry.xMin(), geometry.yMin(),
                                                              geometry.xMax(), geometry.yMax())))
            self.pin_shapes[name] = shapes
        return self.pin_shapes[name]

    def reach_areas_of(self, master):
        """Area within PIN_REACH of each signal pin of a master, in dbu2, with
        a point in reach of several pins shared equally among them."""
        name = master.getName()
        if name not in self.reach_areas:
            reach, step = round(PIN_REACH * self.dbu), 2
            shapes = self.master_shapes(master)
            self.reach_areas[name] = Counter()
            if shapes:
                x0, y0 = min(box[0] for term, box in shapes) - reach, min(box[1] for term, box in shapes) - reach
                x1, y1 = max(box[2] for term, box in shapes) + reach, max(box[3] for term, box in shapes) + reach
                masks = {}
                for term, box in shapes:
                    mask = masks.setdefault(term, np.zeros(((y1 - y0) // step + 1, (x1 - x0) // step + 1), dtype=bool))
                    mask[(box[1] - reach - y0) // step:(box[3] + reach - y0) // step,
                         (box[0] - reach - x0) // step:(box[2] + reach - x0) // step] = True
                cover = sum(mask.astype(np.int32) for mask in masks.values())
                for term, mask in masks.items():
                    self.reach_areas[name][term] = float((mask / np.maximum(cover, 1)).sum()) * step * step
        return self.reach_areas[name]

    def term_area(self, master_family):
        """Pin areas within reach of one master family, summed over its
        instances."""
        areas = Counter()
        for row_cells in self.cells.values():
            for x1, x2, inst, key in row_cells:
                if key[1] == master_family:
                    areas.update(self.reach_areas_of(inst.getMaster()))
        return areas

    def shapes_of(self, inst):
        """Signal pin shapes of one instance on M1 and M2, placed."""
        return [(term, placed_box(box, inst)) for term, box in self.master_shapes(inst.getMaster())]

    def row_at(self, x, y):
        """The row under a point, or None."""
        index = bisect.bisect_right(self.row_ys, y) - 1
        if index < 0:
            return None
        for row in self.rows_by_y[self.row_ys[index]]:
            if y < row[1] and row[2] <= x < row[3]:
                return row
        return None

    def cells_near(self, box):
        """Cells whose outline comes within the box."""
        found = []
        first = max(0, bisect.bisect_right(self.row_ys, box[1]) - 1)
        for row_y in self.row_ys[first:]:
            if row_y > box[3]:
                break
            if row_y + self.row_height <= box[1]:
                continue
            row_cells = self.cells.get(row_y, [])
            index = bisect.bisect_right(self.row_starts.get(row_y, []), box[2])
            while index > 0:
                index -= 1
                cell_x1, cell_x2, inst, key = row_cells[index]
                if cell_x2 < box[0]:
                    break
                found.append((inst, key))
        return found

    def stripe_distance(self, x, y):
        best = float("inf")
        for x1, y1, x2, y2 in self.stripes:
            if y1 <= y <= y2:
                best = min(best, max(0, x1 - x, x - x2))
        return best


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def ratio(marker_share, area_share):
    return f"{marker_share / area_share:5.2f}" if area_share else "  -  "


NUMERIC = re.compile(r"^[-+]?[\d.,]*\d[\d.,]*$|^-$|^$")


def table(title, header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["", title, "", rule,
             "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index and NUMERIC.match(str(cell)) else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    out.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Causes
# --------------------------------------------------------------------------
def stripes(layout, markers, out):
    dbu = layout.dbu
    edges = [0] + [round(value * dbu) for value in STRIPE_BANDS]
    labels = ["under a stripe"] + [f"{low / dbu:.2f} to {high / dbu:.2f} um" for low, high in zip(edges, edges[1:])] \
        + [f"over {STRIPE_BANDS[-1]:.2f} um"]
    area = Counter()
    near_area = 0
    for y1, y2, x1, x2 in layout.rows:
        samples = np.arange(x1, x2, 2) + 1
        covering = [(sx1, sx2) for sx1, sy1, sx2, sy2 in layout.stripes if sy1 <= y1 and sy2 >= y2]
        lefts = np.array([-np.inf] + [stripe[0] for stripe in covering] + [np.inf])
        rights = np.array([-np.inf] + [stripe[1] for stripe in covering] + [np.inf])
        index = np.searchsorted(lefts, samples, side="right") - 1
        distance = np.maximum(0, np.minimum(samples - rights[index], lefts[index + 1] - samples))
        band = np.where(distance == 0, 0, np.searchsorted(edges[1:], distance, side="left") + 1)
        for index, count in zip(*np.unique(band, return_counts=True)):
            area[int(index)] += int(count) * 2 * (y2 - y1)
        near_area += int(np.count_nonzero(distance <= NEAR_STRIPE * dbu)) * 2 * (y2 - y1)
    total_area = sum(area.values())

    on_rows = [marker for marker in markers if marker["row"] is not None]
    counts = Counter()
    for marker in on_rows:
        distance = marker["stripe"]
        counts[0 if distance == 0 else bisect.bisect_left(edges[1:], distance) + 1] += 1
    rows = []
    for index, label in enumerate(labels):
        marker_share, area_share = share(counts[index], len(on_rows)), share(area[index], total_area)
        rows.append((label, counts[index], f"{marker_share:.1f}", f"{area_share:.1f}", ratio(marker_share, area_share)))
    table(f"M5 stripes: markers over rows by x distance of their centre from the nearest M5 power stripe "
          f"({len(on_rows)} markers over rows, {len(layout.stripes)} stripe pieces, {layout.stacks} M2 to M5 via stacks)",
          ("Distance", "Markers", "Markers %", "Row area %", "Ratio"), rows, out)

    near_share_area = share(near_area, total_area)
    groups = defaultdict(lambda: [0, 0])
    for marker in on_rows:
        key = (marker["layer"], marker["type"])
        groups[key][0] += 1
        groups[key][1] += marker["stripe"] <= NEAR_STRIPE * dbu
    rows = []
    for (layer, kind), (count, near) in sorted(groups.items(), key=lambda item: -item[1][0]):
        if count < max(20, len(on_rows) // 500):
            continue
        rows.append((f"{layer} {kind}", count, near, f"{share(near, count):.1f}", f"{near_share_area:.1f}",
                     ratio(share(near, count), near_share_area)))
    near_all = sum(near for count, near in groups.values())
    rows.append(("all", len(on_rows), near_all, f"{share(near_all, len(on_rows)):.1f}", f"{near_share_area:.1f}",
                 ratio(share(near_all, len(on_rows)), near_share_area)))
    table(f"M5 stripes by layer and type: markers within {NEAR_STRIPE} um in x of a stripe",
          ("Layer and type", "Markers", "Near", "Near %", "Row area %", "Ratio"), rows, out)

    # Height in the row of the markers near and away from a stripe
    quarter = layout.row_height / 4
    rows = []
    for label, test in (("near a stripe", lambda d: d <= NEAR_STRIPE * dbu), ("away from stripes", lambda d: d > NEAR_STRIPE * dbu)):
        chosen = [marker for marker in on_rows if test(marker["stripe"])]
        heights = Counter()
        for marker in chosen:
            offset = marker["centre"][1] - marker["row"][0]
            heights[min(3, int(min(offset, layout.row_height - offset) // (quarter / 2)))] += 1
        rows.append((label, len(chosen)) + tuple(f"{share(heights[index], len(chosen)):.1f}" for index in range(4)))
    table("Height of the marker centre over the nearest rail (row area is 25% in each column)",
          ("Markers", "Count", "< 1/8 row %", "1/8 to 1/4 %", "1/4 to 3/8 %", "3/8 to 1/2 %"), rows, out)


def masters(layout, markers, out):
    dbu = layout.dbu
    reach = round(PIN_REACH * dbu)
    sram = ("SRAM", "fakeram7")

    def meets(box, window):
        return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]

    weights = Counter()
    terms = Counter()
    by_class = defaultdict(Counter)
    inside = Counter()
    unattributed = 0
    for marker in markers:
        x1, y1, x2, y2 = marker["dbu_box"]
        window = (x1 - reach, y1 - reach, x2 + reach, y2 + reach)
        named_nets = {name for kind, name in marker["sources"] if kind == "net"}
        named_insts = {name for kind, name in marker["sources"] if kind == "inst"}
        named_insts |= {name.rsplit("/", 1)[0] for kind, name in marker["sources"] if kind == "iterm"}
        touching, named = set(), set()
        for inst, key in layout.cells_near(window):
            nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
            for term, box in layout.shapes_of(inst):
                if meets(box, window):
                    pin = (key, inst.getName(), term)
                    touching.add(pin)
                    net = nets.get(term)
                    if inst.getName() in named_insts or (net is not None and net.getName() in named_nets):
                        named.add(pin)
        for macro in layout.macros:
            if meets(macro["box"], window):
                for box, net in macro["pins"]:
                    if meets(box, window):
                        touching.add((sram, macro["name"], net))
                        if macro["name"] in named_insts or net in named_nets:
                            named.add((sram, macro["name"], net))
        chosen = named or touching
        marker["masters"] = sorted({pin[0][1] for pin in chosen})
        if not chosen:
            unattributed += 1
            continue
        for key, inst_name, term in chosen:
            weights[key] += 1 / len(chosen)
            terms[(key, term if key != sram else "")] += 1 / len(chosen)
            by_class[(marker["layer"], marker["type"])][key] += 1 / len(chosen)
            if not marker["boundary"]:
                inside[key] += 1 / len(chosen)

    instances = layout.instances + Counter({sram: len(layout.macros)})
    pins = layout.pins + Counter({sram: sum(len(macro["pins"]) for macro in layout.macros)})
    pin_area = layout.pin_area + Counter({sram: sum((box[2] - box[0] + 2 * reach) * (box[3] - box[1] + 2 * reach)
                                                   for macro in layout.macros for box, net in macro["pins"])})
    totals = [sum(counter.values()) for counter in (instances, pins, pin_area)]
    attributed = len(markers) - unattributed

    def columns(weight, keys):
        marker_share = share(weight, attributed)
        shares = [share(sum(counter[key] for key in keys), total)
                  for counter, total in zip((instances, pins, pin_area), totals)]
        return (f"{weight:.0f}", f"{marker_share:.1f}", sum(instances[key] for key in keys)) \
            + tuple(f"{value:.1f}" for value in shares) + (ratio(marker_share, shares[2]),)

    header = ("Markers", "Markers %", "Instances", "Instances %", "Pins %", "Pin area %", "Ratio")
    rows = []
    for name in CATEGORIES:
        keys = [key for key in instances if key[0] == name]
        rows.append((name,) + columns(sum(weights[key] for key in keys), keys))
    table(f"Masters by group: {attributed} markers shared among the signal pins within {PIN_REACH} um of the "
          f"marker, pins of the marker's own nets first; {unattributed} markers with no pin in reach are left out "
          f"(ratio is to the pin area within reach)", ("Group",) + header, rows, out)

    rows = [(f"{key[1]} ({key[0]})",) + columns(weight, [key]) + (f"{share(inside[key], weight):.0f}",)
            for key, weight in sorted(weights.items(), key=lambda item: -item[1])[:16]]
    table(f"Masters with the most markers (threshold-voltage flavours merged; away from sides is the part more "
          f"than {EDGE_REACH} um from every cell side)", ("Master",) + header + ("Away from sides %",), rows, out)

    rows = []
    for layer_type, counts in sorted(by_class.items(), key=lambda item: -sum(item[1].values()))[:4]:
        class_total = sum(counts.values())
        for key, weight in counts.most_common(6):
            marker_share, area_share = share(weight, class_total), share(pin_area[key], totals[2])
            rows.append((f"{layer_type[0]} {layer_type[1]}", f"{key[1]} ({key[0]})", f"{weight:.0f}",
                         f"{marker_share:.1f}", f"{area_share:.1f}", ratio(marker_share, area_share)))
    table("Masters of the four largest classes (markers with a pin in reach)",
          ("Class", "Master", "Markers", "Of class %", "Pin area %", "Ratio"), rows, out)

    rows = []
    for key, weight in sorted(weights.items(), key=lambda item: -item[1])[:4]:
        if key == sram:
            continue
        term_area = layout.term_area(key[1])
        for (term_key, term), term_weight in sorted(terms.items(), key=lambda item: -item[1]):
            if term_key == key:
                rows.append((f"{key[1]} {term}", f"{term_weight:.0f}", f"{share(term_weight, weight):.1f}",
                             f"{share(term_area[term], sum(term_area.values())):.1f}",
                             ratio(share(term_weight, weight), share(term_area[term], sum(term_area.values())))))
    table("Pins of the leading masters: each pin's part of its master's markers against its part of the "
          "master's pin area", ("Pin", "Markers", "Of master %", "Of pin area %", "Ratio"), rows, out)


def abutments(layout, markers, out):
    """Each side of a cell gets a zone of EDGE_REACH into the cell (at most
    to its middle) and as far into a gap (at most to the gap's middle), so
    that zones never overlap and whitespace beyond reach is left out."""
    dbu = layout.dbu
    reach = round(EDGE_REACH * dbu)
    classes = ("abutting", "1 site", "2 sites", "3 sites or more")
    zones_by_row = {}
    area = defaultdict(Counter)
    count = defaultdict(Counter)
    for row_y, row_cells in layout.cells.items():
        zones = []
        for (lx1, lx2, left, left_key), (rx1, rx2, right, right_key) in zip(row_cells, row_cells[1:]):
            gap = rx1 - lx2
            gap_class = classes[min(gap // layout.site, 3)]
            into_gap = min(reach, gap // 2)
            pair = (left_key[1], right_key[1])
            left_zone = (max(lx2 - reach, (lx1 + lx2) // 2), lx2 + into_gap)
            right_zone = (rx1 - into_gap, min(rx1 + reach, (rx1 + rx2) // 2))
            if left_zone[1] == right_zone[0]:
                zones.append((left_zone[0], right_zone[1], gap_class, pair))
            else:
                zones += [left_zone + (gap_class, pair), right_zone + (gap_class, pair)]
            width = left_zone[1] - left_zone[0] + right_zone[1] - right_zone[0]
            for key in (("class", gap_class), ("family", left_key[1], gap_class == "abutting"),
                        ("family", right_key[1], gap_class == "abutting")) + ((("pair",) + pair,) if gap == 0 else ()):
                area[key]["zone"] += width * layout.row_height
                count[key]["boundaries"] += 1
        zones_by_row[row_y] = (zones, [zone[0] for zone in zones])

    row_area = sum((x2 - x1) * (y2 - y1) for y1, y2, x1, x2 in layout.rows)
    on_rows = [marker for marker in markers if marker["row"] is not None]
    mean = len(on_rows) / row_area
    for marker in on_rows:
        zones, starts = zones_by_row.get(marker["row"][0], ([], []))
        x = marker["centre"][0]
        index = bisect.bisect_right(starts, x) - 1
        if index < 0 or x >= zones[index][1]:
            continue
        start, end, gap_class, pair = zones[index]
        marker["boundary"] = gap_class
        keys = [("class", gap_class), ("family", pair[0], gap_class == "abutting"),
                ("family", pair[1], gap_class == "abutting")]
        if gap_class == "abutting":
            keys.append(("pair",) + pair)
        for key in keys:
            count[key]["markers"] += 1

    def density_ratio(key):
        zone = area[key]["zone"]
        return f"{count[key]['markers'] / zone / mean:.2f}" if zone and mean else "-"

    rows = []
    zone_total = 0
    for gap_class in classes:
        key = ("class", gap_class)
        zone_total += area[key]["zone"]
        rows.append((gap_class, count[key]["boundaries"], count[key]["markers"],
                     f"{share(count[key]['markers'], len(on_rows)):.1f}", f"{share(area[key]['zone'], row_area):.1f}",
                     density_ratio(key)))
    inside = len(on_rows) - sum(count[("class", gap_class)]["markers"] for gap_class in classes)
    rows.append(("away from cell sides", "", inside, f"{share(inside, len(on_rows)):.1f}",
                 f"{share(row_area - zone_total, row_area):.1f}",
                 f"{inside / (row_area - zone_total) / mean:.2f}" if mean else "-"))
    table(f"Cell sides: markers over rows within {EDGE_REACH} um of a cell side, by the gap to the neighbour in the "
          f"row (ratio is marker density in the zones over that of all rows)",
          ("Gap", "Boundaries", "Markers", "Markers %", "Row area %", "Ratio"), rows, out)

    families = {key[1] for key in count if key[0] == "family"}
    ranked = sorted(families, key=lambda name: -count[("family", name, True)]["markers"])[:14]
    rows = []
    for name in ranked:
        abutting, gapped = ("family", name, True), ("family", name, False)
        rows.append((name, count[abutting]["boundaries"], count[abutting]["markers"], density_ratio(abutting),
                     count[gapped]["boundaries"], count[gapped]["markers"], density_ratio(gapped)))
    table("Masters at cell sides: abutting sides against sides with a gap",
          ("Master", "Abutting sides", "Markers", "Ratio", "Sides with gap", "Markers", "Ratio"), rows, out)

    pairs = sorted((key for key in count if key[0] == "pair"), key=lambda key: -count[key]["markers"])[:14]
    rows = [(f"{key[1]} | {key[2]}", count[key]["boundaries"], count[key]["markers"], density_ratio(key))
            for key in pairs]
    table("Abutting pairs (left | right) with the most markers",
          ("Pair", "Abutments", "Markers", "Ratio"), rows, out)


def density(layout, markers, out):
    dbu = layout.dbu
    size = round(DENSITY_BIN * dbu)
    origin_x, origin_y = layout.core[0], layout.core[1]
    columns = (layout.core[2] - origin_x) // size + 1
    lines = (layout.core[3] - origin_y) // size + 1
    row_area = np.zeros((lines, columns))
    cell_area = np.zeros((lines, columns))

    def spread(grid, x1, y1, x2, y2):
        for line in range((y1 - origin_y) // size, (y2 - 1 - origin_y) // size + 1):
            for column in range((x1 - origin_x) // size, (x2 - 1 - origin_x) // size + 1):
                bx1, by1 = origin_x + column * size, origin_y + line * size
                width = min(x2, bx1 + size) - max(x1, bx1)
                height = min(y2, by1 + size) - max(y1, by1)
                if width > 0 and height > 0:
                    grid[line, column] += width * height

    for y1, y2, x1, x2 in layout.rows:
        spread(row_area, x1, y1, x2, y2)
    for row_y, row_cells in layout.cells.items():
        for x1, x2, inst, key in row_cells:
            spread(cell_area, x1, row_y, x2, row_y + layout.row_height)
    counts = np.zeros((lines, columns))
    for marker in markers:
        if marker["row"] is not None:
            x, y = marker["centre"]
            counts[(y - origin_y) // size, (x - origin_x) // size] += 1

    full = row_area >= 0.5 * size * size
    fill = np.divide(cell_area, row_area, out=np.zeros_like(row_area), where=row_area > 0)
    edges = (0.0,) + DENSITY_BANDS + (10.0,)
    total_area, total_markers = row_area[full].sum(), counts[full].sum()
    rows = []
    for low, high in zip(edges, edges[1:]):
        chosen = full & (fill >= low) & (fill < high)
        area = row_area[chosen].sum()
        marker_share, area_share = share(counts[chosen].sum(), total_markers), share(area, total_area)
        label = f"under {high:.0%}" if low == 0 else (f"{low:.0%} and over" if high > 1 else f"{low:.0%} to {high:.0%}")
        rows.append((label, int(chosen.sum()), int(counts[chosen].sum()), f"{marker_share:.1f}", f"{area_share:.1f}",
                     f"{100 * counts[chosen].sum() * dbu * dbu / area:.1f}" if area else "-",
                     ratio(marker_share, area_share)))
    rate = counts[full] * dbu * dbu / row_area[full]
    correlation = np.corrcoef(fill[full], rate)[0, 1]
    table(f"Local density: {DENSITY_BIN:.0f} x {DENSITY_BIN:.0f} um bins at least half covered by rows "
          f"({int(full.sum())} bins, {int(total_markers)} markers), correlation of density with markers per um2 "
          f"{correlation:.2f}",
          ("Cell density", "Bins", "Markers", "Markers %", "Row area %", "Per 100 um2", "Ratio"), rows, out)


def macro_regions(layout):
    """Raster of the core: 0 elsewhere, 1 over a macro, 2 pin edge, 3 rest of a
    pin channel, 4 other macro edge."""
    dbu = layout.dbu
    step = round(RASTER * dbu)
    x0, y0 = layout.core[0], layout.core[1]
    grid = np.zeros(((layout.core[3] - y0) // step + 1, (layout.core[2] - x0) // step + 1), dtype=np.int8)

    def paint(box, value, only_empty=True):
        x1, y1 = max(0, (box[0] - x0) // step), max(0, (box[1] - y0) // step)
        x2, y2 = min(grid.shape[1], (box[2] - x0) // step), min(grid.shape[0], (box[3] - y0) // step)
        if x2 > x1 and y2 > y1:
            view = grid[y1:y2, x1:x2]
            view[view == 0 if only_empty else slice(None)] = value

    for macro in layout.macros:
        paint(macro["box"], 1, only_empty=False)
    for value, reach, pin_side in ((2, MACRO_EDGE, True), (3, CHANNEL, True), (4, MACRO_EDGE, False)):
        reach = round(reach * dbu)
        for macro in layout.macros:
            x1, y1, x2, y2 = macro["box"]
            sides = {"west": (x1 - reach, y1, x1, y2), "east": (x2, y1, x2 + reach, y2),
                     "south": (x1, y1 - reach, x2, y1), "north": (x1, y2, x2, y2 + reach)}
            for side, box in sides.items():
                if (side == macro["pin_side"]) == pin_side:
                    paint(box, value)
    return grid, step


def macros(layout, markers, out):
    grid, step = macro_regions(layout)
    names = ("elsewhere in the core", "over macro", "pin edge", "pin channel", "other macro edge")
    x0, y0 = layout.core[0], layout.core[1]
    counts = Counter()
    layers = defaultdict(Counter)
    for marker in markers:
        x, y = marker["centre"]
        line, column = (y - y0) // step, (x - x0) // step
        if 0 <= line < grid.shape[0] and 0 <= column < grid.shape[1]:
            region = names[grid[line, column]]
        else:
            region = "outside the core"
        marker["region"] = region
        counts[region] += 1
        layers[region][marker["layer"]] += 1
    cells = grid.size
    rows = []
    for value, name in enumerate(names):
        area_share = share(np.count_nonzero(grid == value), cells)
        marker_share = share(counts[name], len(markers))
        top = ", ".join(f"{layer} {count}" for layer, count in layers[name].most_common(3))
        rows.append((name, counts[name], f"{marker_share:.1f}", f"{area_share:.1f}", ratio(marker_share, area_share), top))
    if counts["outside the core"]:
        rows.append(("outside the core", counts["outside the core"], "", "", "", ""))
    sides = Counter(macro["pin_side"] for macro in layout.macros)
    table(f"SRAM edges: markers by region of the core ({len(layout.macros)} macros, pins on the "
          f"{', '.join(f'{side} side of {count}' for side, count in sides.items())}; pin edge within {MACRO_EDGE} um "
          f"of the pin side, pin channel the rest up to {CHANNEL} um)",
          ("Region", "Markers", "Markers %", "Core area %", "Ratio", "Largest layers"), rows, out)


def classes(markers, out):
    counts = Counter((marker["type"], marker["layer"]) for marker in markers)
    layers = sorted({layer for kind, layer in counts}, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name[0]))
    kinds = sorted({kind for kind, layer in counts})
    rows = [(kind,) + tuple(counts[(kind, layer)] for layer in layers) + (sum(counts[(kind, layer)] for layer in layers),)
            for kind in kinds]
    rows.append(("all",) + tuple(sum(counts[(kind, layer)] for kind in kinds) for layer in layers) + (len(markers),))
    table(f"Markers read: {len(markers)}, by type and layer", ("Type",) + tuple(layers) + ("All",), rows, out)


# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------
def colour(layer):
    return LAYER_COLOURS.get(layer, UPPER_COLOUR)


def overview(layout, markers, path):
    dbu = layout.dbu
    width = int((layout.die[2] - layout.die[0]) / dbu * PICTURE_SCALE) + 1
    height = int((layout.die[3] - layout.die[1]) / dbu * PICTURE_SCALE) + 1
    pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return int(x / dbu * PICTURE_SCALE), height - 1 - int(y / dbu * PICTURE_SCALE)

    def rectangle(box, fill_colour, outline=None):
        (x1, y2), (x2, y1) = pixel(box[0], box[1]), pixel(box[2], box[3])
        pixels[max(0, y1):y2 + 1, max(0, x1):x2 + 1] = fill_colour
        if outline:
            pixels[max(0, y1):y2 + 1, [x1, x2]] = outline
            pixels[[max(0, y1), y2], max(0, x1):x2 + 1] = outline

    for y1, y2, x1, x2 in layout.rows:
        rectangle((x1, y1, x2, y2), (240, 240, 240))
    for macro in layout.macros:
        rectangle(macro["box"], (215, 215, 215), (50, 50, 50))
    order = sorted(markers, key=lambda marker: marker["layer"] in LAYER_COLOURS)
    for marker in order:
        x, y = pixel(*marker["centre"])
        pixels[max(0, y - 1):y + 2, max(0, x - 1):x + 2] = colour(marker["layer"])
    (x1, y2), (x2, y1) = pixel(layout.core[0], layout.core[1]), pixel(layout.core[2], layout.core[3])
    pixels[y1:y2 + 1, [x1, x2]] = 0
    pixels[[y1, y2], x1:x2 + 1] = 0
    write_png(path, width, height, pixels)


def zoom(layout, markers, path):
    """The window with the most markers: M5 stripes in light blue, cell
    outlines in grey, scan flops in yellow, marker boxes by layer."""
    dbu = layout.dbu
    x0, y0 = layout.core[0], layout.core[1]
    grid = np.zeros(((layout.core[3] - y0) // dbu + 1, (layout.core[2] - x0) // dbu + 1))
    for marker in markers:
        x, y = marker["centre"]
        if layout.core[0] <= x < layout.core[2] and layout.core[1] <= y < layout.core[3]:
            grid[(y - y0) // dbu, (x - x0) // dbu] += 1
    span_x, span_y = int(ZOOM_SIZE[0]), int(ZOOM_SIZE[1])
    summed = np.pad(grid.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    totals = (summed[span_y:, span_x:] - summed[:-span_y, span_x:]
              - summed[span_y:, :-span_x] + summed[:-span_y, :-span_x])
    line, column = np.unravel_index(np.argmax(totals), totals.shape)
    window = (x0 + column * dbu, y0 + line * dbu, x0 + (column + span_x) * dbu, y0 + (line + span_y) * dbu)
    width, height = int(ZOOM_SIZE[0] * ZOOM_SCALE), int(ZOOM_SIZE[1] * ZOOM_SCALE)
    pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def rectangle(box, fill_colour=None, outline=None):
        x1 = int((box[0] - window[0]) / dbu * ZOOM_SCALE)
        x2 = int((box[2] - window[0]) / dbu * ZOOM_SCALE)
        y1 = height - 1 - int((box[3] - window[1]) / dbu * ZOOM_SCALE)
        y2 = height - 1 - int((box[1] - window[1]) / dbu * ZOOM_SCALE)
        if x2 < 0 or y2 < 0 or x1 >= width or y1 >= height:
            return
        cx1, cx2, cy1, cy2 = max(0, x1), min(width - 1, x2), max(0, y1), min(height - 1, y2)
        if fill_colour is not None:
            pixels[cy1:cy2 + 1, cx1:cx2 + 1] = fill_colour
        if outline is not None:
            for x in (x1, x2):
                if 0 <= x < width:
                    pixels[cy1:cy2 + 1, x] = outline
            for y in (y1, y2):
                if 0 <= y < height:
                    pixels[y, cx1:cx2 + 1] = outline

    for box in layout.stripes:
        rectangle(box, (200, 225, 250))
    for row_y, row_cells in layout.cells.items():
        if window[1] - layout.row_height <= row_y <= window[3]:
            for x1, x2, inst, key in row_cells:
                if x2 >= window[0] and x1 <= window[2] and key[0] == "scan flop":
                    rectangle((x1, row_y, x2, row_y + layout.row_height), (255, 240, 170))
            for x1, x2, inst, key in row_cells:
                if x2 >= window[0] and x1 <= window[2]:
                    rectangle((x1, row_y, x2, row_y + layout.row_height), None, (150, 150, 150))
    for marker in markers:
        rectangle(marker["dbu_box"], None, colour(marker["layer"]))
        x, y = marker["centre"]
        rectangle((x - 10, y - 10, x + 10, y + 10), colour(marker["layer"]))
    write_png(path, width, height, pixels)
    return [value / dbu for value in window]


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--"]
    if len(arguments) != 3:
        fail("usage: openroad -python -exit scripts/marker_map.py REPORT DATABASE STEM")
    report, database, stem = arguments
    markers = read_report(report)
    layout = Layout(database)
    dbu = layout.dbu

    # Markers on the database
    unknown = []
    finders = {"net": layout.block.findNet, "inst": layout.block.findInst,
               "iterm": layout.block.findITerm, "bterm": layout.block.findBTerm}
    for marker in markers:
        if marker["layer"] not in layout.layers:
            fail(f"layer {marker['layer']} is not in the database's technology")
        x1, y1, x2, y2 = (round(value * dbu) for value in marker["box"])
        if x1 < layout.die[0] or y1 < layout.die[1] or x2 > layout.die[2] or y2 > layout.die[3]:
            fail(f"marker at {marker['box']} lies outside the die")
        marker["dbu_box"] = (x1, y1, x2, y2)
        marker["centre"] = ((x1 + x2) // 2, (y1 + y2) // 2)
        marker["row"] = layout.row_at(*marker["centre"])
        marker["stripe"] = layout.stripe_distance(*marker["centre"])
        marker["boundary"] = ""
        for kind, name in marker["sources"]:
            if kind in finders and finders[kind](name) is None:
                unknown.append(f"{kind}:{name}")
    if unknown:
        fail(f"{len(unknown)} sources are not in {database}, for example {', '.join(unknown[:3])}")

    stem = Path(stem)
    stem.parent.mkdir(parents=True, exist_ok=True)
    with open(f"{stem}.txt", "w") as out:
        out.write(f"Markers of {report} on {database}\n")
        classes(markers, out)
        macros(layout, markers, out)
        stripes(layout, markers, out)
        abutments(layout, markers, out)
        masters(layout, markers, out)
        density(layout, markers, out)
        overview(layout, markers, f"{stem}.png")
        window = zoom(layout, markers, f"{stem}_zoom.png")
        out.write(f"\nPictures: {stem}.png (die), {stem}_zoom.png (window {window[0]:.2f} {window[1]:.2f} "
                  f"{window[2]:.2f} {window[3]:.2f} um)\n")
    with open(f"{stem}.tsv", "w") as out:
        out.write("type\tlayer\tx\ty\tregion\tstripe_um\tboundary\tmasters\n")
        for marker in markers:
            out.write(f"{marker['type']}\t{marker['layer']}\t{marker['centre'][0] / dbu:.3f}\t"
                      f"{marker['centre'][1] / dbu:.3f}\t{marker['region']}\t{marker['stripe'] / dbu:.3f}\t"
                      f"{marker['boundary']}\t{','.join(marker['masters'])}\n")
    print(Path(f"{stem}.txt").read_text(), end="")


if __name__ == "__main__":
    main()
