#!/usr/bin/env python3
"""Windows judged by the sign-off DRC runs given, and the markers found.

Each run's drc folder holds one GDS clip a window, with the whole shapes that
touch it. The die's windows form a grid, whose size the run's note gives.
Exit 0 with the counts, 2 when a run cannot be read.
"""
import json
import re
import sys
from pathlib import Path

import klayout.db as db

OUTLINE = 235


def grid_of(total, width, height):
    """Columns and rows of the die's windows: the split of total into the
    most nearly square cells."""
    splits = [(columns, total // columns) for columns in range(1, total + 1) if total % columns == 0]
    return min(splits, key=lambda split: abs((width / split[0]) / (height / split[1]) - 1.0))


def window_key(path, grid):
    """A window is known by the grid cell that holds it. Supply straps cross
    every window whole: those that run the die's height give its x and those
    that run its width its y. Where none does, the median centre of the
    layers' boxes, each clipped to the die, stands in."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index).to_dtype(layout.dbu)
        if layout.get_info(index).layer == OUTLINE:
            die = box
        elif not box.empty():
            boxes.append(box)
    if die is None or not boxes:
        raise ValueError(f"{path}: no outline or no shapes")
    columns, rows = grid
    clipped = [box & die for box in boxes]
    upright = [box.center().x for box in clipped if box.height() > 0.95 * die.height() and box.width() < die.width() / 4]
    across = [box.center().y for box in clipped if box.width() > 0.95 * die.width() and box.height() < die.height() / 4]
    xs = sorted(upright or [box.center().x for box in clipped])
    ys = sorted(across or [box.center().y for box in clipped])
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    return (min(int(x / (die.width() / columns)), columns - 1), min(int(y / (die.height() / rows)), rows - 1))


def main(runs):
    seen = {}
    status = 0
    for run in map(Path, runs):
        try:
            report = json.loads((run / "report.json").read_text())
            checks = report["checks"]
            drc = checks["drc"] if isinstance(checks, dict) else next(c for c in checks if c["name"] == "drc")
            judged = drc["figures"]["drc_violations"]["value"]
            stock = drc["figures"]["drc_stock_markers"]["value"]
            windows = sorted((run / "drc").glob("window*.gds"))
            if not windows:
                raise ValueError("no window clips")
            notes = [note for note in drc["notes"] if "windows" in note]
            match = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(notes))
            if not match or int(match.group(1)) != len(windows):
                raise ValueError("no note on the windows, or a count unlike the clips")
            first = db.Layout()
            first.read(str(windows[0]))
            die = first.top_cell().dbbox()
            grid = grid_of(int(match.group(2)), die.width(), die.height())
            keys = {window_key(path, grid) for path in windows}
            if len(keys) != len(windows):
                raise ValueError(f"{len(windows)} clips fall in {len(keys)} grid cells")
        except (OSError, KeyError, ValueError, StopIteration) as error:
            print(f"drc-windows: cannot read {run}: {error}")
            status = 2
            continue
        new = keys - set(seen)
        for key in keys:
            seen.setdefault(key, run.name)
        print(f"{run.name}: {drc['status']}, {len(windows)} windows ({len(new)} not judged before), "
              f"{judged} judged markers, {stock} stock markers")
    print(f"distinct windows judged: {len(seen)}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]) if len(sys.argv) > 1 else 2)
