#!/usr/bin/env python3
# make layout-png draws runs/layout.png with this script
import argparse
import re
import struct
import zlib

import numpy as np

COLOURS = {
    "background": (250, 250, 250),
    "core": (225, 225, 225),
    "sram": (90, 90, 110),
    "flop": (40, 110, 200),
    "clock_gate": (230, 120, 20),
    "hold": (170, 80, 190),
    "cell": (150, 200, 150),
    "pin": (200, 30, 30),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    begin = re.search(r"^%s \d+ ;" % name, text, re.M)
    finish = re.search(r"^END %s" % name, text, re.M)
    if not begin or not finish:
        return []
    return text[begin.end():finish.start()].split(";")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    die = [int(value) / units for value in numbers]
    components = []
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(words) >= 3 and words[0] == "-" and match:
            components.append((words[1], words[2], int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)))
    pins = []
    for statement in section(text, "PINS"):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match and "USE POWER" not in statement and "USE GROUND" not in statement:
            pins.append((int(match.group(1)) / units, int(match.group(2)) / units))
    return die, components, pins


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["background"]

    def fill(x, y, w, h, colour):
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + w - die[0]) * scale))
        top = height - int((y + h - die[1]) * scale)
        bottom = max(top + 1, height - int((y - die[1]) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour

    for name, master, x, y, orientation in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes.get(master, (0.2, 0.27))
        if orientation in ("N", "S", "FN", "FS"):
            pass
        else:
            w, h = h, w
        if master.startswith("fakeram"):
            colour = COLOURS["sram"]
        elif master.startswith(("SDF", "DFF")):
            colour = COLOURS["flop"]
        elif master.startswith("ICG") or name.startswith(("clkbuf", "sram_clock")):
            colour = COLOURS["clock_gate"]
        elif name.startswith("hold"):
            colour = COLOURS["hold"]
        else:
            colour = COLOURS["cell"]
        fill(x, y, w, h, colour)
    for x, y in pins:
        fill(x - 0.6, y - 0.6, 1.2, 1.2, COLOURS["pin"])
    write_png(arguments.png_file, image)


if __name__ == "__main__":
    main()
