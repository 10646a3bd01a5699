import dataclasses

import numpy as np

import cst_model as cm

# the simulator's time step: 180 cycles of clk. Release 1.1 runs clk at 900 MHz and the
# 1 GHz grade at 1.000 ns. Branch gains depend on the step, so the host computes every
# coefficient for the grade's step; STEP, release 1.1's, is the default of every network
# here and of the generated cases.
STEP = 200e-9
STEP_1GHZ = 180e-9
LSB = 2.0 ** -10


@dataclasses.dataclass
class Branch:
    a: int
    b: int
    capacitive: bool
    value: float

    def gain(self, step):
        """Twice the trapezoidal companion conductance for a time step of step seconds."""
        if self.capacitive:
            return 4.0 * self.value / step
        return step / self.value


@dataclasses.dataclass
class Switch:
    a: int
    b: int
    ron: float
    roff: float


@dataclasses.dataclass
class Network:
    nodes: int
    resistors: list
    branches: list
    switches: list
    source_resistance: tuple
    line_impedance: tuple = (None, None)
    select: tuple = (0, 1)
    lsb: float = LSB
    step: float = STEP          # the time step the coefficients are computed for

    def gain(self, k):
        return self.branches[k].gain(self.step)

    def _is_node(self, code):
        return code is not None and 0 <= code < self.nodes

    def _stamp(self, matrix, a, b, conductance):
        if self._is_node(a):
            matrix[a, a] += conductance
        if self._is_node(b):
            matrix[b, b] += conductance
        if self._is_node(a) and self._is_node(b):
            matrix[a, b] -= conductance
            matrix[b, a] -= conductance

    def conductance(self):
        n = self.nodes
        matrix = np.zeros((n, n))
        for a, b, ohms in self.resistors:
            self._stamp(matrix, a, b, 1.0 / ohms)
        for branch in self.branches:
            self._stamp(matrix, branch.a, branch.b, branch.gain(self.step) / 2.0)
        for index, ohms in enumerate(self.source_resistance):
            if ohms is not None:
                self._stamp(matrix, index + 1, None, 1.0 / ohms)
        west, east = self.line_impedance
        if west is not None:
            self._stamp(matrix, 0, None, 1.0 / west)
        if east is not None:
            self._stamp(matrix, n - 1, None, 1.0 / east)
        return matrix

    def incidence(self):
        matrix = np.zeros((self.nodes, cm.SWITCHES))
        for w, switch in enumerate(self.switches):
            if self._is_node(switch.a):
                matrix[switch.a, w] += 1.0
            if self._is_node(switch.b):
                matrix[switch.b, w] -= 1.0
        return matrix

    def reduce(self):
        """Ohm and siemens values of every coefficient, before scaling."""
        r = np.linalg.inv(self.conductance())
        r = (r + r.T) / 2.0
        incidence = self.incidence()
        t = r @ incidence
        zth = incidence.T @ r @ incidence
        west, east = self.line_impedance
        return {
            "r": r,
            "t": t,
            "zth": (zth + zth.T) / 2.0,
            "ron": np.array([s.ron for s in self.switches]),
            "roff": np.array([s.roff for s in self.switches]),
            "g": np.array([b.gain(self.step) for b in self.branches]),
            "y": np.array([0.0 if west is None else 2.0 / west,
                           0.0 if east is None else 2.0 / east]),
        }

    def shift(self):
        values = np.concatenate([np.ravel(x) for x in self.reduce().values()])
        largest = np.max(np.abs(values))
        for s in range(cm.SHIFT_LIMIT, -1, -1):
            if np.round(largest * 2.0 ** s) <= 2 ** 17 - 1:
                return s
        raise ValueError("coefficients do not fit 18 bits at shift 0")

    def coefficients(self, quantised=True):
        """Tile coefficients in coefficient units: integers, or the exact scaled reals."""
        n = self.nodes
        s = self.shift()
        scale = 2.0 ** s
        reduced = self.reduce()

        def convert(x):
            x = np.asarray(x) * scale
            if not quantised:
                return x.tolist()
            return np.round(x).astype(np.int64).tolist()

        y_west, y_east = convert(reduced["y"])
        return cm.Coefficients(
            nodes=n,
            r=convert(reduced["r"]),
            t=convert(reduced["t"]),
            zth=convert(reduced["zth"]),
            ron=convert(reduced["ron"]),
            roff=convert(reduced["roff"]),
            g=convert(reduced["g"]),
            y_west=y_west,
            y_east=y_east,
            branch_a=[ground_code(b.a, n) for b in self.branches],
            branch_b=[ground_code(b.b, n) for b in self.branches],
            branch_capacitive=[b.capacitive for b in self.branches],
            shift_field=s,
            select=tuple(self.select))

    def words(self):
        return self.coefficients().words()

    def source_samples(self, voltages, quantised=True):
        """Norton current samples for source voltages behind their resistances."""
        samples = []
        for volts, ohms in zip(voltages, self.source_resistance):
            if ohms is None:
                if volts:
                    raise ValueError("a source without resistance is an injected current")
                samples.append(0 if quantised else 0.0)
                continue
            current = volts / ohms / self.lsb
            if quantised:
                current = cm.clamp(int(np.round(current)), cm.STATE_BITS)
            samples.append(current)
        return tuple(samples)


def ground_code(code, nodes):
    if code is None:
        return cm.GROUND
    return code


# generated networks

def random_network(rng, nodes=cm.NODES, line_impedance=(None, None),
                   floating_share=0.6, select=None, step=STEP):
    """A passive network with bleeders, couplings, 2 NODES L or C branches and four switches."""
    resistors = [(node, None, float(rng.uniform(5.0, 40.0))) for node in range(nodes)]
    for _ in range(nodes // 2):
        a, b = rng.choice(nodes, size=2, replace=False)
        resistors.append((int(a), int(b), float(rng.uniform(0.5, 5.0))))

    branches = []
    for k in range(2 * nodes):
        capacitive = bool(k % 2) if k < 4 else bool(rng.integers(2))
        a, b = rng.choice(nodes, size=2, replace=False)
        a, b = int(a), int(b)
        if rng.uniform() > floating_share:
            b = None
        if capacitive:
            value = float(rng.uniform(0.1, 1.0)) * step / 4.0
        else:
            value = step / float(rng.uniform(0.05, 0.5))
        branches.append(Branch(a, b, capacitive, value))

    switches = []
    for _ in range(cm.SWITCHES):
        a, b = rng.choice(nodes, size=2, replace=False)
        b = int(b) if rng.uniform() < 0.5 else None
        switches.append(Switch(int(a), b, ron=float(rng.uniform(0.01, 0.05)),
                               roff=float(rng.uniform(50.0, 100.0))))

    if select is None:
        select = tuple(int(x) for x in rng.choice(nodes, size=2, replace=False))
    source_resistance = tuple(float(x) for x in rng.uniform(0.5, 2.0, size=3))
    return Network(nodes, resistors, branches, switches, source_resistance,
                   line_impedance, select, step=step)


def converter_network(nodes=cm.NODES, step=STEP):
    """Two inverter legs on a DC link, LC filters toward two source nodes, line ends at 0 and NODES-1."""
    if nodes < 6:
        raise ValueError("the converter network needs six nodes or more")
    west, dc, grid_a, grid_b, leg_a = 0, 1, 2, 3, 4
    leg_b = nodes - 1

    def inductor(a, b, henry):
        return Branch(a, b, False, henry)

    def capacitor(a, b, farad):
        return Branch(a, b, True, farad)

    branches = [
        capacitor(dc, None, 0.5e-6),
        inductor(leg_a, grid_a, 20e-6),
        capacitor(grid_a, None, 100e-9),
        inductor(leg_b, grid_b, 15e-6),
        capacitor(grid_b, None, 100e-9),
        inductor(west, dc, 30e-6),
        capacitor(leg_a, None, 5e-9),
        capacitor(leg_b, None, 5e-9),
        capacitor(west, None, 50e-9),
        capacitor(leg_a, leg_b, 2e-9),
        inductor(grid_a, None, 40e-6),
        inductor(grid_b, grid_a, 25e-6),
    ]

    # nodes beyond six hang between the second leg and ground
    for node in range(5, nodes - 1):
        branches.append(capacitor(node, None, 20e-9))
        branches.append(inductor(node, leg_b, 30e-6))

    resistors = [(node, None, 40.0) for node in range(nodes)]
    resistors += [(leg_a, grid_a, 4.0), (leg_b, grid_b, 4.0)]
    switches = [Switch(dc, leg_a, 0.02, 25.0), Switch(leg_a, None, 0.02, 25.0),
                Switch(dc, leg_b, 0.02, 25.0), Switch(leg_b, None, 0.02, 25.0)]
    return Network(nodes, resistors, branches, switches, (0.5, 1.0, 1.0),
                   line_impedance=(20.0, 20.0), select=(grid_a, grid_b), step=step)


def ring_networks(rng, nodes=cm.NODES, step=STEP):
    """Sixteen different networks whose line ends agree on each segment of the cluster's ring."""
    segment = {}

    def impedance(key):
        if key not in segment:
            segment[key] = float(rng.uniform(10.0, 40.0))
        return segment[key]

    networks = []
    for row in range(cm.ROWS):
        for column in range(cm.COLUMNS):
            if column == 0:
                west = impedance(("west join",))
            else:
                west = impedance(("row", row, column - 1))
            if column == cm.COLUMNS - 1:
                east = impedance(("east join",))
            else:
                east = impedance(("row", row, column))
            networks.append(random_network(rng, nodes, (west, east), step=step))
    return networks
