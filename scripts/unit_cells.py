#!/usr/bin/env python3
import argparse
import collections
import gzip
import re

UNITS = {
    "ula_slice": [
        (r"g_lane\[\d+\]\.u_lane\.u_accum\.", "accumulators"),
        (r"g_lane\[\d+\]\.u_lane\.", "lanes"),
        (r"u_solver\.", "solver"),
        (r"u_sums_store\.", "sums store"),
        (r"u_bin_store\.", "bin store control"),
        (r"u_capture\.", "capture"),
        (r"u_report\.", "report"),
        (r"u_ctrl\.", "slice control"),
        (r"u_alloc\.", "allocation map"),
        (r"u_corr_store\.", "corrections store"),
    ],
    "katla_ula": [
        (r"u_skid\d\.", "bin skid buffers"),
        (r"u_collector\.u_evm\.", "EVM divider"),
        (r"u_collector\.", "report collector"),
        (r"u_sequencer\.", "job sequencer"),
        (r"u_apb_regs\.", "APB registers"),
        (r"u_bridge\.", "APB bridge"),
        (r"u_sync_\w+\.", "reset synchronizers"),
    ],
}
OTHER = "ports and glue"


# LIBERTY PIN DIRECTIONS

def output_pins(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():stop])
                if direction and direction.group(1) == "output":
                    outputs[cell.group(1)].add(pin.group(1))
    return outputs


# NETLIST

def instances(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    found = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins.append((pin, net.strip()))
        found.append((master, name.lstrip("\\"), pins))
    return found


def unit_of(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None if re.match(r"_\d+_$", name) else OTHER


def main():
    parser = argparse.ArgumentParser(description="Cells of a synthesized netlist by unit.")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, for pin directions")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lib)
    rules = UNITS[arguments.level]
    cells = instances(arguments.netlist)

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins:
            (drivers if pin in outputs.get(master, ()) else loads)[net].append(index)

    owner = [unit_of(name, rules) if "_ASAP7_75t_" in master else None for master, name, pins in cells]
    standard = [index for index, (master, name, pins) in enumerate(cells) if "_ASAP7_75t_" in master]
    named = {index for index in standard if owner[index] is not None}

    # NEAREST NAMED CELLS
    # Synthesis keeps only the registers' hierarchical names. Every other cell
    # counts with the unit whose named cells it feeds, nearest first, and a cell
    # that feeds none with the named cells that feed it.
    def search(start, forward):
        seen = {start}
        frontier = [start]
        while frontier:
            votes = collections.Counter()
            following = []
            for index in frontier:
                master, name, pins = cells[index]
                for pin, net in pins:
                    is_output = pin in outputs.get(master, ())
                    if is_output != forward:
                        continue
                    for other in (loads if forward else drivers)[net]:
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in named:
                            votes[owner[other]] += 1
                        elif "_ASAP7_75t_" in cells[other][0]:
                            following.append(other)
            if votes:
                return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = following
        return None

    counts = collections.Counter()
    flops = collections.Counter()
    for index in standard:
        unit = owner[index]
        if unit is None:
            unit = search(index, True) or search(index, False) or OTHER
        counts[unit] += 1
        if re.match(r"(DFF|SDF|DHL|DLL|ICG)", cells[index][0]):
            flops[unit] += 1
    macros = collections.Counter(master for master, name, pins in cells if "_ASAP7_75t_" not in master)

    order = [unit for pattern, unit in rules if unit in counts]
    order = list(dict.fromkeys(order)) + ([OTHER] if OTHER in counts else [])
    total = sum(counts.values())
    print("%-22s %8s %7s %7s" % ("unit", "cells", "flops", "share"))
    for unit in order:
        print("%-22s %8d %7d %6.1f%%" % (unit, counts[unit], flops[unit], 100.0 * counts[unit] / total))
    print("%-22s %8d %7d %6.1f%%" % ("total", total, sum(flops.values()), 100.0))
    for master, count in sorted(macros.items()):
        print("macro %-32s %d" % (master, count))


if __name__ == "__main__":
    main()
