#!/usr/bin/env python3
import argparse
import collections
import re

def read(path):
    rows = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            port, direction, clock, setup, hold = line.rstrip("\n").split("\t")
            rows[port] = (direction, clock, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    return rows


# Inputs give the setup and hold time needed at the pin, outputs the latest
# and earliest clock-to-output time, from slacks against zero port delays.
def figures(row, periods, setup_margin, hold_margin):
    direction, clock, setup, hold = row
    period = periods[clock]
    late = None if setup is None else period - setup_margin - setup
    if direction == "input":
        early = None if hold is None else -hold - hold_margin
    else:
        early = None if hold is None else hold + hold_margin
    return late, early


def main():
    parser = argparse.ArgumentParser(description="Port timing of a Liberty view against the layout.")
    parser.add_argument("--period", action="append", required=True, help="CLOCK=PS")
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("layout")
    parser.add_argument("view")
    parser.add_argument("report")
    arguments = parser.parse_args()
    periods = {item.split("=")[0]: float(item.split("=")[1]) for item in arguments.period}

    layout = read(arguments.layout)
    view = read(arguments.view)
    if set(layout) != set(view):
        raise SystemExit(f"compare_ports: ports differ: {sorted(set(layout) ^ set(view))[:10]}")

    groups = collections.OrderedDict()
    for port in sorted(layout, key=lambda name: (re.sub(r"\[\d+\]$", "", name), name)):
        group = re.sub(r"\[\d+\]$", "", port)
        values = [figures(side[port], periods, arguments.setup_uncertainty, arguments.hold_uncertainty) for side in (layout, view)]
        groups.setdefault((group, layout[port][0], layout[port][1]), []).append((port, values))

    lines = [arguments.title, "",
             "Inputs: setup and hold time needed at the pin. Outputs: latest and earliest clock-to-output time.",
             "Each figure is the worst bit of the port, in ps; the difference is view less layout.", "",
             "%-14s %-6s %-5s %5s | %9s %9s %7s | %9s %9s %7s" % (
                 "port", "dir", "clock", "bits", "late lay", "late view", "diff", "early lay", "early view", "diff")]
    worst = []
    for (group, direction, clock), members in groups.items():
        cells = []
        for index, pick in ((0, max), (1, max if direction == "input" else min)):
            pair = []
            for side in (0, 1):
                found = [values[side][index] for port, values in members if values[side][index] is not None]
                pair.append(pick(found) if found else None)
            cells.append(pair)
            for port, values in members:
                a, b = values[0][index], values[1][index]
                if a is not None and b is not None:
                    # The view is optimistic where it asks less of the chip than the layout needs.
                    hopeful = b - a if index == 0 or direction == "input" else a - b
                    worst.append((abs(b - a), b - a, port, "late" if index == 0 else "early", hopeful))

        def text(value):
            return "none" if value is None else "%.1f" % value

        def difference(pair):
            return "-" if None in pair else "%+.1f" % (pair[1] - pair[0])

        lines.append("%-14s %-6s %-5s %5d | %9s %9s %7s | %9s %9s %7s" % (
            group, direction[:3], clock, len(members), text(cells[0][0]), text(cells[0][1]), difference(cells[0]),
            text(cells[1][0]), text(cells[1][1]), difference(cells[1])))

    worst.sort(reverse=True)
    lines += ["", "Largest differences by bit:"]
    lines += ["  %-16s %-5s %+7.1f ps" % (port, kind, signed) for size, signed, port, kind, hopeful in worst[:8]]
    optimistic = [item for item in worst if item[4] < -1.0]
    lines += ["", f"bits compared {len(layout)}, figures compared {len(worst)}, differences over 5 ps: "
              f"{sum(1 for item in worst if item[0] > 5)}, figures on which the view is optimistic by over 1 ps: {len(optimistic)} "
              f"({' '.join(sorted({re.sub(r'[[][0-9]+[]]$', '', item[2]) + ' ' + item[3] for item in optimistic}))})"]
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
