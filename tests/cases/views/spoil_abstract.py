#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
# res_tuser lost, clk 1 um up
text, removed = re.subn(r"^  PIN res_tuser\n.*?^  END res_tuser\n", "", text, flags=re.M | re.S)


def move(match):
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                  lambda rect: f"RECT  {rect.group(1)} {float(rect.group(2)) + 1:.3f} {rect.group(3)} {float(rect.group(4)) + 1:.3f} ;",
                  match.group(0))


text, moved = re.subn(r"^  PIN clk\n.*?^  END clk\n", move, text, flags=re.M | re.S)
if not (removed and moved):
    sys.exit("spoil_abstract: res_tuser or clk not found")
open(target, "w").write(text)
