# ============================================================================
#  palette_png.py
#  Reduce a layout picture to a small palette
# ============================================================================

import argparse
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"

# Three levels a channel keep the highlight colors apart and give a palette of
# 27 entries.
LEVELS = 3


def read_chunks(data):
    if not data.startswith(SIGNATURE):
        raise ValueError("not a PNG file")
    position = len(SIGNATURE)
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, above, corner):
    estimate = left + above - corner
    to_left = abs(estimate - left)
    to_above = abs(estimate - above)
    to_corner = abs(estimate - corner)
    if to_left <= to_above and to_left <= to_corner:
        return left
    if to_above <= to_corner:
        return above
    return corner


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        line = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride

        if kind == 1:
            for i in range(channels, stride):
                line[i] = (line[i] + line[i - channels]) & 0xFF
        elif kind == 2:
            for i in range(stride):
                line[i] = (line[i] + previous[i]) & 0xFF
        elif kind == 3:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                line[i] = (line[i] + (left + previous[i]) // 2) & 0xFF
        elif kind == 4:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                corner = previous[i - channels] if i >= channels else 0
                line[i] = (line[i] + paeth(left, previous[i], corner)) & 0xFF
        elif kind != 0:
            raise ValueError(f"unknown row filter {kind}")

        rows.append(line)
        previous = line
    return rows


def chunk(kind, body):
    crc = zlib.crc32(kind + body) & 0xFFFFFFFF
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", crc)


def main():
    parser = argparse.ArgumentParser(description="Reduce a PNG picture to 27 colors")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source, "rb") as handle:
        data = handle.read()

    # Source image
    header = None
    compressed = bytearray()
    for kind, body in read_chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if header is None:
        sys.exit(f"{args.source}: no image header")
    width, height, depth, color_type, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color_type)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"{args.source}: only 8-bit RGB or RGBA without interlace is read")
    rows = unfilter(zlib.decompress(bytes(compressed)), width, height, channels)

    # Palette indices
    step = 255 / (LEVELS - 1)
    level = bytes(round(value / step) for value in range(256))
    indexed = bytearray()
    for line in rows:
        indexed.append(0)
        for i in range(0, len(line), channels):
            indexed.append((level[line[i]] * LEVELS + level[line[i + 1]]) * LEVELS + level[line[i + 2]])

    palette = bytearray()
    for red in range(LEVELS):
        for green in range(LEVELS):
            for blue in range(LEVELS):
                palette += bytes((round(red * step), round(green * step), round(blue * step)))

    # Indexed image
    with open(args.target, "wb") as handle:
        handle.write(SIGNATURE)
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(palette)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(indexed), 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
