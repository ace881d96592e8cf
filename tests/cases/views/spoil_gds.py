#!/usr/bin/env python3
import sys

import klayout.db as db

# 1 um of M3 at the given centre (um)
source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(source)
layout.top_cell().shapes(layout.layer(30, 0)).insert(db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5))
layout.write(target)
