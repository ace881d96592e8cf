#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def split_top_level(text):
    items = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [" ".join(item.split()) for item in items if item.strip()]


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("lockstep: unbalanced parentheses in a module header")


# MODULE HEADER
def read_header(path, module):
    with open(path) as handle:
        text = strip_comments(handle.read())
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b\s*", text)
    if not found:
        sys.exit(f"lockstep: no module {module} in {path}")
    position = found.end()

    parameters = []
    if text[position] == "#":
        open_at = text.index("(", position)
        close_at = closing(text, open_at)
        for item in split_top_level(text[open_at + 1:close_at]):
            declared = re.match(r"(?:parameter\s+)?(.*?)(\w+)\s*=\s*(.+)$", item)
            if not declared:
                sys.exit(f"lockstep: parameter not understood: {item}")
            parameters.append({"type": declared.group(1).strip(), "name": declared.group(2),
                               "default": declared.group(3).strip()})
        position = close_at + 1

    open_at = text.index("(", position)
    close_at = closing(text, open_at)
    ports = []
    direction = None
    kind = "logic"
    for item in split_top_level(text[open_at + 1:close_at]):
        declared = re.match(r"(input|output|inout)?\s*(logic|wire|reg|bit)?\s*(signed\s*)?((?:\[[^\]]+\]\s*)*)(\w+)$",
                            item)
        if not declared:
            sys.exit(f"lockstep: port not understood: {item}")
        if declared.group(1):
            direction = declared.group(1)
            kind = declared.group(2) or "logic"
        if direction is None:
            sys.exit(f"lockstep: port {item} has no direction")
        dimensions = re.sub(r"\s+", "", declared.group(4))
        signed = "signed " if declared.group(3) else ""
        ports.append({"direction": direction, "type": f"{kind} {signed}{dimensions}".strip(),
                      "dimensions": dimensions, "name": declared.group(5)})
    return parameters, ports


# RENAMED COPY OF ONE LEVEL
def copy_level(arguments):
    listing = subprocess.run([sys.executable, os.path.join(SCRIPTS, "design_files.py"), arguments.top,
                              "--design", arguments.design], cwd=arguments.tree, capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"lockstep: no file list for {arguments.top} in {arguments.tree}:\n{listing.stderr}")
    files = listing.stdout.split()
    if not files:
        sys.exit(f"lockstep: the file list of {arguments.top} in {arguments.tree} is empty")
    files += sorted(os.path.relpath(path, arguments.tree)
                    for pattern in arguments.models for path in glob.glob(os.path.join(arguments.tree, pattern)))

    texts = {}
    for path in files:
        with open(os.path.join(arguments.tree, path)) as handle:
            texts[path] = handle.read()
    declared = set()
    for text in texts.values():
        declared.update(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)",
                                   strip_comments(text), re.M))
    if arguments.top not in declared:
        sys.exit(f"lockstep: {arguments.top} is declared in none of its files")

    # Every use of a declared name takes the prefix, so instances, imports and
    # scoped names follow their units. Cells of the kit are left as they are.
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    os.makedirs(arguments.out, exist_ok=True)
    written = []
    for path in files:
        target = os.path.join(arguments.out, arguments.prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda found: arguments.prefix + found.group(1), texts[path]))
        written.append(target)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"lockstep: {len(written)} files of {arguments.top} from {arguments.tree}, "
          f"{len(declared)} units renamed with {arguments.prefix}")


# WRAPPER
def port_table(ports):
    return {port["name"]: (port["direction"], port["dimensions"]) for port in ports}


def write_wrapper(arguments):
    with open(arguments.design) as handle:
        clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    release_top = arguments.release_prefix + arguments.top
    current_top = arguments.current_prefix + arguments.top
    release_parameters, release_ports = read_header(arguments.release_file, release_top)
    current_parameters, current_ports = read_header(arguments.current_file, current_top)

    # Port lists must agree before anything is compared.
    release_table = port_table(release_ports)
    current_table = port_table(current_ports)
    def describe(entry):
        return " ".join(filter(None, entry)) if entry else "absent"

    faults = []
    for name in sorted(set(release_table) | set(current_table)):
        old = release_table.get(name)
        new = current_table.get(name)
        if old != new:
            faults.append(f"  {name}: release {describe(old)}, current {describe(new)}")
    release_values = {item["name"]: (item["type"], item["default"]) for item in release_parameters}
    current_values = {item["name"]: (item["type"], item["default"]) for item in current_parameters}
    for name in sorted(set(release_values) | set(current_values)):
        old = release_values.get(name)
        new = current_values.get(name)
        if old != new:
            faults.append(f"  parameter {name}: release {describe(old)}, current {describe(new)}")
    if faults:
        print(f"lockstep: the ports of {arguments.top} differ between the release and the current RTL:")
        print("\n".join(faults))
        sys.exit(1)
    missing = [clock for clock in clocks if current_table.get(clock, ("",))[0] != "input"]
    if missing:
        sys.exit(f"lockstep: clocks {', '.join(missing)} are not inputs of {arguments.top}")

    outputs = [port for port in current_ports if port["direction"] == "output"]
    inouts = [port for port in current_ports if port["direction"] == "inout"]
    if inouts:
        sys.exit(f"lockstep: inout ports are not supported: {', '.join(port['name'] for port in inouts)}")

    # HEADER AND INSTANCES
    if current_parameters:
        lines = [" ".join(filter(None, ["  parameter", item["type"], item["name"], "=", item["default"]]))
                 for item in current_parameters]
        parameter_header = "#(\n" + ",\n".join(lines) + "\n) "
        parameter_map = "#(" + ", ".join(f".{item['name']}({item['name']})" for item in current_parameters) + ") "
    else:
        parameter_header = ""
        parameter_map = ""
    port_lines = ",\n".join(f"  {port['direction']:<6} {port['type']:<14} {port['name']}" for port in current_ports)
    declarations = "\n".join(f"  {port['type']:<14} release_{port['name']};" for port in outputs)

    def connections(release):
        lines = []
        for port in current_ports:
            signal = port["name"]
            if release and port["direction"] == "output":
                signal = "release_" + signal
            lines.append(f"    .{port['name']} ({signal})")
        return ",\n".join(lines)

    # EDGES AND COMPARISONS
    edges = []
    for clock in clocks:
        edges.append(f"  always @(posedge {clock}) begin\n    {clock}_cycles++;\n"
                     f"    compare_outputs(\"{clock} rising\");\n  end\n")
        edges.append(f"  always @(negedge {clock}) begin\n    compare_outputs(\"{clock} falling\");\n  end\n")
    counters = "\n".join(f"  longint {clock}_cycles = 0;" for clock in clocks)
    cycle_format = ", ".join(f"{clock} cycle %0d" for clock in clocks)
    cycle_values = ", ".join(f"{clock}_cycles" for clock in clocks)
    masks = []
    if arguments.masks:
        with open(arguments.masks, "rb") as handle:
            masks = [entry for entry in tomllib.load(handle).get("mask", []) if entry["level"] == arguments.top]
    masked_ports = {}
    output_names = {port["name"] for port in outputs}
    for entry in masks:
        for key in ("port", "valid", "reason"):
            if not entry.get(key):
                sys.exit(f"lockstep: a mask of {arguments.top} has no {key}")
        if entry["port"] not in output_names or entry["valid"] not in output_names:
            sys.exit(f"lockstep: mask {entry['port']} with {entry['valid']}: not outputs of {arguments.top}")
        masked_ports[entry["port"]] = (len(masked_ports), entry["valid"])

    comparisons = []
    for port in outputs:
        name = port["name"]
        values = (f"$bits({name}), $sampled({name}), $sampled(release_{name}),\n"
                  f"          $sformatf(\"%h\", $sampled({name})), $sformatf(\"%h\", $sampled(release_{name})), edge_name")
        comparisons.append(f"    if ($sampled({name}) !== $sampled(release_{name})) begin")
        if name in masked_ports:
            slot, valid = masked_ports[name]
            comparisons.append(
                f"      if (!masked({slot}, $sampled({valid}) !== 1'b1 && $sampled(release_{valid}) !== 1'b1,\n"
                f"          \"{name}\", {values})) begin\n"
                f"        differences++;\n"
                f"      end")
        else:
            comparisons.append(f"      differences++;\n      report_difference(\"{name}\", {values});")
        comparisons.append("    end")
    mask_summary = []
    for name, (slot, valid) in masked_ports.items():
        mask_summary.append(f"    if (masked_edges[{slot}] != 0) begin\n"
                            f"      masks = {{masks, $sformatf(\", {name} [%s] unknown on one side with {valid} low "
                            f"at %0d edges\", bit_ranges(masked_bits[{slot}]), masked_edges[{slot}])}};\n"
                            f"    end")
    output_bits = " + ".join(f"$bits({port['name']})" for port in outputs)
    width_check = " || ".join(f"$bits({port['name']}) > 1024" for port in outputs)

    with open(arguments.template) as handle:
        text = handle.read()
    fields = {
        "TOP": arguments.top,
        "RELEASE": arguments.release,
        "PARAMETERS": parameter_header,
        "PORTS": port_lines,
        "RELEASE_OUTPUTS": declarations,
        "RELEASE_TOP": release_top,
        "CURRENT_TOP": current_top,
        "PARAMETER_MAP": parameter_map,
        "RELEASE_CONNECTIONS": connections(True),
        "CURRENT_CONNECTIONS": connections(False),
        "COUNTERS": counters,
        "CYCLE_FORMAT": cycle_format,
        "CYCLE_VALUES": cycle_values,
        "COMPARISONS": "\n".join(comparisons),
        "MASK_SLOTS": str(max(1, len(masked_ports))),
        "MASK_SUMMARY": "\n".join(mask_summary),
        "WIDTH_CHECK": width_check,
        "EDGES": "\n".join(edges).rstrip("\n"),
        "OUTPUT_COUNT": str(len(outputs)),
        "OUTPUT_BITS": output_bits,
    }
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    leftover = re.findall(r"@[A-Z_]+@", text)
    if leftover:
        sys.exit(f"lockstep: fields left in the template: {', '.join(sorted(set(leftover)))}")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"lockstep: {arguments.top} wrapper with {len(outputs)} outputs compared on "
          f"{' and '.join(clocks)}, ports equal in both RTLs")
    for entry in masks:
        print(f"lockstep: {entry['port']} may be unknown on one side while {entry['valid']} is low")


# BENCH TESTS
def list_tests(arguments):
    with open(arguments.design) as handle:
        bench = json.load(handle)["bench"]
    names = []
    for entry in bench.get("plusargs", []):
        found = re.search(r"\+test=(\w+)", entry)
        if found:
            names.append(found.group(1))
    if not names:
        sys.exit(f"lockstep: {arguments.design} names no bench test")
    print(" ".join(names))


# VERDICT OF ONE RUN
def judge(arguments):
    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        lines = []
    passed = [line for line in lines if line.startswith("LOCKSTEP PASS")]
    differences = [line for line in lines if line.startswith(("LOCKSTEP DIFF", "LOCKSTEP FAIL"))]
    faults = list(differences)
    if arguments.exit != 0:
        faults.append(f"the simulator exited with {arguments.exit}")
    if not differences and not passed:
        faults.append("no LOCKSTEP PASS line")
    edges = re.search(r" at (\d+) edges", passed[0]) if passed else None
    if passed and (not edges or int(edges.group(1)) == 0):
        faults.append("no clock edge was compared")
    if arguments.bench and not any(line.startswith("BENCH PASS") for line in lines):
        verdict = [line for line in lines if line.startswith("BENCH FAIL")]
        faults.append(verdict[0] if verdict else "no BENCH PASS line")
    if arguments.random and not any(line.startswith("RANDOM DONE") for line in lines):
        faults.append("no RANDOM DONE line")

    seconds = time.time() - arguments.started
    result = "FAIL" if faults else "pass"
    details = [line for line in lines if line.startswith(("RANDOM DONE", "LOCKSTEP MASKED"))]
    with open(arguments.log + ".verdict", "w") as handle:
        handle.write(f"{result} {seconds:.0f}\n")
        for line in (faults if faults else passed) + details:
            handle.write(line + "\n")
    print(f"lockstep {arguments.name}: {result} in {seconds:.0f} s")
    for line in (faults[:12] if faults else passed):
        print(f"  {line}")


# SUMMARY OF ALL RUNS
def summary(arguments):
    rows = []
    failed = 0
    total = 0.0
    for name in arguments.runs:
        path = os.path.join(arguments.folder, name + ".log.verdict")
        if not os.path.exists(path):
            rows.append((name, "FAIL", "-", "no verdict: the run did not end"))
            failed += 1
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        result, seconds = lines[0].split()
        total += float(seconds)
        failed += result != "pass"
        note = lines[1] if len(lines) > 1 else ""
        found = re.search(r"at (\d+) edges, (\w+ cycle \d+(?:, \w+ cycle \d+)*)", note)
        if result == "pass" and found:
            note = f"{int(found.group(1)):,} edges, {found.group(2)}"
            for port, bits, edges in re.findall(r"(\w+) \[([^\]]*)\] unknown on one side with \w+ low at (\d+) edges",
                                                lines[1]):
                note += f", masked {port} [{bits}] at {int(edges):,}"
        rows.append((name, result, seconds, note if len(note) <= 200 else note[:197] + "..."))
    width = max(len(row[0]) for row in rows)
    for name, result, seconds, note in rows:
        print(f"{name:<{width}}  {result:<4}  {seconds:>4} s  {note}")
    print(f"{len(rows) - failed} passed, {failed} failed, {total / 60:.1f} min of runs")
    if failed:
        sys.exit(1)


parser = argparse.ArgumentParser(description="Release and current RTL side by side in one simulation.")
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("copy", help="one level's files with every unit renamed")
command.add_argument("--tree", required=True, help="folder that holds rtl/, sim/ and the design JSON files")
command.add_argument("--top", required=True)
command.add_argument("--design", required=True, help="design JSON, relative to the tree")
command.add_argument("--models", action="append", default=[], help="more files, as a glob in the tree")
command.add_argument("--prefix", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=copy_level)

command = commands.add_parser("wrapper", help="the comparing wrapper under the top's own name")
command.add_argument("--top", required=True)
command.add_argument("--design", required=True, help="design JSON whose clocks are compared on")
command.add_argument("--release", required=True, help="release name for the messages")
command.add_argument("--release-file", required=True)
command.add_argument("--release-prefix", required=True)
command.add_argument("--current-file", required=True)
command.add_argument("--current-prefix", required=True)
command.add_argument("--template", required=True)
command.add_argument("--masks", help="TOML list of data ports that may be unknown on one side while their valid is low")
command.add_argument("--out", required=True)
command.set_defaults(run=write_wrapper)

command = commands.add_parser("tests", help="the bench tests that a design JSON lists")
command.add_argument("design")
command.set_defaults(run=list_tests)

command = commands.add_parser("judge", help="verdict of one run from its log and exit code")
command.add_argument("log")
command.add_argument("--name", required=True)
command.add_argument("--exit", type=int, required=True)
command.add_argument("--started", type=float, required=True, help="start of the run, in seconds since the epoch")
command.add_argument("--bench", action="store_true", help="the bench's own verdict must pass too")
command.add_argument("--random", action="store_true", help="a random run, which ends with its own line")
command.set_defaults(run=judge)

command = commands.add_parser("summary", help="table of the runs' verdicts; fails unless every run passed")
command.add_argument("folder")
command.add_argument("runs", nargs="+")
command.set_defaults(run=summary)

arguments = parser.parse_args()
arguments.run(arguments)
