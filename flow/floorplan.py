#!/usr/bin/env python3
# =============================================================================
# floorplan.py  --  tieq outline, macro slots and pin plan
# =============================================================================
import argparse
import json
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

UTILIZATION = 0.52
ASPECT_MIN = 1.8
ASPECT_MAX = 2.2

# Die-area goal of the specification, section 8.3
DIE_AREA_MIN = 34800.0
DIE_AREA_MAX = 35600.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012

# Die edge to core, room for the pins and their first buffers
CORE_MARGIN = 2.16

# Pin channel between the facing pin edges of a macro pair. Each channel
# carries the pins of two 256x32 macros (about 150) on M5 and M7.
CHANNEL = 7.5

# Gap between the macro row and the 128x64 stack, so that the first pair's
# channel can escape south
STACK_GAP = 4.32

# Space between the two 128x64 macros. Abutted, the upper macro's lowest
# east pin (rd_out[0], 48 nm above its lower edge) left its wire within M4
# spacing of the lower macro's obstruction: the detailed router's one
# violation at its end on routes eighth to tenth, and a routing-rule miss at
# sign-off. Ten M4 pitches.
STACK_SPLIT = 0.48

# Rows are cut this far around every macro. Across x it exceeds half a
# channel, so no row and no cell enters a pin channel.
HALO_Y = 1.08

RESIDUAL_BANKS = 16
INNER_SETS = 4
FIR_SETS = 2
SCAN_CHAINS_DSP = 8


def bitrev3(value):
    return ((value & 1) << 2) | (value & 2) | ((value >> 2) & 1)


def snap_up(value, pitch):
    return math.ceil(round(value / pitch, 6)) * pitch


def on_track(value, pitch, offset):
    return offset + round((value - offset) / pitch) * pitch


# -----------------------------------------------------------------------------
# Cell sizes from the LEFs
# -----------------------------------------------------------------------------

def read_lef_sizes():
    sizes = {}
    lef_dir = os.path.join(PLATFORM, "lef")
    names = [name for name in os.listdir(lef_dir)
             if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram7_")]
    for name in names:
        macro = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# -----------------------------------------------------------------------------
# Flattened cell counts of the synthesized netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = stripped.split()[1].split("(")[0]
                modules[current] = []
            elif stripped.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    modules[current].append(match.group(1))
    return modules


def flatten(modules, top):
    counts = {}
    memo = {}

    def expand(name):
        if name in memo:
            return memo[name]
        total = {}
        for cell in modules[name]:
            if cell in modules:
                for leaf, number in expand(cell).items():
                    total[leaf] = total.get(leaf, 0) + number
            else:
                total[cell] = total.get(cell, 0) + 1
        memo[name] = total
        return total

    counts = expand(top)
    return counts


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="tieq")
    args = parser.parse_args()

    sizes = read_lef_sizes()
    counts = flatten(read_netlist(args.netlist), args.top)

    unknown = sorted(cell for cell in counts if cell not in sizes)
    if unknown:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(unknown)}")

    ram_row = sizes["fakeram7_256x32"]
    ram_stack = sizes["fakeram7_128x64"]
    row_count = counts.get("fakeram7_256x32", 0)
    stack_count = counts.get("fakeram7_128x64", 0)
    if row_count != RESIDUAL_BANKS + INNER_SETS or stack_count != FIR_SETS:
        sys.exit(f"floorplan.py: expected 20 + 2 macros, found {row_count} + {stack_count}")

    # Cell area after the scan swap: each plain flop grows to its scan twin
    cell_area = 0.0
    scan_growth = 0.0
    flops = 0
    for cell, number in counts.items():
        if cell.startswith("fakeram7_"):
            continue
        width, height = sizes[cell]
        cell_area += number * width * height
        twin = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", cell)
        if twin != cell:
            flops += number
            scan_growth += number * (sizes[twin][0] - width) * height
    macro_area = row_count * ram_row[0] * ram_row[1] + stack_count * ram_stack[0] * ram_stack[1]

    # Width: the macro row in pairs, each a channel between facing pin edges
    pairs = row_count // 2
    channel = CHANNEL
    row_width = pairs * (2 * ram_row[0] + channel)
    core_width = snap_up(row_width, SITE_WIDTH)

    # Height: 52% utilization, taps included (two end caps a row, and taps
    # 25 um apart in alternate rows)
    tap_cell = sizes["TAPCELL_ASAP7_75t_L"]
    core_height = 0.0
    for _ in range(5):
        rows = core_height / ROW_HEIGHT
        taps = rows * (2 + core_width / 50.0)
        tap_area = taps * tap_cell[0] * tap_cell[1]
        total = cell_area + scan_growth + tap_area + macro_area
        core_height = snap_up(total / (UTILIZATION * core_width), ROW_HEIGHT)

    # A short core widens the channels, a long one lowers utilization
    if core_width / core_height < ASPECT_MIN:
        core_width = snap_up(math.sqrt(ASPECT_MIN * total / UTILIZATION), SITE_WIDTH)
        core_height = snap_up(total / (UTILIZATION * core_width), ROW_HEIGHT)
        while core_width / core_height < ASPECT_MIN:
            core_width += SITE_WIDTH
            core_height = snap_up(total / (UTILIZATION * core_width), ROW_HEIGHT)
        channel = core_width / pairs - 2 * ram_row[0]
    elif core_width / core_height > ASPECT_MAX:
        core_height = snap_up(core_width / ASPECT_MAX, ROW_HEIGHT)

    # A smaller netlist must not take the die under the goal: the register-port
    # fix left the 52% outline at 34,787 um2. The core widens a site at a time
    # until it is met; a row more would take the aspect under its floor.
    def die_area(width, height):
        return (width + 2 * CORE_MARGIN) * (height + 2 * CORE_MARGIN)
    while die_area(core_width, core_height) < DIE_AREA_MIN:
        core_width = round(core_width + SITE_WIDTH, 3)
    if die_area(core_width, core_height) > DIE_AREA_MAX:
        sys.exit(f"floorplan.py: die area {die_area(core_width, core_height):.0f} um2"
                 f" over the goal's {DIE_AREA_MAX:.0f}")
    utilization = total / (core_width * core_height)
    aspect = core_width / core_height

    die_width = round(core_width + 2 * CORE_MARGIN, 3)
    die_height = round(core_height + 2 * CORE_MARGIN, 3)
    core_x0, core_y0 = CORE_MARGIN, CORE_MARGIN
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height

    # Macro row along the north edge. Its lower edge sits on an M4 track
    # step, so that the pins of every macro meet the M4 tracks.
    row_y = math.floor(round((core_y1 - ram_row[1]) / M4_PITCH, 6)) * M4_PITCH
    pair_pitch = 2 * ram_row[0] + channel
    row_slots = []
    for pair in range(pairs):
        x_west = core_x0 + pair * pair_pitch
        row_slots.append((x_west, row_y, "MY"))
        row_slots.append((x_west + ram_row[0] + channel, row_y, "R0"))

    # 128x64 stack on the west edge below the row, pins facing east
    stack_top = row_y - STACK_GAP
    stack_slots = []
    for index in range(stack_count):
        y = math.floor(round((stack_top - (index + 1) * ram_stack[1] - index * STACK_SPLIT) / M4_PITCH, 6)) * M4_PITCH
        stack_slots.append((core_x0, y, "MY"))
    stack_bottom = min(slot[1] for slot in stack_slots)

    halo_x = round(channel / 2 + 0.3, 3)

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    # Converter slot k holds time index bitrev3(k). The bus keeps the
    # converter's order, slot 0 at the west end, LSB first.
    adc_order = [f"adc_data[{10 * slot + bit}]" for slot in range(8) for bit in range(10)]
    adc_order.append("adc_frame")
    slot_times = [bitrev3(slot) for slot in range(8)]

    # Sample m (time order, m = 0 oldest) at acq_data[12m+11:12m], LSB first
    acq_order = [f"acq_data[{12 * sample + bit}]" for sample in range(16) for bit in range(12)]
    acq_order += ["acq_valid", "acq_frame", "acq_phase"]

    centre = die_width / 2
    south = []
    west_start, west_end = core_x0 + 4.0, centre - 4.0
    east_start, east_end = centre + 4.0, core_x1 - 4.0
    for index, name in enumerate(adc_order):
        x = west_start + index * (west_end - west_start) / (len(adc_order) - 1)
        south.append((name, on_track(x, M5_PITCH, M5_OFFSET)))
    south.append(("clk_dsp", on_track(centre, M5_PITCH, M5_OFFSET)))
    south.append(("dsp_rst_n", on_track(centre + 1.5, M5_PITCH, M5_OFFSET)))
    for index, name in enumerate(acq_order):
        x = east_start + index * (east_end - east_start) / (len(acq_order) - 1)
        south.append((name, on_track(x, M5_PITCH, M5_OFFSET)))

    # Register port on the west edge, below the 128x64 stack
    reg_order = ["reg_rst_n", "clk_reg", "reg_req", "reg_we", "reg_ack"]
    reg_order += [f"reg_addr[{bit}]" for bit in range(16)]
    reg_order += [f"reg_wdata[{bit}]" for bit in range(32)]
    reg_order += [f"reg_rdata[{bit}]" for bit in range(32)]
    west = []
    reg_low, reg_high = core_y0 + 2.0, stack_bottom - 2.0
    for index, name in enumerate(reg_order):
        y = reg_low + index * (reg_high - reg_low) / (len(reg_order) - 1)
        west.append((name, on_track(y, M4_PITCH, M4_OFFSET)))

    # Scan on the east edge: each chain's input and output side by side, at
    # the height of the band that the chain serves
    east = []
    band_low, band_high = core_y0, row_y - HALO_Y
    band = (band_high - band_low) / SCAN_CHAINS_DSP
    for chain in range(SCAN_CHAINS_DSP):
        y = band_low + (chain + 0.5) * band
        east.append((f"scan_in[{chain}]", on_track(y - 0.5, M4_PITCH, M4_OFFSET)))
        east.append((f"scan_out[{chain}]", on_track(y + 0.5, M4_PITCH, M4_OFFSET)))
    east.append(("scan_in[8]", on_track(core_y0 + 1.0, M4_PITCH, M4_OFFSET)))
    east.append(("scan_out[8]", on_track(core_y0 + 2.0, M4_PITCH, M4_OFFSET)))
    east.append(("test_mode", on_track(band_high - 2.0, M4_PITCH, M4_OFFSET)))
    east.append(("scan_en", on_track(band_high - 1.0, M4_PITCH, M4_OFFSET)))

    for side, pins in (("south", south), ("west", west), ("east", east)):
        places = [place for _, place in pins]
        if len(set(round(place, 3) for place in places)) != len(places):
            sys.exit(f"floorplan.py: two {side} pins share a track")

    # -------------------------------------------------------------------------
    # Outputs
    # -------------------------------------------------------------------------

    os.makedirs(args.out, exist_ok=True)
    plan = {
        "generator": "flow/floorplan.py",
        "die": [0.0, 0.0, die_width, die_height],
        "core": [core_x0, core_y0, round(core_x1, 3), round(core_y1, 3)],
        "utilization_target": UTILIZATION,
        "utilization_planned": round(utilization, 4),
        "aspect": round(aspect, 3),
        "aspect_range": [ASPECT_MIN, ASPECT_MAX],
        "channel_um": round(channel, 3),
        "halo_um": [halo_x, HALO_Y],
        "cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "macro_area_um2": round(macro_area, 1),
        "flops": flops,
        "row_slots": [[round(x, 3), round(y, 3), orient] for x, y, orient in row_slots],
        "stack_slots": [[round(x, 3), round(y, 3), orient] for x, y, orient in stack_slots],
        "adc_slot_time_index": slot_times,
        "pins": {
            "south": [[name, round(x, 3)] for name, x in south],
            "west": [[name, round(y, 3)] for name, y in west],
            "east": [[name, round(y, 3)] for name, y in east],
        },
        "pin_layers": {"south": "M5", "west": "M4", "east": "M4"},
        "scan_band_um": [round(band_low, 3), round(band_high, 3)],
        "routing_layers": ["M2", "M7"],
    }
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(os.path.join(args.out, "plan.mk"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        handle.write(f"export DIE_AREA          = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"export CORE_AREA         = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")
        handle.write(f"export MACRO_ROWS_HALO_X = {halo_x:.3f}\n")
        handle.write(f"export MACRO_ROWS_HALO_Y = {HALO_Y:.3f}\n")
        handle.write(f"export TIEQ_PLAN_JSON    = {os.path.abspath(os.path.join(args.out, 'plan.json'))}\n")
        handle.write(f"export TIEQ_PLAN_TCL     = {os.path.abspath(os.path.join(args.out, 'plan.tcl'))}\n")
        handle.write(f"export TIEQ_SCAN_REPORT  = {os.path.abspath(os.path.join(args.out, 'scan_chains.txt'))}\n")

    with open(os.path.join(args.out, "plan.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        handle.write(f"set plan_core        {{{' '.join(f'{v:.3f}' for v in plan['core'])}}}\n")
        handle.write(f"set plan_channel     {channel:.3f}\n")
        handle.write(f"set plan_halo        {{{halo_x:.3f} {HALO_Y:.3f}}}\n")
        for key in ("row_slots", "stack_slots"):
            slots = " ".join(f"{{{x} {y} {orient}}}" for x, y, orient in plan[key])
            handle.write(f"set plan_{key:12s} {{{slots}}}\n")
        for side in ("south", "west", "east"):
            pins = " ".join(f"{{{name} {place}}}" for name, place in plan["pins"][side])
            handle.write(f"set plan_pins_{side:7s} {{{pins}}}\n")
        handle.write(f"set plan_pin_layers  {{south M5 west M4 east M4}}\n")
        handle.write(f"set plan_scan_band   {{{band_low:.3f} {band_high:.3f}}}\n")

    with open(os.path.join(args.out, "pin_order.txt"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py: pins west to east (south) and south to north\n")
        for side, pins in (("south", south), ("west", west), ("east", east)):
            for name, place in pins:
                handle.write(f"{side:6s} {place:9.3f}  {name}\n")

    print(f"cells          {cell_area:10.1f} um2  ({sum(counts.values()) - row_count - stack_count} instances)")
    print(f"scan growth    {scan_growth:10.1f} um2  ({flops} flops)")
    print(f"taps           {tap_area:10.1f} um2")
    print(f"macros         {macro_area:10.1f} um2  ({row_count} + {stack_count})")
    print(f"core           {core_width:10.3f} x {core_height:.3f} um  ({core_width * core_height:.1f} um2)")
    print(f"die            {die_width:10.3f} x {die_height:.3f} um")
    print(f"aspect         {aspect:10.3f}")
    print(f"utilization    {100 * utilization:10.1f} %")
    print(f"channel        {channel:10.3f} um, pair pitch {pair_pitch:.3f} um")
    print(f"adc slot time  {slot_times}")


if __name__ == "__main__":
    main()
