#!/usr/bin/env python3
"""Map of the gcell edges over their routing capacity, from global routing's
congestion reports, one panel per report side by side over the same window.
Horizontal edges are drawn red and vertical ones blue, darker for more tracks
over; macros are grey."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

VIOLATION = re.compile(
    r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S)


def edges(report):
    with open(report) as handle:
        text = handle.read()
    found = [(kind, int(over), tuple(float(value) for value in box))
             for kind, over, *box in VIOLATION.findall(text)]
    if "violation type" in text and not found:
        sys.exit(f"congestion_map: no violation of {report} could be read")
    return found


def macro_boxes(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for master, x, y in re.findall(r"^\s*- \S+ (\S+) .*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if master in sizes and master.startswith("RM_"):
            width, height = sizes[master]
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def panel(found, boxes, window, scale):
    x0, y0, x1, y1 = window
    width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
    image = np.full((height, width, 3), 255, np.uint8)

    def fill(box, colour):
        left = max(int((box[0] - x0) * scale), 0)
        right = min(int((box[2] - x0) * scale), width)
        top = max(int((y1 - box[3]) * scale), 0)
        bottom = min(int((y1 - box[1]) * scale), height)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    for box in boxes:
        fill(box, (200, 200, 200))
    for kind, over, box in found:
        level = min(over, 6) / 6.0
        if kind == "Horizontal":
            colour = (255, int(190 - 190 * level), int(150 - 150 * level))
        else:
            colour = (int(150 - 150 * level), int(170 - 130 * level), 255)
        fill(box, colour)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="congestion report, one per panel")
    parser.add_argument("--def", dest="def_files", action="append", required=True, help="layout of each panel")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.report) != len(args.def_files):
        sys.exit("congestion_map: give one layout for each report")

    panels = []
    for report, def_file in zip(args.report, args.def_files):
        found = edges(report)
        panels.append(panel(found, macro_boxes(def_file, args.lef), args.window, args.scale))
        print(f"{report}: {len(found)} edges, {sum(over for _, over, _ in found)} tracks over")
    gap = np.full((panels[0].shape[0], 12, 3), 255, np.uint8)
    image = np.concatenate([part for item in panels for part in (item, gap)][:-1], axis=1)

    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "map.ppm")
        with open(raw, "wb") as handle:
            handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
            handle.write(image.tobytes())
        subprocess.run(["magick", raw, "-colors", "64", "PNG8:" + args.out], check=True)


if __name__ == "__main__":
    main()
