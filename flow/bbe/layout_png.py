"""Draw the box list written by image.tcl as a PNG."""
import struct
import sys
import zlib

COLOURS = {
    "die": (24, 24, 28), "soft": (60, 60, 40), "hard": (80, 40, 40), "slice": (40, 110, 70),
    "sram": (110, 70, 140), "cell": (90, 150, 210), "flop": (235, 150, 60), "clock": (240, 60, 60),
    "pin": (250, 230, 40),
}
ORDER = ["die", "soft", "hard", "slice", "sram", "cell", "flop", "clock", "pin"]


def main(box_file, png_file, width):
    boxes = [line.split() for line in open(box_file)]
    die = next([float(v) for v in b[1:]] for b in boxes if b[0] == "die")
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(COLOURS["die"] * width) for _ in range(height)]

    for kind in ORDER[1:]:
        colour = bytes(COLOURS[kind])
        for box in boxes:
            if box[0] != kind:
                continue
            x1, y1, x2, y2 = (float(v) for v in box[1:])
            left = max(0, int((x1 - die[0]) * scale))
            right = min(width, max(left + 1, int((x2 - die[0]) * scale)))
            top = max(0, int((die[3] - y2) * scale))
            bottom = min(height, max(top + 1, int((die[3] - y1) * scale)))
            if kind == "pin":
                left, right = max(0, left - 1), min(width, right + 1)
                top, bottom = max(0, top - 1), min(height, bottom + 1)
            for row in range(top, bottom):
                pixels[row][3 * left:3 * right] = colour * (right - left)

    write_png(pixels, png_file)


def write_png(pixels, png_file):
    """Rows of RGB bytes, top row first, as an 8-bit RGB PNG."""
    width, height = len(pixels[0]) // 3, len(pixels)
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(png_file, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            out.write(struct.pack(">I", len(data)) + tag + data)
            out.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
