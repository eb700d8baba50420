#!/usr/bin/env python3
"""Cell area growth from the synthesized netlist to the final one, by class."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_\w+|RM_IHPSG13_\w+)", re.M)

CLASSES = [
    ("hold delay and buffer cells", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("repair buffers", lambda name, master: re.match(r"(fanout|wire|rebuffer|load_slew|max_cap|max_length|split|eco_slew_)\d*", name)),
    ("clock tree", lambda name, master: re.match(r"(clkbuf_|clkload|clock_split|clock_far_|clk_(core|cfg)_(root|(r\d+_)?tap))", name)
     or "_delay_" in name or re.search(r"u_macro_clock\d+$", name)
     or (master.startswith("sg13g2_slgcp_") and re.search(r"_c\d+$", name))),
    ("antenna diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("tie cells (flop reset pins)", lambda name, master: master.startswith("sg13g2_tie")),
]


def sizes(lef_path):
    found = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                found[macro] = float(words[1]) * float(words[3])
    return found


def instances(netlist_path):
    with open(netlist_path) as netlist:
        text = netlist.read()
    found = {}
    if netlist_path.endswith(".def"):
        # Physical cells such as antenna diodes are in the DEF only.
        section = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
        pairs = [(master, name) for name, master in COMPONENT.findall(section)]
    else:
        pairs = INSTANCE.findall(text)
    for master, name in pairs:
        found[name.lstrip("\\").replace("\\", "")] = master
    if not found:
        sys.exit(f"area_report: no cell instance found in {netlist_path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized")
    parser.add_argument("final")
    parser.add_argument("--lef", required=True)
    options = parser.parse_args()

    area = sizes(options.lef)
    before = instances(options.synthesized)
    after = instances(options.final)
    missing = sorted({master for master in list(before.values()) + list(after.values())
                      if master.startswith("sg13g2_") and master not in area})
    if missing:
        sys.exit(f"area_report: no size for {', '.join(missing)}")

    def cell_area(master):
        return 0.0 if master.startswith("RM_IHPSG13_") or master.startswith("sg13g2_fill") else area[master]

    # The flow removes the buffers that ABC leaves (REMOVE_ABC_BUFFERS), so
    # growth counts from the netlist without them.
    abc_buffers = [name for name, master in before.items() if master.startswith("sg13g2_buf_") and name not in after]
    synthesized = sum(cell_area(master) for master in before.values())
    for name in abc_buffers:
        synthesized -= cell_area(before[name])
        del before[name]
    counts = defaultdict(int)
    added = defaultdict(float)
    unclassified = []
    for name, master in after.items():
        if master.startswith("RM_IHPSG13_") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if name in before:
            grown = cell_area(master) - cell_area(before[name])
            kind = "scan replacement" if "dfrbp" in master and master != before[name] else "resizing of synthesized cells"
            if grown:
                counts[kind] += 1
                added[kind] += grown
            continue
        for kind, test in CLASSES:
            if test(name, master):
                break
        else:
            kind = "other new cells"
            unclassified.append(name)
        counts[kind] += 1
        added[kind] += cell_area(master)
    removed = [name for name in before if name not in after and not before[name].startswith("RM_IHPSG13_")]
    if removed:
        kind = "other synthesized cells removed"
        counts[kind] = len(removed)
        added[kind] = -sum(cell_area(before[name]) for name in removed)

    final = synthesized + sum(added.values())
    print(f"{'class':32} {'cells':>8} {'um2':>12} {'share':>7}")
    print(f"{'synthesized, without ABC buffers':32} {len(before):8d} {synthesized:12.0f}")
    order = ["scan replacement", "resizing of synthesized cells"] + [kind for kind, _ in CLASSES] + \
        ["other new cells", "other synthesized cells removed"]
    for kind in order:
        if kind in counts:
            print(f"{kind:32} {counts[kind]:8d} {added[kind]:12.0f} {100.0 * added[kind] / synthesized:6.1f}%")
    print(f"{'final netlist, without fill':32} {'':8} {final:12.0f} {100.0 * (final - synthesized) / synthesized:+6.1f}%")
    if unclassified:
        print(f"other new cells, first names: {' '.join(sorted(unclassified)[:8])}")


if __name__ == "__main__":
    main()
