#!/usr/bin/env python3
"""Write the lane's table modules rtl/trig_rom.sv and rtl/recip_rom.sv."""
import argparse
import math
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "rtl"))
arguments = parser.parse_args()


def table_c(angle):
    return math.floor(16384 * math.cos(2 * math.pi * angle / 1024) + 0.5)


def table_s(angle):
    return math.floor(16384 * math.sin(2 * math.pi * angle / 1024) + 0.5)


def table_r(n):
    return math.floor(2 ** 22 / (2 * math.pi * n) + 0.5)


# COSINE AND SINE
# The module stores the first quarter and folds the other three onto it.
# The fold must give exactly the formula's values at every angle.

for angle in range(1024):
    quarter, index = angle >> 8, angle & 255
    magnitudes = (table_c(index), table_s(index))
    cos_magnitude = magnitudes[quarter & 1]
    sin_magnitude = magnitudes[1 - (quarter & 1)]
    cos_value = -cos_magnitude if quarter in (1, 2) else cos_magnitude
    sin_value = -sin_magnitude if quarter in (2, 3) else sin_magnitude
    assert (cos_value, sin_value) == (table_c(angle), table_s(angle)), angle

lines = [
    "// Quarter-wave cosine and sine table made by model/gen_rom.py, not to be edited by hand.",
    "module trig_rom (",
    "  input  logic [9:0]  angle,          // bits 15:6 of the binary angle",
    "  output logic [14:0] cos_magnitude,",
    "  output logic        cos_negative,",
    "  output logic [14:0] sin_magnitude,",
    "  output logic        sin_negative",
    ");",
    "",
    "  logic [29:0] quarter;   // cosine, sine",
    "",
    "  always_comb begin",
    "    case (angle[7:0])",
]
for index in range(256):
    lines.append(f"      8'd{index}: quarter = {{15'd{table_c(index)}, 15'd{table_s(index)}}};")
lines += [
    "      default: quarter = 30'd0;",
    "    endcase",
    "  end",
    "",
    "  assign cos_magnitude = angle[8] ? quarter[14:0] : quarter[29:15];",
    "  assign sin_magnitude = angle[8] ? quarter[29:15] : quarter[14:0];",
    "  assign cos_negative = angle[9] ^ angle[8];",
    "  assign sin_negative = angle[9];",
    "",
    "endmodule",
]
with open(os.path.join(arguments.out, "trig_rom.sv"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# PHASE-ERROR WEIGHTS
# Entry (i, j) is |a| * R(a*a + b*b) with |a| = 2i + 1 and |b| = 2j + 1.

lines = [
    "// Phase-error weights |a|*R(a*a + b*b) made by model/gen_rom.py, not to be edited by hand.",
    "module recip_rom (",
    "  input  logic [2:0]  own_index,     // (|a| - 1) / 2",
    "  input  logic [2:0]  other_index,   // (|b| - 1) / 2",
    "  output logic [18:0] weight",
    ");",
    "",
    "  always_comb begin",
    "    case ({own_index, other_index})",
]
for own in range(8):
    for other in range(8):
        a = 2 * own + 1
        b = 2 * other + 1
        weight = a * table_r(a * a + b * b)
        assert weight < 1 << 19
        lines.append(f"      6'd{8 * own + other}: weight = 19'd{weight};")
lines += [
    "      default: weight = 19'd0;",
    "    endcase",
    "  end",
    "",
    "endmodule",
]
with open(os.path.join(arguments.out, "recip_rom.sv"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
