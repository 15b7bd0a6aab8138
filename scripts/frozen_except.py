#!/usr/bin/env python3
"""Rewrites the swept cells in the fenced top's [frozen] except list from the ECO's removed cells."""
import re
import sys

config_path, report_path = sys.argv[1], sys.argv[2]

# REMOVED CELLS
try:
    with open(report_path) as report:
        removed = sorted(line.split()[1] for line in report if line.startswith("removed "))
except OSError as error:
    sys.exit(f"FAIL cannot read {report_path}: {error}")
if not removed:
    sys.exit(f"FAIL {report_path} lists no removed cell")

# CONFIGURATION
with open(config_path) as config:
    text = config.read()
marker = "    # placement: the cells of the replaced cones that only the changed registers used, swept\n"
start = text.find(marker)
end = text.find("\n]\n", start)
if start < 0 or end < 0:
    sys.exit(f"FAIL {config_path} has no list of swept cells under [frozen] except")
lines = []
for index in range(0, len(removed), 6):
    lines.append("    " + " ".join(f'"{name}",' for name in removed[index:index + 6]))
text = text[:start + len(marker)] + "\n".join(lines) + text[end:]
with open(config_path, "w") as config:
    config.write(text)
print(f"{len(removed)} swept cells written to {config_path}")
