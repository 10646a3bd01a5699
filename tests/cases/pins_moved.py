#!/usr/bin/env python3
import argparse
import decimal
import os
import re
import sys

# one track of the edge pins' M4 and of the south pins' M5
TRACK = decimal.Decimal("0.048")


class ProbeError(Exception):
    pass


def pin_span(text, pin):
    match = re.search(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", text, re.S)
    if not match:
        raise ProbeError(f"no pin {pin}")
    return match.start() + 1, match.end()


def moved(text, pin):
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        raise ProbeError("no SIZE")
    width = decimal.Decimal(size.group(1))
    start, end = pin_span(text, pin)
    rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start, end)
    if not rect:
        raise ProbeError(f"pin {pin} has no RECT")
    x0, y0, x1, y1 = (decimal.Decimal(value) for value in rect.groups())

    # a pin on the west or east edge moves along y, one on the south or north edge along x
    if x0 == 0 or x1 == width:
        y0, y1 = y0 + TRACK, y1 + TRACK
    else:
        x0, x1 = x0 + TRACK, x1 + TRACK
    return text[:rect.start(1)] + f"{x0} {y0} {x1} {y1}" + text[rect.end(4):]


def relayered(text, pin, layer):
    start, end = pin_span(text, pin)
    match = re.compile(r"LAYER (\S+) ;").search(text, start, end)
    if not match:
        raise ProbeError(f"pin {pin} has no LAYER")
    if match.group(1) == layer:
        raise ProbeError(f"pin {pin} is on {layer} already")
    return text[:match.start(1)] + layer + text[match.end(1):]


def swapped(text, first, second):
    spans = sorted([pin_span(text, first), pin_span(text, second)])
    (start_a, end_a), (start_b, end_b) = spans
    return text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]


def without_shape(text, pin):
    start, end = pin_span(text, pin)
    block = re.sub(r"\n\s*RECT [^;]*;", "", text[start:end])
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of a LEF on which the pin comparison must fail.")
    parser.add_argument("reference", help="the reference LEF")
    parser.add_argument("out", help="folder of the copies")
    parser.add_argument("--moved", default="e_res_valid")
    parser.add_argument("--relayered", default="w_cfg_data[3]")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--swapped", nargs=2, default=["e_step_valid", "w_step_valid"])
    parser.add_argument("--shapeless", default="rst_n")
    args = parser.parse_args()

    try:
        with open(args.reference) as handle:
            text = handle.read()
        copies = {
            "pin_moved_one_track.lef": moved(text, args.moved),
            "pin_on_other_layer.lef": relayered(text, args.relayered, args.layer),
            "pins_swapped.lef": swapped(text, *args.swapped),
            "pin_without_shape.lef": without_shape(text, args.shapeless),
            "truncated.lef": text[:pin_span(text, args.moved)[1]],
        }
        os.makedirs(args.out, exist_ok=True)
        for name, copy in copies.items():
            if copy == text:
                raise ProbeError(f"{name} is the same as the reference")
            with open(os.path.join(args.out, name), "w") as handle:
                handle.write(copy)
    except (ProbeError, OSError, decimal.InvalidOperation) as error:
        print(f"pins_moved: {error}")
        return 1
    print(f"pins_moved: {len(copies)} bad copies of {args.reference} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
