#!/usr/bin/env python3
import argparse
import hashlib
import os

# Rewrites the stamp only when the hash moves, so that make goes by content and not by dates.
parser = argparse.ArgumentParser(description="Write a hash of the inputs of a build step.")
parser.add_argument("stamp")
parser.add_argument("--text", action="append", default=[], help="settings that belong to the step")
parser.add_argument("inputs", nargs="*")
arguments = parser.parse_intermixed_args()

digest = hashlib.sha256()
for text in arguments.text:
    digest.update(b"text\0" + text.encode() + b"\0")
for path in arguments.inputs:
    content = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            content.update(block)
    digest.update(b"file\0" + path.encode() + b"\0" + content.digest())
line = digest.hexdigest() + "\n"

old = None
if os.path.exists(arguments.stamp):
    with open(arguments.stamp) as handle:
        old = handle.read()
if old != line:
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp, "w") as handle:
        handle.write(line)
