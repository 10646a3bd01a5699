import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--layer", default="M9")
arguments = parser.parse_args()

die = None
units = 1000.0
straps = {"VDD": [], "VSS": []}
net = None
in_special = False
with open(arguments.def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(rf"{arguments.layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and net in straps:
                width, x0, y0, x1, y1 = (float(value) / units for value in match.groups())
                if x0 == x1:
                    straps[net].append((x0 - width / 2, x0 + width / 2, min(y0, y1), max(y0, y1)))

if die is None or not straps["VDD"] or not straps["VSS"]:
    raise SystemExit(f"{arguments.def_file}: no die area or no {arguments.layer} straps on VDD and VSS")

# pads of both rails on a checkerboard at half the pitch of each, centred on the die
# each pad feeds the straps of its own rail under it at three points along them
step = arguments.pitch / 2
half = arguments.pad / 2
columns = int((die[2] - die[0] - arguments.pad) // step) + 1
rows = int((die[3] - die[1] - arguments.pad) // step) + 1
x_start = die[0] + (die[2] - die[0] - (columns - 1) * step) / 2
y_start = die[1] + (die[3] - die[1] - (rows - 1) * step) / 2

sources = {"VDD": [], "VSS": []}
pads = {"VDD": 0, "VSS": 0}
for i in range(columns):
    for j in range(rows):
        rail = "VDD" if (i + j) % 2 == 0 else "VSS"
        x = x_start + i * step
        y = y_start + j * step
        under = [s for s in straps[rail] if s[0] < x + half and s[1] > x - half and s[2] <= y - half and s[3] >= y + half]
        if not under:
            raise SystemExit(f"no {rail} strap under the pad at {x:.1f} {y:.1f}")
        pads[rail] += 1
        for left, right, _, _ in under:
            centre = round((max(left, x - half) + min(right, x + half)) / 2, 3)
            for offset in (-half / 2, 0.0, half / 2):
                sources[rail].append((centre, round(y + offset, 3)))

print(f"# {pads['VDD']} VDD and {pads['VSS']} VSS pads of {arguments.pad:g} um, {arguments.pitch:g} um apart on each rail")
for rail in ("VDD", "VSS"):
    points = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
    print(f"sources.{rail} = [{points}]")
