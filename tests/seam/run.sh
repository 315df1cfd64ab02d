#!/usr/bin/env bash
set -euo pipefail

# Sign-off's DRC of the top leaves out a partition that it has signed off in
# the same folder, so shapes of the two levels that meet are never checked
# together there. This runs the kit's decks of the layers that both levels
# draw near their common edges, TopMetal1 and TopMetal2 with their vias and
# the metal fillers, on the top's merged GDS with the partitions in it.
gds=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
rm -rf "${out:?}"/*

# the merged GDS must hold the partitions
"${PYTHON_EXE:-python3}" - "$gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("shuksan_ce")
partition = layout.cell("ce_antenna")
if top is None or partition is None or partition.is_empty():
    sys.exit("seam: the GDS holds no shuksan_ce with a drawn ce_antenna")
count = sum(1 for instance in top.each_inst() if instance.cell_index == partition.cell_index())
if count != 4:
    sys.exit(f"seam: shuksan_ce places {count} ce_antenna, not 4")
PYTHON

export KLAYOUT_PATH=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout
"${PYTHON_EXE:-python3}" "$KLAYOUT_PATH/tech/drc/run_drc.py" --path="$gds" --topcell=shuksan_ce \
  --table=topmetal1 --table=topmetal1filler --table=topvia1 \
  --table=topmetal2 --table=topmetal2filler --table=topvia2 \
  --table=metalnfiller --mp="${SEAM_CORES:-4}" --run_dir="$out" > "$out/run_drc.log" 2>&1 || true

# one report for each table, and no marker in any
"${PYTHON_EXE:-python3}" - "$out" <<'PYTHON'
import pathlib, sys
import xml.etree.ElementTree as tree
tables = ["topmetal1", "topmetal1filler", "topvia1", "topmetal2", "topmetal2filler", "topvia2", "metalnfiller"]
folder = pathlib.Path(sys.argv[1])
reports = list(folder.glob("*.lyrdb"))
failed = False
for table in tables:
    logs = list(folder.glob(f"*_{table}.log"))
    if not logs or "completed" not in logs[0].read_text():
        print(f"seam: the {table} deck did not finish")
        failed = True
if not reports:
    print("seam: no report was written")
    failed = True
markers = {}
for report in reports:
    for item in tree.parse(report).getroot().iter("item"):
        rule = item.findtext("category").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
for rule, count in sorted(markers.items()):
    print(f"seam: {rule} {count} markers")
if markers or failed:
    print("seam: fail")
    sys.exit(1)
print(f"seam: pass, {len(tables)} decks, no marker")
PYTHON
