#!/usr/bin/env python3
"""Windows of the die that a sign-off drc run checked, read from the clips in its folder."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs (each holds window*.gds)")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--window", type=float, default=10.0, help="largest window edge in um")
    parser.add_argument("--touched", help="windows of a change, one 'column row ...' a line, to check against")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    step_x = args.die[0] / columns
    step_y = args.die[1] / rows
    checked = {}
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            raise ValueError(f"{folder}: no window clips")
        for clip in clips:
            layout = db.Layout()
            layout.read(clip)
            top = layout.top_cell()
            # A clip keeps whole shapes that cross it, such as supply straps, so its place is
            # the centre of the layers whose shapes stay within a window and a half.
            extent = db.DBox()
            for index in layout.layer_indexes():
                box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
                if not box.empty() and box.width() < 1.5 * step_x and box.height() < 1.5 * step_y:
                    extent += box
            if extent.empty():
                raise ValueError(f"{clip}: no layer with a window's extent")
            centre = extent.center()
            checked.setdefault((int(centre.x // step_x), int(centre.y // step_y)), []).append(folder)
        print(f"drc windows: {folder}: {len(clips)} windows")
    print(f"drc windows: {len(checked)} of {columns * rows} windows checked by some run")
    if args.touched:
        touched = []
        with open(args.touched) as stream:
            for line in stream:
                words = line.split()
                if words:
                    touched.append((int(words[0]), int(words[1])))
        unchecked = [window for window in touched if window not in checked]
        for window in touched:
            runs = checked.get(window, [])
            state = ", ".join(os.path.basename(os.path.dirname(os.path.abspath(run))) for run in runs) or "none"
            print(f"drc windows: window {window[0]} {window[1]} "
                  f"({window[0] * step_x:.2f}, {window[1] * step_y:.2f} um): checked by {state}")
        print(f"drc windows: {len(touched) - len(unchecked)} of {len(touched)} windows of the change checked, "
              f"{len(unchecked)} unchecked")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"drc windows: cannot run: {error}")
        sys.exit(1)
