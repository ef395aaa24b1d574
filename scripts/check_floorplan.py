#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  --  placed tieq against floorplan and scan targets
# =============================================================================
import json
import re
import sys

UTILIZATION = (0.51, 0.53)
ASPECT = (1.8, 2.2)
ROW_MACROS = 20
INNER_SETS = 4
STACK_MACROS = 2
DSP_CHAINS = 8
PIN_SIDES = [
    (r"^(adc_|clk_dsp$|dsp_rst_n$|acq_)", "south", "M5"),
    (r"^(reg_|clk_reg$)", "west", "M4"),
    (r"^(test_mode$|scan_)", "east", "M4"),
]
TOLERANCE = 0.011

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py FACTS.json")
    with open(sys.argv[1]) as handle:
        facts = json.load(handle)
    plan = facts["plan"]
    die = facts["die"]
    core = facts["core"]

    # -------------------------------------------------------------------------
    # Outline and utilization
    # -------------------------------------------------------------------------

    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check("aspect", ASPECT[0] <= aspect <= ASPECT[1] and width > height,
          f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1")
    area = facts["floorplan_area"]
    check("utilization", UTILIZATION[0] <= area["utilization"] <= UTILIZATION[1],
          f"{100 * area['utilization']:.1f}% at floorplan")

    # -------------------------------------------------------------------------
    # Macros
    # -------------------------------------------------------------------------

    macros = facts["macros"]
    row = sorted((m for m in macros if m["master"] == "fakeram7_256x32"), key=lambda m: m["box"][0])
    stack = sorted((m for m in macros if m["master"] == "fakeram7_128x64"), key=lambda m: -m["box"][1])
    check("macro count", len(row) == ROW_MACROS and len(stack) == STACK_MACROS,
          f"{len(row)} + {len(stack)}")

    inside = all(core[0] - TOLERANCE <= m["box"][0] and m["box"][2] <= core[2] + TOLERANCE
                 and core[1] - TOLERANCE <= m["box"][1] and m["box"][3] <= core[3] + TOLERANCE for m in macros)
    check("macros inside core", inside)
    grid = all(abs(value * 1000 - round(value * 1000)) < 1e-6 for m in macros for value in m["box"])
    check("macros on grid", grid)
    clashes = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlap(a["box"], b["box"])]
    check("macros apart", not clashes, ", ".join(f"{a} x {b}" for a, b in clashes[:4]))
    check("macros fixed", all(m["status"] in ("FIRM", "LOCKED", "COVER") for m in macros))
    check("macro supplies", all(sorted(m["supplies"]) == ["VDD", "VSS"] for m in macros))

    if len(row) == ROW_MACROS:
        check("row on north edge", all(abs(m["box"][3] - row[0]["box"][3]) < TOLERANCE for m in row)
              and core[3] - row[0]["box"][3] < 0.3)
        orients = [m["orient"] for m in row]
        check("row pairs face their channels", orients == ["MY", "R0"] * (ROW_MACROS // 2), " ".join(orients))
        channels = [row[2 * p + 1]["box"][0] - row[2 * p]["box"][2] for p in range(ROW_MACROS // 2)]
        backs = [row[2 * p + 2]["box"][0] - row[2 * p + 1]["box"][2] for p in range(ROW_MACROS // 2 - 1)]
        check("pin channels", all(abs(c - plan["channel_um"]) < TOLERANCE for c in channels),
              f"{min(channels):.3f} to {max(channels):.3f} um")
        check("backs abut", all(abs(b) < TOLERANCE for b in backs))
        check("inner tap sets at the west end",
              all("g_inner" in m["name"] for m in row[:INNER_SETS]))
    if len(stack) == STACK_MACROS and len(row) == ROW_MACROS:
        row_bottom = row[0]["box"][1]
        check("stack on west edge", all(abs(m["box"][0] - core[0]) < TOLERANCE for m in stack))
        check("stack pins face east", all(m["orient"] == "MY" for m in stack))
        # The two macros stand apart by the plan's slots (a few M4 pitches,
        # so that the upper macro's lowest pin keeps its spacing)
        slots = sorted(plan["stack_slots"], key=lambda slot: -slot[1])
        planned_split = slots[0][1] - (slots[1][1] + stack[1]["box"][3] - stack[1]["box"][1])
        split = stack[0]["box"][1] - stack[1]["box"][3]
        check("stack below row", 0 < row_bottom - stack[0]["box"][3] <= 5.0
              and 0 <= planned_split <= 1.0 and abs(split - planned_split) < TOLERANCE,
              f"macros {split:.3f} um apart, planned {planned_split:.3f} um")

    # Rows keep the halo around every macro
    halo_x, halo_y = plan["halo_um"]
    intruders = 0
    for m in macros:
        keep_out = [m["box"][0] - halo_x, m["box"][1] - halo_y, m["box"][2] + halo_x, m["box"][3] + halo_y]
        intruders += sum(1 for r in facts["rows"] if overlap(r, keep_out))
    check("halos", intruders == 0, f"{intruders} rows inside a keep-out")

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    supplies = [p for p in facts["pins"] if p["type"] in ("POWER", "GROUND")]
    check("supply pins on M9", sorted(p["name"] for p in supplies) == ["VDD", "VSS"]
          and all(p["layer"] == "M9" for p in supplies))
    pins = {p["name"]: p for p in facts["pins"] if p["type"] not in ("POWER", "GROUND")}
    placed = {}
    for name, pin in pins.items():
        if not pin["box"]:
            check(f"pin {name} placed", False)
            continue
        x0, y0, x1, y1 = pin["box"]
        side = ("south" if y0 <= die[1] + TOLERANCE else "north" if y1 >= die[3] - TOLERANCE
                else "west" if x0 <= die[0] + TOLERANCE else "east" if x1 >= die[2] - TOLERANCE else "inside")
        placed[name] = (side, pin["layer"], (x0 + x1) / 2, (y0 + y1) / 2)

    wrong = []
    for name, (side, layer, _, _) in placed.items():
        rule = next(((s, l) for pattern, s, l in PIN_SIDES if re.match(pattern, name)), None)
        if rule is None or rule != (side, layer):
            wrong.append(f"{name} {side} {layer}")
    check("pin sides and layers", not wrong, ", ".join(wrong[:6]))

    def xs(names):
        return [placed[n][2] for n in names if n in placed]

    adc = [f"adc_data[{i}]" for i in range(80)] + ["adc_frame"]
    acq = [f"acq_data[{i}]" for i in range(192)] + ["acq_valid", "acq_frame", "acq_phase"]
    centre = (die[0] + die[2]) / 2
    adc_x, acq_x = xs(adc), xs(acq)
    check("adc order", len(adc_x) == len(adc) and adc_x == sorted(adc_x) and len(set(adc_x)) == len(adc_x),
          "converter order, slot 0 west, LSB first, adc_frame east")
    check("acq order", len(acq_x) == len(acq) and acq_x == sorted(acq_x) and len(set(acq_x)) == len(acq_x),
          "time order, sample 0 west, LSB first, then valid, frame, phase")
    clock = xs(["clk_dsp", "dsp_rst_n"])
    check("clk_dsp at the centre", len(clock) == 2 and adc_x and acq_x
          and max(adc_x) < min(clock) and max(clock) < min(acq_x)
          and abs(clock[0] - centre) < 0.05 * (die[2] - die[0]))
    check("buses in their halves", adc_x and acq_x and max(adc_x) < centre < min(acq_x))

    # -------------------------------------------------------------------------
    # Scan
    # -------------------------------------------------------------------------

    plain = [entry for entry in facts["plain_flops"] if not entry.split()[1].startswith("DFFASR")]
    check("no plain flops", not plain, ", ".join(plain[:4]))
    check("scan enable", facts["scan_enable_missing"] == 0, f"{facts['scan_enable_missing']} SE pins off scan_en")
    check("scan inputs", facts["scan_input_open"] == 0, f"{facts['scan_input_open']} SI pins open")

    chains = []
    for line in facts["scan_report"].splitlines():
        words = line.split()
        if len(words) == 6 and words[0].isdigit():
            chains.append((int(words[0]), words[1], int(words[2])))
    dsp = [length for index, clock_name, length in chains if clock_name == "clk_dsp"]
    reg = [length for index, clock_name, length in chains if clock_name == "clk_reg"]
    check("chain count", len(dsp) == DSP_CHAINS and len(reg) == 1, f"{len(dsp)} clk_dsp, {len(reg)} clk_reg")
    check("chain balance", dsp and max(dsp) - min(dsp) <= 1, f"{min(dsp or [0])} to {max(dsp or [0])} flops")
    check("chains hold every scan flop", sum(dsp) + sum(reg) == facts["scan_flops"],
          f"{sum(dsp) + sum(reg)} of {facts['scan_flops']}")
    drivers = facts["scan_out_drivers"]
    check("scan outputs gated", len(drivers) == DSP_CHAINS + 1
          and all(cell.startswith("AND2") for cell in drivers.values()))

    # -------------------------------------------------------------------------
    # Layers, supplies and constraints
    # -------------------------------------------------------------------------

    low, high = facts["routing_layers"]
    check("routing layers", low in ("M1", "M2") and high == "M7", f"{low} to {high}")
    check("pins below M8", all(layer not in ("M8", "M9") for _, layer, _, _ in placed.values()))
    check("supplies connected", facts["unpowered_count"] == 0 and not facts["grid_errors"],
          f"{facts['unpowered_count']} pins, " + "; ".join(facts["grid_errors"][:3]))
    check("constraints match", not facts["sdc_warnings"], "; ".join(facts["sdc_warnings"][:3]))
    check("endpoints constrained", not facts["check_setup"], "; ".join(facts["check_setup"][:3]))

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
