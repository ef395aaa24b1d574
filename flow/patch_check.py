#!/usr/bin/env python3
# ==========================================================================
# patch_check.py  Router patches kept from routing to the final database
# ==========================================================================
# usage: openroad -python -exit patch_check.py ROUTED.odb FINAL.odb

import sys

import odb


def count_patches(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    decoder = odb.dbWireDecoder()
    patches = 0
    for net in database.getChip().getBlock().getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.RECT:
                patches += 1
    return patches


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: patch_check.py ROUTED.odb FINAL.odb")
    routed = count_patches(sys.argv[1])
    final = count_patches(sys.argv[2])
    print(f"router patches: {routed} routed, {final} final")

    # An ECO reroutes a few nets, so a small change either way is expected
    if routed == 0 or final < 0.99 * routed:
        print("PATCHES FAIL")
        sys.exit(1)
    print("PATCHES PASS")


main()
