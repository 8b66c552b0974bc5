#!/usr/bin/env python3
# ===========================================================================
# test_model.py    directed checks of the tikopia_suu model
# ===========================================================================

import sys
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import tikopia_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(value, wanted, what):
    if isinstance(value, (np.ndarray, list)) or isinstance(wanted, (np.ndarray, list)):
        got = np.asarray(value).reshape(-1)
        expected = np.asarray(wanted).reshape(-1)
        if got.size != expected.size:
            raise AssertionError(f"{what}: {got.size} values, expected {expected.size}")
        differ = np.nonzero(got != expected)[0]
        if differ.size:
            first = differ[0]
            raise AssertionError(f"{what}: {differ.size} values differ, first at {first}: "
                                 f"got {got[first]}, expected {expected[first]}")
    elif value != wanted:
        raise AssertionError(f"{what}: got {value!r}, expected {wanted!r}")


# ===========================================================================
# Census
# ===========================================================================

def one_neighbour_code(dx, dy):
    image = np.full((5, 5), 200)
    image[2, 2] = 100
    image[2 + dy, 2 + dx] = 50
    return int(model.census_codes(image, 5, 5)[2, 2])


@check
def census_bit_order():
    expect(one_neighbour_code(-2, -2), 1 << 23, "neighbour (-2, -2)")
    expect(one_neighbour_code(-1, -2), 1 << 22, "neighbour (-1, -2)")
    expect(one_neighbour_code(-2, -1), 1 << 18, "neighbour (-2, -1)")
    expect(one_neighbour_code(-1, 0), 1 << 12, "neighbour (-1, 0)")
    expect(one_neighbour_code(1, 0), 1 << 11, "neighbour (1, 0)")
    expect(one_neighbour_code(2, 2), 1 << 0, "neighbour (2, 2)")


@check
def census_strict_and_border():
    flat = np.full((5, 5), 100)
    expect(int(model.census_codes(flat, 5, 5)[2, 2]), 0, "equal neighbours")

    image = np.full((5, 5), 10)
    image[0, 0] = 200
    expect(int(model.census_codes(image, 5, 5)[0, 0]), 0xCE7, "corner, outside neighbours")
    image[0, 0] = 9
    expect(int(model.census_codes(image, 5, 5)[0, 0]), 0, "corner below every neighbour")


@check
def census_against_loops():
    rng = np.random.default_rng(1)
    width, height = 64, 8
    image = rng.integers(0, 8, (height, width))
    codes = model.census_codes(image, width, height)
    for y in range(height):
        for x in range(width):
            code = 0
            for dy in range(-2, 3):
                for dx in range(-2, 3):
                    if dx == 0 and dy == 0:
                        continue
                    inside = 0 <= x + dx < width and 0 <= y + dy < height
                    less = inside and image[y + dy, x + dx] < image[y, x]
                    code = (code << 1) | int(less)
            expect(int(codes[y, x]), code, f"census at ({x}, {y})")


# ===========================================================================
# Costs and block sums
# ===========================================================================

@check
def cost_left_edge():
    rng = np.random.default_rng(2)
    width, height = 64, 4
    left = rng.integers(0, 1 << 24, (height, width))
    right = rng.integers(0, 1 << 24, (height, width))
    volume = model.costs(left, right, width, height)
    expect(volume.shape, (height, width, 64), "cost volume shape")
    expect(int(volume[1, 5, 6]), 24, "x = 5, d = 6")
    expect(int(volume[1, 0, 1]), 24, "x = 0, d = 1")
    expect(int(volume[1, 62, 63]), 24, "x = 62, d = 63")
    expect(int(volume[1, 5, 5]), bin(int(left[1, 5] ^ right[1, 0])).count("1"), "x = 5, d = 5")
    expect(int(volume[2, 63, 63]), bin(int(left[2, 63] ^ right[2, 0])).count("1"), "x = 63, d = 63")
    expect(int(volume[3, 40, 0]), bin(int(left[3, 40] ^ right[3, 40])).count("1"), "x = 40, d = 0")


@check
def block_sum_layout():
    volume = np.zeros((8, 8, 64), dtype=np.int64)
    volume[4:8, 0:4, 7] = 24
    volume[5, 6, 3] = 11
    sums = model.block_sums(volume)
    expect(sums.shape, (2, 2, 64), "block sum shape")
    expect(int(sums[1, 0, 7]), 384, "full block at 24")
    expect(int(sums[1, 1, 3]), 11, "single cost")
    expect(int(sums[0, 0].sum()), 0, "empty block")


# ===========================================================================
# Block winner and coarse depth
# ===========================================================================

def sums_with(values, base=300):
    sums = np.full(64, base)
    for d, value in values.items():
        sums[d] = value
    return sums


@check
def winner_ties_to_smaller_d():
    result = model.winner(sums_with({10: 5, 20: 5}, base=100))
    expect(result["best"], 10, "best of a shared minimum")
    expect(result["second"], 5, "second equals best cost")
    expect(result["unique"], False, "shared minimum not unique")
    expect(result["q"], 160, "Q")


@check
def winner_offset_truncation():
    result = model.winner(sums_with({19: 10, 20: 4, 21: 7}))
    expect(result["offset"], 2, "offset 24 / 9")
    expect(result["q"], 322, "Q with offset 2")

    result = model.winner(sums_with({19: 7, 20: 4, 21: 10}))
    expect(result["offset"], -2, "offset -24 / 9 toward zero")
    expect(result["q"], 318, "Q with offset -2")

    result = model.winner(sums_with({19: 9, 20: 4, 21: 4}))
    expect(result["best"], 20, "best with equal right neighbour")
    expect(result["offset"], 8, "offset 40 / 5")

    result = model.winner(sums_with({0: 3, 1: 50}))
    expect(result["offset"], 0, "offset at d = 0")
    expect(result["q"], 0, "Q at d = 0")

    result = model.winner(sums_with({62: 50, 63: 3}))
    expect(result["offset"], 0, "offset at d = 63")
    expect(result["q"], 1008, "Q at d = 63")


@check
def winner_uniqueness():
    expect(model.winner(sums_with({30: 16, 31: 18}))["unique"], False, "8 x 2 = 16 not above 16")
    expect(model.winner(sums_with({30: 16, 31: 19}))["unique"], True, "8 x 3 = 24 above 16")
    expect(model.winner(sums_with({30: 0}, base=0))["unique"], False, "all zero")
    expect(model.winner(sums_with({30: 0}, base=1))["unique"], True, "0 against 1")


@check
def winner_array_form():
    rng = np.random.default_rng(3)
    sums = rng.integers(0, 385, (3, 5, 64))
    batch = model.winner(sums)
    for by in range(3):
        for bx in range(5):
            single = model.winner(sums[by, bx])
            for key in ("best", "second", "unique", "offset", "q"):
                expect(bool(batch[key][by, bx]) if key == "unique" else int(batch[key][by, bx]),
                       single[key], f"{key} of block ({bx}, {by})")


@check
def coarse_depth_edges():
    expect(model.coarse_depth(1600000, 0), (0xFFFF, False), "Q = 0")
    expect(model.coarse_depth(1000, 0), (0xFFFF, False), "Q = 0 with a small K")
    expect(model.coarse_depth(1600000, 24), (0xFFFF, False), "66666 overflows")
    expect(model.coarse_depth(65535 * 25, 25), (65535, True), "exactly 65535")
    expect(model.coarse_depth(65536 * 25 - 1, 25), (65535, True), "65535.96 floors to 65535")
    expect(model.coarse_depth(65536 * 25, 25), (0xFFFF, False), "65536 overflows")
    expect(model.coarse_depth(1600000, 160), (10000, True), "1600000 / 160")
    expect(model.coarse_depth(1600000, 161), (9937, True), "1600000 / 161 floors")
    expect(model.block_coarse(sums_with({0: 3, 1: 50}), 1600000), (0xFFFF, True, False),
           "zero disparity entry")
    expect(int(model.coarse_entry_word(0x1234, True, True)), 0x31234, "entry word")


# ===========================================================================
# Unwrap
# ===========================================================================

@check
def unwrap_nearest_and_ties():
    expect(model.unwrap_pixel(0, 10000, 5000, 1), (0, 0, 1), "tie between n = 0 and 1")
    expect(model.unwrap_pixel(0, 10000, 5001, 1), (10000, 1, 1), "just past the tie")
    expect(model.unwrap_pixel(0, 10000, 15000, 0), (10000, 1, 0), "tie between n = 1 and 2")
    expect(model.unwrap_pixel(0, 10000, 65535, 0), (30000, 3, 0), "invalid block takes n = 3")
    expect(model.unwrap_pixel(2048, 10000, 0, 1), (5000, 0, 1), "half cycle, 5000 exactly")
    expect(model.unwrap_pixel(2048, 12345, 0, 1), (6173, 0, 1), "6172.5 rounds up")
    expect(model.unwrap_pixel(1, 3000, 0, 1), (1, 0, 1), "0.73 rounds up")
    expect(model.unwrap_pixel(4095, 16383, 65535, 1), (65528, 3, 1), "largest depth")


@check
def depth_identity():
    phase = np.arange(4096, dtype=np.int64)[None, :]
    for first in range(0, 16384, 2048):
        span = np.arange(first, first + 2048, dtype=np.int64)[:, None]
        fraction = (phase * span + 2048) >> 12
        for n in range(4):
            direct = ((4096 * n + phase) * span + 2048) >> 12
            if not np.array_equal(direct, n * span + fraction):
                raise AssertionError(f"identity fails for n = {n}, R from {first}")
            if int(direct.max()) > 0xFFFF:
                raise AssertionError(f"depth exceeds 16 bits for n = {n}, R from {first}")

    rng = np.random.default_rng(4)
    phase = rng.integers(0, 4096, 1000)
    coarse = rng.integers(0, 65536, 1000)
    depth, wrap, _ = model.unwrap_pixel(phase, 12345, coarse, 1)
    expect(depth, ((4096 * wrap + phase) * 12345 + 2048) >> 12, "unwrap depth by the long form")


# ===========================================================================
# Frames and streams
# ===========================================================================

@check
def fill_rule():
    mask = model.complete_mask(64, 16, 593)
    expect(bool(mask[4, 8]), True, "block (2, 1) at threshold 589")
    expect(bool(mask[4, 12]), False, "block (3, 1) at threshold 593")
    expect(bool(mask[7, 15]), False, "block (3, 1) last pixel")
    expect(bool(mask[3, 63]), True, "block (15, 0)")

    mask = model.complete_mask(64, 16, 1023)
    expect(int((~mask).sum()), 16, "only block (15, 3) filled at 1023")
    expect(bool(mask[12, 60]), False, "block (15, 3)")
    expect(bool(model.complete_mask(64, 16, 1024).all()), True, "clean frame")

    mask = model.complete_mask(64, 8, 7 * 64 + 9)
    expect(bool(mask[4, 4]), False, "H = 8, block (1, 1) at threshold 457")
    expect(bool(mask[4, 0]), True, "H = 8, block (0, 1) at threshold 453")


def random_frame(rng, width, height):
    return (rng.integers(0, 256, (height, width)), rng.integers(0, 4096, (height, width)),
            rng.integers(0, 256, (height, width)))


@check
def fill_uses_received_pixels_only():
    rng = np.random.default_rng(5)
    width, height = 64, 16
    left, phase, right = random_frame(rng, width, height)
    full = model.run_frame(left, phase, right, width, height, 10000, 1600000)
    full_sums = model.frame_blocks(left, right, width, height, 1600000)["sums"]
    for received in (1, 325, 593, 842, 1000, 1023):
        changed = [array.copy().reshape(-1) for array in (left, phase, right)]
        for array in changed:
            array[received:] = rng.integers(0, 256, array.size - received)
        changed = [array.reshape(height, width) for array in changed]
        words = model.run_frame(*changed, width, height, 10000, 1600000, received)
        mask = model.complete_mask(width, height, received)
        expect(words[mask.reshape(-1)], full[mask.reshape(-1)], f"complete pixels at {received}")
        expect(int(np.abs(words[~mask.reshape(-1)]).sum()), 0, f"filled pixels at {received}")

        sums = model.frame_blocks(changed[0], changed[2], width, height, 1600000)["sums"]
        complete = mask[::4, ::4]
        expect(sums[complete], full_sums[complete], f"complete block sums at {received}")


def settings(count, width=64, height=8):
    return [(width, height, 10000, 1600000)] * count


@check
def streams_clean_and_junk():
    rng = np.random.default_rng(6)
    frames = [random_frame(rng, 64, 8) for _ in range(2)]
    beats = [model.frame_beats(*frame) for frame in frames]
    left = beats[0][0] + beats[1][0]
    right = beats[0][1] + beats[1][1]
    output = model.run_streams(left, right, settings(2))
    expect(len(output), 1024, "two frames")
    words = np.array(output)
    expect(np.nonzero(words >> 24 & 1)[0], np.array([0, 512]), "TUSER positions")
    expect(np.nonzero(words >> 25 & 1)[0], np.arange(63, 1024, 64), "TLAST positions")
    expect(words[:512] & 0xFFFFFF, model.run_frame(*frames[0], 64, 8, 10000, 1600000), "frame 0")

    junk_left = [model.pack_left(1, 2, 0, 1), model.pack_left(3, 4)]
    junk_right = [model.pack_right(5)]
    with_junk = model.run_streams(junk_left + beats[0][0] + junk_left + beats[1][0],
                                  junk_right + beats[0][1] + beats[1][1] + junk_right,
                                  settings(2))
    expect(with_junk, output, "junk without TUSER discarded")

    expect(len(model.run_streams(left, right, settings(1))), 512, "settings run out")
    expect(len(model.run_streams(left[:-1], right, settings(2))), 512, "input runs out")


@check
def streams_errors():
    rng = np.random.default_rng(7)
    frames = [random_frame(rng, 64, 8) for _ in range(2)]
    beats = [model.frame_beats(*frame) for frame in frames]

    # Early left TUSER at pixel 458 starts the next frame
    records = model.split_streams(beats[0][0][:458] + beats[1][0],
                                  beats[0][1] + beats[1][1], settings(2))
    expect([record.error_index for record in records], [458, None], "early left TUSER")
    expect(records[1].left_amp, np.asarray(frames[1][0]), "next frame pairs correctly")

    # Misplaced right TLAST at pixel 100
    right = list(beats[0][1])
    right[100] |= 1 << model.TLAST_BIT_IN
    records = model.split_streams(beats[0][0] + beats[1][0], right + beats[1][1], settings(2))
    expect([record.error_index for record in records], [100, None], "misplaced right TLAST")
    expect(records[0].received, 100, "pixel 100 not taken")

    # Missing left TLAST at the last pixel
    left = list(beats[0][0])
    left[511] &= ~(1 << model.TLAST_BIT_IN)
    output = model.run_streams(left + beats[1][0], beats[0][1] + beats[1][1], settings(2))
    expect(len(output), 1024, "error frame keeps its size")
    words = np.array(output[:512]) & 0xFFFFFF
    full = model.run_frame(*frames[0], 64, 8, 10000, 1600000)
    mask = model.complete_mask(64, 8, 511).reshape(-1)
    expect(words[mask], full[mask], "complete pixels")
    expect(int(words[~mask].sum()), 0, "filled block (15, 1)")
    expect(int((~mask).sum()), 16, "one block filled")

    # A pixel 0 TUSER pair is taken without a TLAST check
    left = list(beats[0][0])
    left[0] |= 1 << model.TLAST_BIT_IN
    records = model.split_streams(left, beats[0][1], settings(1))
    expect(records[0].error_index, None, "pixel 0 TLAST not checked")


@check
def workload_scene_accuracy():
    import gen_cases
    rng = np.random.default_rng([gen_cases.SEED, 0])
    confident = []
    right_wrap = []
    wraps = set()
    for _ in range(3):
        frame = gen_cases.layered_frame(rng, 128, 32)
        width, height, range_units, focal = frame["settings"]
        words = model.run_frame(frame["left_amp"], frame["left_phase"], frame["right_amp"],
                                width, height, range_units, focal).reshape(height, width)
        truth = np.minimum(frame["depth"] // range_units, 3).astype(np.int64)
        sure = ((words >> 18) & 1) == 1
        confident.append(float(sure[::4, ::4].mean()))
        right_wrap.append(float((((words >> 16) & 3) == truth)[sure].mean()))
        wraps |= set(((words >> 16) & 3)[sure].reshape(-1).tolist())
    print(f"    confident blocks {np.mean(confident):.3f}, "
          f"right wrap count on confident pixels {np.mean(right_wrap):.3f}")
    expect(sorted(wraps), [0, 1, 2, 3], "wrap counts among confident pixels")
    if np.mean(confident) < 0.7 or np.mean(right_wrap) < 0.9:
        raise AssertionError("workload scene below 70% confident or 90% right wrap count")


# ===========================================================================
# Committed vectors
# ===========================================================================

def read_hex(path):
    lines = path.read_text().split("\n")
    if lines[-1] != "" or any(not line for line in lines[:-1]):
        raise AssertionError(f"{path}: blank line or no final newline")
    return [int(line, 16) for line in lines[:-1]]


@check
def cases_match_model():
    folders = sorted(path for path in (ROOT / "tests" / "cases").glob("*") if path.is_dir())
    if not folders:
        raise AssertionError("no cases in tests/cases (run tests/gen_cases.py)")
    for folder in folders:
        meta = read_hex(folder / "meta.hex")
        words = read_hex(folder / "settings.hex")
        left = read_hex(folder / "left.hex")
        right = read_hex(folder / "right.hex")
        depth = read_hex(folder / "depth.hex")
        expect(meta, [len(words) // 3, len(left), len(right), len(depth)], f"{folder.name} meta")
        settings_list = [(words[3 * index] & 0x3FF, (words[3 * index] >> 16) & 0x1FF,
                          words[3 * index + 1], words[3 * index + 2])
                         for index in range(meta[0])]
        records = model.split_streams(left, right, settings_list)
        expect(len(records), meta[0], f"{folder.name} frames ended")
        expect(model.run_streams(left, right, settings_list), depth, f"{folder.name} output")


# ===========================================================================
# Main
# ===========================================================================

def main():
    failures = 0
    for function in CHECKS:
        try:
            function()
            print(f"PASS {function.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2)
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
