#!/usr/bin/env python3
# Fault of the top's view comparison: one output arc of the slow view made slower
import re
import shutil
import sys
from pathlib import Path

# Usage: slow_view_arc.py VIEWS_IN VIEWS_OUT [PIN] [DELTA]. DELTA ps go on every cell_rise and cell_fall
# of the pin's arcs, as a view written from a wrong database or clock tree would read.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
pin = sys.argv[3] if len(sys.argv) > 3 else "cand_valid"
delta = float(sys.argv[4]) if len(sys.argv) > 4 else 20.0

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
view = target / "vtx_top_slow.lib"
text = view.read_text()

start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"slow_view_arc: no pin {pin} in {view}")
end = text.find("\n    pin(", start + 1)
block = text[start:end]


def shifted(match):
    rows = re.findall(r'"([^"]*)"', match.group(2))
    new = ", ".join('"' + ",".join(f"{float(v) + delta:.5f}" for v in row.split(",")) + '"' for row in rows)
    return f"{match.group(1)}values({new});"


damaged, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*index_1\([^)]*\);\s*index_2\([^)]*\);\s*)values\(([^;]*)\);",
                         shifted, block)
if count == 0:
    sys.exit(f"slow_view_arc: pin {pin} has no cell_rise or cell_fall table")
view.write_text(text[:start] + damaged + text[end:])
print(f"slow_view_arc: {count} tables of pin {pin} in {view} moved by {delta:+.1f} ps")
