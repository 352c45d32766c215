#!/usr/bin/env python3
"""Print the [frozen] exceptions of the ECO's sign-off configuration"""

import json
import sys

summary = json.load(open(sys.argv[1] if len(sys.argv) > 1 else "build/eco/eco_logic.json"))

# List the removed gates and the added flops by name
names = sorted(summary["cells_removed"]) + sorted(summary["registers_added"])
lines = []
for start in range(0, len(names), 6):
    lines.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
print("except = [")
print("\n".join(lines))
print("]")
