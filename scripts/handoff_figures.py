#!/usr/bin/env python3
"""Figures of the hand-off views that the integration notes quote."""

import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
INTERFACES = (
    ("front-end stream", re.compile(r"^fe_")),
    ("symbol stream", re.compile(r"^sym_")),
    ("AXI4-Lite", re.compile(r"^s_axi_")),
    ("resets", re.compile(r"^rst_")),
    ("test", re.compile(r"^scan_")),
    ("clocks", re.compile(r"^clk_")),
)


class FigureError(Exception):
    pass


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise FigureError(f"{path} missing or empty")
    return path.read_text()


def lef_pins(text):
    """Pin name -> list of (layer, x0, y0, x1, y1) and its USE."""
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x0, y0, x1, y1 = (float(v) for v in line.split()[1:5])
                shapes.append((layer, x0, y0, x1, y1))
        if not shapes or use is None:
            raise FigureError(f"pin {name}: no shape or no USE in the abstract")
        pins[name] = (use.group(1), shapes)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise FigureError("abstract has no SIZE")
    return pins, float(size.group(1)), float(size.group(2))


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    raise FigureError(f"pin shape {shape} is on no edge")


def port_figures(pins, width, height):
    lines = []
    left = {n for n, (use, _) in pins.items() if use == "SIGNAL"}
    for label, pattern in INTERFACES:
        names = sorted(n for n in left if pattern.match(n))
        if not names:
            raise FigureError(f"no pin of interface {label}")
        left -= set(names)
        edges, layers, spans = set(), set(), []
        for name in names:
            for shape in pins[name][1]:
                edge = edge_of(shape, width, height)
                edges.add(edge)
                layers.add(shape[0])
                _, x0, y0, x1, y1 = shape
                centre = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
                spans.append((centre, name, x1 - x0, y1 - y0))
        axis = "x" if edges <= {"south", "north"} else "y"
        low, high = min(spans), max(spans)
        lines.append(
            f"ports {label}: {len(names)} pins, edge {'/'.join(sorted(edges))}, "
            f"layer {'/'.join(sorted(layers))}, {axis} {low[0]:,.2f} ({low[1]}) "
            f"to {high[0]:,.2f} ({high[1]})")
        if label in ("resets", "clocks"):
            for centre, name, w, h in sorted(spans, key=lambda s: s[1]):
                lines.append(f"  {name}: {axis} {centre:,.2f}, {w:.2f} x {h:.2f} um")
    if left:
        raise FigureError(f"signal pins in no interface: {sorted(left)}")
    return lines


def strap_figures(pins):
    lines = []
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            raise FigureError(f"no {supply} pin in the abstract")
        shapes = pins[supply][1]
        layers = {s[0] for s in shapes}
        centres = sorted((s[1] + s[3]) / 2 for s in shapes)
        widths = {round(s[3] - s[1], 3) for s in shapes}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        lines.append(
            f"straps {supply}: {len(shapes)} on {'/'.join(sorted(layers))}, "
            f"width {'/'.join(str(w) for w in sorted(widths))} um, first centre "
            f"x {centres[0]:.2f}, pitch {'/'.join(str(p) for p in sorted(pitches))} um")
    return lines


def model_figures(folder):
    lines = []
    for corner in CORNERS:
        text = need(folder / f"jd_top_{corner}.lib")
        for clock in ("clk_core", "clk_cfg"):
            block = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % clock, text, re.S)
            if not block:
                raise FigureError(f"{corner}: no pin {clock} in the model")
            delays = {}
            for kind in ("min", "max"):
                arc = re.search(
                    r"timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*"
                    r'values\("([\d.]+)"\)' % kind, block.group(1))
                if not arc:
                    raise FigureError(f"{corner} {clock}: no {kind}_clock_tree_path rise")
                delays[kind] = float(arc.group(1))
            lines.append(
                f"model {corner} {clock}: insertion {delays['min']:.3f} to "
                f"{delays['max']:.3f} ns (rise)")
        kinds = re.findall(r"timing_type : (\w+);", text)
        counts = {k: kinds.count(k) for k in sorted(set(kinds))}
        lines.append(f"model {corner} arcs: " +
                     ", ".join(f"{k} {v}" for k, v in counts.items()))
    return lines


def chain_figures(folder):
    text = need(folder / "jd_top_scan_chains.txt")
    heads = re.findall(r"^chain (\d+) (\S+) (\d+)$", text, re.M)
    if len(heads) != 8:
        raise FigureError(f"{len(heads)} chains in the chain file, 8 expected")
    lines = [f"chain {i} {clock}: {int(n):,} flops" for i, clock, n in heads]
    lines.append(f"chains: {sum(int(n) for _, _, n in heads):,} flops in all")
    return lines


def rule_figures(folder):
    text = need(folder / "rules.rpt")
    lines = []
    for key in (r"Metal5 shapes clear of the reserved lines",
                r"reserved lines at",
                r"padding: \d+ padded cells",
                r"trunk wires on Metal4 and Metal5 only"):
        found = [l for l in text.splitlines() if re.search(key, l)]
        if len(found) != 1:
            raise FigureError(f"rules.rpt: {len(found)} lines for '{key}'")
        lines.append("rules " + found[0])
    return lines


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/handoff")
    try:
        pins, width, height = lef_pins(need(folder / "jd_top.lef"))
        lines = [f"abstract: {width:.2f} x {height:.2f} um, {len(pins)} pins"]
        lines += port_figures(pins, width, height)
        lines += strap_figures(pins)
        lines += model_figures(folder)
        lines += chain_figures(folder)
        lines += rule_figures(folder)
    except FigureError as error:
        print(f"FIGURES FAIL: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
