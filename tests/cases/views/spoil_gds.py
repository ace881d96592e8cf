#!/usr/bin/env python3
import sys

import klayout.db as db

# Writes a copy of the top's GDS with a 1 um square of M3 in the middle of
# the monitor's keep-out, given in um as its centre.
source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(source)
layout.top_cell().shapes(layout.layer(30, 0)).insert(db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5))
layout.write(target)
