import argparse
import copy
import dataclasses
import filecmp
import math
import pathlib
import sys
import tempfile

import numpy as np

import cst_model as cm
import networks as nw

NODES = cm.NODES
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclasses.dataclass
class TileStep:
    command: int = cm.COMMAND_STEP
    switches: int = 0
    sources: tuple = (0, 0, 0)
    west: tuple = ()
    east: tuple = ()
    extra_strobe: bool = False
    configuration: int = 0


# file formats

def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def write(folder, name, values, digits):
    (folder / name).write_text(hex_lines(values, digits))


def input_line(beat, step):
    words = list(step.west) + [0] * (2 - len(step.west)) + list(step.east) + [0] * (2 - len(step.east))
    line = beat.pack() << 104
    line |= (len(step.west) | len(step.east) << 2) << 100
    line |= (step.configuration << 1 | (1 if step.extra_strobe else 0)) << 96
    for index, word in enumerate(words):
        line |= cm.to_unsigned(word, cm.STATE_BITS) << (72 - 24 * index)
    return line


def output_line(result):
    line = result.beat()
    if result.sent:
        line |= 3 << 112
        line |= cm.to_unsigned(result.h_west, cm.STATE_BITS) << 88
        line |= cm.to_unsigned(result.h_east, cm.STATE_BITS) << 64
    return line


def run_tile(configurations, steps):
    tile = cm.Tile(configurations[steps[0].configuration])
    inputs, outputs, results = [], [], []
    for number, step in enumerate(steps):
        assert len(step.west) <= 2 and len(step.east) <= 2
        # a reload between steps keeps every state of the tile
        tile.c = configurations[step.configuration]
        for word in step.west:
            tile.receive_west(word)
        for word in step.east:
            tile.receive_east(word)
        # the extra strobe comes while this step is busy, before its result beat
        if step.extra_strobe:
            tile.drop_strobe()
        beat = cm.StepBeat(step.command, step.switches, tuple(step.sources), number)
        result = tile.step(beat)
        inputs.append(input_line(beat, step))
        outputs.append(output_line(result))
        results.append(result)
    return inputs, outputs, results


def write_tile_case(folder, name, configurations, steps):
    if isinstance(configurations, cm.Coefficients):
        configurations = [configurations]
    assert len(steps) <= 60 and len(configurations) <= 8
    assert all(0 <= step.configuration < len(configurations) for step in steps)
    words = [word for c in configurations for word in c.words()]
    width = cm.word_count(configurations[0].nodes)
    inputs, outputs, results = run_tile(configurations, steps)
    write(folder, "tile_%s_meta.hex" % name,
          [len(steps), configurations[0].nodes, width, len(configurations)], 8)
    write(folder, "tile_%s_cfg.hex" % name, words, 5)
    write(folder, "tile_%s_in.hex" % name, inputs, 50)
    write(folder, "tile_%s_out.hex" % name, outputs, 29)
    return results


def write_cluster_case(folder, name, coefficients, steps):
    cluster = cm.Cluster(coefficients)
    words = []
    for row in range(cm.ROWS):
        for column in reversed(range(cm.COLUMNS)):
            words.extend(coefficients[cm.tile_index(row, column)].words())
    inputs, bursts, flags = [], [], 0
    for command, gate_state, sources in steps:
        line = (command << 64 | gate_state) << (72 * cm.TILES)
        for t in range(cm.TILES):
            sample = 0
            for value in sources[t]:
                sample = sample << 24 | cm.to_unsigned(value, cm.STATE_BITS)
            line |= sample << (72 * (cm.TILES - 1 - t))
        inputs.append(line)
        burst, _ = cluster.step(command, gate_state, sources)
        bursts.extend(burst)
        flags |= burst[0]
    width = cm.word_count(coefficients[0].nodes)
    write(folder, "cluster_%s_meta.hex" % name, [len(steps), coefficients[0].nodes, width], 8)
    write(folder, "cluster_%s_cfg.hex" % name, words, 5)
    write(folder, "cluster_%s_in.hex" % name, inputs, 305)
    write(folder, "cluster_%s_dac.hex" % name, bursts, 8)
    return flags & 0xFF


# stimulus helpers

def converter_voltages(number, rng):
    phase = 2 * math.pi * number / 50
    return (400.0 + rng.normal(0.0, 2.0), 325.0 * math.sin(phase),
            325.0 * math.sin(phase - 2.1))


def grid_voltages(number, rng, amplitude=200.0):
    phase = 2 * math.pi * number / 40 + rng.uniform(-0.05, 0.05)
    return tuple(amplitude * math.sin(phase - 2.1 * k) + rng.normal(0.0, 1.0) for k in range(3))


def flags_seen(results):
    flags = 0
    for result in results:
        flags |= result.flags
    return flags


# tile cases

def case_workload(rng):
    converter = nw.converter_network()
    middle = float(rng.uniform(10.0, 40.0))
    east_neighbor = nw.random_network(rng, NODES, (converter.line_impedance[1], middle))
    west_neighbor = nw.random_network(rng, NODES, (middle, converter.line_impedance[0]))
    tile = converter.coefficients()
    east_tile = cm.Tile(east_neighbor.coefficients())
    west_tile = cm.Tile(west_neighbor.coefficients())

    # three tiles in a ring; the case tile's words come from the other two, and all
    # three take the same command, so a hold sends no words for the next step
    legs = [0b1001, 0b0110, 0b1010, 0b0101, 0b0001, 0b1000, 0b0100, 0b0010]
    commands = {17: cm.COMMAND_HOLD, 18: cm.COMMAND_HOLD, 29: cm.COMMAND_CLEAR,
                41: cm.COMMAND_HOLD, 42: cm.COMMAND_CLEAR, 53: cm.COMMAND_HOLD}
    steps, own = [], cm.Tile(tile)
    west_words = east_words = (0,)
    previous = None
    for number in range(60):
        command = commands.get(number, cm.COMMAND_STEP)
        switches = previous
        while switches == previous:
            switches = legs[int(rng.integers(len(legs)))]
        previous = switches
        step = TileStep(command=command, switches=switches,
                        sources=converter.source_samples(converter_voltages(number, rng)),
                        west=west_words, east=east_words, extra_strobe=number in (9, 18, 36))
        steps.append(step)

        for word in west_words:
            own.receive_west(word)
        for word in east_words:
            own.receive_east(word)
        result = own.step(cm.StepBeat(command, step.switches, step.sources, number))
        east_result = east_tile.step(cm.StepBeat(
            command, switches=int(rng.integers(16)), number=number,
            sources=east_neighbor.source_samples(grid_voltages(number, rng))))
        west_result = west_tile.step(cm.StepBeat(
            command, switches=int(rng.integers(16)), number=number,
            sources=west_neighbor.source_samples(grid_voltages(number, rng))))
        west_words = east_words = ()
        if result.sent:
            east_tile.receive_west(result.h_east)
            east_tile.receive_east(west_result.h_west)
            west_tile.receive_west(east_result.h_east)
            west_tile.receive_east(result.h_west)
            west_words = (west_result.h_east,)
            east_words = (east_result.h_west,)
    return tile, steps


def case_switches(rng):
    network = nw.random_network(rng, NODES, (15.0, 25.0))
    order = [pattern for pattern in range(16) for _ in range(3)]
    rng.shuffle(order)
    steps = [TileStep(switches=int(pattern),
                      sources=network.source_samples(grid_voltages(number, rng)))
             for number, pattern in enumerate(order)]

    # a line word of -2^23 drives the injection at node 0, then at node N-1, just past
    # the top; both nodes are selected and R there is below one, so the clamped value
    # shows; the histories that this leaves carry a full-scale source past the top too
    full_source = {50: 1, 52: 2, 54: 0, 56: 2, 58: 2, 59: 0}
    for number in range(48, 60):
        west = -(1 << 23) if number < 52 else 0
        east = -(1 << 23) if 52 <= number < 56 else 0
        sources = list(network.source_samples(grid_voltages(number, rng)))
        if number in full_source:
            sources[full_source[number]] = (1 << 23) - 1
        steps.append(TileStep(switches=int(rng.integers(16)), sources=tuple(sources),
                              west=(west,), east=(east,)))
    return network.coefficients(), steps


# found by a search over small Zth and Rsw values: across the sixteen
# switch patterns the pivots take every value that the case needs
PIVOT_ZTH = [[45, -13, 27, -33], [-13, 42, -33, 22], [27, -33, 56, -33], [-33, 22, -33, 30]]
PIVOT_RON = [-2, -2, -1, 0]
PIVOT_ROFF = [-1, 1, 2, 1]
PIVOT_TARGETS = (1, 2, 4, 8, 15, 16, 17, 0, "negative")


def pivot_key(d):
    if d < 0:
        return "negative"
    return d


def case_pivots(rng):
    network = nw.random_network(rng, NODES)
    coefficients = network.coefficients()
    coefficients.zth = [list(row) for row in PIVOT_ZTH]
    coefficients.ron = list(PIVOT_RON)
    coefficients.roff = list(PIVOT_ROFF)
    # small T and sources keep every step free of saturation, so the pivot flag stands alone
    coefficients.t = [[int(x) for x in rng.integers(-6, 7, size=cm.SWITCHES)] for _ in range(NODES)]
    order = [pattern for pattern in range(16) for _ in range(3)]
    rng.shuffle(order)
    steps = [TileStep(switches=int(pattern),
                      sources=tuple(int(x) for x in rng.integers(-3000, 3000, size=3)))
             for pattern in order]

    # a hold after each of the first twelve faulting steps, with the same switches:
    # its solver faults again, and the hold's beat must not show it
    faulting = {pattern for pattern in range(16)
                if min(pivots_of(coefficients, pattern)) < cm.PIVOT_MIN}
    with_holds, holds = [], 0
    for step in steps:
        with_holds.append(step)
        if step.switches in faulting and holds < 12:
            holds += 1
            with_holds.append(TileStep(command=cm.COMMAND_HOLD, switches=step.switches,
                                       sources=tuple(int(x) for x in rng.integers(-3000, 3000, size=3))))
    return coefficients, with_holds


def pivots_of(coefficients, switches):
    a = cm.FixedArithmetic()
    cm.factor(a, cm.impedance(a, coefficients, switches))
    return a.pivots


def check_pivots(results):
    found = set()
    for result in results:
        if result.flags >> cm.FLAG_HOLD & 1:
            continue
        fault = bool(result.flags >> cm.FLAG_PIVOT & 1)
        if fault != (min(result.pivots) < cm.PIVOT_MIN):
            raise AssertionError("pivot fault flag disagrees with the pivots %s" % result.pivots)
        for d in result.pivots:
            if d < cm.PIVOT_MIN or not fault:
                found.add(pivot_key(d))
    missing = [target for target in PIVOT_TARGETS if target not in found]
    if missing:
        raise AssertionError("pivots case misses %s" % missing)


def case_parallel(rng):
    coefficients = parallel_coefficients()
    steps = []
    for pattern in [p for p in range(16) for _ in range(2)]:
        source = int(rng.integers(-(1 << 21), 1 << 21))
        steps.append(TileStep(switches=pattern, sources=(source, 0, 0)))
    return coefficients, steps


def parallel_coefficients():
    # four switches across node 1, every Zth entry 1018, Ron 1, Roff 131071
    node, zth = 1, 1018
    r = [[0] * NODES for _ in range(NODES)]
    for m in range(NODES):
        r[m][m] = 900 + 10 * m
    r[node][node] = zth
    r[node][2] = r[2][node] = 300
    t = [[r[m][node]] * cm.SWITCHES for m in range(NODES)]
    return cm.Coefficients(
        nodes=NODES, r=r, t=t, zth=[[zth] * cm.SWITCHES for _ in range(cm.SWITCHES)],
        ron=[1] * cm.SWITCHES, roff=[131071] * cm.SWITCHES, g=[0] * (2 * NODES),
        y_west=0, y_east=0, branch_a=[cm.GROUND] * (2 * NODES),
        branch_b=[cm.GROUND] * (2 * NODES), branch_capacitive=[False] * (2 * NODES),
        shift_field=10, select=(node, 2))


# switch 0 on makes the first pivot two LSBs, so its L saturates; with
# switches 0 to 3 all on the eliminated rows also overflow
SATURATION_ZTH = [[1, 100000, 0, 0], [100000, 131071, -3032, 92390],
                  [0, -3032, 47963, 104318], [0, 92390, 104318, 129405]]
SATURATION_RON = [1, 49370, 96163, 60740]
SATURATION_ROFF = [131071, 131071, 131071, 131071]


def saturation_coefficients(rng):
    network = nw.random_network(rng, NODES, (10.0, 10.0))
    c = network.coefficients()
    c.g = [cm.clamp(value * 16, cm.COEF_BITS) if k % 2 else value for k, value in enumerate(c.g)]
    c.y_west = cm.clamp(c.y_west * 64, cm.COEF_BITS)
    c.y_east = -cm.clamp(c.y_east * 64, cm.COEF_BITS)
    c.zth = [list(row) for row in SATURATION_ZTH]
    c.ron = list(SATURATION_RON)
    c.roff = list(SATURATION_ROFF)
    return c


# the clamps that a hold's schedule still makes, though its beat shows none
HOLD_CLAMPS = {"injection", "e", "v0", "factor", "update", "forward", "diagonal", "back"}


def case_saturation(rng):
    coefficients = saturation_coefficients(rng)
    tile = cm.Tile(coefficients)
    covered, steps = set(), []
    full = 1 << 23

    def candidate():
        scale = 1 << int(rng.integers(10, 24))
        return TileStep(
            command=cm.COMMAND_CLEAR if rng.uniform() < 0.1 else cm.COMMAND_STEP,
            switches=int(rng.integers(16)),
            sources=tuple(int(x) for x in rng.integers(-scale, scale, size=3).clip(-full, full - 1)),
            west=(int(rng.integers(-scale, scale).clip(-full, full - 1)),) if rng.uniform() < 0.5 else (),
            east=(int(rng.integers(-scale, scale).clip(-full, full - 1)),) if rng.uniform() < 0.5 else ())

    def trial(step):
        probe = copy.deepcopy(tile)
        for word in step.west:
            probe.receive_west(word)
        for word in step.east:
            probe.receive_east(word)
        return probe.step(cm.StepBeat(step.command, step.switches, step.sources, len(steps)))

    # each step adds the candidate that clamps the most kinds not yet seen,
    # preferring one that clamps a single kind, so every clamp is seen alone too
    alone = set()
    holds = 0
    spare = np.random.default_rng(4004)
    for number in range(40):
        options = [candidate() for _ in range(150)]
        if number % 4 == 3:
            options = [dataclasses.replace(o, sources=tuple(x >> 12 for x in o.sources), west=(), east=())
                       for o in options]
        scored = []
        for option in options:
            clamps = trial(option).clamps
            new = len(clamps - covered) + (2 if len(clamps) == 1 and not clamps <= alone else 0)
            scored.append((new, -len(clamps), option))
        best = max(scored, key=lambda item: item[:2])[2]
        for word in best.west:
            tile.receive_west(word)
        for word in best.east:
            tile.receive_east(word)
        result = tile.step(cm.StepBeat(best.command, best.switches, best.sources, number))
        covered |= result.clamps
        if len(result.clamps) == 1:
            alone |= result.clamps
        steps.append(best)

        # a hold after a saturating step, with inputs that would clamp again; its own
        # generator leaves the choice of the steps as it was without the holds
        if result.clamps and holds < 12:
            options = [TileStep(switches=int(spare.integers(16)),
                                sources=tuple(int(x) for x in spare.integers(-full, full, size=3)))
                       for _ in range(40)]
            hold = max(options, key=lambda option: len(trial(option).clamps & HOLD_CLAMPS))
            if not trial(hold).clamps & HOLD_CLAMPS:
                raise AssertionError("no hold input clamps after step %d" % number)
            steps.append(dataclasses.replace(hold, command=cm.COMMAND_HOLD))
            holds += 1
    missing = set(cm.CLAMP_KINDS) - covered
    if missing:
        raise AssertionError("saturation case misses %s" % sorted(missing))
    return coefficients, steps


def case_floating(rng):
    network = nw.random_network(rng, NODES, (12.0, 18.0), floating_share=1.0)
    network.branches[0].capacitive = False
    network.branches[1].capacitive = True
    network.branches[-1] = nw.Branch(9, 12, False, nw.STEP / 0.2)
    network.branches[-2] = nw.Branch(3, NODES, True, 0.5 * nw.STEP / 4.0)
    network.branches[-3] = nw.Branch(cm.GROUND, 5, False, nw.STEP / 0.1)
    steps = []
    for number in range(40):
        word = int(rng.integers(-200000, 200000))
        steps.append(TileStep(switches=int(rng.integers(16)),
                              sources=network.source_samples(grid_voltages(number, rng)),
                              west=(word,) if number % 2 else (),
                              east=(-word // 3,) if number % 3 == 0 else ()))
    return network.coefficients(), steps


def case_clear_hold(rng):
    network = nw.random_network(rng, NODES, (20.0, 20.0))
    hold, clear, step, alias = cm.COMMAND_HOLD, cm.COMMAND_CLEAR, cm.COMMAND_STEP, 3
    commands = [step, step, step, step, hold, step, clear, step, step, hold,
                hold, clear, step, step, alias, step, clear, clear, step, step,
                step, hold, clear, step, step, hold, step, step, clear, hold,
                step, step]
    # a word before a hold stays unused; a second word after it is an overrun
    words = {3: (1, 1), 4: (1, 0), 9: (1, 1), 10: (0, 1), 13: (1, 1), 14: (0, 0),
             15: (0, 0), 21: (1, 1), 22: (1, 1), 25: (1, 0), 26: (0, 0), 29: (0, 1)}
    steps = []
    for number, command in enumerate(commands):
        west, east = words.get(number, (1, 1) if number % 2 else (0, 0))
        steps.append(TileStep(
            command=command, switches=int(rng.integers(16)),
            sources=network.source_samples(grid_voltages(number, rng)),
            west=tuple(int(x) for x in rng.integers(-100000, 100000, size=west)),
            east=tuple(int(x) for x in rng.integers(-100000, 100000, size=east))))
    return network.coefficients(), steps


def case_overrun(rng):
    network = nw.random_network(rng, NODES, (20.0, 30.0))
    # west words, east words, extra strobe, command
    plan = [(1, 1, False, 0), (2, 0, False, 0), (1, 1, False, 0), (0, 2, False, 0),
            (0, 0, False, 0), (2, 2, False, 0), (0, 0, True, 0), (1, 1, False, 0),
            (2, 1, True, 0), (0, 0, False, 0), (1, 0, False, 2), (1, 0, False, 0),
            (0, 1, False, 2), (0, 0, True, 2), (0, 1, False, 0), (2, 2, True, 1),
            (1, 1, False, 0), (0, 0, False, 0), (0, 2, True, 0), (1, 1, False, 0),
            (2, 0, False, 1), (0, 0, False, 0), (1, 1, True, 0), (0, 0, False, 0)]
    steps = []
    for number, (west, east, extra, command) in enumerate(plan):
        steps.append(TileStep(
            command=command, switches=int(rng.integers(16)),
            sources=network.source_samples(grid_voltages(number, rng)),
            west=tuple(int(x) for x in rng.integers(-300000, 300000, size=west)),
            east=tuple(int(x) for x in rng.integers(-300000, 300000, size=east)),
            extra_strobe=extra))
    return network.coefficients(), steps


# pivots z = Zth[j][j] + Rsw, each alone on the diagonal, so that 1/z takes
# mantissas of exactly 1, just above 1 and just below 2, seed indexes in every
# group of eight at several positions, and the mantissas of 695, 29 and 2629,
# whose products set carries low in the reciprocal's multiplier that few others do
RECIPROCAL_SPECIAL = (1, 2, 256, 4096, 131072, 257, 16385, 65537, 3, 255, 511, 8191,
                      131071, 262142, 695, 5560, 177920, 29, 14848, 2629, 168256)


def reciprocal_values(rng):
    values = list(RECIPROCAL_SPECIAL)
    for region in range(32):
        values.append((256 + 8 * region + int(rng.integers(8))) << (region % 10))
    while len(values) < 64:
        values.append(int(rng.integers(16, 262143)))
    order = rng.permutation(len(values))
    return [values[i] for i in order]


def case_reciprocal(rng):
    base = nw.random_network(rng, NODES).coefficients()
    base.shift_field = 19
    base.g = [0] * len(base.g)
    base.r = [[cm.rnd(x, 3) for x in row] for row in base.r]

    # e[w] follows one injection each, from sources 0 to 2 and the west word, and
    # each ic shows in one output: ic[0] and ic[1] in the channels, ic[2] in
    # h_east through node N-1, ic[3] in h_west through node 0
    path = ((1, 0), (2, 1), (3, 2), (0, 3))
    gain = (1 << 17) - 1
    base.t = [[0] * cm.SWITCHES for _ in range(NODES)]
    for node, w in path:
        base.t[node][w] = gain if w % 2 else -gain
    base.t[NODES - 1][2] = gain
    base.y_west, base.y_east = -gain, gain
    base.select = (1, 2)

    values = reciprocal_values(rng)
    configurations, steps = [], []
    patterns = (0b0000, 0b1111, 0b0101, 0b1010, 0b0011, 0b1100)
    for index in range(8):
        c = copy.deepcopy(base)
        c.zth = [[0] * cm.SWITCHES for _ in range(cm.SWITCHES)]
        for w in range(cm.SWITCHES):
            on, off = values[8 * index + 2 * w], values[8 * index + 2 * w + 1]
            c.zth[w][w] = (1 << 17) - 1
            c.ron[w] = on - c.zth[w][w]
            c.roff[w] = off - c.zth[w][w]
        configurations.append(c)

        # each injection sized so that x, about e 2^s / z, lands between 2^20 and 2^21.5
        for pattern in patterns:
            injection = [0] * cm.SWITCHES
            for node, w in path:
                z = c.zth[w][w] + (c.ron[w] if pattern >> w & 1 else c.roff[w])
                target = float(rng.uniform(2 ** 20, 2 ** 21.5)) * (1 if rng.uniform() < 0.5 else -1)
                injection[w] = int(np.clip(target * z / gain * (1 if w % 2 else -1), -(1 << 23), (1 << 23) - 1))
            steps.append(TileStep(switches=pattern, sources=tuple(injection[:3]),
                                  west=(-injection[3],), configuration=index))
    return configurations, steps


def check_reciprocal(results):
    values = {d >> 4 for result in results for d in result.pivots}
    regions = {value << (23 - value.bit_length()) >> 17 & 31 for value in values}
    missing = set(RECIPROCAL_SPECIAL) - values
    if missing or len(regions) < 32 or flags_seen(results):
        raise AssertionError("reciprocal case misses %s, has %d seed regions, flags %#x"
                             % (sorted(missing), len(regions), flags_seen(results)))


# the same network at each shift field; the gains follow the shift so that the
# companion loop gain stays below one, and are 0 at shift 0
SHIFT_FIELDS = (0, 19, 20, 23, 24, 31)
SHIFT_SELECTS = ((NODES, 2), (1, 15), (15, 0), (3, 9), (NODES, 4), (5, 12))


def rescaled(value, places):
    if places >= 0:
        return cm.clamp(value << places, cm.COEF_BITS)
    return cm.rnd(value, -places)


def shift_coefficients(base, field, select):
    c = copy.deepcopy(base)
    places = min(field, cm.SHIFT_LIMIT) - base.shift_field
    if places < 0:
        c.g = [0] * len(c.g)
        c.y_west, c.y_east = 1, -1
    else:
        c.g = [rescaled(g, places) for g in c.g]
        c.y_west = rescaled(c.y_west, places)
        c.y_east = rescaled(c.y_east, places)
    c.shift_field = field
    c.select = select
    return c


def case_shifts(rng):
    base = nw.random_network(rng, NODES, (15.0, 25.0)).coefficients()
    configurations = [shift_coefficients(base, field, select)
                      for field, select in zip(SHIFT_FIELDS, SHIFT_SELECTS)]
    steps = []
    for index, c in enumerate(configurations):
        scale = 1 << min(22, 11 + c.shift)
        for number in range(10):
            command = cm.COMMAND_CLEAR if number == 0 else cm.COMMAND_STEP
            if number == 6:
                command = cm.COMMAND_HOLD
            words = [tuple(int(x) for x in rng.integers(-scale, scale, size=int(rng.integers(2))))
                     for _ in range(2)]
            steps.append(TileStep(
                command=command, switches=int(rng.integers(16)),
                sources=tuple(int(x) for x in rng.integers(-scale, scale, size=3)),
                west=words[0], east=words[1], extra_strobe=number == 4,
                configuration=index))
    return configurations, steps


# cluster cases

def cluster_steps(rng, networks, commands):
    steps = []
    for number, command in enumerate(commands):
        gate_state = int.from_bytes(rng.bytes(8), "little")
        sources = [network.source_samples(grid_voltages(number, rng, amplitude=150.0))
                   for network in networks]
        steps.append((command, gate_state, sources))
    return steps


def case_cluster_workload(rng):
    networks = nw.ring_networks(rng, NODES)
    return [n.coefficients() for n in networks], cluster_steps(rng, networks, [0] * 10)


def case_cluster_short(rng):
    networks = nw.ring_networks(rng, NODES)
    commands = [cm.COMMAND_STEP, cm.COMMAND_HOLD, cm.COMMAND_CLEAR]
    return [n.coefficients() for n in networks], cluster_steps(rng, networks, commands)


TILE_CASES = [
    ("workload", case_workload),
    ("switches", case_switches),
    ("pivots", case_pivots),
    ("parallel", case_parallel),
    ("saturation", case_saturation),
    ("floating", case_floating),
    ("clear_hold", case_clear_hold),
    ("overrun", case_overrun),
    ("shifts", case_shifts),
    ("reciprocal", case_reciprocal),
]

CLUSTER_CASES = [
    ("workload", case_cluster_workload),
    ("short", case_cluster_short),
]


def generate(folder, quiet=False):
    folder.mkdir(parents=True, exist_ok=True)
    for index, (name, build) in enumerate(TILE_CASES):
        rng = np.random.default_rng(1000 + index)
        coefficients, steps = build(rng)
        results = write_tile_case(folder, name, coefficients, steps)
        if name == "pivots":
            check_pivots(results)
        if name == "reciprocal":
            check_reciprocal(results)
        if not quiet:
            print("tile %-10s %2d steps, flags seen %#04x" % (name, len(steps), flags_seen(results)))
    for index, (name, build) in enumerate(CLUSTER_CASES):
        rng = np.random.default_rng(2000 + index)
        coefficients, steps = build(rng)
        flags = write_cluster_case(folder, name, coefficients, steps)
        if not quiet:
            print("cluster %-8s %2d steps, flags seen %#04x" % (name, len(steps), flags))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    args = parser.parse_args()
    if not args.check:
        generate(CASES)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        generate(fresh, quiet=True)
        expected = sorted(p.name for p in fresh.iterdir())
        # the folder also holds the view read-back's wrapper, which make view-wrapper writes
        present = sorted(p.name for p in CASES.glob("*.hex")) if CASES.is_dir() else []
        stale = [name for name in expected
                 if name not in present or not filecmp.cmp(fresh / name, CASES / name, shallow=False)]
        extra = [name for name in present if name not in expected]
    for name in stale:
        print("stale or missing: %s" % name)
    for name in extra:
        print("not generated: %s" % name)
    if stale or extra:
        print("CASES FAIL: run python3 model/gen_cases.py")
        return 1
    print("CASES PASS: %d files current" % len(expected))
    return 0


if __name__ == "__main__":
    sys.exit(main())
