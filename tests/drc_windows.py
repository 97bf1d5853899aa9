#!/usr/bin/env python3
"""Count the distinct die windows that sign-off's DRC draws have covered.

Each sign-off DRC run checks a sample of the die's windows and leaves one layout clip per window
(drc/windowN.gds) in its output folder, and its report says how many windows the die has. This script
places every clip on the die's window grid and counts the windows that at least one draw covered. A
clip is placed on the window that holds the centers of most of its small shapes (under 1 um in both
directions); the clips carry a halo of whole shapes that reach in from the neighbors, so the script
fails if that window holds half of the small shapes or less. It fails too on a folder without a report,
a report without the window note, a draw whose drc check did not pass, a clip count or a grid that does not match the note, or an empty
clip. It judges no layout rule: the rules are sign-off's.

Usage: drc_windows.py FOLDER... (each a sign-off output folder of a run with the drc check)
"""

import json
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
SMALL_UM = 1.0
BOUNDARY_LAYER = 235


class WindowError(Exception):
    pass


def note(folder):
    """The windows checked and the die's windows, from the run's report."""
    report = folder / "report.json"
    if not report.is_file():
        raise WindowError(f"{report} is missing")
    data = json.loads(report.read_text())
    drc = data.get("checks", {}).get("drc")
    if not drc:
        raise WindowError(f"{report} has no drc check")
    for text in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", text)
        if match:
            return int(match.group(1)), int(match.group(2)), drc.get("status")
    raise WindowError(f"{report}: the drc notes do not say how many windows were checked")


def place(path, db, columns_rows=None):
    """The die size of one clip, and the count of its small shapes that lie inside each window."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    unit = layout.dbu
    die = None
    small = db.Region()
    small.merged_semantics = False
    limit = int(round(SMALL_UM / unit))
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            die = region.bbox()
        else:
            small += region.with_bbox_width(0, limit).with_bbox_height(0, limit)
    if die is None or die.empty():
        raise WindowError(f"{path}: no die boundary on layer {BOUNDARY_LAYER}")
    if small.is_empty():
        raise WindowError(f"{path}: the clip holds no small shapes")
    width, height = die.width() * unit, die.height() * unit
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    counts = {}
    for polygon in small.each():
        box = polygon.bbox()
        window = (min(int((box.left + box.right) / 2 // pitch_x), columns - 1),
                  min(int((box.bottom + box.top) / 2 // pitch_y), rows - 1))
        counts[window] = counts.get(window, 0) + 1
    return (width, height, columns, rows), counts, small.count()


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        import klayout.db as db
    except ImportError:
        print("drc_windows: FAIL  the klayout Python module is not found")
        return 1
    covered = set()
    grid = None
    try:
        for name in sys.argv[1:]:
            folder = Path(name)
            checked, total, status = note(folder)
            if status != "pass":
                raise WindowError(f"{folder}: the drc check did not pass ({status})")
            clips = sorted((folder / "drc").glob("window*.gds"))
            if len(clips) != checked:
                raise WindowError(f"{folder}: {len(clips)} clips, but the report says {checked} windows")
            windows = set()
            weakest = 1.0
            for clip in clips:
                (width, height, columns, rows), counts, shapes = place(clip, db)
                if columns * rows != total:
                    raise WindowError(f"{clip}: a {columns} x {rows} grid on {width:.2f} x {height:.2f} um is not "
                                      f"the report's {total} windows")
                if grid not in (None, (columns, rows, width, height)):
                    raise WindowError(f"{clip}: the die differs from that of the clips before it")
                grid = (columns, rows, width, height)
                window, count = max(counts.items(), key=lambda item: item[1])
                share = count / shapes
                if share <= 0.5:
                    raise WindowError(f"{clip}: no window holds more than half of its small shapes ({share:.2f})")
                weakest = min(weakest, share)
                windows.add(window)
            if len(windows) != checked:
                raise WindowError(f"{folder}: {checked} clips fall on {len(windows)} distinct windows")
            new = len(windows - covered)
            covered |= windows
            print(f"drc_windows: {folder.name}: drc {status}, {checked} of {total} windows, {new} not seen before, "
                  f"smallest share {weakest:.2f}")
    except (OSError, ValueError, WindowError) as error:
        print(f"drc_windows: FAIL  {error}")
        return 1
    columns, rows, width, height = grid
    print(f"drc_windows: die {width:.2f} x {height:.2f} um, {columns} x {rows} windows of "
          f"{width / columns:.3f} x {height / rows:.3f} um")
    for row in range(rows - 1, -1, -1):
        print(f"drc_windows: row {row:2d} " + "".join("#" if (column, row) in covered else "."
                                                    for column in range(columns)))
    print(f"drc_windows: {len(covered)} of {columns * rows} windows covered by {len(sys.argv) - 1} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
