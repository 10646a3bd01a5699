#!/usr/bin/env python3
import argparse
import sys

from spare_bad_layouts import Layout


# the spare buffer goes in front of a flop's D, its input on the net that the D leaves, as a
# metal-only ECO would wire it; the flop's name is printed for the database's copy
def main():
    parser = argparse.ArgumentParser(description="Write a copy of a spare layout's DEF with one spare buffer in use.")
    parser.add_argument("def_file")
    parser.add_argument("out_def")
    parser.add_argument("out_list")
    parser.add_argument("spare")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    flop, pin = layout.logic_pin()
    net = layout.net_of(flop, pin)
    if net is None or layout.net_of(args.spare, "A") is None:
        print(f"no net on {flop} {pin} or on {args.spare} A")
        return 1
    layout.remove_pin(flop, pin)
    layout.move_pin(args.spare, "A", net)
    layout.remove_pin(args.spare, "Y")
    layout.nets["statements"].append(["-", f"{args.spare}_Y", "(", args.spare, "Y", ")", "(", flop, pin, ")",
                                      "+", "USE", "SIGNAL", ";"])
    layout.write(args.out_def)
    with open(args.out_list, "w") as listing:
        listing.write(f"# written by tests/cases/eco2_spare_in_use.py\n{args.spare}\n")
    print(flop.replace("\\", ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
