#!/usr/bin/env python3
# The viewer leaves out cells smaller than a pixel, so the layout is drawn large and shrunk here by averaging.
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    position, chunks = 8, {}
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.setdefault(kind, []).append(data[position + 8:position + 8 + length])
        position += 12 + length
    width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", chunks[b"IHDR"][0])
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(b"".join(chunks[b"IDAT"]))
    stride = width * channels
    rows = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=y * (stride + 1) + 1).astype(numpy.int32)
        kind = raw[y * (stride + 1)]
        if kind == 1:
            line = line.copy()
            for x in range(channels, stride):
                line[x] = (line[x] + line[x - channels]) & 255
        elif kind == 2:
            line = (line + previous) & 255
        elif kind == 3:
            line = line.copy()
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                line[x] = (line[x] + (left + previous[x]) // 2) & 255
        elif kind == 4:
            line = line.copy()
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                upper_left = previous[x - channels] if x >= channels else 0
                estimate = left + previous[x] - upper_left
                distances = (abs(estimate - left), abs(estimate - previous[x]), abs(estimate - upper_left))
                best = (left, previous[x], upper_left)[distances.index(min(distances))]
                line[x] = (line[x] + best) & 255
        rows[y] = line
        previous = line
    return rows.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].astype(numpy.uint8).tobytes() for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    image = read_png(source)
    height, width = (image.shape[0] // factor) * factor, (image.shape[1] // factor) * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    # sixteen levels a channel keep the file small
    shrunk = (blocks.mean(axis=(1, 3)) // 16) * 16 + 8
    write_png(target, shrunk)


if __name__ == "__main__":
    main()
