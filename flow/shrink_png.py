#!/usr/bin/env python3
"""Rewrite an RGB(A) PNG with a palette of its most common colours: shrink_png.py IN OUT COLOURS [COMMENT]"""

import struct
import sys
import zlib

import numpy as np


def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")

    raw = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        method = rows[y, 0]
        line = rows[y, 1:].astype(np.int32)
        if method == 0:
            out = line
        elif method == 2:
            out = (line + previous) & 0xFF
        else:
            # Sub, Average and Paeth depend on the pixel to the left, so they go pixel by pixel
            out = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if method == 1:
                    value = left
                elif method == 3:
                    value = (left + up) // 2
                else:
                    guess = left + up - corner
                    distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                out[x] = (line[x] + value) & 0xFF
        image[y] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_palette_png(path, image, colours, comment=""):
    height, width, _ = image.shape
    pixels = image.reshape(-1, 3).astype(np.int32)
    keys = (pixels[:, 0] << 16) | (pixels[:, 1] << 8) | pixels[:, 2]
    unique, counts = np.unique(keys, return_counts=True)
    palette = unique[np.argsort(-counts)][:colours]
    rgb = np.stack([(palette >> 16) & 0xFF, (palette >> 8) & 0xFF, palette & 0xFF], axis=1)

    # Each pixel takes the nearest palette colour, in slices to bound the memory
    index = np.empty(len(pixels), dtype=np.uint8)
    for start in range(0, len(pixels), 65536):
        part = pixels[start:start + 65536]
        distance = ((part[:, None, :] - rgb[None, :, :]) ** 2).sum(axis=2)
        index[start:start + 65536] = distance.argmin(axis=1)
    rows = index.reshape(height, width)
    raw = b"".join(b"\x00" + rows[y].tobytes() for y in range(height))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"PLTE", rgb.astype(np.uint8).tobytes()))
        if comment:
            file.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    write_palette_png(sys.argv[2], read_png(sys.argv[1]), int(sys.argv[3]), sys.argv[4] if len(sys.argv) == 5 else "")
