import argparse
import re
import sys

from netlist import NetlistError, cell_counts, read_def_components, read_verilog, top_module

CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or a DEF.")
    parser.add_argument("design", help="Verilog netlist, or a DEF")
    parser.add_argument("--top", help="top module of a netlist, if more than one is never instantiated")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            counts = read_def_components(args.design)
            name = args.design
        else:
            modules = read_verilog(args.design)
            top = top_module(modules, args.top)
            counts = cell_counts(modules, top)
            name = top.name
    except (NetlistError, OSError) as error:
        print(f"SLVT FAIL {args.design}: {error}")
        return 1

    # standard cells by threshold voltage, physical-only cells apart
    mix = {flavour: 0 for flavour, _ in FLAVOURS}
    physical = 0
    others = {}
    for cell, number in counts.items():
        match = CELL.match(cell)
        if not match:
            others[cell] = others.get(cell, 0) + number
        elif PHYSICAL.match(match.group("base")):
            physical += number
        else:
            mix[match.group("flavour")] += number
    total = sum(mix.values())

    print(f"{name}: {total} standard cells, {physical} fill, tap and decap cells not counted")
    for flavour, label in FLAVOURS:
        share = 100.0 * mix[flavour] / total if total else 0.0
        print(f"  {label:<5} {mix[flavour]:>8}  {share:5.1f}%")
    for cell, number in sorted(others.items()):
        print(f"  not a kit cell, not counted: {number} x {cell}")

    if total == 0:
        print(f"SLVT FAIL {args.design}: no standard cell recognised")
        return 1
    share = 100.0 * mix["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict} {share:.1f}% of {total} cells are SLVT, at most {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
