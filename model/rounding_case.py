"""Writes the rounding case (tests/cases/rounding) from a fixed seed, with the reference model's outputs."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import dcn_model as model  # noqa: E402
import generate_cases as cases  # noqa: E402

SEED = 2106
WIDTH = 16
HEIGHT = 8

# Tap 13 has no kernel displacement. Its three offsets are guide channels 0 to 2
# (weight 1, no bias, OFFSET_SHIFT 0), and output channel o is input channel o at
# tap 13 alone, with a unit requantizer, so every output is one sample as it is.
VIEW_TAP = 13
TARGETS = (2046, 2047, 2048, 2049)

# A sum of eight products lands within two of a rounding step when it is one of
# TARGETS modulo 4096, so an error of one or two in the sum moves the sample. Each
# block position (even column, even row) owns the 2 x 2 x 2 pixels that its tap
# reads in frames 1 and 2, so its sums can be set channel by channel. Over the 32
# blocks every channel meets each residue with each parity of neighbours 0, 1 and 2.


def neighbour_weights(fx, fy, ft):
    return [model.trilinear_weight(n, fx, fy, ft) for n in range(8)]


def block_pixels(rng, weights, target, parities):
    """Eight pixels, neighbour order, with the weighted sum equal to target modulo 4096."""
    while True:
        pixels = [rng.randint(-128, 127) for _ in range(7)]
        for n in range(3):
            pixels[n] = (pixels[n] & ~1) | ((parities >> n) & 1)
        partial = sum(w * p for w, p in zip(weights, pixels))
        for last in range(-128, 128):
            if (partial + weights[7] * last) % 4096 == target:
                return pixels + [last]


def rounding_picture(rng):
    picture = cases.random_picture(rng, WIDTH, HEIGHT, weight_limit=2, bias_limit=100, offset_shift=0)
    for axis in range(3):
        row = 3 * VIEW_TAP + axis
        picture.offset_weights[row] = [1 if c == axis else 0 for c in range(model.CHANNELS)]
        picture.offset_biases[row] = 0
    picture.conv_weights = [[[1 if c == o and k == VIEW_TAP else 0 for k in range(model.TAPS)]
                             for c in range(model.CHANNELS)] for o in range(model.CHANNELS)]
    picture.requant = [(0, 1, 0)] * model.CHANNELS

    blocks = {}
    for x in range(0, WIDTH, 2):
        for r in range(0, HEIGHT, 2):
            block = len(blocks)
            fractions = [2 * rng.randint(0, 7) + 1 for _ in range(3)]
            picture.guides[r][x][0:3] = fractions
            weights = neighbour_weights(*fractions)
            sums = []
            for c in range(model.CHANNELS):
                choice = (block + 5 * c) % 32
                target = TARGETS[choice % 4]
                pixels = block_pixels(rng, weights, target, choice // 4)
                for n, pixel in enumerate(pixels):
                    picture.features[1 + (n >> 2)][r + ((n >> 1) & 1)][x + (n & 1)][c] = pixel
                sums.append((sum(w * p for w, p in zip(weights, pixels)), target, choice // 4))
            blocks[(x, r)] = sums
    return picture, blocks


def check_blocks(engine, blocks):
    """Fails unless every block output is its planned sample and every channel meets every plan."""
    plans = [set() for _ in range(model.CHANNELS)]
    for position in engine.trace:
        sums = blocks.get((position.column, position.row))
        if sums is None:
            continue
        tap = position.taps[VIEW_TAP]
        if tap.raw != tap.clamped:
            raise SystemExit(f"rounding: block tap at column {position.column} row {position.row} is clamped")
        for c, (total, target, parities) in enumerate(sums):
            if total % 4096 != target or position.outputs[c] != (total + 2048) >> 12:
                raise SystemExit(f"rounding: channel {c} at column {position.column} row {position.row} "
                                 f"gives {position.outputs[c]}, planned sum {total}")
            plans[c].add((target, parities))
    for c, seen in enumerate(plans):
        if len(seen) != len(TARGETS) * 8:
            raise SystemExit(f"rounding: channel {c} meets {len(seen)} of {len(TARGETS) * 8} residue and parity plans")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases",
                        help="folder of the cases; the case goes into its rounding folder")
    folder = parser.parse_args().out / "rounding"
    rng = random.Random(SEED)
    picture, blocks = rounding_picture(rng)
    writes = cases.config_writes(picture)
    features, guides = cases.streams([picture], rng)
    outputs, engine = model.run([writes], features, guides)
    check_blocks(engine, blocks)

    meta = [1, len(writes), *model.picture_beat_counts(WIDTH, HEIGHT)]
    config = [(address << 32) | data for address, data in writes]
    cases.write_hex_files(folder, meta, config, features, guides, outputs)
    print(f"rounding: {len(engine.trace)} positions, {len(blocks)} blocks of 16 channels at a rounding step")


if __name__ == "__main__":
    main()
