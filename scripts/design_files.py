#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re

parser = argparse.ArgumentParser(description="List the RTL files of one level, in reading order.")
parser.add_argument("top")
parser.add_argument("--design", help="design JSON; without it, or if it is missing, rtl/*.sv")
parser.add_argument("--stop", action="append", default=[], help="module whose own file is listed but not its units")
arguments = parser.parse_args()

if arguments.design and os.path.exists(arguments.design):
    with open(arguments.design) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))

# DECLARATIONS
texts = {}
declared = {}
for path in files:
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    texts[path] = text
    for name in re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.M):
        declared[name] = path

# UNITS REACHED FROM THE TOP
needed = set()
pending = [arguments.top]
while pending:
    name = pending.pop()
    path = declared.get(name)
    if path is None or path in needed:
        continue
    needed.add(path)
    if name in arguments.stop:
        continue
    for word in set(re.findall(r"\b\w+\b", texts[path])):
        if word in declared and word != name:
            pending.append(word)

packages = [path for path in files if path in needed and re.search(r"^\s*package\s", texts[path], re.M)]
for path in packages + [path for path in files if path in needed and path not in packages]:
    print(path)
