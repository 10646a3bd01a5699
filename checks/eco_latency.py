#!/usr/bin/env python3
import argparse
import sys

COLUMNS = ["register", "side", "clock_pin", "early_rise", "late_rise", "early_fall", "late_fall"]


class TableError(Exception):
    pass


def read_table(path):
    registers = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise TableError(f"{path}:{number}: the header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(fields)} fields")
            try:
                times = [float(value) for value in fields[3:]]
            except ValueError:
                raise TableError(f"{path}:{number}: a time is not a number")
            if fields[0] in registers:
                raise TableError(f"{path}:{number}: {fields[0]} twice")
            registers[fields[0]] = (fields[1], fields[2], times)
    if not registers:
        raise TableError(f"{path}: no port register")
    return registers


def main():
    parser = argparse.ArgumentParser(description="Compare the port registers' clock latency of two tile layouts.")
    parser.add_argument("release", help="table of the release layout")
    parser.add_argument("eco", help="table of the ECO layout")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--bound", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    try:
        release = read_table(args.release)
        eco = read_table(args.eco)
    except (TableError, OSError) as error:
        print(f"LATENCY FAIL {args.corner}: {error}")
        return 1

    misses = []
    for name in sorted(set(release) - set(eco)):
        misses.append(f"{name} is a port register of the release only")
    for name in sorted(set(eco) - set(release)):
        misses.append(f"{name} is a port register of the ECO only")
    worst = (-1.0, "no register")
    over = 0
    for name in sorted(set(release) & set(eco)):
        old_side, old_pin, old_times = release[name]
        new_side, new_pin, new_times = eco[name]
        if (old_side, old_pin) != (new_side, new_pin):
            misses.append(f"{name}: {old_side} at {old_pin} against {new_side} at {new_pin}")
        for column, old, new in zip(COLUMNS[3:], old_times, new_times):
            change = new - old
            if abs(change) > worst[0]:
                worst = (abs(change), f"{name}/{old_pin} {column}, {old:.3f} to {new:.3f} ps")
            if abs(change) > args.bound:
                over += 1
                if over <= 10:
                    misses.append(f"{name}/{old_pin} {column} moved by {change:+.3f} ps, over {args.bound:g} ps")
    if over > 10:
        misses.append(f"... {over} clock arrivals over {args.bound:g} ps in all")

    print(f"{args.corner}: {len(release)} port registers in the release, {len(eco)} in the ECO")
    if worst[0] > 0:
        print(f"{args.corner}: largest change {worst[0]:.3f} ps at {worst[1]}")
    else:
        print(f"{args.corner}: largest change 0.000 ps, every clock arrival equal")
    for text in misses:
        print(f"FAIL: {text}")
    if misses:
        print(f"LATENCY FAIL {args.corner}: {len(misses)} misses")
        return 1
    print(f"LATENCY PASS {args.corner}: every port register within {args.bound:g} ps of the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
