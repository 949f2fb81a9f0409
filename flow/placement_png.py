#!/usr/bin/env python3
import json
import os
import re
import struct
import sys
import zlib

SCALE = 4
LEGEND_WIDTH = 210
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# unit of a cell from its flattened name, first match wins
UNITS = [
    ("receivers", re.compile(r"^tap_port\[\d\]\.shell\."), (230, 120, 30)),
    ("engines", re.compile(r"^subsystem\.g_tap\[\d\]\.u_engine\."), (40, 110, 220)),
    ("tap counters", re.compile(r"^subsystem\.g_tap\[\d\]\."), (100, 190, 230)),
    ("merge, timebase, registers", re.compile(r"^subsystem\."), (150, 60, 190)),
    ("host port", re.compile(r"^host\."), (30, 160, 80)),
    ("trace capture", re.compile(r"^trace\."), (240, 200, 0)),
    ("I/O cells", re.compile(r"(\$tr_io|^tap_port\[\d\]\.io\.|bridge_pins|^sdram\.io\.)"), (120, 120, 120)),
    ("SDRAM controller", re.compile(r"^sdram\."), (230, 60, 150)),
    ("clocks and resets", re.compile(r"^(clocks|resets|\$gbuf)"), (200, 40, 40)),
]
OTHER = ("other", (180, 180, 60))

# LEGEND FONT
# Rows top to bottom, seven above the baseline and two below it. A glyph takes the
# width of its lit columns and one column of space, so that the longest label fits.
FONT = {
    " ": "... ... ... ... ... ... ...",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    ",": "..... ..... ..... ..... ..... .##.. ..#.. .#...",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": "### .#. .#. .#. .#. .#. ###",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": ".#. ... ##. .#. .#. .#. ###",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": "##. .#. .#. .#. .#. .#. ###",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
}


def unit_of(name):
    for label, pattern, colour in UNITS:
        if pattern.search(name):
            return label, colour
    return OTHER


def load(path):
    netlist = json.load(open(path))
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"placement: {path} has {len(tops)} top modules")
    placed = []
    for name, cell in tops[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name)))
    if not placed:
        raise SystemExit(f"placement: no placed cells in {path}")
    return placed


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = [WHITE]
        self.pixels = bytearray(width * height)

    def index(self, colour):
        if colour not in self.palette:
            self.palette.append(colour)
        return self.palette.index(colour)

    # corners inclusive, as a box drawn on screen is given
    def fill(self, left, top, right, bottom, colour):
        value = self.index(colour)
        for y in range(max(top, 0), min(bottom, self.height - 1) + 1):
            start = y * self.width
            self.pixels[start + max(left, 0):start + min(right, self.width - 1) + 1] = \
                bytes([value]) * (min(right, self.width - 1) + 1 - max(left, 0))

    def outline(self, left, top, right, bottom, colour):
        self.fill(left, top, right, top, colour)
        self.fill(left, bottom, right, bottom, colour)
        self.fill(left, top, left, bottom, colour)
        self.fill(right, top, right, bottom, colour)

    def text(self, left, top, string, colour):
        for character in string:
            if character not in FONT:
                raise SystemExit(f"placement: the legend font has no {character!r}")
            lit = [(x, y) for y, row in enumerate(FONT[character].split()) for x, bit in enumerate(row) if bit == "#"]
            if not lit:
                left += len(FONT[character].split()[0])
                continue
            first = min(x for x, _ in lit)
            for x, y in lit:
                self.fill(left + x - first, top + y, left + x - first, top + y, colour)
            left += max(x for x, _ in lit) - first + 2

    # 8-bit palette PNG, every row with filter type 0
    def save(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                        for y in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"PLTE", bytes(value for colour in self.palette for value in colour)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def draw(placed, out):
    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    image = Canvas(columns * SCALE + LEGEND_WIDTH, rows * SCALE)
    image.outline(0, 0, columns * SCALE - 1, rows * SCALE - 1, BLACK)

    counts = {}
    for x, y, (label, colour) in placed:
        counts[label] = counts.get(label, 0) + 1
        image.fill(x * SCALE, y * SCALE, x * SCALE + SCALE - 2, y * SCALE + SCALE - 2, colour)

    legend = [(label, colour) for label, _, colour in UNITS] + [OTHER]
    for row, (label, colour) in enumerate(legend):
        top = 10 + row * 16
        image.fill(columns * SCALE + 10, top, columns * SCALE + 20, top + 10, colour)
        image.text(columns * SCALE + 26, top + 2, f"{label} ({counts.get(label, 0)})", BLACK)
    image.save(out)
    size = os.path.getsize(out)
    print(f"placement: {len(placed)} cells drawn to {out}, {size // 1024} KiB")
    if size > 100 * 1024:
        raise SystemExit("placement: picture is over 100 KiB")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: placement_png.py ROUTED_JSON OUT_PNG")
    draw(load(sys.argv[1]), sys.argv[2])
