#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
LEF_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
DRIVE = re.compile(r"x(?:(\d+)(?:p(\d+))?|p(\d+))[A-Za-z]*$")
MAX_STACK = 3


# LIBERTY FUNCTIONS

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def variables(node, found):
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def series_depth(function):
    """Deepest series stack of a unate single-stage gate, or None if binate."""
    tree = parse_function(function)
    names = sorted(variables(tree, set()))
    table = {}
    for bits in itertools.product((False, True), repeat=len(names)):
        table[bits] = evaluate(tree, dict(zip(names, bits)))

    polarity = []
    for index in range(len(names)):
        rising = falling = False
        for bits, value in table.items():
            if bits[index]:
                continue
            raised = bits[:index] + (True,) + bits[index + 1:]
            if table[raised] and not value:
                rising = True
            if value and not table[raised]:
                falling = True
        if rising and falling:
            return None
        polarity.append(not falling)

    # Minimal sets of inputs at their conducting level, for the
    # function and for its complement, are the two networks' paths.
    def deepest(target):
        minimal = []
        for size in range(len(names) + 1):
            for chosen in itertools.combinations(range(len(names)), size):
                if any(set(path) <= set(chosen) for path in minimal):
                    continue
                bits = tuple((index in chosen) == polarity[index] if target else
                             (index not in chosen) == polarity[index]
                             for index in range(len(names)))
                if table[bits] == target:
                    minimal.append(chosen)
        return max((len(path) for path in minimal), default=0)

    return max(deepest(True), deepest(False))


# CELL RULES

def drive_of(name):
    base = name.split("_ASAP7")[0]
    match = DRIVE.search(base)
    if not match:
        return None
    whole, fraction, below = match.groups()
    if below is not None:
        return float("0." + below)
    return float(whole + "." + (fraction or "0"))


def removal_reason(name, block, threshold):
    if PHYSICAL.match(name):
        return None
    sequential = re.search(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", block, re.M)
    gate = "clock_gating_integrated_cell" in block
    if threshold == "SLVT" and (sequential or gate):
        return "SLVT sequential"
    drive = drive_of(name)
    if drive is not None and drive < 1.0:
        return "drive below x1"
    if sequential or gate:
        return None
    for function in re.findall(r'^\s*function\s*:\s*"([^"]*)"', block, re.M):
        depth = series_depth(function)
        if depth is not None and depth > MAX_STACK:
            return "series stack of %d" % depth
    return None


# LIBERTY FILES

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.endswith(".gz"):
        with gzip.open(path, "wt", compresslevel=4) as handle:
            handle.write(text)
    else:
        with open(path, "w") as handle:
            handle.write(text)


def split_cells(text):
    """Library head, cell blocks (name, text) and tail."""
    starts = [match for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)]
    if not starts:
        return text, [], ""
    tail_start = text.rstrip().rfind("}")
    head = text[:starts[0].start()]
    cells = []
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else tail_start
        block = text[match.start():end]
        if block.count("{") != block.count("}"):
            raise ValueError("unbalanced cell %s" % match.group(1))
        cells.append((match.group(1), block))
    return head, cells, text[tail_start:]


def filter_library(source, target, threshold):
    head, cells, tail = split_cells(read_text(source))
    kept = []
    removed = []
    for name, block in cells:
        reason = removal_reason(name, block, threshold)
        if reason:
            removed.append((name, reason))
        else:
            kept.append((name, block))
    write_text(target, head + "".join(block for name, block in kept) + tail)
    return [name for name, block in kept], removed


# LEF FILES

def filter_lef(source, target, removed_names):
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"^MACRO\s+(\S+).*?^END\s+\1\s*\n\s*", re.M | re.S)
    kept = []

    def replace(match):
        if match.group(1) in removed_names:
            return ""
        kept.append(match.group(1))
        return match.group(0)

    with open(target, "w") as handle:
        handle.write(pattern.sub(replace, text))
    return kept


def main():
    parser = argparse.ArgumentParser(description="Build the approved ASAP7 cell views.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()

    library_folder = os.path.join(arguments.platform, "lib", "NLDM")
    lef_folder = os.path.join(arguments.platform, "lef")
    os.makedirs(os.path.join(arguments.out, "lib"), exist_ok=True)
    os.makedirs(os.path.join(arguments.out, "lef"), exist_ok=True)

    approved = set()
    removed_by_threshold = {threshold: {} for threshold in THRESHOLDS}
    lists = {corner: [] for corner in CORNERS}
    report = []
    total_kept = total_removed = 0

    for threshold, corner, family in itertools.product(THRESHOLDS, CORNERS, FAMILIES):
        pattern = re.compile(r"^asap7sc7p5t_%s_%s_%s_nldm_\d+\.lib(\.gz)?$" % (family, threshold, corner))
        matches = sorted(name for name in os.listdir(library_folder) if pattern.match(name))
        # The kit links an old file name to a newer release: take each file once.
        seen = {}
        for name in matches:
            seen.setdefault(os.path.realpath(os.path.join(library_folder, name)), name)
        matches = sorted(seen.values())
        if len(matches) != 1:
            sys.exit("expected one %s %s %s library, found %s" % (family, threshold, corner, matches))
        source = os.path.join(library_folder, matches[0])
        target = os.path.join(arguments.out, "lib", matches[0])
        kept, removed = filter_library(source, target, threshold)
        approved.update(kept)
        for name, reason in removed:
            removed_by_threshold[threshold][name] = reason
        lists[corner].append(os.path.abspath(target))
        report.append((matches[0], len(kept), len(removed)))
        total_kept += len(kept)
        total_removed += len(removed)

    lef_files = []
    for threshold in THRESHOLDS:
        name = "asap7sc7p5t_28_%s_1x_220121a.lef" % LEF_TAGS[threshold]
        target = os.path.join(arguments.out, "lef", name)
        kept = filter_lef(os.path.join(lef_folder, name), target, removed_by_threshold[threshold])
        approved.update(cell for cell in kept if PHYSICAL.match(cell))
        lef_files.append(os.path.abspath(target))
        report.append((name, len(kept), len(removed_by_threshold[threshold])))

    for corner, files in lists.items():
        with open(os.path.join(arguments.out, "lib_%s.list" % corner.lower()), "w") as handle:
            handle.write("\n".join(files) + "\n")
    with open(os.path.join(arguments.out, "lef.list"), "w") as handle:
        handle.write("\n".join(lef_files) + "\n")
    with open(os.path.join(arguments.out, "approved_cells.txt"), "w") as handle:
        handle.write("\n".join(sorted(approved)) + "\n")
    with open(os.path.join(arguments.out, "removed_cells.tsv"), "w") as handle:
        handle.write("cell\treason\n")
        for threshold in THRESHOLDS:
            for name, reason in sorted(removed_by_threshold[threshold].items()):
                handle.write("%s\t%s\n" % (name, reason))

    width = max(len(name) for name, kept, removed in report)
    print("%-*s %6s %8s" % (width, "library", "kept", "removed"))
    for name, kept, removed in report:
        print("%-*s %6d %8d" % (width, name, kept, removed))
    print("%-*s %6d %8d" % (width, "Liberty total", total_kept, total_removed))
    print("approved cell names: %d" % len(approved))


if __name__ == "__main__":
    main()
