# ----------------------------------------------------------------------------
# flow/scripts/placement_image.py           Placement picture coloured by unit
# ----------------------------------------------------------------------------
import struct
import sys
import zlib

SCALE = 4
COLOURS = {
    "u_phy_rx": (230, 120, 40),
    "u_rx_eb": (240, 190, 60),
    "u_rx": (200, 70, 70),
    "u_stage": (150, 90, 190),
    "u_tx": (60, 130, 200),
    "u_tx_eb": (70, 180, 170),
    "u_phy_tx": (40, 150, 80),
    "u_clkmux": (0, 0, 0),
    "tap": (215, 215, 215),
}
OTHER = (140, 140, 140)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(dump_path, image_path):
    with open(dump_path) as handle:
        lines = [line.split() for line in handle]
    die_width, die_height = float(lines[0][1]), float(lines[0][2])
    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def paint(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            row = pixels[height - 1 - y]
            row[3 * x:3 * x + 3] = colour

    for fields in lines[1:]:
        if fields[0] == "cell":
            colour = COLOURS.get(fields[1], OTHER)
            x0, y0, x1, y1 = (float(value) * SCALE for value in fields[2:6])
            for y in range(int(y0), max(int(y0) + 1, int(y1))):
                for x in range(int(x0), max(int(x0) + 1, int(x1))):
                    paint(x, y, colour)
        elif fields[0] == "pin":
            x, y = int(float(fields[1]) * SCALE), int(float(fields[2]) * SCALE)
            for dy in (-1, 0, 1):
                paint(x, y + dy, (255, 0, 0))
    write_png(image_path, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
