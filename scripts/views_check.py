#!/usr/bin/env python3
# ==========================================================================
# views_check.py  Read-back of the hand-off views against the block
# ==========================================================================
# usage: scripts/views_check.py check [--abstract FILE] [--liberty-dir DIR]
#        scripts/views_check.py plant OUT_DIR
#        scripts/views_check.py gds GDS OUT

import argparse
import bisect
import re
import sys
from pathlib import Path

VIEWS = Path("build/views")
CHECK = VIEWS / "check"
RTL_TOP = Path("rtl/tieq.sv")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")

# Model against block timing, in ps. Setup and hold are scalars that the
# model takes from the same timer, so only rounding separates them. A
# clock-to-output table has no term for the block's wire from the port
# driver to the pin, through which the parent's load is charged. At the
# 10 fF of the constraints, 5 ps allows about 500 ohm of that wire.
TOLERANCE_CHECK_PS = 0.5
TOLERANCE_DELAY_PS = 5.0

# Clocks of each mode in the specification, in ps
MODE_CLOCKS = {
    "func": {"clk_dsp": 1000.0, "clk_div2": 2000.0, "clk_div4": 4000.0, "clk_reg": 10000.0},
    "shift": {"clk_dsp": 5000.0, "clk_reg": 5000.0},
}

# Pin order along the south edge, west to east (interface, section 2)
SOUTH_ORDER = ([f"adc_data[{10 * slot + bit}]" for slot in range(8) for bit in range(10)]
               + ["adc_frame", "clk_dsp", "dsp_rst_n"]
               + [f"acq_data[{12 * sample + bit}]" for sample in range(16) for bit in range(12)]
               + ["acq_valid", "acq_frame", "acq_phase"])
SIDES = [
    (r"^(adc_|clk_dsp$|dsp_rst_n$|acq_)", "south"),
    (r"^(reg_|clk_reg$)", "west"),
    (r"^(test_mode$|scan_)", "east"),
]
STRAP_LAYERS = ("M8", "M9")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_UM = 0.001

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def short(items, count=6):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# --------------------------------------------------------------------------
# RTL ports
# --------------------------------------------------------------------------

def rtl_ports(path):
    text = re.sub(r"//.*", "", path.read_text())
    header = re.search(r"\bmodule\s+tieq\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"views_check.py: no port list of module tieq in {path}")
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             header.group(1)):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_groups(path):
    """The Liberty file as nested (name, arguments, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    attributes[name] = arguments
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, groups

    _, top = group_body()
    return top


def liberty_cell(path):
    """Pins of cell tieq: direction and timing groups."""
    libraries = [group for group in liberty_groups(path) if group[0] == "library"]
    cells = [group for library in libraries for group in library[3]
             if group[0] == "cell" and group[1] == ["tieq"]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named tieq")
    pins = {}

    def add_pins(groups):
        for name, arguments, attributes, inner in groups:
            if name == "bus":
                add_pins(inner)
            elif name == "pin":
                timings = []
                for kind, _, timing_attributes, tables in inner:
                    if kind != "timing":
                        continue
                    entry = dict(timing_attributes)
                    for table, _, table_attributes, _ in tables:
                        values = [float(v) for v in ",".join(table_attributes.get("values", [])).split(",") if v.strip()]
                        index = [float(v) for v in ",".join(table_attributes.get("index_1", [])).split(",") if v.strip()]
                        entry[table] = (index, values)
                    timings.append(entry)
                pins[arguments[0]] = {"direction": attributes.get("direction"), "timing": timings}

    add_pins(cells[0][3])
    return pins


def table_value(table, load):
    index, values = table
    if not index:
        return values[0]
    if len(index) != len(values):
        raise ValueError("table with index and values of different lengths")
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left = right - 1
    return values[left] + (values[right] - values[left]) * (load - index[left]) / (index[right] - index[left])


# --------------------------------------------------------------------------
# Dumps of the OpenROAD sessions
# --------------------------------------------------------------------------

def read_lines(path):
    if not path.is_file():
        raise FileNotFoundError(str(path))
    return [line.split() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def side_of(box, die):
    x0, y0, x1, y1 = box
    if y0 <= EDGE_UM:
        return "south"
    if x0 <= EDGE_UM:
        return "west"
    if x1 >= die[0] - EDGE_UM:
        return "east"
    if y1 >= die[1] - EDGE_UM:
        return "north"
    return "inside"


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_abstract(ports, abstract, facts):
    size = next((tuple(map(float, row[1:3])) for row in abstract if row[0] == "size"), None)
    die = next((tuple(map(float, row[3:5])) for row in facts if row[0] == "die"), None)
    check("LEF size", size is not None and die is not None
          and all(abs(a - b) <= EDGE_UM for a, b in zip(size, die)),
          f"LEF {size}, database die {die}")

    lef_pins = {}
    for row in abstract:
        if row[0] == "lef_pin":
            name, io_type, sig_type, layer = row[1:5]
            pin = lef_pins.setdefault(name, {"io": io_type, "sig": sig_type, "boxes": []})
            pin["boxes"].append((layer, tuple(map(float, row[5:9]))))
    signal = {name: pin for name, pin in lef_pins.items() if pin["sig"] not in ("POWER", "GROUND")}

    missing = set(ports) - set(signal)
    extra = set(signal) - set(ports)
    check("LEF pins", not missing and not extra,
          f"{len(signal)} signal pins" + (f", missing {short(missing)}" if missing else "")
          + (f", not in the RTL {short(extra)}" if extra else ""))
    wrong = [name for name in set(ports) & set(signal) if signal[name]["io"].lower() != ports[name]]
    check("LEF directions", not wrong, short(wrong))

    # Every signal pin exactly where the database places it
    placed = {}
    for row in facts:
        if row[0] == "bterm":
            placed.setdefault(row[1], []).append((row[2], tuple(map(float, row[3:7]))))
    moved = [name for name, pin in signal.items()
             if name in placed and sorted(pin["boxes"]) != sorted(placed[name])]
    check("LEF pin shapes", not moved and set(signal) <= set(placed), short(moved))

    # Sides and the order of the two buses
    centre = {name: ((pin["boxes"][0][1][0] + pin["boxes"][0][1][2]) / 2,
                     (pin["boxes"][0][1][1] + pin["boxes"][0][1][3]) / 2) for name, pin in signal.items()}
    wrong_side = []
    for name, pin in signal.items():
        expected = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        if expected is None or side_of(pin["boxes"][0][1], die or (0, 0)) != expected:
            wrong_side.append(name)
    check("LEF pin sides", not wrong_side, short(wrong_side))
    # A missing pin is the pin check's, so the order is that of the pins present
    south = [name for name in sorted(centre, key=lambda name: centre[name][0]) if name in SOUTH_ORDER]
    wanted = [name for name in SOUTH_ORDER if name in centre]
    first = next((index for index, pair in enumerate(zip(south, wanted)) if pair[0] != pair[1]), None)
    check("LEF south order", south == wanted and south,
          "converter order, clk_dsp and dsp_rst_n, then time order" if first is None
          else f"position {first} holds {south[first]}, expected {wanted[first]}")

    # Supply pins carry every M8 and M9 strap of their net
    for net, use in SUPPLIES.items():
        pin = lef_pins.get(net)
        straps = sorted((row[2], tuple(map(float, row[3:7]))) for row in facts
                        if row[0] == "strap" and row[1] == net)
        shapes = sorted(box for box in (pin["boxes"] if pin else []) if box[0] in STRAP_LAYERS)
        counts = {layer: sum(1 for box in shapes if box[0] == layer) for layer in STRAP_LAYERS}
        check(f"supply straps {net}", pin is not None and pin["sig"] == use and straps and shapes == straps,
              f"{use if pin else 'no pin'}, LEF {counts['M8']} M8 and {counts['M9']} M9 shapes, "
              f"database {len(straps)} straps")


def check_liberty(ports, abstract, lib_dir, references):
    for corner in CORNERS:
        path = lib_dir / f"tieq_{corner}.lib"
        read = {row[2]: row[3] for row in abstract if row[0] == "liberty_pin" and row[1] == corner}
        buses = {name.split("[")[0] for name in read if "[" in name}
        read = {name: direction for name, direction in read.items() if name not in buses}
        missing = set(ports) - set(read)
        extra = set(read) - set(ports)
        wrong = [name for name in set(ports) & set(read) if read[name] != ports[name]]
        check(f"Liberty {corner} pins", read and not missing and not extra and not wrong,
              f"{len(read)} pins as OpenSTA reads them" + (f", missing {short(missing)}" if missing else "")
              + (f", not in the RTL {short(extra)}" if extra else "")
              + (f", direction of {short(wrong)}" if wrong else ""))

        try:
            pins = liberty_cell(path)
        except (OSError, ValueError, IndexError) as error:
            check(f"Liberty {corner} parsed", False, str(error))
            continue

        reference = references[corner]
        loads = {row[1]: float(row[2]) for row in reference if row[0] == "load"}
        misses, lines = [], []
        for row in reference:
            if row[0] not in ("block", "derated") or row[1] == "clock_to_output_min":
                continue
            label, kind, port, rf = row[:4]
            timing_type = {"setup": "setup_rising", "hold": "hold_rising",
                           "clock_to_output": "rising_edge"}[kind]
            table = {"setup": f"{rf}_constraint", "hold": f"{rf}_constraint",
                     "clock_to_output": f"cell_{rf}"}[kind]
            arcs = [timing for timing in pins.get(port, {}).get("timing", [])
                    if timing.get("timing_type") == timing_type]
            if row[4] == "none":
                if label == "block" and arcs:
                    misses.append(f"{kind} {port} {rf}: an arc where the block has no path")
                continue
            clock, value = row[4], float(row[5])
            arcs = [timing for timing in arcs if timing.get("related_pin") == clock and table in timing]
            if len(arcs) != 1:
                if label == "block":
                    misses.append(f"{kind} {port} {rf}: {len(arcs)} arcs from {clock}")
                continue
            model = table_value(arcs[0][table], loads.get(port, 0.0))
            difference = model - value
            if label == "block":
                tolerance = TOLERANCE_DELAY_PS if kind == "clock_to_output" else TOLERANCE_CHECK_PS
                if abs(difference) > tolerance:
                    misses.append(f"{kind} {port} {rf}: model {model:.1f}, block {value:.1f} ps")
                lines.append(f"  {corner} {kind:15s} {port:14s} {rf:4s} {clock:7s} model {model:9.1f}  "
                             f"block {value:9.1f}  difference {difference:6.1f} ps")
            else:
                lines.append(f"  {corner} {kind:15s} {port:14s} {rf:4s} {clock:7s} model {model:9.1f}  "
                             f"with derates {value:9.1f} ps (not compared)")
        for row in reference:
            if row[0] == "block" and row[1] == "clock_to_output_min" and row[4] != "none":
                lines.append(f"  {corner} shortest path    {row[2]:14s} {row[3]:4s} {row[4]:7s} "
                             f"block {float(row[5]):9.1f} ps (the model holds the longest only)")
        checked = sum(1 for row in reference if row[0] == "block" and row[1] != "clock_to_output_min")
        check(f"Liberty {corner} timing", checked and not misses,
              f"{checked} figures of sample ports" + (f", {len(misses)} off: " + "; ".join(misses[:4]) if misses else ""))
        print("\n".join(lines))


def check_netlist(ports, netlists):
    for mode, rows in netlists.items():
        read = {row[1]: row[2] for row in rows if row[0] == "netlist_port"}
        if mode == MODES[0]:
            missing = set(ports) - set(read)
            extra = set(read) - set(ports)
            wrong = [name for name in set(ports) & set(read) if read[name] != ports[name]]
            check("netlist ports", read and not missing and not extra and not wrong,
                  f"{len(read)} ports of the linked netlist" + (f", missing {short(missing)}" if missing else "")
                  + (f", not in the RTL {short(extra)}" if extra else "")
                  + (f", direction of {short(wrong)}" if wrong else ""))
        clocks = {row[1]: float(row[2]) for row in rows if row[0] == "clock"}
        check(f"SDC {mode} clocks", clocks == MODE_CLOCKS[mode],
              ", ".join(f"{name} {period:.0f} ps" for name, period in sorted(clocks.items())))


def sdc_body(path):
    return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def check_sessions(check_dir):
    for mode in MODES:
        view = VIEWS / f"tieq_{mode}.sdc"
        again = check_dir / f"netlist_{mode}.txt.sdc"
        same = view.is_file() and again.is_file() and sdc_body(view) == sdc_body(again)
        check(f"SDC {mode} read back", same, "the netlist session writes back exactly the view's commands"
              if same else f"{again} differs from {view}")

    # Annotation of the netlist by each corner's SPEF. A driver whose net
    # has no load (the tree's dummy loads) has nothing to annotate.
    for mode, corner in zip(MODES, CORNERS):
        rows = read_lines(check_dir / f"netlist_{mode}.txt")
        count = next((int(row[1]) for row in rows if row[0] == "unannotated_count"), None)
        partial = next((int(row[1]) for row in rows if row[0] == "partially_annotated_count"), None)
        listed = [row[1:] for row in rows if row[0] == "unannotated"]
        loaded = [name for name, loads in listed if loads != "0"]
        check(f"SPEF {corner} annotation", count == len(listed) and partial == 0 and not loaded,
              "no annotation report" if count is None or partial is None
              else f"{count} drivers unannotated, {len(loaded)} of them with loads"
              + (f" ({short(loaded)})" if loaded else "") + f", {partial} partially annotated")

    # Warnings and errors of the read-back sessions
    noted = []
    for log in sorted(check_dir.glob("*.log")):
        for line in log.read_text().splitlines():
            if line.startswith(("[WARNING", "[ERROR", "Error")):
                noted.append(f"{log.name}: {line}")
    check("read-back warnings", not noted, "; ".join(noted[:4]))


def check_gds(gds, abstract):
    if not gds.is_file():
        check("GDS top cell", False, f"missing {gds}")
        return
    rows = read_lines(gds)
    tops = [row[1] for row in rows if row[0] == "top"]
    box = next((tuple(map(float, row[1:5])) for row in rows if row[0] == "bbox"), None)
    size = next((tuple(map(float, row[1:3])) for row in abstract if row[0] == "size"), None)
    inside = box is not None and size is not None and box[0] >= -EDGE_UM and box[1] >= -EDGE_UM \
        and box[2] <= size[0] + EDGE_UM and box[3] <= size[1] + EDGE_UM
    check("GDS top cell", tops == ["tieq"] and inside, f"top cells {tops}, extent {box} within {size}")


def check_spef(check_dir):
    files = [VIEWS / f"tieq_{corner}.spef" for corner in CORNERS]
    for path in files:
        head = path.read_text(errors="replace")[:4000] if path.is_file() else ""
        design = re.search(r'^\*DESIGN\s+"?(\w+)"?', head, re.M)
        check(f"SPEF {path.stem.split('_')[-1]} header", design is not None and design.group(1) == "tieq",
              f"*DESIGN {design.group(1) if design else 'missing'}")


# --------------------------------------------------------------------------
# Planted faults for the checker's own test
# --------------------------------------------------------------------------

def plant(out):
    out.mkdir(parents=True, exist_ok=True)
    lef = (VIEWS / "tieq.lef").read_text()

    # A pin left out
    lef, count = re.subn(r"\n  PIN adc_data\[17\]\n.*?\n  END adc_data\[17\]", "", lef, flags=re.S)
    # Two output pins swapped
    shapes = {}
    for name in ("acq_data[3]", "acq_data[4]"):
        block = re.search(rf"\n  PIN {re.escape(name)}\n(.*?)\n  END {re.escape(name)}", lef, re.S)
        shapes[name] = block.group(1) if block else None
    if count != 1 or None in shapes.values():
        sys.exit("views_check.py: the LEF lacks the pins that the planted faults need")
    lef = lef.replace(f"\n  PIN acq_data[3]\n{shapes['acq_data[3]']}", "\n  PIN acq_data[3]\n@SWAP@")
    lef = lef.replace(f"\n  PIN acq_data[4]\n{shapes['acq_data[4]']}", f"\n  PIN acq_data[4]\n{shapes['acq_data[3]']}")
    lef = lef.replace("@SWAP@", shapes["acq_data[4]"])
    # The M8 straps of VDD left out of its pin
    vdd = re.search(r"\n  PIN VDD\n.*?\n  END VDD", lef, re.S).group(0)
    lef = lef.replace(vdd, re.sub(r"\n    PORT\n      LAYER M8 ;\n.*?\n    END", "", vdd, flags=re.S))
    (out / "tieq.lef").write_text(lef)

    # One setup figure 50 ps off
    lib = (VIEWS / "tieq_SS.lib").read_text()
    pin = re.search(r'pin\("adc_data\[43\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)',
                    lib, re.S)
    if not pin:
        sys.exit("views_check.py: no setup figure of adc_data[43] in the model")
    lib = lib[:pin.start(1)] + f"{float(pin.group(1)) + 50.0:.5f}" + lib[pin.end(1):]
    (out / "tieq_SS.lib").write_text(lib)
    (out / "tieq_FF.lib").write_text((VIEWS / "tieq_FF.lib").read_text())
    print(f"planted in {out}: adc_data[17] left out, acq_data[3] and [4] swapped, "
          "VDD without its M8 straps, setup of adc_data[43] at SS 50 ps late")


# --------------------------------------------------------------------------
# GDS extent
# --------------------------------------------------------------------------

def gds_facts(gds, out):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(gds))
    lines = [f"top {cell.name}" for cell in layout.top_cells()]
    if len(layout.top_cells()) == 1:
        box = layout.top_cell().dbbox()
        lines.append(f"bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    Path(out).write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("--abstract", type=Path, default=CHECK / "abstract.txt")
    run.add_argument("--liberty-dir", type=Path, default=VIEWS)
    sub.add_parser("plant").add_argument("out", type=Path)
    gds = sub.add_parser("gds")
    gds.add_argument("gds", type=Path)
    gds.add_argument("out", type=Path)
    args = parser.parse_args()

    if args.command == "plant":
        plant(args.out)
        return
    if args.command == "gds":
        gds_facts(args.gds, args.out)
        return

    ports = rtl_ports(RTL_TOP)
    print(f"RTL top {RTL_TOP}: {len(ports)} ports, bus bits counted")
    try:
        abstract = read_lines(args.abstract)
        facts = read_lines(CHECK / "database.txt")
        references = {corner: read_lines(CHECK / f"reference_{corner}.txt") for corner in CORNERS}
        netlists = {mode: read_lines(CHECK / f"netlist_{mode}.txt") for mode in MODES}
    except FileNotFoundError as error:
        check("read-back inputs", False, f"missing {error}")
        print("VIEWS CHECK FAIL")
        sys.exit(1)

    check_abstract(ports, abstract, facts)
    check_liberty(ports, abstract, args.liberty_dir, references)
    check_netlist(ports, netlists)
    check_sessions(CHECK)
    check_spef(CHECK)
    check_gds(CHECK / "gds.txt", abstract)

    print("VIEWS CHECK " + ("FAIL: " + ", ".join(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
