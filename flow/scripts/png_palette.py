#!/usr/bin/env python3
"""Rewrite an RGB or RGBA PNG with a palette of at most 256 colours, to keep layout pictures small."""
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", chunks[0][1])
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[i] = (line[i] + best) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_palette_png(path, width, height, channels, rows):
    # Coarser colour steps until the picture fits one palette
    for shift in range(0, 8):
        palette = {}
        indexed = []
        for line in rows:
            out = bytearray(width)
            for x in range(width):
                pixel = tuple(value >> shift << shift for value in line[x * channels:x * channels + 3])
                index = palette.get(pixel)
                if index is None:
                    index = len(palette)
                    if index == 256:
                        break
                    palette[pixel] = index
                out[x] = index
            else:
                indexed.append(b"\x00" + bytes(out))
                continue
            break
        if len(indexed) == height:
            break
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(pixel) for pixel, _ in sorted(palette.items(), key=lambda item: item[1]))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"PLTE", colours))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(indexed), 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: png_palette.py IN.png OUT.png")
    write_palette_png(sys.argv[2], *read_png(sys.argv[1]))
