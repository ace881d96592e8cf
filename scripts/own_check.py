#!/usr/bin/env python3
import subprocess
import sys

# Runs one of the project's own checks under its key in signoff/pending.
# A failing check passes only when its key is listed there with a reason;
# a listed key whose check passes fails, so that the list stays true.
if len(sys.argv) < 4 or sys.argv[2] != "--":
    sys.exit("usage: own_check.py KEY -- COMMAND ...")
key = sys.argv[1]
command = sys.argv[3:]

listed = None
try:
    with open("signoff/pending") as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                listed = fields[1].strip() if len(fields) > 1 else ""
except FileNotFoundError:
    pass

result = subprocess.run(command)
if result.returncode == 0 and listed is None:
    print(f"CHECK {key}: pass")
    sys.exit(0)
if result.returncode == 0:
    print(f"CHECK {key}: passes but is listed in signoff/pending; remove the row")
    sys.exit(1)
if listed:
    print(f"CHECK {key}: fails, pending: {listed}")
    sys.exit(0)
print(f"CHECK {key}: fails (exit {result.returncode}) and is not listed in signoff/pending")
sys.exit(1)
