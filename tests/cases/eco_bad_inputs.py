#!/usr/bin/env python3
import argparse
import os
import re
import sys

VIEW_FILES = ["cst_tile.lef", "cst_tile_SS.lib", "cst_tile_TT.lib", "cst_tile_FF.lib"]


class ProbeError(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def group_span(text, header, label):
    """start and end of the Liberty group that begins with header"""
    start = text.find(header)
    if start < 0:
        raise ProbeError(f"{label}: no '{header}'")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    raise ProbeError(f"{label}: '{header}' has no end")


def shift_first_value(text, pin, table, amount, label):
    start, end = group_span(text, f'pin("{pin}")', label)
    at = text.find(f"{table}(", start, end)
    if at < 0:
        raise ProbeError(f"{label}: pin {pin} has no {table}")
    match = re.compile(r'values\("(-?[\d.]+)').search(text, at, end)
    old = float(match.group(1))
    return text[:match.start(1)] + f"{old + amount:g}" + text[match.end(1):]


def shift_attribute(text, pin, attribute, amount, label):
    start, end = group_span(text, f'pin("{pin}")', label)
    match = re.compile(rf"\n\s*{attribute} : (-?[\d.]+);").search(text, start, end)
    if not match:
        raise ProbeError(f"{label}: pin {pin} has no {attribute}")
    return text[:match.start(1)] + f"{float(match.group(1)) + amount:g}" + text[match.end(1):]


def view_probe(out, release, name, changes):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    for file in VIEW_FILES:
        text = read(os.path.join(release, file))
        if file in changes:
            text = changes[file](text)
        write(os.path.join(folder, file), text)


def lef_without_pin(text, pin):
    match = re.search(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", text, re.S)
    if not match:
        raise ProbeError(f"no LEF pin {pin}")
    return text[:match.start()] + "\n" + text[match.end():]


def lef_pin_moved(text, pin, step):
    match = re.search(rf"\n  PIN {re.escape(pin)}\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
    if not match:
        raise ProbeError(f"no LEF shape of pin {pin}")
    x0, y0, x1, y1 = (float(v) for v in match.groups())
    moved = f"{x0:g} {y0 + step:g} {x1:g} {y1 + step:g}"
    return text[:match.start(1)] + moved + text[match.end(4):]


def liberty_without(text, header, label):
    start, end = group_span(text, header, label)
    return text[:start] + text[end:]


def liberty_without_arc(text, pin, timing_type):
    start, end = group_span(text, f'pin("{pin}")', pin)
    at = text.find(f"timing_type : {timing_type};", start, end)
    if at < 0:
        raise ProbeError(f"pin {pin} has no {timing_type} arc")
    arc = text.rfind("timing()", start, at)
    _, arc_end = group_span(text[arc:], "timing()", pin)
    return text[:arc] + text[arc + arc_end:]


def main():
    parser = argparse.ArgumentParser(description="Write the bad inputs on which the ECO checks must fail.")
    parser.add_argument("--views", required=True, help="the release's views folder")
    parser.add_argument("--latency", required=True, help="a port latency table of the release")
    parser.add_argument("--routed-def", required=True, help="the release's routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        # views
        view_probe(args.out, args.views, "views_arc_2ps", {
            "cst_tile_SS.lib": lambda t: shift_first_value(t, "e_res_valid", "cell_rise", 2.0, "SS")})
        view_probe(args.out, args.views, "views_arc_half_ps", {
            "cst_tile_SS.lib": lambda t: shift_first_value(t, "e_res_valid", "cell_rise", 0.5, "SS")})
        view_probe(args.out, args.views, "views_clock_tree_2ps", {
            "cst_tile_FF.lib": lambda t: shift_first_value(t, "clk", "cell_fall", 2.0, "FF")})
        view_probe(args.out, args.views, "views_arc_missing", {
            "cst_tile_SS.lib": lambda t: liberty_without_arc(t, "w_step_valid", "hold_rising")})
        view_probe(args.out, args.views, "views_liberty_pin_removed", {
            "cst_tile_FF.lib": lambda t: liberty_without(t, 'pin("w_cfg_data[3]")', "FF")})
        view_probe(args.out, args.views, "views_capacitance_0p2ff", {
            "cst_tile_TT.lib": lambda t: shift_attribute(t, "w_step_valid", "capacitance", 0.2, "TT")})
        view_probe(args.out, args.views, "views_liberty_truncated", {
            "cst_tile_SS.lib": lambda t: t[:len(t) // 2]})
        view_probe(args.out, args.views, "views_lef_pin_removed", {
            "cst_tile.lef": lambda t: lef_without_pin(t, "w_cfg_data[3]")})
        view_probe(args.out, args.views, "views_lef_pin_moved", {
            "cst_tile.lef": lambda t: lef_pin_moved(t, "e_res_valid", 0.048)})

        # latency tables
        lines = read(args.latency).splitlines(keepends=True)
        rows = [i for i, line in enumerate(lines) if line.startswith("u_ports/")]
        if not rows:
            raise ProbeError(f"{args.latency} has no port register of u_ports")
        fields = lines[rows[0]].rstrip("\n").split("\t")
        fields[4] = f"{float(fields[4]) + 2.0:.3f}"
        write(os.path.join(args.out, "latency_register_2ps.tsv"),
              "".join(lines[:rows[0]] + ["\t".join(fields) + "\n"] + lines[rows[0] + 1:]))
        write(os.path.join(args.out, "latency_register_removed.tsv"), "".join(lines[:rows[0]] + lines[rows[0] + 1:]))

        # routed layout
        text = read(args.routed_def)
        pin = re.search(r"\n    - w_cfg_data\[3\] \+ NET .*?\+ LAYER (M4) ", text, re.S)
        if not pin:
            raise ProbeError("no pin w_cfg_data[3] on M4")
        write(os.path.join(args.out, "floorplan_pin_on_m3.def"), text[:pin.start(1)] + "M3" + text[pin.end(1):])
        first = re.search(r"\( PIN w_scan_in\[0\] \) \( (\S+) A \)", text)
        if not first:
            raise ProbeError("w_scan_in[0] drives no port buffer")
        cut = re.search(rf"\( {re.escape(first.group(1))} Y \) (\( \S+ SI \) )", text)
        if not cut:
            raise ProbeError(f"{first.group(1)} drives no scan input")
        write(os.path.join(args.out, "floorplan_chain_cut.def"), text[:cut.start(1)] + text[cut.end(1):])
    except (ProbeError, OSError) as error:
        print(f"eco_bad_inputs: {error}")
        return 1
    print(f"eco_bad_inputs: bad inputs written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
