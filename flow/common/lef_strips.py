#!/usr/bin/env python3
"""Cut the reserved Metal5 tracks out of the obstructions of a block abstract."""

import argparse
import re
import sys

# LEF values are kept in database units of 1 nm, so that the tracks do not drift
UNITS = 1000


def dbu(text):
    return round(float(text) * UNITS)


def reserved_tracks(height, pitch, period, phase):
    pitch = round(pitch * UNITS)
    return list(range(phase * pitch, height, period * pitch))


def cut(rect, tracks, half):
    """Pieces of rect that lie clear of every cut, lowest first."""
    x0, y0, x1, y1 = rect
    pieces = []
    low = y0
    for track in tracks:
        if track + half <= low:
            continue
        if track - half >= y1:
            break
        if track - half > low:
            pieces.append((x0, low, x1, track - half))
        low = max(low, track + half)
    if low < y1:
        pieces.append((x0, low, x1, y1))
    return pieces


def number(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract, rewritten in place")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--pitch", type=float, required=True, help="track pitch of the layer (um)")
    parser.add_argument("--period", type=int, required=True, help="one reserved track in this many")
    parser.add_argument("--phase", type=int, required=True, help="pitches from the south edge to the first")
    parser.add_argument("--cut", type=float, required=True, help="half height of the cut at each track (um)")
    args = parser.parse_args()

    with open(args.lef) as file:
        lines = file.read().split("\n")

    height = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            height = dbu(match.group(2))
            break
    if height is None:
        sys.exit(f"{args.lef}: no SIZE line")
    tracks = reserved_tracks(height, args.pitch, args.period, args.phase)
    half = round(args.cut * UNITS)

    # Obstructions are cut, and pins are only checked, since a pin on a
    # reserved track is a fault of the layout that no abstract may hide.
    section = None
    layer = None
    pin = None
    before = 0
    after = 0
    faults = []
    kept = []
    for line in lines:
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "PIN":
            section, pin = "pin", words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section == "obs":
            section = None
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "LAYER" and section:
            layer = words[1]
        if keyword == "RECT" and section and layer == args.layer:
            rect = tuple(dbu(word) for word in words[1:5])
            if section == "pin":
                if cut(rect, tracks, half) != [rect]:
                    faults.append(f"pin {pin}: {line.strip()}")
            else:
                before += 1
                indent = line[: len(line) - len(line.lstrip())]
                for piece in cut(rect, tracks, half):
                    kept.append(indent + "RECT  " + " ".join(number(value) for value in piece) + " ;")
                    after += 1
                continue
        kept.append(line)

    for fault in faults:
        print(f"{args.layer} pin shape on a reserved track, {fault}")
    if faults:
        sys.exit(f"{args.lef}: {len(faults)} {args.layer} pin shapes on reserved tracks")

    with open(args.lef, "w") as file:
        file.write("\n".join(kept))
    print(f"{args.layer} obstructions: {before} rectangles cut into {after}, clear of {len(tracks)} reserved "
          f"tracks by {number(half)} um on each side")


if __name__ == "__main__":
    main()
