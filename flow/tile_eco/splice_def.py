import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Put the changed nets' routing into the patched DEF, "
                                 "and check that every other net is routed as in the released DEF.")
parser.add_argument("--patched", required=True, help="DEF of the patched placement")
parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
parser.add_argument("--release", required=True, help="DEF of the released layout")
parser.add_argument("--changed", required=True, help="list of changed nets, with their kinds")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"ERROR: {message}")


def read_lines(path):
    with open(path) as channel:
        return channel.read().split("\n")


def section(lines, name, path):
    """Index of the header line and of the END line of a DEF section."""
    header = re.compile(rf"{name} \d+ ;$")
    starts = [index for index, line in enumerate(lines) if line.startswith(name) and header.match(line)]
    ends = [index for index, line in enumerate(lines) if line == f"END {name}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path}: no single {name} section")
    return starts[0], ends[0]


def entries(lines, name, path):
    """Each net of a section by name, as its lines, in the order of the file."""
    start, end = section(lines, name, path)
    count = int(lines[start].split()[1])
    nets = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if current is not None:
                fail(f"{path}: net {current} in {name} does not end before '{line[:60]}'")
            current = line.split()[1]
            if current in nets:
                fail(f"{path}: net {current} is twice in {name}")
            nets[current] = []
            order.append(current)
        elif current is None:
            fail(f"{path}: cannot read '{line[:60]}' in {name}")
        nets[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"{path}: net {current} in {name} does not end")
    if len(order) != count:
        fail(f"{path}: {name} says {count} nets and holds {len(order)}")
    return nets, order


def routing(lines):
    text = " ".join(line.strip() for line in lines).rstrip(" ;")
    if "+ ROUTED " not in text:
        return set()
    return {part.strip() for part in text.split("+ ROUTED ", 1)[1].split(" NEW ")}


def connections(text):
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


changed = {}
for line in read_lines(arguments.changed):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 2:
        fail(f"{arguments.changed}: cannot read '{line}'")
    changed[fields[0]] = fields[1]
removed = {name for name, kind in changed.items() if kind == "removed"}
routed_names = {name for name, kind in changed.items() if kind != "removed"}
new_names = {name for name, kind in changed.items() if kind == "new"}

patched_lines = read_lines(arguments.patched)
routed_lines = read_lines(arguments.routed)
release_lines = read_lines(arguments.release)
patched, patched_order = entries(patched_lines, "NETS", arguments.patched)
routed, _ = entries(routed_lines, "NETS", arguments.routed)
release, _ = entries(release_lines, "NETS", arguments.release)

# the changed nets' routing, with the connections of the patched layout
for name in sorted(routed_names):
    if name not in patched:
        fail(f"changed net {name} is not in {arguments.patched}")
    if name not in routed:
        fail(f"changed net {name} is not in {arguments.routed}")
    if connections(" ".join(routed[name])) != connections(" ".join(patched[name])):
        fail(f"changed net {name} has other connections in {arguments.routed}")
    if not any("+ ROUTED" in line for line in routed[name]):
        fail(f"changed net {name} has no routing in {arguments.routed}")

# nets that the routing session kept as wires must come back as they went in
for name, lines in routed.items():
    if name not in routed_names and any("+ ROUTED" in line for line in lines) and lines != patched.get(name):
        fail(f"held net {name} was routed anew in {arguments.routed}")

start, end = section(patched_lines, "NETS", arguments.patched)
spliced = patched_lines[:start + 1]
for name in patched_order:
    spliced += routed[name] if name in routed_names else patched[name]
spliced += patched_lines[end:]

# every other net routed exactly as released
final, final_order = entries(spliced, "NETS", arguments.output)
faults = []
for name in final_order:
    if name in routed_names:
        continue
    if name not in release:
        faults.append(f"{name} is not in the released layout and not listed as new")
    elif final[name] != release[name]:
        faults.append(f"{name} differs from the released layout")
for name in release:
    if name not in final and name not in removed:
        faults.append(f"{name} is gone and not listed as removed")
for name in removed:
    if name in final:
        faults.append(f"{name} is listed as removed and still there")
for name in new_names:
    if name in release:
        faults.append(f"{name} is listed as new and was in the released layout")

# supply wiring and pins as released
for name in ("SPECIALNETS", "PINS"):
    first, last = section(spliced, name, arguments.output)
    release_first, release_last = section(release_lines, name, arguments.release)
    if spliced[first:last + 1] != release_lines[release_first:release_last + 1]:
        faults.append(f"{name} differs from the released layout")

if faults:
    for fault in faults[:20]:
        print(f"held net: {fault}")
    fail(f"{len(faults)} faults against the released layout")

with open(arguments.output, "w") as channel:
    channel.write(f"# written by flow/tile_eco/splice_def.py: {arguments.patched} with the changed nets of {arguments.routed}\n")
    channel.write("\n".join(spliced))

held = len(final_order) - len(routed_names)
kept = removed_parts = added = 0
for name in routed_names - new_names:
    before, after = routing(release[name]), routing(final[name])
    kept += len(before & after)
    removed_parts += len(before - after)
    added += len(after - before)
print(f"released nets rerouted: {kept} of their wires and vias kept, {removed_parts} removed, {added} added")
print(f"nets rerouted {len(routed_names)} ({len(routed_names) - len(new_names)} released, {len(new_names)} new), "
      f"{len(removed)} removed")
print(f"held nets {held}, every one as in the released layout")
