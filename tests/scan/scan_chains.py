#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Trace the scan chains of a placed netlist and write the flop count and inversion of each as plusargs.")
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, required=True, help="number of scan_in and scan_out bits")
parser.add_argument("--through", action="append", default=[], metavar="MODULE=FLOPS",
                    help="black box whose scan_in[k] reaches scan_out[k] through FLOPS plain flops")
parser.add_argument("--out", required=True, help="plusargs file")
arguments = parser.parse_args()

through = {}
for entry in arguments.through:
    module, flops = entry.split("=")
    through[module] = int(flops)

# NETLIST
with open(arguments.netlist) as handle:
    text = handle.read()
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
net_pattern = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+"
instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)

instances = {}
loads = {}
for master, name, body in instance_pattern.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {}
    for pin, connection in pin_pattern.findall(body):
        nets = re.findall(net_pattern, connection.strip("{}"))
        nets.reverse()
        for bit, net in enumerate(nets):
            pins[(pin, bit)] = net
            loads.setdefault(net, []).append((name, pin, bit))
    instances[name] = (master, pins)

if not instances:
    sys.exit(f"scan chains: no instances read from {arguments.netlist}")


def kind(master):
    if master in through:
        return "through"
    if re.match(r"^SDF[HL]x\d+_", master):
        return "flop"
    if re.match(r"^(INV|CKINV)", master):
        return "inverter"
    if re.match(r"^(BUF|HB)", master):
        return "buffer"
    return "other"


def successors(net, inversions):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, 0, inversions))
    for name, pin, bit in loads.get(net, []):
        master, pins = instances[name]
        role = kind(master)
        if role in ("buffer", "inverter") and pin == "A":
            found += successors(pins[("Y", 0)], inversions + (role == "inverter"))
        elif role == "flop" and pin == "SI":
            found.append(("flop", name, 0, inversions))
        elif role == "through" and pin == "scan_in":
            found.append(("through", name, bit, inversions))
    return found


# CHAINS
# Spare flops stay off the chains, so they are counted apart.
spares = {name for name, (master, _) in instances.items() if kind(master) == "flop" and name.startswith("spare_")}
flop_total = sum(1 for master, _ in instances.values() if kind(master) == "flop") - len(spares)
visited = set()
lines = []
failures = 0
for chain in range(arguments.chains):
    net = f"scan_in[{chain}]"
    flops = 0
    inverters = 0
    ending = None
    while ending is None:
        found = successors(net, 0)
        if len(found) != 1:
            where = ", ".join(f"{role} {name}" for role, name, _, _ in found) or "nothing"
            print(f"scan chain {chain}: net {net} after {flops} flops reaches {where}", file=sys.stderr)
            break
        role, name, bit, inversions = found[0]
        inverters += inversions
        if role == "port":
            ending = name
        elif role == "flop":
            if name in visited:
                print(f"scan chain {chain}: flop {name} is reached twice", file=sys.stderr)
                break
            visited.add(name)
            flops += 1
            inverters += 1
            net = instances[name][1][("QN", 0)]
        else:
            flops += through[instances[name][0]]
            net = instances[name][1][("scan_out", bit)]
    if ending != f"scan_out[{chain}]":
        failures += 1
        continue
    inversion = inverters % 2
    print(f"scan chain {chain}: {flops} flops, {inverters} inversions, ends inverted {inversion}", file=sys.stderr)
    lines.append(f"+scan_length_{chain}={flops}")
    lines.append(f"+scan_inversion_{chain}={inversion}")

chained_spares = len(spares & visited)
unchained = flop_total - len(visited - spares)
print(f"scan chains: {flop_total} scan flops, {unchained} on no chain; "
      f"{len(spares)} spare flops, {chained_spares} on a chain", file=sys.stderr)
if failures or unchained or chained_spares:
    sys.exit(1)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
