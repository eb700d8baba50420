#!/usr/bin/env python3
"""Writes a copy of a SPEF file without the D_NET blocks of the nets named
in a list file (one name a line; backslashes are ignored on both sides).

Used by flow/route_eco.tcl to read back the extracted parasitics of every
net whose connections the ECO's repair has not changed.

    spef_drop.py IN.spef NETS.txt OUT.spef
"""
import sys


def key(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef NETS.txt OUT.spef")
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        drop = {key(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = 0
    kept = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.strip().partition(" ")
                names[index] = key(name.strip())
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"spef_drop.py: unparsed line: {line.strip()}")
                name = names.get(fields[1], key(fields[1]))
                if name in drop:
                    skipping = True
                    dropped += 1
                    continue
                kept += 1
            out.write(line)
    if skipping:
        sys.exit("spef_drop.py: the last D_NET block has no *END")
    if kept == 0:
        sys.exit("spef_drop.py: no D_NET block read")
    print(f"spef_drop.py: {kept} nets kept, {dropped} dropped of {len(drop)} listed")


if __name__ == "__main__":
    main()
