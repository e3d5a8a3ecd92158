#!/usr/bin/env python3
# DRC windows covered by sign-off draws

import argparse
import glob
import json
import os

import klayout.db as db


def window_boxes(folder):
    boxes = set()
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # Name each window by the median centre of its clipped layers, since straps and rows run beyond it
        centres = []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty() and box.width() < 14 and box.height() < 14:
                centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        if not centres:
            raise SystemExit(f"drc_windows: {path} has no clipped layer")
        xs = sorted(centre[0] for centre in centres)
        ys = sorted(centre[1] for centre in centres)
        boxes.add((round(xs[len(xs) // 2]), round(ys[len(ys) // 2])))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Count the distinct DRC windows of several sign-off runs.")
    parser.add_argument("folders", nargs="+", help="sign-off output folders, each from one draw")
    arguments = parser.parse_args()
    seen = set()
    for folder in arguments.folders:
        boxes = window_boxes(folder)
        if not boxes:
            raise SystemExit(f"drc_windows: no window in {folder}")
        report = json.load(open(os.path.join(folder, "report.json")))
        drc = report["checks"]["drc"]
        figures = drc["figures"]
        new = len(boxes - seen)
        seen |= boxes
        print(f"{folder}: {drc['status']}, {len(boxes)} windows, {new} not seen before, "
              f"{figures['drc_violations']['value']} markers judged, "
              f"{figures['drc_stock_markers']['value']} stock markers")
    print(f"distinct windows: {len(seen)}")


if __name__ == "__main__":
    main()
