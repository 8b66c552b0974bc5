#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py    test vectors for the tikopia_suu testbench
# ===========================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tikopia_model as model

# ===========================================================================
# Camera and scene constants
# ===========================================================================

FOCAL_PX     = 500
BASELINE_MM  = 50
FOCAL        = FOCAL_PX * BASELINE_MM * 64
RANGE        = 10000
PHASE_NOISE  = 1.5
SEED         = 7001
METRE        = 4000

# ===========================================================================
# Textures and views
# ===========================================================================

def texture(rng, height, width):
    raw = rng.integers(0, 256, (height + 2, width + 2)).astype(np.float64)
    smooth = (raw[:, :-2] + 2 * raw[:, 1:-1] + raw[:, 2:]) / 4
    smooth = (smooth[:-2, :] + 2 * smooth[1:-1, :] + smooth[2:, :]) / 4
    low = smooth.min()
    high = smooth.max()
    return (smooth - low) * 255.0 / (high - low)


def right_view(rng, left_texture, disparity):
    """Right image with right(x - d) = left(x), nearest surface visible."""
    height, width = disparity.shape
    right = rng.integers(0, 256, (height, width)).astype(np.float64)
    visible_disparity = np.full((height, width), -1.0)
    columns = np.arange(width, dtype=np.float64)

    for y in range(height):
        target = columns - disparity[y]
        row = left_texture[y]

        # Far segments first, so nearer surfaces overwrite them
        segment_disparity = 0.5 * (disparity[y, :-1] + disparity[y, 1:])
        continuous = np.abs(disparity[y, 1:] - disparity[y, :-1]) < 1.0
        for x in np.argsort(segment_disparity, kind="stable"):
            if not continuous[x]:
                continue
            start = target[x]
            end = target[x + 1]
            first = max(int(np.ceil(start)), 0)
            last = min(int(np.floor(end)), width - 1)
            if last < first:
                continue
            covered = np.arange(first, last + 1, dtype=np.float64)
            source = x + (covered - start) / (end - start)
            right[y, first:last + 1] = np.interp(source, columns, row)
            visible_disparity[y, first:last + 1] = segment_disparity[x]
    return right, visible_disparity


def visible_in_right(disparity, visible_disparity):
    """Left pixels whose own surface is the one the right camera sees."""
    height, width = disparity.shape
    target = np.rint(np.arange(width)[None, :] - disparity).astype(np.int64)
    inside = target >= 0
    seen = np.take_along_axis(visible_disparity, np.clip(target, 0, width - 1), axis=1)
    return inside & (np.abs(seen - disparity) < 0.5)


def to_amplitude(image):
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def phase_of(rng, depth, range_units):
    noise = rng.normal(0.0, PHASE_NOISE, depth.shape)
    phase = np.rint(np.mod(depth, range_units) * 4096.0 / range_units + noise)
    return np.mod(phase, 4096).astype(np.int64)


# ===========================================================================
# Scene layouts
# ===========================================================================

def layered_depth(rng, width, height, jitter=0.03):
    """Depth map in 0.25 mm units: far wall, slopes and planes, 0.6 to 9.5 m."""
    u = (np.arange(width) + 0.5) / width
    v = (np.arange(height) + 0.5) / height
    uu, vv = np.meshgrid(u, v)
    edges = np.array([0.05, 0.30, 0.55, 0.75, 0.97]) + rng.uniform(-jitter, jitter, 5)
    depth = np.full((height, width), 9.5 * METRE)

    # Slope across the columns, 7.9 to 5.4 m
    inside = (uu >= edges[0]) & (uu < edges[1])
    ramp = (uu - edges[0]) / (edges[1] - edges[0])
    depth = np.where(inside, (7.9 + (5.4 - 7.9) * ramp) * METRE, depth)

    # Plane at 6.25 m over a floor from 4.2 to 3.0 m
    split = 0.55 + rng.uniform(-jitter, jitter)
    inside = (uu >= edges[1]) & (uu < edges[2])
    floor = (vv - split) / (1.0 - split)
    depth = np.where(inside & (vv < split), 6.25 * METRE, depth)
    depth = np.where(inside & (vv >= split), (4.2 + (3.0 - 4.2) * floor) * METRE, depth)

    # Plane at 3.57 m
    inside = (uu >= edges[2]) & (uu < edges[3]) & (vv >= 0.1) & (vv < 0.9)
    depth = np.where(inside, 3.57 * METRE, depth)

    # Near box at 0.62 m in the lower rows
    inside = (uu >= edges[3]) & (uu < edges[4]) & (vv >= 0.6)
    depth = np.where(inside, 0.62 * METRE, depth)
    return depth


def stereo_frame(rng, width, height, depth, range_units=RANGE, focal=FOCAL,
                 integer_disparity=False, left_texture=None):
    disparity = focal / (16.0 * depth)
    if integer_disparity:
        disparity = np.rint(disparity)
        depth = focal / (16.0 * disparity)
    if left_texture is None:
        left_texture = texture(rng, height, width)
    left_amp = to_amplitude(left_texture)
    right_image, visible_disparity = right_view(rng, left_amp.astype(np.float64), disparity)
    right_amp = to_amplitude(right_image)
    return {
        "left_amp":   left_amp,
        "left_phase": phase_of(rng, depth, range_units),
        "right_amp":  right_amp,
        "depth":      depth,
        "visible":    visible_in_right(disparity, visible_disparity),
        "settings":   (width, height, range_units, focal),
    }


def layered_frame(rng, width, height, range_units=RANGE, focal=FOCAL):
    return stereo_frame(rng, width, height, layered_depth(rng, width, height),
                        range_units, focal)


# ===========================================================================
# Case assembly
# ===========================================================================

class Case:

    def __init__(self, name):
        self.name = name
        self.left = []
        self.right = []
        self.settings = []
        self.frames = []

    def add_frame(self, frame, left=None, right=None):
        clean_left, clean_right = model.frame_beats(frame["left_amp"], frame["left_phase"],
                                                    frame["right_amp"])
        self.left.extend(clean_left if left is None else left(clean_left))
        self.right.extend(clean_right if right is None else right(clean_right))
        self.settings.append(frame["settings"])
        self.frames.append(frame)

    def add_junk(self, rng, left_count, right_count):
        for _ in range(left_count):
            self.left.append(model.pack_left(rng.integers(0, 4096), rng.integers(0, 256),
                                             0, rng.integers(0, 2)))
        for _ in range(right_count):
            self.right.append(model.pack_right(rng.integers(0, 256), 0, rng.integers(0, 2)))


def set_bit(beat, bit, value):
    return (beat & ~(1 << bit)) | (int(value) << bit)


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_case(case, out_root):
    records = model.split_streams(case.left, case.right, case.settings)
    if len(records) != len(case.settings):
        raise RuntimeError(f"{case.name}: {len(records)} frames end, {len(case.settings)} settings")

    output = []
    for record in records:
        output.extend(model.frame_output_beats(record))

    folder = out_root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    settings_words = []
    for width, height, range_units, focal in case.settings:
        settings_words += [model.frame_size_register(width, height), range_units, focal]
    write_hex(folder / "meta.hex",
              [len(case.settings), len(case.left), len(case.right), len(output)], 8)
    write_hex(folder / "settings.hex", settings_words, 8)
    write_hex(folder / "left.hex", case.left, 6)
    write_hex(folder / "right.hex", case.right, 6)
    write_hex(folder / "depth.hex", output, 7)
    return records, output


# ===========================================================================
# Summaries
# ===========================================================================

def accuracy(frame, record):
    width, height, range_units, focal = frame["settings"]
    words = model.run_frame(record.left_amp, record.left_phase, record.right_amp,
                            width, height, range_units, focal).reshape(height, width)
    blocks = model.frame_blocks(record.left_amp, record.right_amp, width, height, focal)
    truth_wrap = np.minimum(np.floor(frame["depth"] / range_units), 3).astype(np.int64)
    right = ((words >> 16) & 3) == truth_wrap
    confident = ((words >> 18) & 1) == 1
    visible = frame["visible"]
    return {
        "confident_blocks":    float(np.mean(blocks["confident"])),
        "wrap_right":          float(np.mean(right)),
        "wrap_right_visible":  float(np.mean(right[visible])),
        "wrap_right_confident": float(np.mean(right[confident])),
        "wraps_present":       sorted(set(truth_wrap.reshape(-1).tolist())),
    }


def winner_coverage(records):
    counts = dict.fromkeys(["blocks", "q_zero", "overflow", "depth_65535", "best_0", "best_63",
                            "unique", "not_unique", "not_unique_valid", "offset_8",
                            "offset_negative", "confident", "unwrap_ties"], 0)
    for record in records:
        width, height, range_units, focal = record.settings
        blocks = model.frame_blocks(record.left_amp, record.right_amp, width, height, focal)
        q = blocks["q"]
        counts["blocks"] += q.size
        counts["q_zero"] += int(np.sum(q == 0))
        counts["overflow"] += int(np.sum((q > 0) & ~blocks["valid"]))
        counts["depth_65535"] += int(np.sum(blocks["valid"] & (blocks["depth"] == 65535)))
        counts["best_0"] += int(np.sum(blocks["best"] == 0))
        counts["best_63"] += int(np.sum(blocks["best"] == 63))
        counts["unique"] += int(np.sum(blocks["unique"]))
        counts["not_unique"] += int(np.sum(~blocks["unique"]))
        counts["not_unique_valid"] += int(np.sum(~blocks["unique"] & blocks["valid"]))
        counts["offset_8"] += int(np.sum(blocks["offset"] == 8))
        counts["offset_negative"] += int(np.sum(blocks["offset"] < 0))
        counts["confident"] += int(np.sum(blocks["confident"]))
        counts["unwrap_ties"] += count_unwrap_ties(record, blocks)
    return counts


def coarse_per_pixel(blocks):
    return np.repeat(np.repeat(blocks["depth"], 4, axis=0), 4, axis=1)


def count_unwrap_ties(record, blocks):
    range_units = record.settings.range
    fraction = (record.left_phase * range_units + 2048) >> 12
    coarse = coarse_per_pixel(blocks)
    candidates = np.stack([n * range_units + fraction for n in range(4)], axis=-1)
    distance = np.sort(np.abs(candidates - coarse[..., None]), axis=-1)
    return int(np.sum(distance[..., 0] == distance[..., 1]))


def force_unwrap_ties(frame):
    """Set the phase of each block's first pixel so that two wrap counts lie
    exactly as far from the block's coarse depth, where a phase allows it."""
    width, height, range_units, focal = frame["settings"]
    blocks = model.frame_blocks(frame["left_amp"], frame["right_amp"], width, height, focal)
    phases = np.arange(4096)
    fraction = (phases * range_units + 2048) >> 12
    forced = 0
    if range_units % 2:
        return forced
    for by in range(height // 4):
        for bx in range(width // 4):
            coarse = int(blocks["depth"][by, bx])
            for n in range(3):
                match = np.nonzero(fraction + n * range_units + range_units // 2 == coarse)[0]
                if match.size:
                    frame["left_phase"][4 * by, 4 * bx] = match[0]
                    forced += 1
                    break
    return forced


def sense_coarse_depth(frame):
    """Set two phases in each valid block so that a coarse depth one above or
    one below the model's G changes a wrap count. The first pixel's two
    nearest candidates lie exactly as far from G, the second pixel's from
    G - 1. Needs an even R of at most 4096, so that every fraction occurs."""
    width, height, range_units, focal = frame["settings"]
    if range_units % 2 or range_units > 4096:
        raise ValueError("coarse depth sensing needs an even R of at most 4096")
    blocks = model.frame_blocks(frame["left_amp"], frame["right_amp"], width, height, focal)
    fraction = (np.arange(4096) * range_units + 2048) >> 12
    phase_of_fraction = {}
    for phase in range(4095, -1, -1):
        phase_of_fraction[int(fraction[phase])] = phase

    sensed = 0
    for by in range(height // 4):
        for bx in range(width // 4):
            if not blocks["valid"][by, bx]:
                continue
            coarse = int(blocks["depth"][by, bx])
            found = 0
            for offset, middle in ((1, coarse), (2, coarse - 1)):
                for n in range(3):
                    wanted = middle - n * range_units - range_units // 2
                    if wanted in phase_of_fraction:
                        frame["left_phase"][4 * by + offset, 4 * bx + offset] = phase_of_fraction[wanted]
                        found += 1
                        break
            sensed += (found == 2)
    return sensed


def print_case(name, case, output):
    print(f"{name:14s} frames {len(case.settings):2d}  left {len(case.left):6d}  "
          f"right {len(case.right):6d}  output {len(output):6d}")


# ===========================================================================
# Cases
# ===========================================================================

def case_workload(rng):
    case = Case("workload")
    for _ in range(3):
        case.add_frame(layered_frame(rng, 128, 32))
    return case


def case_single_frame(rng):
    case = Case("single_frame")
    case.add_frame(layered_frame(rng, 128, 16))
    return case


def case_smallest(rng):
    case = Case("smallest")
    case.add_frame(layered_frame(rng, 64, 8))
    return case


def case_width_change(rng):
    case = Case("width_change")
    case.add_frame(layered_frame(rng, 320, 8))
    case.add_frame(layered_frame(rng, 640, 8, range_units=12000))
    return case


def case_backpressure(rng):
    case = Case("backpressure")
    case.add_frame(layered_frame(rng, 64, 16))
    case.add_frame(layered_frame(rng, 64, 16))
    return case


def case_stream_errors(rng):
    """Frames of 64x16 with one error each. Pixel i fails, and a block is
    output when i > min(4by + 5, 15) * 64 + min(4bx + 5, 63)."""
    width = 64
    case = Case("stream_errors")
    frames = [layered_frame(rng, width, 16) for _ in range(9)]

    def early_tuser(index):
        return lambda beats: beats[:index]

    def tlast_at(index, value):
        def change(beats):
            beats = list(beats)
            beats[index] = set_bit(beats[index], model.TLAST_BIT_IN, value)
            return beats
        return change

    def short_line(row):
        def change(beats):
            beats = list(beats)
            end = row * width + width - 1
            beats[end - 1] = set_bit(beats[end - 1], model.TLAST_BIT_IN, 1)
            del beats[end]
            return beats
        return change

    # Clean frame, then junk without TUSER
    case.add_frame(frames[0])
    case.add_junk(rng, 5, 3)

    # Left TUSER at pixel 593, the threshold of block (3, 1), which is filled
    case.add_frame(frames[1], left=early_tuser(9 * width + 17))

    # Right TUSER at pixel 842, one past the threshold of block (1, 2)
    case.add_frame(frames[2], right=early_tuser(13 * width + 10))

    # Left TLAST in row 15 at column 40
    case.add_frame(frames[3], left=tlast_at(15 * width + 40, 1))

    # Right TLAST missing at the end of row 14, then junk
    case.add_frame(frames[4], right=tlast_at(14 * width + width - 1, 0))
    case.add_junk(rng, 2, 7)

    # Right line 6 one pixel short, so the streams disagree on TLAST
    case.add_frame(frames[5], right=short_line(6))

    # Left TLAST missing on the last pixel, which fills block (15, 3)
    case.add_frame(frames[6], left=tlast_at(16 * width - 1, 0))

    # Left TUSER at pixel 1
    case.add_frame(frames[7], left=early_tuser(1))

    case.add_frame(frames[8])
    return case


def case_winner_edges(rng):
    case = Case("winner_edges")

    # Identical images, so every block has Q = 0. K stays below 65536 so that
    # only the Q = 0 rule, and not the overflow rule, makes the blocks invalid.
    frame = layered_frame(rng, 64, 8)
    frame["right_amp"] = frame["left_amp"].copy()
    frame["settings"] = (64, 8, RANGE, 60000)
    case.add_frame(frame)

    # Focal constant chosen so that one Q gives exactly 65535 and smaller Q overflow
    depth = np.full((16, 64), FOCAL / (16.0 * 6))
    depth[:, 20:44] = FOCAL / (16.0 * 12)
    depth[:, 44:] = FOCAL / (16.0 * 16)
    frame = stereo_frame(rng, 64, 16, depth, range_units=16383, integer_disparity=True)
    blocks = model.frame_blocks(frame["left_amp"], frame["right_amp"], 64, 16, FOCAL)
    q_values, q_counts = np.unique(blocks["q"][(blocks["q"] >= 128) & (blocks["q"] <= 256)],
                                   return_counts=True)
    boundary_q = int(q_values[np.argmax(q_counts)])
    frame["settings"] = (64, 16, 16383, 65536 * boundary_q - 1)
    case.add_frame(frame)

    # Disparity 63 on the right half of a 128-column frame
    depth = np.full((8, 128), FOCAL / (16.0 * 63))
    case.add_frame(stereo_frame(rng, 128, 8, depth, integer_disparity=True))

    # Periodic stripes (not unique but valid), flat patch (Q = 0) and texture
    left_texture = texture(rng, 16, 64)
    stripes = np.tile(np.array([20, 90, 160, 230, 200, 120, 60, 10], dtype=np.float64), 8)
    left_texture[:, :32] = stripes[None, :32] + np.arange(16)[:, None] * 0.25
    left_texture[:, 32:48] = 128.0
    depth = np.full((16, 64), FOCAL / (16.0 * 10))
    depth[:, 48:] = FOCAL / (16.0 * 12)
    frame = stereo_frame(rng, 64, 16, depth, integer_disparity=True, left_texture=left_texture)
    force_unwrap_ties(frame)
    case.add_frame(frame)
    return case


def case_coarse_depth(rng):
    """Disparity ramps whose blocks show their coarse depth in the output,
    one over disparities 11 to 63 and one over 2 to 13."""
    case = Case("coarse_depth")
    for width, height, low, high, focal in ((256, 32, 11, 63, 2400000), (128, 16, 2, 13, 448000)):
        disparity = np.tile(low + (high - low) * np.arange(width) / (width - 1), (height, 1))
        frame = stereo_frame(rng, width, height, focal / (16.0 * disparity), range_units=4096, focal=focal)
        sense_coarse_depth(frame)
        case.add_frame(frame)
    return case


CASES = [
    ("workload",      case_workload),
    ("single_frame",  case_single_frame),
    ("smallest",      case_smallest),
    ("width_change",  case_width_change),
    ("stream_errors", case_stream_errors),
    ("winner_edges",  case_winner_edges),
    ("backpressure",  case_backpressure),
    ("coarse_depth",  case_coarse_depth),
]

# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    out_root = Path(arguments.out)

    total = 0
    for index, (name, build) in enumerate(CASES):
        rng = np.random.default_rng([SEED, index])
        case = build(rng)
        records, output = write_case(case, out_root)
        print_case(name, case, output)
        total += len(output)

        if name == "workload":
            for number, (frame, record) in enumerate(zip(case.frames, records)):
                figures = accuracy(frame, record)
                print(f"  frame {number}: confident blocks {figures['confident_blocks']:.3f}"
                      f"  wrap right: all {figures['wrap_right']:.3f}"
                      f"  seen by both {figures['wrap_right_visible']:.3f}"
                      f"  confident {figures['wrap_right_confident']:.3f}"
                      f"  wraps {figures['wraps_present']}")

        if name == "stream_errors":
            for number, record in enumerate(records):
                width = record.settings.width
                height = record.settings.height
                mask = model.complete_mask(width, height, record.received)
                error = "clean" if record.error_index is None else (
                    f"error at pixel {record.error_index} "
                    f"(x {record.error_index % width}, y {record.error_index // width})")
                print(f"  frame {number}: {error}, complete blocks {int(mask[::4, ::4].sum())}"
                      f" of {mask[::4, ::4].size}")

        if name == "winner_edges":
            for number, record in enumerate(records):
                counts = winner_coverage([record])
                listed = "  ".join(f"{key} {value}" for key, value in counts.items())
                print(f"  frame {number} {record.settings.width}x{record.settings.height}"
                      f" K {record.settings.focal}: {listed}")

        if name == "coarse_depth":
            for number, (frame, record) in enumerate(zip(case.frames, records)):
                width, height, range_units, focal = frame["settings"]
                blocks = model.frame_blocks(record.left_amp, record.right_amp, width, height, focal)
                sensed = sense_coarse_depth(dict(frame, left_phase=record.left_phase.copy()))
                print(f"  frame {number} {width}x{height} K {focal}: blocks {blocks['q'].size}"
                      f"  sensed {sensed}  best disparities {len(np.unique(blocks['best']))}"
                      f"  confident {int(np.sum(blocks['confident']))}")

    print(f"total output beats {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
