#!/usr/bin/env python3
# Generates doc/img/vtx_top_pins.png, the pin map of vtx_top, from the top's LEF abstract:
#   python3 flow/top/pin_map.py build/views/vtx_top.lef doc/img/vtx_top_pins.png
# No imaging package is installed, so the PNG and its small bitmap font are written here.
import re
import struct
import sys
import zlib

# groups in order of matching: legend label, pattern, colour, lane (distance from the edge, in ticks)
GROUPS = [
    ("link_inner_*", r"^link_inner_", (214, 39, 40), 0),
    ("link_outer_*", r"^link_outer_", (255, 127, 14), 1),
    ("link_stub_*", r"^link_stub_", (160, 160, 20), 2),
    ("cand_*", r"^cand_", (44, 160, 44), 1),
    ("clk, s_axi_aclk", r"^(clk|s_axi_aclk)$", (0, 0, 0), 0),
    ("rst_n, s_axi_aresetn", r"^(rst_n|s_axi_aresetn)$", (227, 80, 194), 1),
    ("s_axi_* AXI4-Lite", r"^s_axi_", (31, 119, 180), 0),
    ("scan_en, test_mode", r"^(scan_en|test_mode)$", (140, 86, 75), 2),
    ("scan 0-63, tile chains", r"^scan_(in|out)\[([0-9]|[1-5][0-9]|6[0-3])\]$", (148, 103, 189), 0),
    ("scan 64-71, top chains", r"^scan_(in|out)\[(6[4-9]|7[01])\]$", (23, 170, 190), 0),
    ("other", r"", (128, 128, 128), 0),
]
SUPPLY_COLOURS = {"POWER": (250, 205, 205), "GROUND": (205, 215, 250)}

# 5 x 9 bitmap font: nine rows of five bits (bit 4 on the left); rows 7 and 8 are below the baseline
FONT_ROWS = {
    ' ': "000000000000000000", '_': "000000000000001f00", '*': "0004150e1504000000",
    '-': "0000001f0000000000", '.': "00000000000c0c0000", ',': "00000000000c0c0408",
    ':': "000c0c000c0c000000", ';': "000c0c000c0c040800", '(': "020408080804020000",
    ')': "080402020204080000", '[': "0e08080808080e0000", ']': "0e02020202020e0000",
    '/': "010102040810100000", '+': "0004041f0404000000", '=': "00001f001f00000000",
    '%': "181902040813030000", "'": "040408000000000000", '#': "0a0a1f0a1f0a0a0000",
    '0': "0e11131519110e0000", '1': "040c040404040e0000", '2': "0e11010204081f0000",
    '3': "1f02040201110e0000", '4': "02060a121f02020000", '5': "1f101e0101110e0000",
    '6': "0608101e11110e0000", '7': "1f0102040808080000", '8': "0e11110e11110e0000",
    '9': "0e11110f01020c0000", 'A': "0e11111f1111110000", 'B': "1e11111e11111e0000",
    'C': "0e11101010110e0000", 'D': "1c12111111121c0000", 'E': "1f10101e10101f0000",
    'F': "1f10101e1010100000", 'G': "0e11101711110f0000", 'H': "1111111f1111110000",
    'I': "0e04040404040e0000", 'J': "0702020202120c0000", 'K': "111214181412110000",
    'L': "1010101010101f0000", 'M': "111b15151111110000", 'N': "111119151311110000",
    'O': "0e11111111110e0000", 'P': "1e11111e1010100000", 'Q': "0e11111115120d0000",
    'R': "1e11111e1412110000", 'S': "0f10100e01011e0000", 'T': "1f0404040404040000",
    'U': "1111111111110e0000", 'V': "11111111110a040000", 'W': "1111111515150a0000",
    'X': "11110a040a11110000", 'Y': "11110a040404040000", 'Z': "1f01020408101f0000",
    'a': "00000e010f110f0000", 'b': "1010161911111e0000", 'c': "00000e1010110e0000",
    'd': "01010d1311110f0000", 'e': "00000e111f100e0000", 'f': "0609081c0808080000",
    'g': "00000f1111110f010e", 'h': "101016191111110000", 'i': "04000c0404040e0000",
    'j': "02000602020202120c", 'k': "101012141814120000", 'l': "0c04040404040e0000",
    'm': "00001a151515150000", 'n': "000016191111110000", 'o': "00000e1111110e0000",
    'p': "00001e1111111e1010", 'q': "00000f1111110f0101", 'r': "000016191010100000",
    's': "00000f100e011e0000", 't': "08081c080809060000", 'u': "0000111111130d0000",
    'v': "00001111110a040000", 'w': "0000111115150a0000", 'x': "0000110a040a110000",
    'y': "0000111111110f010e", 'z': "00001f0204081f0000",
}
FONT = {char: [int(rows[2 * k:2 * k + 2], 16) for k in range(9)] for char, rows in FONT_ROWS.items()}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def rect(self, x0, y0, x1, y1, colour):
        """Fills pixels x0..x1-1, y0..y1-1 (image coordinates, y down), clipped to the canvas."""
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 <= x0:
            return
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.rect(x0, y0, x1, y0 + width, colour)
        self.rect(x0, y1 - width, x1, y1, colour)
        self.rect(x0, y0, x0 + width, y1, colour)
        self.rect(x1 - width, y0, x1, y1, colour)

    def text(self, x, y, string, colour=(0, 0, 0), scale=2):
        """Writes string with its top left corner at x, y; returns the x after it."""
        for char in string:
            rows = FONT.get(char, FONT["#"])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (16 >> column):
                        self.rect(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                         chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_width(string, scale=2):
    return 6 * scale * len(string)


def read_lef(path):
    """Returns the macro name, its size and its pins: name -> (use, [(layer, x0, y0, x1, y1)])."""
    macro, size, pins = None, None, {}
    pin, layer, in_obs = None, None, False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and macro is None:
                macro = words[1]
            elif key == "SIZE" and size is None and pin is None:
                size = (float(words[1]), float(words[3]))
            elif key == "OBS":
                in_obs = True
            elif in_obs:
                if key == "END":
                    in_obs = False
            elif key == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
            elif pin is not None:
                if key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "USE":
                    pins[pin][0] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    pins[pin][1].append((layer, *map(float, values)))
    if macro is None or size is None:
        sys.exit(f"pin_map: no MACRO with a SIZE in {path}")
    return macro, size, pins


def layer_number(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else -1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: python3 flow/top/pin_map.py TOP.lef OUT.png")
    lef_path, png_path = sys.argv[1], sys.argv[2]
    macro, (die_w, die_h), pins = read_lef(lef_path)

    # layout of the picture (pixels)
    lane_step, tick = 11, 9
    edge_room = 8 + 3 * lane_step
    title_h, legend_row = 52, 24
    rows = (len(GROUPS) - 1 + 2 + 1) // 2
    legend_h = rows * legend_row + 16
    axis_h = 16
    max_h, max_w = 900, 800
    scale = (max_h - title_h - 2 * edge_room - axis_h - legend_h) / die_h
    scale = min(scale, (max_w - 2 * edge_room - 40) / die_w)
    die_px_w, die_px_h = round(die_w * scale), round(die_h * scale)
    width = max(die_px_w + 2 * edge_room + 40, 2 * 390 + 20)
    height = title_h + 2 * edge_room + die_px_h + axis_h + legend_h
    left = (width - die_px_w) // 2
    top = title_h + edge_room
    canvas = Canvas(width, height)

    def to_px(x, y):
        return left + x * scale, top + (die_h - y) * scale

    # supply straps on the top layer of the supply pins
    supply = {name: data for name, data in pins.items() if data[0] in SUPPLY_COLOURS}
    supply_layer = max((shape[0] for data in supply.values() for shape in data[1]), key=layer_number,
                       default=None)
    for name, (use, shapes) in supply.items():
        for layer, x0, y0, x1, y1 in shapes:
            if layer == supply_layer:
                px0, py1 = to_px(x0, y0)
                px1, py0 = to_px(x1, y1)
                canvas.rect(px0, py0, max(px1, px0 + 1), max(py1, py0 + 1), SUPPLY_COLOURS[use])
    canvas.frame(left - 1, top - 1, left + die_px_w + 1, top + die_px_h + 1, (0, 0, 0), 2)

    # signal pins as ticks outside their edge, each group on its lane
    counts = {label: 0 for label, *_ in GROUPS}
    extents = {}
    for name in sorted(pins):
        use, shapes = pins[name]
        if use in SUPPLY_COLOURS or not shapes:
            continue
        label, _, colour, lane = next(group for group in GROUPS if re.search(group[1], name))
        counts[label] += 1
        x0 = min(s[1] for s in shapes)
        y0 = min(s[2] for s in shapes)
        x1 = max(s[3] for s in shapes)
        y1 = max(s[4] for s in shapes)
        distance = {"south": y0, "north": die_h - y1, "west": x0, "east": die_w - x1}
        edge = min(distance, key=distance.get)
        centre = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        low, high = extents.get((label, edge), (centre, centre))
        extents[(label, edge)] = (min(low, centre), max(high, centre))
        thick = 3 if label.startswith("clk") else 1
        length = 3 * lane_step - 4 if label.startswith("clk") else tick
        gap = 4 + lane * lane_step
        px, py = to_px((x0 + x1) / 2, (y0 + y1) / 2)
        if edge == "north":
            canvas.rect(px - thick // 2, top - gap - length, px - thick // 2 + thick, top - gap, colour)
        elif edge == "south":
            bottom = top + die_px_h
            canvas.rect(px - thick // 2, bottom + gap, px - thick // 2 + thick, bottom + gap + length, colour)
        elif edge == "west":
            canvas.rect(left - gap - length, py - thick // 2, left - gap, py - thick // 2 + thick, colour)
        else:
            right = left + die_px_w
            canvas.rect(right + gap, py - thick // 2, right + gap + length, py - thick // 2 + thick, colour)

    # axis: x every 50 um under the south ticks, y every 100 um left of the die
    grey = (90, 90, 90)
    axis_y = top + die_px_h + edge_room
    for x in range(0, int(die_w) + 1, 50):
        px, _ = to_px(x, 0)
        canvas.rect(px, axis_y - 3, px + 1, axis_y, grey)
        if x % 100 == 0:
            canvas.text(px - text_width(str(x), 1) // 2, axis_y + 2, str(x), grey, 1)
    for y in range(0, int(die_h) + 1, 100):
        _, py = to_px(0, y)
        canvas.text(left - edge_room - text_width(str(y), 1) + 8, py - 4, str(y), grey, 1)

    # title
    canvas.text(10, 8, f"{macro} pins, die {die_w:g} x {die_h:g} um", (0, 0, 0), 2)
    canvas.text(10, 30, "north edge up; signal pins on M5, ticks outside the edge; axes in um", grey, 1)
    canvas.text(10, 40, f"from {lef_path}", grey, 1)

    # legend in two columns
    entries = [(f"{label} ({counts[label]})", colour) for label, _, colour, _ in GROUPS if counts[label]]
    for use, colour in SUPPLY_COLOURS.items():
        nets = [name for name, data in supply.items() if data[0] == use]
        if nets and supply_layer:
            entries.append((f"{', '.join(nets)} {supply_layer} straps", colour))
    column_w = (width - 20) // 2
    legend_top = axis_y + axis_h + 8
    for index, (text, colour) in enumerate(entries):
        x = 10 + (index % 2) * column_w
        y = legend_top + (index // 2) * legend_row
        canvas.rect(x, y + 2, x + 18, y + 14, colour)
        canvas.frame(x, y + 2, x + 18, y + 14, (60, 60, 60))
        canvas.text(x + 26, y + 1, text, (0, 0, 0), 2)

    canvas.png(png_path)
    print(f"pin_map: {macro} {die_w:g} x {die_h:g} um, {width} x {height} pixels, written to {png_path}")
    for (label, edge), (low, high) in sorted(extents.items(), key=lambda item: (item[0][1], item[1][0])):
        axis = "x" if edge in ("south", "north") else "y"
        print(f"  {edge:5s} {label:24s} {counts[label]:4d} pins in all, {axis} {low:8.3f} to {high:8.3f} um")


if __name__ == "__main__":
    main()
