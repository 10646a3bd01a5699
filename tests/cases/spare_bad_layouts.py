#!/usr/bin/env python3
import argparse
import os
import sys

GROUP = "g05"


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().splitlines()
        self.components = self.section("COMPONENTS")
        self.nets = self.section("NETS")

    def section(self, name):
        start = next(k for k, line in enumerate(self.lines) if line.startswith(f"{name} "))
        end = self.lines.index(f"END {name}", start)
        statements = []
        text = []
        for line in self.lines[start + 1:end]:
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(text).split())
                text = []
        return {"start": start, "end": end, "statements": statements}

    def write(self, path):
        lines = list(self.lines)
        for name, section in (("NETS", self.nets), ("COMPONENTS", self.components)):
            body = ["    " + " ".join(words) for words in section["statements"]]
            lines[section["start"]:section["end"]] = [f"{name} {len(body)} ;"] + body
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def component(self, name):
        return next(words for words in self.components["statements"] if words[1] == name)

    def pins(self, words):
        end = words.index("+") if "+" in words else len(words) - 1
        return [(words[k + 1], words[k + 2]) for k in range(2, end - 3, 4) if words[k] == "("]

    def net_of(self, cell, pin):
        for words in self.nets["statements"]:
            if (cell, pin) in self.pins(words):
                return words
        return None

    def remove_pin(self, cell, pin):
        words = self.net_of(cell, pin)
        if words is None:
            return None
        end = words.index("+") if "+" in words else len(words) - 1
        for k in range(2, end - 3, 4):
            if words[k:k + 4] == ["(", cell, pin, ")"]:
                del words[k:k + 4]
                return words
        raise ValueError(f"no pin {cell} {pin}")

    def add_pin(self, words, cell, pin):
        end = words.index("+") if "+" in words else len(words) - 1
        words[end:end] = ["(", cell, pin, ")"]

    def move_pin(self, cell, pin, target):
        self.remove_pin(cell, pin)
        self.add_pin(target, cell, pin)

    def masters(self):
        return {words[1]: words[2] for words in self.components["statements"]}

    # flops of a chain from its scan input, on a placed layout without buffers on the chain
    def chain(self, index):
        masters = self.masters()
        nets = {pin: words for words in self.nets["statements"] for pin in self.pins(words)}
        net = nets.get(("PIN", f"w_scan_in[{index}]"))
        flops = []
        while net is not None:
            loads = [c for c, p in self.pins(net) if p == "SI" and masters.get(c, "").startswith("SDFH")]
            if len(loads) != 1:
                break
            flops.append(loads[0])
            net = nets.get((loads[0], "QN"))
        return flops

    def logic_pin(self):
        masters = self.masters()
        flop = next(name for name, master in masters.items()
                    if master.startswith("SDFH") and not name.startswith("spare_"))
        return flop, "D"


def group_missing_xor2(layout):
    cell = f"spare_{GROUP}_xor2"
    layout.components["statements"].remove(layout.component(cell))
    for pin in ("A", "B", "Y"):
        layout.remove_pin(cell, pin)


def input_on_logic_net(layout):
    flop, pin = layout.logic_pin()
    layout.move_pin(f"spare_{GROUP}_nand2a", "A", layout.net_of(flop, pin))


def output_to_logic_pin(layout):
    flop, pin = layout.logic_pin()
    cell = f"spare_{GROUP}_inva"
    layout.remove_pin(cell, "Y")
    layout.remove_pin(flop, pin)
    layout.nets["statements"].append(["-", f"{cell}_Y", "(", cell, "Y", ")", "(", flop, pin, ")",
                                      "+", "USE", "SIGNAL", ";"])


def tie_to_logic_pin(layout):
    flop, pin = layout.logic_pin()
    layout.move_pin(flop, pin, layout.net_of(f"spare_{GROUP}_tielo", "L"))


def master_changed(layout):
    layout.component(f"spare_{GROUP}_xor2")[2] = "XOR2x1_ASAP7_75t_R"


# the flop's successor takes the flop's scan input, and the flop keeps none
def flop_off_chain(layout):
    cell = f"spare_{GROUP}_sdff"
    before = layout.remove_pin(cell, "SI")
    after = layout.net_of(cell, "QN")
    for other, pin in layout.pins(after):
        if (other, pin) != (cell, "QN"):
            layout.move_pin(other, pin, before)


# the first spare flop of chain 0 and a flop of chain 1 trade places, so that each chain holds
# an odd number of spares while the chains keep their lengths
def spare_flops_traded(layout):
    spare = next(c for c in layout.chain(0) if c.startswith("spare_"))
    other = next(c for c in layout.chain(1)[1:] if not c.startswith("spare_"))
    swapped = {spare: other, other: spare}
    for words in layout.nets["statements"]:
        end = words.index("+") if "+" in words else len(words) - 1
        for k in range(2, end - 3, 4):
            if words[k] == "(" and words[k + 1] in swapped and words[k + 2] in ("SI", "QN"):
                words[k + 1] = swapped[words[k + 1]]


def spare_placed(layout):
    words = layout.component(f"spare_{GROUP}_xor2")
    words[words.index("FIXED")] = "PLACED"


# the south-west group moves 4.32 um up and right, away from the corner
def group_moved(layout):
    for words in layout.components["statements"]:
        if words[1].startswith("spare_g00_"):
            index = words.index("FIXED")
            words[index + 2] = str(int(words[index + 2]) + 4320)
            words[index + 3] = str(int(words[index + 3]) + 4320)


CASES = [group_missing_xor2, input_on_logic_net, output_to_logic_pin, tie_to_logic_pin, master_changed,
         flop_off_chain, spare_flops_traded, spare_placed, group_moved]


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of the spare tile's placed DEF.")
    parser.add_argument("placed_def")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    for case in CASES:
        layout = Layout(args.placed_def)
        try:
            case(layout)
        except (StopIteration, ValueError, AttributeError, TypeError) as error:
            print(f"{case.__name__}: the layout lacks what the case changes ({error!r})")
            return 1
        layout.write(os.path.join(args.out_dir, f"{case.__name__}.def"))
        print(f"wrote {case.__name__}.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
