#!/usr/bin/env python3
import argparse
import csv
import sys

from check_floorplan import cell_lefs, def_sections, read_header, read_settings
import spare_items


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a layout as a CSV table.")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--level", choices=("tile", "cluster"), default="tile")
    parser.add_argument("--settings", help="default flow/tile/settings.tcl or flow/cluster/settings.tcl")
    parser.add_argument("--over", metavar="SETTINGS", help="the spare settings, sourced over the first")
    parser.add_argument("--used", metavar="LIST", help="spares that an ECO used, one a line, which get a last column 'used'")
    args = parser.parse_args()

    tcl = read_settings(args.settings or f"flow/{args.level}/settings.tcl", args.over)
    if tcl.eval("info exists spare_gates") != "1":
        print("spare_map: the settings define no spare cells; give the spare settings with --over")
        return 1
    rules = spare_items.SpareRules(tcl, args.level)
    functions = set()
    for plan in rules.groups.values():
        functions.update(plan["functions"])
    pins, _ = spare_items.read_lef_pins(cell_lefs(tcl))
    header, sections = def_sections(args.def_file)
    dbu = read_header(header)[0]

    rows = []
    faults = []
    for words in sections.get("COMPONENTS", []):
        name, master = words[1], words[2]
        if not name.startswith("spare_"):
            continue
        match = spare_items.SPARE_NAME.fullmatch(name)
        if match is None or match.group(2) not in functions:
            faults.append(f"{name} is not named spare_<group>_<function> with a function of the settings")
            continue
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER")), None)
        x = y = orientation = ""
        if status is not None:
            index = words.index(status)
            x = f"{float(words[index + 2]) / dbu:.3f}"
            y = f"{float(words[index + 3]) / dbu:.3f}"
            orientation = words[index + 5]
        if master not in pins:
            faults.append(f"{name} has master {master}, which no ASAP7 LEF defines")
            continue
        rows.append([name, match.group(1), match.group(2), master, x, y, orientation, {p: "" for p in pins[master]}])
    if faults:
        for fault in faults:
            print(f"spare_map: {fault}")
        return 1
    if not rows:
        print(f"spare_map: {args.def_file} holds no spare cell")
        return 1

    # connections are read up to the first option, since the routing after it holds ( x y ) points
    cells = {row[0]: row for row in rows}
    for words in sections.get("NETS", []):
        end = words.index("+") if "+" in words else len(words)
        for k in range(2, end - 3, 4):
            if words[k] == "(" and words[k + 1] in cells and words[k + 2] in cells[words[k + 1]][7]:
                cells[words[k + 1]][7][words[k + 2]] = words[1]

    used = None
    if args.used:
        with open(args.used) as listing:
            used = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
        unknown = sorted(used - set(cells))
        if unknown:
            print(f"spare_map: {args.used} names cells that are not spares of {args.def_file}: {' '.join(unknown)}")
            return 1

    rows.sort(key=lambda row: (row[1], row[2]))
    with open(args.csv_file, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["name", "group", "function", "master", "x_um", "y_um", "orientation", "pins"]
                        + (["used"] if used is not None else []))
        for row in rows:
            mark = (["yes" if row[0] in used else "no"] if used is not None else [])
            writer.writerow(row[:7] + [" ".join(f"{pin}={net}" for pin, net in sorted(row[7].items()))] + mark)
    groups = len({row[1] for row in rows})
    marked = f", {len(used)} marked used" if used is not None else ""
    print(f"spare_map: {len(rows)} spare cells of {groups} groups from {args.def_file} to {args.csv_file}{marked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
