#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a placed netlist with the enable of every clock gate tied low, and write the bench's gate checkers.")
parser.add_argument("netlist")
parser.add_argument("--netlist-out", required=True, help="copy of the netlist for the shift bench")
parser.add_argument("--include-out", required=True, help="checker instances, included by the shift bench")
parser.add_argument("--cut-scan-enable", type=int, metavar="INDEX",
                    help="also tie SE of the gate at INDEX, in file order, to 0")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# GATES
gate_pattern = re.compile(r"^(\s*)(ICG\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)(\);)", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)

gates = []
for match in gate_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match.group(6)))
    missing = [pin for pin in ("CLK", "ENA", "SE", "GCLK") if pin not in pins]
    if missing:
        sys.exit(f"clock gates: {match.group(4)} has no pin {', '.join(missing)}")
    gates.append((match.group(4), match.group(2), pins))

declared = len(re.findall(r"^\s*ICG\w+\s", text, re.M))
if declared != len(gates):
    sys.exit(f"clock gates: {declared} gate cells in {arguments.netlist}, but {len(gates)} read")
if arguments.cut_scan_enable is not None and not 0 <= arguments.cut_scan_enable < len(gates):
    sys.exit(f"clock gates: no gate {arguments.cut_scan_enable} among {len(gates)}")


def tie(match):
    body = re.sub(r"\.ENA\s*\([^()]*\)", ".ENA(1'b0)", match.group(6))
    if index[0] == arguments.cut_scan_enable:
        body = re.sub(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", body)
    index[0] += 1
    return "".join(match.group(1, 2, 3, 4, 5)) + body + match.group(7)


index = [0]
with open(arguments.netlist_out, "w") as handle:
    handle.write(gate_pattern.sub(tie, text))

# LOADS BEHIND EACH GATE
# Clock buffers and inverters are followed, and registers and macros counted
# at their clock pins.
instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.M | re.S)
loads = {}
for master, name, body in instance_pattern.findall(text):
    for pin, net in pin_pattern.findall(body):
        loads.setdefault(net, []).append((master, name, pin))
outputs = {}
for master, name, body in instance_pattern.findall(text):
    if re.match(r"^(BUF|HB|INV|CKINV)", master):
        outputs[name] = dict(pin_pattern.findall(body)).get("Y")


def behind(net, seen):
    flops = 0
    macros = 0
    for master, name, pin in loads.get(net, []):
        if name in seen:
            continue
        seen.add(name)
        if name in outputs and pin == "A":
            more = behind(outputs[name], seen)
            flops += more[0]
            macros += more[1]
        elif re.match(r"^(SDF|DFF|DHL|DLL)", master) and pin == "CLK":
            flops += 1
        elif not master.endswith(("_R", "_L", "_SL")) and pin.lower() == "clk":
            macros += 1
    return flops, macros


# CHECKERS
lines = [f"localparam int CLOCK_GATES = {len(gates)};",
         "logic [CLOCK_GATES:0] gate_failed;",
         "assign gate_failed[0] = 1'b0;"]
gated_flops = 0
for number, (name, master, pins) in enumerate(gates, 1):
    flops, macros = behind(pins["GCLK"], set())
    gated_flops += flops
    print(f"clock gate {name}: {master}, {flops} flops and {macros} macros behind it", file=sys.stderr)
    label = name.lstrip("\\")
    reference = f"dut.{name} " if name.startswith("\\") else f"dut.{name}"
    lines += [
        f'clock_gate_check #(.NAME("{label}"), .FLOPS({flops})) u_gate_{number} (',
        "  .counting   (shifting),",
        f"  .clock      ({reference}.CLK),",
        f"  .enable     ({reference}.ENA),",
        f"  .gated_clock({reference}.GCLK),",
        f"  .failed     (gate_failed[{number}])",
        ");"]
if arguments.cut_scan_enable is not None:
    cut = gates[arguments.cut_scan_enable][0].lstrip("\\")
    print(f"clock gates: SE of {cut} tied low", file=sys.stderr)
print(f"clock gates: {len(gates)} gates, enables tied low, {gated_flops} flops behind them", file=sys.stderr)

with open(arguments.include_out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
