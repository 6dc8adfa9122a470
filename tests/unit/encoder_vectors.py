#!/usr/bin/env python3
"""Encoder unit bench vectors from the reference model"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import brc_model as bm
from model.qm_coder import LSZ, NLPS, NMPS, SWITCH, QmEncoder

HI_BITS = 48
LO_BITS = 24


def band_words(data):
    return bm.stream_words(data)


# Symbol traces for the coder core

def steer_symbols(target, count, contexts, rng):
    """Pick each pixel so that the code value heads for the target bit string.

    A run of ones in the target makes the coder stack 0xFF bytes, and a target
    just above a byte boundary makes a later carry ripple through that stack.
    """
    value = int(target, 2)
    bits = len(target)
    states = [0] * contexts
    interval = 0x10000
    low = 0
    shifts = 0
    symbols = []
    for _ in range(count):
        cx = rng.randrange(contexts)
        state = states[cx]
        index = state & 0x7F
        mps = state >> 7
        lsz = LSZ[index]
        choice = None
        for pix in (0, 1):
            a = interval - lsz
            c = low
            if pix != mps:
                if a >= lsz:
                    c += a
                    a = lsz
                nxt = ((mps ^ SWITCH[index]) << 7) | NLPS[index]
            elif a >= 0x8000:
                nxt = state
            else:
                if a < lsz:
                    c += a
                    a = lsz
                nxt = (mps << 7) | NMPS[index]
            e = shifts
            while a < 0x8000:
                a <<= 1
                c <<= 1
                e += 1
            scale = 16 + e
            point = value << (scale - bits) if scale >= bits else value >> (bits - scale)
            if c <= point < c + a:
                choice = (pix, a, c, e, nxt)
        pix, interval, low, shifts, states[cx] = choice
        symbols.append((cx, pix))
    return symbols


def random_bits(rng, count):
    return "".join(rng.choice("01") for _ in range(count))


def arith_streams(rng, count):
    streams = []
    for n in range(count):
        kind = n % 6
        contexts = rng.choice([1, 2, 4, 16, 4096])
        if kind == 0:
            p = rng.choice([0.5, 0.1, 0.02])
            symbols = [(rng.randrange(contexts), int(rng.random() < p)) for _ in range(rng.randint(1, 3000))]
        elif kind == 1:
            target = random_bits(rng, rng.randint(8, 40)) + "1" + "0" * (8 * rng.randint(3, 30)) + random_bits(rng, 64)
            symbols = steer_symbols(target, rng.randint(50, 2000), contexts, rng)
        elif kind == 2:
            target = random_bits(rng, rng.randint(8, 40)) + "1" * (8 * rng.randint(3, 40)) + random_bits(rng, 64)
            symbols = steer_symbols(target, rng.randint(20, 1500), contexts, rng)
        elif kind == 3:
            symbols = [(0, 0)] * rng.randint(1, 20000)
        elif kind == 4:
            symbols = [(rng.randrange(contexts), rng.randrange(2)) for _ in range(rng.randint(1, 40))]
        else:
            symbols = [(rng.randrange(contexts), 1) for _ in range(rng.randint(1, 400))]
        streams.append(symbols)
    return streams


def write_arith(out, rng, count):
    if count == 0:
        return
    carries = 0
    stack_carries = 0
    max_stack = 0
    flush_stacks = 0
    with open(os.path.join(out, "arith_symbols.hex"), "w") as symbol_file, \
         open(os.path.join(out, "arith_words.hex"), "w") as word_file:
        for symbols in arith_streams(rng, count):
            encoder = QmEncoder(bytearray(4096))
            for cx, pix in symbols:
                encoder.encode(cx, pix)
                symbol_file.write("%04x\n" % ((pix << 12) | cx))
            flush_stacks += int(encoder.sc > 0)
            data = encoder.flush() + bytes([bm.ESC, bm.SDNORM])
            symbol_file.write("%04x\n" % (1 << 13))
            carries += encoder.carries
            stack_carries += encoder.stack_carries
            max_stack = max(max_stack, encoder.max_stack)
            words = band_words(data)
            for k, word in enumerate(words):
                word_file.write("%05x\n" % (((k == len(words) - 1) << 16) | word))
        symbol_file.write("4000\n")
        word_file.write("20000\n")
    print("arith: %d streams, %d carries, %d through stacked bytes, longest stack %d, %d flushes with a stack"
          % (count, carries, stack_carries, max_stack, flush_stacks))
    if stack_carries == 0 or max_stack < 20 or flush_stacks == 0:
        sys.exit("arith vectors miss a carry chain, a long 0xFF run or a flush over a stack")


# Rotated bands for the layer encoders

def band_image(rng, kind, height, width):
    if kind == "noise":
        p = rng.choice([0.5, 0.2, 0.05])
        return [bytes(int(rng.random() < p) for _ in range(width)) for _ in range(height)]
    if kind == "halftone":
        phase = rng.randrange(2)
        return [bytes((x + y + phase) & 1 for x in range(width)) for y in range(height)]
    if kind == "shared":
        rows = []
        for y in range(height):
            if y % 4 == 3:
                rows.append(bytes(int(rng.random() < 0.3) for _ in range(width)))
            else:
                rows.append(bytes(width))
        return rows
    if kind == "white":
        return [bytes(width) for _ in range(height)]
    if kind == "black":
        return [bytes([1] * width) for _ in range(height)]
    if kind in ("blocks", "free"):
        rows = [bytearray(width) for _ in range(height)]
        for _ in range(rng.randint(1, 6)):
            y0 = rng.randrange(height)
            x0 = rng.randrange(width)
            y1 = min(height, y0 + rng.randint(1, 40))
            x1 = min(width, x0 + rng.randint(1, 20))
            colour = rng.randrange(2)
            for y in range(y0, y1):
                for x in range(x0, x1):
                    rows[y][x] = colour
        for _ in range(rng.randint(0, 8)):
            rows[rng.randrange(height)][rng.randrange(width)] ^= 1
        return [bytes(row) for row in rows]
    raise ValueError(kind)


def free_low(rng, high):
    """A low-resolution image that the filter cannot give, with black areas."""
    height = (len(high) + 1) // 2
    width = (len(high[0]) + 1) // 2
    low = [bytearray(width) for _ in range(height)]
    for j in range(height):
        for i in range(width):
            low[j][i] = high[min(2 * j, len(high) - 1)][min(2 * i, len(high[0]) - 1)]
    return [bytes(row) for row in low]


def layer_bands(rng, band_lines, count, full_band):
    kinds = ["halftone", "shared", "noise", "blocks", "white", "black", "free"]
    bands = []
    if full_band:
        bands.append(("dense", band_image(rng, "noise", 5120, band_lines)))
    for n in range(count):
        kind = kinds[n % len(kinds)]
        if n < len(kinds):
            width = band_lines
        else:
            width = rng.choice([1, 2, 3, band_lines - 1, band_lines, rng.randint(1, band_lines)])
        height = rng.choice([1, 2, 3, rng.randint(4, 80), rng.randint(100, 300)])
        if kind == "halftone" and n < len(kinds):
            height = 400
        bands.append((kind, band_image(rng, kind, height, width)))
    return bands


def beat_line(fields):
    value = 0
    for bits, field in fields:
        value = (value << bits) | (field & ((1 << bits) - 1))
    return value


def write_layers(out, rng, band_lines, count, full_band):
    entries = bm.dp_entries()
    table = bm.dp_table(entries)
    with open(os.path.join(out, "table.hex"), "w") as table_file:
        for word in table:
            table_file.write("%08x\n" % word)

    diff_beats = open(os.path.join(out, "diff_beats.hex"), "w")
    diff_words = open(os.path.join(out, "diff_words.hex"), "w")
    base_beats = open(os.path.join(out, "base_beats.hex"), "w")
    base_words = open(os.path.join(out, "base_words.hex"), "w")
    total_pixels = 0
    total_coded = 0
    number = 0
    bands = 0
    for kind, high in layer_bands(rng, band_lines, count, full_band):
        bands += 1
        height = len(high)
        width = len(high[0])
        low = free_low(rng, high) if kind == "free" else bm.reduce_resolution(high)
        low_width = len(low[0])
        first = int(rng.random() < 0.3)
        number = 0 if first else number + 1
        lsb = number & 1

        # Differential layer, one beat per line pair
        pairs = (height + 1) // 2
        for j in range(pairs):
            has_hi1 = int(2 * j + 1 < height)
            hi0 = bm.bits_value(high[2 * j])
            hi1 = bm.bits_value(high[2 * j + 1]) if has_hi1 else 0
            lo = bm.bits_value(low[j])
            diff_beats.write("%033x\n" % beat_line([
                (1, 0), (1, int(j == 0)), (1, int(j == pairs - 1)), (1, has_hi1), (6, width),
                (1, first), (1, lsb), (LO_BITS, lo), (HI_BITS, hi1), (HI_BITS, hi0)]))
        data, coded = bm.encode_diff(high, low, entries)
        words = band_words(data)
        for k, word in enumerate(words):
            diff_words.write("%07x\n" % beat_line([
                (1, 0), (1, int(k == len(words) - 1)), (1, first), (1, lsb), (6, width - 1), (16, word)]))
        total_pixels += height * width
        total_coded += coded

        # Base layer, one beat per low-resolution line
        for j in range(len(low)):
            base_beats.write("%09x\n" % beat_line([
                (1, 0), (1, int(j == 0)), (1, int(j == len(low) - 1)), (6, low_width),
                (1, first), (1, lsb), (LO_BITS, bm.bits_value(low[j]))]))
        words = band_words(bm.encode_base(low))
        for k, word in enumerate(words):
            base_words.write("%07x\n" % beat_line([
                (1, 0), (1, int(k == len(words) - 1)), (1, first), (1, lsb), (6, low_width - 1), (16, word)]))
        print("band %-8s %3d x %2d: %5d pixels, %5d coded" % (kind, height, width, height * width, coded))

    diff_beats.write("%033x\n" % (1 << 131))
    diff_words.write("%07x\n" % (1 << 25))
    base_beats.write("%09x\n" % (1 << 34))
    base_words.write("%07x\n" % (1 << 25))
    for handle in (diff_beats, diff_words, base_beats, base_words):
        handle.close()
    print("layers: %d bands, %d pixels, %d coded" % (bands, total_pixels, total_coded))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--band-lines", type=int, default=32)
    parser.add_argument("--streams", type=int, default=48)
    parser.add_argument("--bands", type=int, default=24)
    parser.add_argument("--full-band", action="store_true", help="start with a dense band of 5,120 rotated lines")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    print("vectors: seed %d, %d band lines, into %s" % (args.seed, args.band_lines, args.out))
    write_arith(args.out, rng, args.streams)
    write_layers(args.out, rng, args.band_lines, args.bands, args.full_band)


if __name__ == "__main__":
    main()
