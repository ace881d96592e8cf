#!/usr/bin/env python3
import re
import sys

netlist, target = sys.argv[1], sys.argv[2]
text = open(netlist).read()
header = re.search(r"\bmodule\s+katla_ula\s*\((.*?)\);(.*?)(?=^\s*(?:wire|[A-Za-z_]\w*\s+\\?\S+\s*\())", text, re.S | re.M)
if not header:
    sys.exit(f"port_wrapper: no module katla_ula in {netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
declarations = [line.strip() for line in header.group(2).split(";") if line.strip().startswith(("input", "output"))]
lines = ["module katla_ula_view (" + ",\n    ".join(ports) + ");"]
lines += [f"  {declaration};" for declaration in declarations]
lines.append("  katla_ula u_block (")
lines.append(",\n".join(f"    .{port}({port})" for port in ports))
lines.append("  );")
lines.append("endmodule")
open(target, "w").write("\n".join(lines) + "\n")
print(f"port_wrapper: {len(ports)} ports")
