#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
# scan_in[0]'s hold arc turned into a setup arc, as a view written with the
# scan inputs' setup timed in mode func and their hold cut would read
pin = re.search(r'^    pin\("scan_in\[0\]"\) \{\n.*?^    \}\n', text, flags=re.M | re.S)
if not pin:
    sys.exit("spoil_lib: scan_in[0] not found")
spoiled, count = re.subn(r"timing_type : hold_rising;", "timing_type : setup_rising;", pin.group(0))
if count != 1:
    sys.exit(f"spoil_lib: scan_in[0] has {count} hold arcs, not 1")
open(target, "w").write(text[:pin.start()] + spoiled + text[pin.end():])
