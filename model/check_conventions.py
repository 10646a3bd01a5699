import math
import sys

import numpy as np

import cst_model as cm
import networks as nw
from networks import Branch, Network, Switch

CHECK_NODES = 6

# The circuit checks run at the time step of each grade, with the coefficients computed for
# that step: release 1.1 at 900 MHz, 200 ns, and the 1 GHz grade, 180 ns (180 cycles of clk
# in both). The circuits are the same at both steps: a time constant is 10 us, 50 steps of
# 200 ns and 55.6 of 180 ns.
GRADES = (("200 ns, release 1.1 at 900 MHz", nw.STEP),
          ("180 ns, the 1 GHz grade", nw.STEP_1GHZ))
TAU = 50 * nw.STEP


def idle_network(resistors, branches, source_resistance, line_impedance=(None, None),
                 select=(1, 2), switches=(), step=nw.STEP):
    """A six-node tile whose unused nodes have 1 ohm to ground and carry the spare switches."""
    used = {node for a, b, _ in resistors for node in (a, b)}
    used |= {node for switch in switches for node in (switch.a, switch.b)}
    used |= {node for branch in branches for node in (branch.a, branch.b)}
    used |= {index + 1 for index, ohms in enumerate(source_resistance) if ohms is not None}
    if line_impedance[0] is not None:
        used.add(0)
    if line_impedance[1] is not None:
        used.add(CHECK_NODES - 1)
    idle = [node for node in range(CHECK_NODES) if node not in used]
    resistors = list(resistors) + [(node, None, 1.0) for node in idle]
    branches = list(branches)
    while len(branches) < 2 * CHECK_NODES:
        branches.append(Branch(None, None, False, 1e-6))
    switches = list(switches) + [Switch(idle[w % len(idle)], None, 1.0, 1.0)
                                 for w in range(cm.SWITCHES - len(switches))]
    return Network(CHECK_NODES, resistors, branches, switches, source_resistance,
                   line_impedance, select, step=step)


def float_tile(network):
    return cm.Tile(network.coefficients(quantised=False), cm.FloatArithmetic)


def run(network, voltages, steps):
    """Node voltages in volts and the history used in each step, in amperes."""
    tile = float_tile(network)
    samples = network.source_samples(voltages, quantised=False)
    history, volts = [], []
    for number in range(steps):
        history.append([j * network.lsb for j in tile.j])
        result = tile.step(cm.StepBeat(sources=samples, number=number))
        volts.append([v * network.lsb for v in result.v])
    return volts, history


def branch_current(network, k, volts, history):
    branch = network.branches[k]

    def node(code, v):
        return v[code] if code is not None and 0 <= code < network.nodes else 0.0

    return [network.gain(k) / 2.0 * (node(branch.a, v) - node(branch.b, v)) + j[k]
            for v, j in zip(volts, history)]


def worst(values, expected):
    return max(abs(a - b) for a, b in zip(values, expected))


# circuit theory against the tile's step
#
# Each check takes step, the time between the tile's steps, at which the circuit solution is
# sampled, and builds its network with coefficients computed for that step. The series RL
# check also takes coefficient_step, the step that the host computed the coefficients for,
# so that it can be fed coefficients of the wrong grade (check_wrong_step).

def series_rl(step, coefficient_step=None):
    """Largest error of the series RL step response, and the current at step 50."""
    source, ohms, tau, steps = 10.0, 10.0, TAU, 200
    network = idle_network([], [Branch(1, None, False, tau * ohms)], (ohms, None, None),
                           step=step if coefficient_step is None else coefficient_step)
    volts, history = run(network, (source, 0.0, 0.0), steps)
    current = branch_current(network, 0, volts, history)
    times = [n * step for n in range(steps)]
    final = source / ohms
    expected = [final * (1 - math.exp(-t / tau)) for t in times]
    error_i = worst(current, expected) / final
    error_v = worst([v[1] for v in volts], [source * math.exp(-t / tau) for t in times]) / source
    return max(error_i, error_v), current[50] / final, expected[50] / final


def check_series_rl(step, coefficient_step=None):
    error, _, _ = series_rl(step, coefficient_step)
    return error < 0.02, "largest error %.2f%% of the final value (limit 2%%)" % (100 * error)


def check_series_rc(step):
    source, ohms, tau, steps = 10.0, 10.0, TAU, 200
    network = idle_network([], [Branch(1, None, True, tau / ohms)], (ohms, None, None), step=step)
    volts, history = run(network, (source, 0.0, 0.0), steps)
    times = [n * step for n in range(steps)]
    error = worst([v[1] for v in volts],
                  [source * (1 - math.exp(-t / tau)) for t in times]) / source
    return error < 0.02, "largest error %.2f%% of the final value (limit 2%%)" % (100 * error)


def check_floating_inductor(step):
    # buck filter: switch node at 400 V, output node at 200 V, inductor between them
    switch_node, output_node = 1, 2
    ohms, tau, steps = 1.0, TAU, 200
    inductor = Branch(switch_node, output_node, False, tau * 2 * ohms)
    network = idle_network([], [inductor], (ohms, ohms, None), step=step)
    volts, history = run(network, (400.0, 200.0, 0.0), steps)
    current = branch_current(network, 0, volts, history)
    final = 200.0 / (2 * ohms)
    expected = [final * (1 - math.exp(-n * step / tau)) for n in range(steps)]
    error_i = worst(current, expected)
    error_x = worst([v[switch_node] for v in volts], [400.0 - ohms * i for i in expected])
    error_o = worst([v[output_node] for v in volts], [200.0 + ohms * i for i in expected])
    error = max(error_i, error_x / ohms, error_o / ohms) / final
    rise = volts[-1][output_node] - 200.0
    good = error < 0.02 and rise > 0.9 * ohms * final
    return good, ("largest error %.2f%% of %.0f A, output node rose %.1f V"
                  % (100 * error, final, rise))


def check_switched_rl(step):
    # source, switch and inductor in series: closed for 100 steps, then open
    source, rs, ron, roff, steps, opening = 10.0, 1.0, 1.0, 9.0, 160, 100
    tau_on = TAU
    henry = tau_on * (rs + ron)
    tau_off = henry / (rs + roff)
    network = idle_network([], [Branch(2, None, False, henry)], (rs, None, None),
                           switches=[Switch(1, 2, ron, roff)], step=step)
    tile = float_tile(network)
    samples = network.source_samples((source, 0.0, 0.0), quantised=False)
    current, expected = [], []
    for number in range(steps):
        history = tile.j[0] * network.lsb
        closed = number < opening
        result = tile.step(cm.StepBeat(switches=1 if closed else 0, sources=samples, number=number))
        current.append(network.gain(0) / 2.0 * result.v[2] * network.lsb + history)
        final = source / (rs + ron)
        if closed:
            expected.append(final * (1 - math.exp(-number * step / tau_on)))
        else:
            # the trapezoidal rule averages the closed and open steps, so the
            # switch acts half a step before the first open sample
            start = final * (1 - math.exp(-(opening - 0.5) * step / tau_on))
            open_final = source / (rs + roff)
            elapsed = (number - opening + 0.5) * step
            expected.append(open_final + (start - open_final) * math.exp(-elapsed / tau_off))
    error = worst(current[1:], expected[1:]) / final
    return error < 0.02, ("largest error %.2f%% of %.0f A over the closed and open phases"
                          % (100 * error, final))


def check_line_segment(step):
    # the line's delay is one step at either grade, as the host splits networks at such
    # lines, and the lattice diagram is counted in delays, so the figures do not depend on it
    source, rs, rx, zc, load, steps = 1.0, 20.0, 5.0, 50.0, 100.0, 16
    east = CHECK_NODES - 1
    sending = idle_network([(1, east, rx)], [], (rs, None, None), (None, zc), step=step)
    receiving = idle_network([(0, None, load)], [], (None, None, None), (zc, None), step=step)
    a, b = float_tile(sending), float_tile(receiving)
    samples = sending.source_samples((source, 0.0, 0.0), quantised=False)
    near, far = [], []
    for number in range(steps):
        ra = a.step(cm.StepBeat(sources=samples, number=number))
        rb = b.step(cm.StepBeat(sources=(0.0, 0.0, 0.0), number=number))
        b.receive_west(ra.h_east)
        a.receive_east(rb.h_west)
        near.append(ra.v[east] * sending.lsb)
        far.append(rb.v[0] * receiving.lsb)

    # lattice diagram sampled at whole delays, the value after each arrival
    gamma_s = (rs + rx - zc) / (rs + rx + zc)
    gamma_l = (load - zc) / (load + zc)
    launched = source * zc / (rs + rx + zc)
    round_trip = gamma_s * gamma_l
    expected_near = [launched * (1 + gamma_l * (1 + gamma_s)
                                 * sum(round_trip ** j for j in range(n // 2)))
                     for n in range(steps)]
    expected_far = [0.0 if n == 0 else
                    launched * (1 + gamma_l) * sum(round_trip ** j for j in range((n + 1) // 2))
                    for n in range(steps)]
    error = max(worst(near, expected_near), worst(far, expected_far)) / source
    return error < 1e-9, "largest error %.1e of the source voltage" % error


def check_companion_sign(step):
    # one node, G = 1 from the companion alone, 1 A injected
    network = idle_network([], [Branch(1, None, False, step / 2.0)], (None, None, None), step=step)
    tile = float_tile(network)
    amp = 1.0 / network.lsb
    volts, currents = [], []
    for number in range(20):
        history = tile.j[0]
        result = tile.step(cm.StepBeat(sources=(amp, 0.0, 0.0), number=number))
        v = result.v[1]
        volts.append(v / amp)
        currents.append((network.gain(0) / 2.0 * v * network.lsb
                         + history * network.lsb))
    error = worst(currents, [1.0] * len(currents))
    largest = max(abs(v) for v in volts)
    good = error < 1e-9 and largest <= 1.0 + 1e-9
    return good, ("inductor current 1 A within %.1e, node voltage %s"
                  % (error, " ".join("%.0f" % v for v in volts[:4])))


def check_compensation(step):
    # node voltages of the compensated step against a direct nodal solution with the switches in G
    network = nw.converter_network(step=step)
    tile = float_tile(network)
    conductance = network.conductance()
    incidence = network.incidence()
    error, scale = 0.0, 0.0
    for number, switches, samples in workload_inputs(network, 30):
        injection = np.zeros(network.nodes)
        for k, branch in enumerate(network.branches):
            if branch.b is not None and branch.b < network.nodes:
                injection[branch.b] += tile.j[k]
            if branch.a is not None and branch.a < network.nodes:
                injection[branch.a] -= tile.j[k]
        injection[1:4] += samples
        resistance = [s.ron if switches >> w & 1 else s.roff for w, s in enumerate(network.switches)]
        direct = np.linalg.solve(conductance + incidence @ np.diag(1.0 / np.array(resistance)) @ incidence.T,
                                 injection)
        result = tile.step(cm.StepBeat(switches=switches, sources=samples, number=number))
        error = max(error, float(np.max(np.abs(np.array(result.v) - direct))))
        scale = max(scale, float(np.max(np.abs(direct))))
    return error < 1e-9 * scale, "largest difference %.1e of the largest voltage, 30 steps" % (error / scale)


# fixed point against floating point

def workload_inputs(network, steps):
    rng = np.random.default_rng(7)
    patterns = [0b1001, 0b0110, 0b1010, 0b0101, 0b0001, 0b1000]
    for number in range(steps):
        phase = 2 * math.pi * number / 50
        volts = (400.0 + rng.normal(0, 2.0), 325 * math.sin(phase), 325 * math.sin(phase - 2.1))
        yield number, patterns[int(rng.integers(len(patterns)))], network.source_samples(volts)


def check_fixed_against_float(step):
    limit = 64
    network = nw.converter_network(step=step)
    coefficients = network.coefficients()
    fixed = cm.Tile(coefficients)
    real = cm.Tile(coefficients, cm.FloatArithmetic)
    error, peak, flags = 0.0, 0, 0
    for number, switches, samples in workload_inputs(network, 60):
        beat = cm.StepBeat(switches=switches, sources=samples, number=number)
        a, b = fixed.step(beat), real.step(beat)
        error = max(error, worst(a.v, b.v), abs(a.h_west - b.h_west), abs(a.h_east - b.h_east))
        peak = max(peak, max(abs(v) for v in a.v))
        flags |= a.flags
    good = error <= limit and flags == 0 and peak > 1000 * limit
    return good, ("converter network, 60 steps: largest difference %.1f LSB (limit %d), "
                  "peak %d LSB, flags %#x" % (error, limit, peak, flags))


def parallel_switch_coefficients(nodes=CHECK_NODES, node=1):
    zth = 1018
    r = [[0] * nodes for _ in range(nodes)]
    for m in range(nodes):
        r[m][m] = 1000
    r[node][node] = zth
    t = [[r[m][node]] * cm.SWITCHES for m in range(nodes)]
    return cm.Coefficients(
        nodes=nodes, r=r, t=t, zth=[[zth] * cm.SWITCHES for _ in range(cm.SWITCHES)],
        ron=[1] * cm.SWITCHES, roff=[131071] * cm.SWITCHES, g=[0] * (2 * nodes),
        y_west=0, y_east=0, branch_a=[cm.GROUND] * (2 * nodes),
        branch_b=[cm.GROUND] * (2 * nodes), branch_capacitive=[False] * (2 * nodes),
        shift_field=10, select=(node, node))


def check_parallel_switches():
    coefficients = parallel_switch_coefficients()
    fixed = cm.Tile(coefficients)
    real = cm.Tile(coefficients, cm.FloatArithmetic)
    kept, total, spread = 0, 0, 0.0
    for source in (1 << 20, -(1 << 20), 300001, -77777, 4000):
        for switches in range(16):
            beat = cm.StepBeat(switches=switches, sources=(source, 0, 0))
            a, b = fixed.step(beat), real.step(beat)
            total += 1
            if abs(b.v[1]) < 2:
                # a voltage below two LSBs has no sign to keep
                kept += a.flags & 3 == 0 and abs(a.v[1] - b.v[1]) <= 2
                continue
            kept += a.flags & 3 == 0 and (a.v[1] > 0) == (b.v[1] > 0)
            spread = max(spread, abs(a.v[1] - b.v[1]) / abs(b.v[1]))
    return kept == total, ("switch voltage keeps its sign in %d of %d steps, "
                           "largest relative difference %.1e" % (kept, total, spread))


def check_reciprocal():
    seed = np.array(cm.SEED, dtype=np.int64)
    m = np.arange(1 << 22, 1 << 23, dtype=np.int64)
    table = seed[(m >> 14) & 0xFF]
    f = ((1 << 40) - m * table) >> 17
    rm = np.minimum((table * f + (1 << 21)) >> 22, cm.RM_MAX)
    error = np.max(np.abs(rm - 2.0 ** 39 / m) * m / 2.0 ** 39)
    sample = [(d, cm.recip(d)) for d in (1 << 4, 1 << 22, (1 << 23) - 1, 1019 * 16, 12345)]
    matches = all(int(rm[(d << (22 - p)) - (1 << 22)]) == value
                  for d, (value, p, _) in sample)
    thresholds = cm.recip(15)[2] and not cm.recip(16)[2] and cm.recip(0)[2] and cm.recip(-16)[2]
    good = error < 2.0 ** -16 and matches and thresholds
    return good, ("largest relative error %.2e over every mantissa (limit %.2e), "
                  "model %s the table, fault below 16 %s"
                  % (error, 2.0 ** -16, "matches" if matches else "differs from",
                     "holds" if thresholds else "broken"))


# coefficients of the wrong grade

def check_wrong_step():
    """The series RL check must fail on coefficients computed for 200 ns and run every 180 ns."""
    good, detail = check_series_rl(nw.STEP_1GHZ, coefficient_step=nw.STEP)
    error, reads, circuit = series_rl(nw.STEP_1GHZ, coefficient_step=nw.STEP)
    # the tile then runs a circuit whose time constant is 50 of its steps, 9 us, not 10 us;
    # the two step responses part by up to 3.9%, and the check adds the trapezoidal rule's
    # own error at the start, which the check at the right step shows
    apart = max(math.exp(-n * nw.STEP_1GHZ / TAU) - math.exp(-n * nw.STEP / TAU)
                for n in range(200))
    # the check must fail, and by about the wrong step's error rather than for another reason
    seen = not good and 0.03 < error < 0.05
    return seen, ("the check %s: %s; at 9 us (step 50) the tile reads %.1f%% of the final "
                  "current where the circuit is at %.1f%%, and the 9 us and 10 us step "
                  "responses part by up to %.1f%%"
                  % ("fails as it must" if not good else "passes, and must not", detail,
                     100 * reads, 100 * circuit, 100 * apart))


def per_grade(name, check):
    """The check once at each grade's time step."""
    return [("%s at %s" % (name, grade), lambda check=check, step=step: check(step))
            for grade, step in GRADES]


CHECKS = (
    per_grade("series RL step response", check_series_rl)
    + per_grade("series RC step response", check_series_rc)
    + per_grade("floating inductor between 400 V and 200 V nodes", check_floating_inductor)
    + per_grade("switch in series with an inductor", check_switched_rl)
    + per_grade("line segment between two tiles", check_line_segment)
    + per_grade("inductor companion sign", check_companion_sign)
    + per_grade("compensation against a direct nodal solution", check_compensation)
    + [("series RL on 200 ns coefficients run every 180 ns (expected to fail the 2% limit)",
        check_wrong_step),
       ("pivot reciprocal", check_reciprocal)]
    + per_grade("fixed point against floating point", check_fixed_against_float)
    + [("parallel switches", check_parallel_switches)]
)


def main():
    failed = 0
    for name, check in CHECKS:
        try:
            good, detail = check()
        except Exception as error:
            good, detail = False, "could not run: %s: %s" % (type(error).__name__, error)
        failed += not good
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
    print("CONVENTIONS PASS" if failed == 0 else "CONVENTIONS FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
