#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
import tkinter

import spare_items


def read_settings(path, over=None):
    for name, value in (("FLOW_HOME", "/opt/orfs/flow"), ("RESULTS_DIR", "."), ("REPORTS_DIR", "."),
                        ("NETLIST", ""), ("SDC_FILE", ""), ("TILE_LEF", ""), ("TILE_VIEWS", "")):
        os.environ.setdefault(name, value)
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    if over:
        tcl.eval(f"source {{{over}}}")
    return tcl


def cell_lefs(tcl):
    platform = tcl.getvar("platform_dir")
    return [tcl.getvar("tech_lef")] + sorted(glob.glob(os.path.join(platform, "lef",
                                                                    "asap7sc7p5t_28_*_1x_220121a.lef")))


def read_lef_masters(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_sections(path):
    sections = {}
    current = None
    header = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS",
                                                 "GROUPS", "BLOCKAGES"):
                current = words[0]
                sections[current] = []
            elif current and words[0] == "END" and words[1] == current:
                current = None
            elif current:
                sections[current].append(line)
            else:
                header.append(line)
    statements = {}
    for name, lines in sections.items():
        text = " ".join(lines)
        statements[name] = [s.split() for s in text.split(";") if s.strip().startswith("-")]
    return header, statements


def read_header(header):
    dbu = 1000.0
    die = None
    rows = []
    tracks = {}
    for line in header:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = [n / dbu for n in numbers[:4]]
        elif words[0] == "ROW":
            rows.append(words)
        elif words[0] == "TRACKS":
            tracks.setdefault((words[words.index("LAYER") + 1], words[1]), (int(words[2]), int(words[6])))
    return dbu, die, rows, tracks


def row_area(rows, dbu):
    core_area = 0.0
    for row in rows:
        count = float(row[row.index("DO") + 1]) * float(row[row.index("BY") + 1])
        step = float(row[row.index("STEP") + 1]) / dbu
        core_area += count * step * 0.27
    return core_area


# fill and decap cells are left out of the area; faults name cells of no known master and macros
def place_cells(statements, masters, dbu):
    components = {}
    cell_area = 0.0
    faults = []
    for words in statements:
        name, master = words[1], words[2]
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        location = None
        if status != "UNPLACED":
            index = words.index(status)
            location = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
        components[name] = (master, location)
        info = masters.get(master)
        if info is None:
            faults.append(f"cell {name} has master {master}, which no ASAP7 LEF defines")
            continue
        if info["class"] == "BLOCK":
            faults.append(f"macro {name} ({master}) in the tile, which plans none")
        if master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += info["size"][0] * info["size"][1]
    return components, cell_area, faults


def bus_bits(names, bus):
    bits = {}
    for name in names:
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = name
        elif name == bus:
            bits[0] = name
    return bits


def check_cluster(args):
    tcl = read_settings(args.settings, args.over)
    setting = tcl.getvar
    spares = tcl.eval("info exists spare_strips") == "1"
    misses = []

    def miss(text):
        misses.append(text)
        print(f"FAIL: {text}")

    def good(text):
        print(f"ok: {text}")

    if not os.path.isfile(args.tile_lef):
        miss(f"no tile abstract {args.tile_lef} to outline the tiles with")
        print(f"check_floorplan: {len(misses)} misses in {args.def_file}")
        return 1
    lefs = cell_lefs(tcl) + [args.tile_lef]
    masters = read_lef_masters(lefs)
    pins, sites = spare_items.read_lef_pins(lefs)

    def read_layout(path):
        header, sections = def_sections(path)
        dbu, die, rows, _ = read_header(header)
        if die is None or not rows:
            return None
        return spare_items.Layout(sections, dbu, die, rows, masters, pins, sites)

    layout = read_layout(args.def_file)
    if layout is None:
        miss(f"{args.def_file} has no die area or no rows")
        print(f"check_floorplan: {len(misses)} misses in {args.def_file}")
        return 1
    tile_cell = setting("tile_cell")
    tile_boxes = [c.box() for c in layout.components.values() if c.master == tile_cell and c.location]
    planned_tiles = int(setting("tile_rows")) * int(setting("tile_columns"))
    if len(tile_boxes) != planned_tiles:
        miss(f"{args.def_file} holds {len(tile_boxes)} placed tiles, planned {planned_tiles}")
        print(f"check_floorplan: {len(misses)} misses in {args.def_file}")
        return 1

    # scan chains
    # the port buffers stand at the chains' ends from placement on, and timing repair puts
    # buffers and inverter pairs on a routed layout's chains and resizes the lockup latches,
    # so the cluster's chains are always followed through them
    lockup_master = setting("lockup_cell")
    lockup_prefix = lockup_master.split("x")[0] + "x"
    components = layout.components
    scan_flops = {n for n, c in components.items() if c.master.startswith("SDFH")}
    chained = set()
    chains = {}
    chain_clocks = {}
    for chain, clock in spare_items.pairs(tcl, setting("scan_chain_clocks")):
        chain = int(chain)
        chain_clocks[chain] = clock
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = layout.cell_nets.get(("PIN", start))
        members = chains[chain] = []
        ended = None
        while net is not None and len(members) <= len(scan_flops):
            loads = [(c, p) for c, p in layout.reached(net) if c != "PIN" and p in ("SI", "D")]
            flops = [c for c, p in loads if p == "SI" and c in scan_flops]
            latches = [c for c, p in loads if p == "D" and components[c].master.startswith(lockup_prefix)]
            if len(flops) == 1:
                chained.add(flops[0])
                members.append(flops[0])
                net = layout.cell_nets.get((flops[0], "QN"))
            elif latches:
                ended = latches[0]
                break
            else:
                break
        if ended is None:
            miss(f"scan chain {chain} from {start} ends after {len(members)} flops without a lockup latch")
        elif ended != f"scan_lockup_{chain}":
            miss(f"scan chain {chain} from {start} ends in {ended}, not in scan_lockup_{chain}")
        elif ("PIN", end) not in layout.reached(layout.cell_nets.get((ended, "Q"))):
            miss(f"scan chain {chain}: lockup latch {ended} does not drive {end}")
        else:
            good(f"scan chain {chain}: {start} through {len(members)} flops and {ended} to {end}")
    left_out = scan_flops - chained
    if left_out:
        miss(f"{len(left_out)} scan flops are on no chain, first {sorted(left_out)[0]}")

    # spare cells
    if spares:
        placed = layout
        if args.eco is not None:
            placed = read_layout(args.eco)
        rules = spare_items.SpareRules(tcl, "cluster")
        check = spare_items.SpareCheck(rules, layout, good, miss, print, args.used or ())
        check.check_groups()
        check.check_places(tile_boxes)
        check.check_distance(tile_boxes)
        check.check_inputs(lambda group: rules.groups.get(group, {}).get("clock"))
        check.check_outputs()
        check.check_chains(chains, chain_clocks)
        check.check_fixed()
        if args.used is not None:
            check.check_used(args.used, args.used_file, placed if args.eco is not None else None)

        # utilization of the strip guides
        # the settings size the strips at strip_utilization and give no band, so the figures are
        # quoted; the guides are drawn from the tile array as the floorplan draws them, since the
        # DEF holds their groups without their regions
        if placed is None:
            miss(f"{args.eco} has no die area or no rows to quote utilization from")
        else:
            west = min(b[0] for b in tile_boxes)
            east = max(b[2] for b in tile_boxes)
            top = max(b[3] for b in tile_boxes)
            north = west + int(setting("apb_pin_columns")) * (tile_boxes[0][2] - tile_boxes[0][0])
            die = placed.die
            guides = {"west": (die[0], die[1], west, die[3]), "east": (east, die[1], die[2], die[3]),
                      "north": (west, top, north, die[3])}
            target = 100 * float(setting("strip_utilization"))
            for name, box in guides.items():
                utilization = spare_items.utilization(placed, box, tile_boxes, (tile_cell,))
                if utilization is None:
                    miss(f"strip guide {name} holds no site in {args.eco or args.def_file}")
                    continue
                print(f"quoted: strip guide {name} ({box[0]:.3f}..{box[2]:.3f} x {box[1]:.3f}..{box[3]:.3f} um) "
                      f"at {100 * utilization:.1f}% in {args.eco or args.def_file}, not judged: the settings size "
                      f"the strips at {target:.0f}% and give no band")

    if args.used is not None and not spares:
        miss(f"the settings plan no spare cells, so the used spares of {args.used_file} cannot be judged")

    if misses:
        print(f"check_floorplan: {len(misses)} misses in {args.def_file}")
        return 1
    targets = "scan and spare cell" if spares else "scan"
    print(f"check_floorplan: {args.def_file} meets the cluster's {targets} targets")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the placed tile to its floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default="build/cst_tile/6_place.def")
    parser.add_argument("--level", choices=("tile", "cluster"), default="tile",
                        help="the cluster runs its chains and spare items only")
    parser.add_argument("--settings", help="default flow/tile/settings.tcl or flow/cluster/settings.tcl")
    parser.add_argument("--over", metavar="SETTINGS", help="settings sourced over the first, such as a release's")
    parser.add_argument("--tile-lef", default=os.environ.get("TILE_LEF") or "build/cst_tile/views/cst_tile.lef",
                        help="the tile's abstract, for the cluster's outline of its tiles")
    parser.add_argument("--eco", metavar="RELEASE_PLACED_DEF",
                        help="judge a routed ECO layout on its pins, layers, outline and chains only, and quote "
                             "utilization from the release's placed DEF")
    parser.add_argument("--used", metavar="FILE", dest="used_file",
                        help="the spares that an ECO used, one instance a line: judged as used, and the rest as "
                             "unused spares")
    args = parser.parse_args()
    if args.settings is None:
        args.settings = f"flow/{args.level}/settings.tcl"
    for path in (args.def_file, args.eco):
        if path is not None and not os.path.isfile(path):
            print(f"FAIL: no DEF {path}")
            print(f"check_floorplan: 1 misses in {args.def_file}")
            return 1
    args.used = None
    if args.used_file is not None:
        if not os.path.isfile(args.used_file):
            print(f"FAIL: no list of used spares {args.used_file}")
            print(f"check_floorplan: 1 misses in {args.def_file}")
            return 1
        args.used = spare_items.read_used(args.used_file)
    if args.level == "cluster":
        return check_cluster(args)

    tcl = read_settings(args.settings, args.over)
    setting = tcl.getvar
    spares = tcl.eval("info exists spare_gates") == "1"
    masters = read_lef_masters(cell_lefs(tcl))
    header, sections = def_sections(args.def_file)
    misses = []

    def miss(text):
        misses.append(text)
        print(f"FAIL: {text}")

    def good(text):
        print(f"ok: {text}")

    dbu, die, rows, tracks = read_header(header)
    if die is None or not rows:
        miss(f"{args.def_file} has no die area or no rows")
        return 1
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # outline
    aspect = die_height / die_width
    target_aspect = float(setting("outline_aspect"))
    if 0.99 * target_aspect <= aspect <= 1.01 * target_aspect:
        good(f"outline {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f}")
    else:
        miss(f"outline aspect {aspect:.4f} is outside {0.99 * target_aspect:.2f}..{1.01 * target_aspect:.2f}")

    # outline on the tracks of the pin layers
    # whole sites and south pin pitches across, so that every column of the cluster has its south
    # pins on track; whole rows and edge pin pitches up, so that a mirrored copy has its edge pins on track
    edge_layer = setting("edge_pin_layer")
    south_layer = setting("south_pin_layer")
    site = int(rows[0][rows[0].index("STEP") + 1])
    row = 270
    for label, extent, unit, layer, axis in (("width", die_width, site, south_layer, "X"),
                                             ("height", die_height, row, edge_layer, "Y")):
        pitch = tracks.get((layer, axis), (0, 0))[1]
        step = unit * pitch // math.gcd(unit, pitch) if pitch else 0
        if step and round(extent * dbu) % step == 0:
            good(f"{label} {extent:.3f} um is {round(extent * dbu) // step} steps of {step / dbu:.3f} um")
        else:
            miss(f"{label} {extent:.3f} um is not a whole number of {unit / dbu:.3f} um and of the {layer} pitch")

    # utilization of cells and taps over the rows
    core_area = row_area(rows, dbu)
    components, cell_area, faults = place_cells(sections.get("COMPONENTS", []), masters, dbu)
    utilization = cell_area / core_area
    target = float(setting("target_utilization"))
    tolerance = float(setting("utilization_tolerance"))
    if args.eco is None:
        for text in faults:
            miss(text)
        if abs(utilization - target) <= tolerance:
            good(f"utilization {100 * utilization:.1f}% (target {100 * target:.0f} +- {100 * tolerance:.0f})")
        else:
            miss(f"utilization {100 * utilization:.1f}% is off the target {100 * target:.0f}% by more than "
                 f"{100 * tolerance:.0f} points")
        unplaced = [n for n, (m, loc) in components.items() if loc is None]
        if unplaced:
            miss(f"{len(unplaced)} cells are unplaced, first {unplaced[0]}")
    else:
        # an ECO adds its cells to a routed layout, so the figure that the target holds is the
        # release's placed one; the ECO layout's own is printed beside it
        release_header, release_sections = def_sections(args.eco)
        release_dbu, _, release_rows, _ = read_header(release_header)
        release_core = row_area(release_rows, release_dbu)
        _, release_cells, _ = place_cells(release_sections.get("COMPONENTS", []), masters, release_dbu)
        if not release_rows or release_cells == 0.0:
            miss(f"{args.eco} has no rows or no cells to quote utilization from")
        else:
            print(f"quoted: utilization {100 * release_cells / release_core:.1f}% of {args.eco} "
                  f"(target {100 * target:.0f} +- {100 * tolerance:.0f}); {100 * utilization:.1f}% in "
                  f"{args.def_file}, not judged")

    # pins
    pins = {}
    for words in sections.get("PINS", []):
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER")), None)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if status is None or layer is None:
            pins[name] = None
            continue
        rect = [float(words[words.index("LAYER") + k]) for k in (3, 4, 7, 8)]
        index = words.index(status)
        x, y = float(words[index + 2]), float(words[index + 3])
        box = [(x + rect[0]) / dbu, (y + rect[1]) / dbu, (x + rect[2]) / dbu, (y + rect[3]) / dbu]
        if box[0] <= die[0]:
            edge = "W"
        elif box[2] >= die[2]:
            edge = "E"
        elif box[1] <= die[1]:
            edge = "S"
        elif box[3] >= die[3]:
            edge = "N"
        else:
            edge = "inside"
        pins[name] = {"layer": layer, "edge": edge, "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
                      "use": use}
    for name, pin in pins.items():
        if pin is None:
            miss(f"pin {name} is not placed")
    placed = {n: p for n, p in pins.items() if p is not None}

    planned = set()
    pairs = 0
    for group in tcl.splitlist(setting("pin_groups")):
        label, west_buses, east_buses = tcl.splitlist(group)
        for west_bus, east_bus in zip(tcl.splitlist(west_buses), tcl.splitlist(east_buses)):
            west_bits = bus_bits(placed, west_bus)
            east_bits = bus_bits(placed, east_bus)
            if not west_bits or set(west_bits) != set(east_bits):
                miss(f"pin group {label}: {west_bus} and {east_bus} do not have the same bits")
            for bit, west_name in west_bits.items():
                planned.add(west_name)
                west = placed[west_name]
                if west["edge"] != "W":
                    miss(f"{west_name} is on the {west['edge']} edge, planned W")
                if west["layer"] != edge_layer:
                    miss(f"{west_name} is on {west['layer']}, planned {edge_layer}")
                east_name = east_bits.get(bit)
                if east_name is None:
                    continue
                planned.add(east_name)
                east = placed[east_name]
                if east["edge"] != "E":
                    miss(f"{east_name} is on the {east['edge']} edge, planned E")
                if east["layer"] != west["layer"] or abs(east["y"] - west["y"]) > 0.0005:
                    miss(f"{east_name} ({east['layer']}, y {east['y']:.3f}) is not at its partner {west_name} "
                         f"({west['layer']}, y {west['y']:.3f})")
                else:
                    pairs += 1
    good(f"{pairs} west and east pin pairs checked for height and layer")

    south = tcl.splitlist(setting("south_pins"))
    for name in south:
        planned.add(name)
        pin = placed.get(name)
        if pin is None:
            continue
        if pin["edge"] != "S":
            miss(f"{name} is on the {pin['edge']} edge, planned S")
        if pin["layer"] != south_layer:
            miss(f"{name} is on {pin['layer']}, planned {south_layer}")
    if "clk" in placed:
        others = [placed[n]["x"] for n in south if n != "clk" and n in placed]
        clock_x = placed["clk"]["x"]
        spacing = float(setting("south_pin_spacing"))
        if abs(clock_x - die_width / 2) > spacing or not (min(others) < clock_x < max(others)):
            miss(f"clk at x {clock_x:.3f} is not in the middle of the south edge")
        else:
            good(f"clk at x {clock_x:.3f} in the middle of the south edge")
    off_track = []
    for name in sorted(planned):
        pin = placed.get(name)
        if pin is None:
            continue
        axis = "X" if pin["edge"] in ("S", "N") else "Y"
        start, step = tracks.get((pin["layer"], axis), (0, 0))
        centre = round(pin["x" if axis == "X" else "y"] * dbu)
        if not step or (centre - start) % step:
            off_track.append(name)
    if off_track:
        miss(f"{len(off_track)} pins lie off their layer's tracks, first {off_track[0]}")
    else:
        good(f"{len(planned)} edge and south pins on their layers' tracks")
    supply_layer = setting("top_routing_layer")
    for name, pin in placed.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != supply_layer:
                miss(f"supply pin {name} is on {pin['layer']}, planned {supply_layer}")
        elif name not in planned:
            miss(f"pin {name} ({pin['edge']} edge) is in no planned group")

    # routing layers
    top = int(supply_layer.lstrip("M"))
    used_layers = set()
    for section in ("PINS", "SPECIALNETS", "NETS"):
        for words in sections.get(section, []):
            used_layers.update(w for w in words if re.fullmatch(r"M\d+", w))
    high = sorted(layer for layer in used_layers if int(layer[1:]) > top)
    if high:
        miss(f"layers above {supply_layer} in use: {' '.join(high)}")
    else:
        good(f"layers in use {' '.join(sorted(used_layers))}, none above {supply_layer}")

    # keep-outs and guides
    if args.eco is None:
        blockages = []
        for words in sections.get("BLOCKAGES", []):
            if "PLACEMENT" in words:
                numbers = [float(w) / dbu for w in words if re.fullmatch(r"-?\d+", w)]
                blockages.extend(numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4))
        regions = {}
        for words in sections.get("REGIONS", []):
            numbers = [float(w) / dbu for w in words if re.fullmatch(r"-?\d+", w)]
            regions[words[1]] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
        outside = 0
        for words in sections.get("GROUPS", []):
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            members = words[2:words.index("+")] if "+" in words else words[2:]
            for member in members:
                master, location = components.get(member, (None, None))
                if location is None or region not in regions:
                    continue
                width, height = masters[master]["size"]
                if not any(b[0] - 1e-6 <= location[0] and location[0] + width <= b[2] + 1e-6 and
                           b[1] - 1e-6 <= location[1] and location[1] + height <= b[3] + 1e-6
                           for b in regions[region]):
                    outside += 1
                    if outside <= 3:
                        miss(f"{member} lies outside its guide {region}")
        if outside == 0:
            good(f"{len(regions)} placement guides hold their cells")
        blocked = [n for n, (m, loc) in components.items() if loc and any(
            b[0] <= loc[0] < b[2] and b[1] <= loc[1] < b[3] for b in blockages)]
        if blocked:
            miss(f"{len(blocked)} cells lie in placement keep-outs, first {blocked[0]}")
        else:
            good(f"{len(blockages)} placement keep-outs, no cell in them")

    # scan chains
    net_pins = {}
    cell_nets = {}
    for words in sections.get("NETS", []):
        net = words[1]
        for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(words)):
            cell, pin = match.group(1), match.group(2)
            net_pins.setdefault(net, []).append((cell, pin))
            cell_nets[(cell, pin)] = net
    lockup_master = setting("lockup_cell")
    reached = lambda net: net_pins.get(net, [])
    is_lockup = lambda master: master == lockup_master
    if args.eco is not None:
        # timing repair puts buffers and inverter pairs on a routed layout's chains, clock inverters
        # among them, and resizes the lockup latches, and the port buffers stand at the chains' ends
        is_lockup = lambda master: master.startswith(lockup_master.split("x")[0] + "x")

        def reached(net):
            found = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for cell, pin in net_pins.get(current, []):
                    if pin == "A" and components.get(cell, ("",))[0].startswith(("BUF", "HB", "INV", "CKINVDC")):
                        pending.append(cell_nets.get((cell, "Y")))
                    else:
                        found.append((cell, pin))
            return found
    scan_flops = {n for n, (m, loc) in components.items() if m.startswith("SDFH")}
    chained = set()
    lengths = []
    chains = {}
    for chain in range(int(setting("scan_chains"))):
        start = f"w_scan_in[{chain}]"
        net = cell_nets.get(("PIN", start))
        count = 0
        ended = None
        chains[chain] = []
        while net is not None and count <= len(scan_flops):
            loads = [(c, p) for c, p in reached(net) if c != "PIN" and p in ("SI", "D")]
            flops = [c for c, p in loads if p == "SI" and c in scan_flops]
            latches = [c for c, p in loads if p == "D" and is_lockup(components[c][0])]
            if len(flops) == 1:
                chained.add(flops[0])
                chains[chain].append(flops[0])
                count += 1
                net = cell_nets.get((flops[0], "QN"))
            elif latches:
                ended = latches[0]
                break
            else:
                break
        end_net = cell_nets.get((ended, "Q")) if ended else None
        if ended is None:
            miss(f"scan chain {chain} from {start} ends after {count} flops without a lockup latch")
        elif ("PIN", f"e_scan_out[{chain}]") not in reached(end_net):
            miss(f"scan chain {chain}: lockup latch {ended} does not drive e_scan_out[{chain}]")
        else:
            lengths.append(count)
            good(f"scan chain {chain}: {start} through {count} flops and {ended} to e_scan_out[{chain}]")
    left_out = scan_flops - chained
    if left_out:
        miss(f"{len(left_out)} scan flops are on no chain, first {sorted(left_out)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        miss(f"scan chains are unbalanced: {lengths}")

    # spare cells
    if spares:
        pins, sites = spare_items.read_lef_pins(cell_lefs(tcl))
        layout = spare_items.Layout(sections, dbu, die, rows, masters, pins, sites)
        check = spare_items.SpareCheck(spare_items.SpareRules(tcl, "tile"), layout, good, miss, print,
                                       args.used or ())
        check.check_groups()
        check.check_places()
        check.check_distance()
        check.check_inputs(lambda group: "clk")
        check.check_outputs()
        check.check_chains(chains, {chain: "clk" for chain in chains})
        check.check_fixed()
        if args.used is not None:
            reference = None
            if args.eco is not None:
                reference = spare_items.Layout(release_sections, release_dbu, die, release_rows, masters, pins, sites)
            check.check_used(args.used, args.used_file, reference)
    if args.used is not None and not spares:
        miss(f"the settings plan no spare cells, so the used spares of {args.used_file} cannot be judged")

    if misses:
        print(f"check_floorplan: {len(misses)} misses in {args.def_file}")
        return 1
    if args.eco is not None:
        targets = "pin, layer, outline, scan and spare cell" if spares else "pin, layer, outline and scan"
        print(f"check_floorplan: {args.def_file} meets the {targets} targets that an ECO keeps")
        return 0
    targets = "floorplan, scan and spare cell" if spares else "floorplan and scan"
    print(f"check_floorplan: {args.def_file} meets the {targets} targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
