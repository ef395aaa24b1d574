#!/usr/bin/env python3
# ==========================================================================
# clock_wires.py  Routed length of each clock net against its pins' box
# ==========================================================================
"""usage: openroad -python -exit scripts/clock_wires.py DATABASE OUT.tsv

Writes one line a routed clock net: name, loads, half perimeter of the pins'
box in um, routed length in um, length on M2 and M3 in um, non-default rule.
Prints the sums by kind of net. Fails on a database without routed clock nets.
"""
import sys

import odb

DECODER = odb.dbWireDecoder


def wire_lengths(wire):
    decoder = DECODER()
    decoder.begin(wire)
    lengths = {}
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            return lengths
        if opcode in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = (point[0], point[1])
        elif opcode in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getTechVia() if opcode == DECODER.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer().getName()


def kind_of(name):
    if name.startswith("clknet_0_u_adapt"):
        return "gate output"
    if "leaf" in name and "u_shadow" in name:
        return "shadow bank leaf"
    if "leaf" in name:
        return "other leaf"
    if "sram" in name:
        return "SRAM feed"
    return "trunk and other"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    sums = {}
    with open(sys.argv[2], "w") as out:
        for net in block.getNets():
            if net.getSigType() != "CLOCK" or net.getWire() is None:
                continue
            places = [iterm.getAvgXY() for iterm in net.getITerms()]
            places = [(x, y) for found, x, y in places if found]
            if len(places) < 2:
                continue
            xs = [x for x, _ in places]
            ys = [y for _, y in places]
            box = (max(xs) - min(xs) + max(ys) - min(ys)) / units
            lengths = wire_lengths(net.getWire())
            routed = sum(lengths.values()) / units
            lower = (lengths.get("M2", 0) + lengths.get("M3", 0)) / units
            rule = net.getNonDefaultRule()
            rule = rule.getName() if rule else "none"
            out.write(f"{net.getName()}\t{len(places) - 1}\t{box:.1f}\t{routed:.1f}\t{lower:.1f}\t{rule}\n")
            entry = sums.setdefault(kind_of(net.getName()), [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += box
            entry[2] += routed
            entry[3] += lower

    if not sums:
        sys.exit(f"{sys.argv[1]}: no routed clock net")
    print(f"{'Kind':<18} {'Nets':>5} {'Box um':>8} {'Routed um':>10} {'Ratio':>6} {'M2, M3 um':>10}")
    for kind, (nets, box, routed, lower) in sorted(sums.items()):
        print(f"{kind:<18} {nets:>5} {box:>8.0f} {routed:>10.0f} {routed / box:>6.2f} {lower:>10.0f}")


if __name__ == "__main__":
    main()
