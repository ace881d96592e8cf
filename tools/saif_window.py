#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="Cut the simulator's SAIF to the window that its run log gives.")
    parser.add_argument("--log", required=True, help="run log with FIGURE window_start_ps and window_end_ps")
    parser.add_argument("--top", required=True, help="the testbench's top module, the only scope kept")
    parser.add_argument("--out", required=True)
    parser.add_argument("saif")
    arguments = parser.parse_args()

    run = figures(arguments.log)
    if "window_start_ps" not in run or "window_end_ps" not in run:
        sys.exit(f"saif_window: {arguments.log} gives no window")
    with open(arguments.saif) as handle:
        text = handle.read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        sys.exit(f"saif_window: {arguments.saif} has no TIMESCALE or DURATION")
    unit_ps = int(scale.group(1)) * UNITS[scale.group(2)]
    start = round(run["window_start_ps"] / unit_ps)
    end = round(run["window_end_ps"] / unit_ps)
    # The run log gives whole picoseconds.
    if abs(int(duration.group(1)) - end) * unit_ps > 1.0:
        sys.exit(f"saif_window: DURATION {duration.group(1)} is not the window's end {end}")
    end = int(duration.group(1))

    # The simulator counts toggles and high time from $dumpvars, but its
    # DURATION and every T0 from time 0. The time before the window is taken
    # off both, so that the activity is that of the window alone.
    negative = 0

    def low_time(match):
        nonlocal negative
        value = int(match.group(1)) - start
        if value < 0:
            negative += 1
        return f"(T0 {value})"

    # Packages and every other top scope are written beside the testbench,
    # although the timer reads one top scope only.
    parts = re.split(r"(?m)^(?= \(INSTANCE )", text)
    kept = [part for part in parts[1:] if re.match(rf" \(INSTANCE {re.escape(arguments.top)}\n", part)]
    if len(kept) != 1:
        sys.exit(f"saif_window: {arguments.saif} has no top scope {arguments.top}")
    body = kept[0]
    if parts[1:].index(body) == len(parts) - 2:
        body = body[: body.rstrip().rfind(")")]
    text = parts[0] + body.rstrip() + "\n)\n"

    text = text.replace(duration.group(0), f"(DURATION {end - start})", 1)
    text = re.sub(r"\(T0 (\d+)\)", low_time, text)
    if negative:
        sys.exit(f"saif_window: {negative} nets were low for less than the time before the window")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"saif_window: {arguments.out} covers {(end - start) * unit_ps:.0f} ps")


if __name__ == "__main__":
    main()
