#!/usr/bin/env python3
"""Point the patched copy's design description at the copy's own files"""

import json
import sys
from pathlib import Path

tree = Path(sys.argv[1])
path = tree / "design.json"
design = json.loads(path.read_text())


# Prefix each relative path with the copy's folder
def moved(name):
    return name if name.startswith("/") else f"{tree}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench.get(key, [])]
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco: {path} names the files under {tree}")
