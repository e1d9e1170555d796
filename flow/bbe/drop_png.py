"""Draw sign-off's static IR drop of both rails as a PNG, the worse rail per pixel."""
import csv
import re
import sys

from layout_png import write_png


def drops(voltage_file, rail_volts, supply):
    """Drop in % of the supply at each instance terminal of a rail at rail_volts."""
    with open(voltage_file) as source:
        for row in csv.DictReader(source):
            drop = abs(rail_volts - float(row["Voltage"]))
            yield float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply


def colour(fraction):
    """Blue for no drop through green and yellow to red at the share."""
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 170, 90)), (0.8, (230, 210, 40)), (1.0, (220, 40, 40))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return bytes(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def die_size(def_file):
    """Width and height of the die in um from a DEF's header."""
    with open(def_file) as source:
        head = source.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    x1, y1, x2, y2 = (float(v) for v in
                      re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups())
    return (x2 - x1) / units, (y2 - y1) / units


def main(vdd_file, vss_file, def_file, png_file, share, width):
    die_width, die_height = die_size(def_file)
    scale = width / die_width
    height = int(die_height * scale) + 1
    worst = [[0.0] * width for _ in range(height)]
    for voltage_file, rail_volts in ((vdd_file, 0.7), (vss_file, 0.0)):
        for x, y, drop in drops(voltage_file, rail_volts, 0.7):
            column = min(width - 1, int(x * scale))
            row = min(height - 1, int((die_height - y) * scale))
            worst[row][column] = max(worst[row][column], drop)
    pixels = [bytearray(b"".join(colour(drop / share) if drop else b"\x18\x18\x1c" for drop in row))
              for row in worst]
    write_png(pixels, png_file)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), int(sys.argv[6]))
