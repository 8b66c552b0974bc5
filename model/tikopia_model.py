#!/usr/bin/env python3
# ===========================================================================
# tikopia_model.py    bit-exact reference model of tikopia_suu
# ===========================================================================

import sys
from collections import namedtuple
from pathlib import Path

import numpy as np

# ===========================================================================
# Constants
# ===========================================================================

DISPARITIES   = 64
CODE_BITS     = 24
BLOCK         = 4
DEPTH_INVALID = 0xFFFF
DEPTH_MAX     = 65535

TUSER_BIT_IN  = 20
TLAST_BIT_IN  = 21
TUSER_BIT_OUT = 24
TLAST_BIT_OUT = 25

Settings = namedtuple("Settings", "width height range focal")

_POPCOUNT_12 = np.array([bin(value).count("1") for value in range(4096)], dtype=np.int64)


def _popcount24(value):
    return _POPCOUNT_12[value & 0xFFF] + _POPCOUNT_12[(value >> 12) & 0xFFF]


def _as_int(array):
    return np.asarray(array, dtype=np.int64)


def _scalar_if_0d(value):
    value = np.asarray(value)
    if value.ndim == 0:
        return value.item()
    return value


# ===========================================================================
# Census transform
# ===========================================================================

def census_codes(amp, W, H):
    """HxW amplitudes -> HxW 24-bit census codes."""
    amp = _as_int(amp).reshape(H, W)

    # Out-of-frame neighbours hold 256, which is never below a centre
    padded = np.full((H + 4, W + 4), 256, dtype=np.int64)
    padded[2:H + 2, 2:W + 2] = amp

    codes = np.zeros((H, W), dtype=np.int64)
    bit = CODE_BITS - 1
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            neighbour = padded[2 + dy:2 + dy + H, 2 + dx:2 + dx + W]
            codes |= (neighbour < amp).astype(np.int64) << bit
            bit -= 1
    return codes


# ===========================================================================
# Matching cost and block sums
# ===========================================================================

def costs(left_codes, right_codes, W, H):
    """Census codes of both images -> HxWx64 Hamming costs (24 past the left edge)."""
    left_codes = _as_int(left_codes).reshape(H, W)
    right_codes = _as_int(right_codes).reshape(H, W)

    volume = np.full((H, W, DISPARITIES), CODE_BITS, dtype=np.int64)
    for d in range(min(DISPARITIES, W)):
        volume[:, d:, d] = _popcount24(left_codes[:, d:] ^ right_codes[:, :W - d])
    return volume


def block_sums(cost_volume):
    """HxWx64 costs -> (H/4)x(W/4)x64 block sums."""
    cost_volume = _as_int(cost_volume)
    H, W, _ = cost_volume.shape
    blocks = cost_volume.reshape(H // BLOCK, BLOCK, W // BLOCK, BLOCK, DISPARITIES)
    return blocks.sum(axis=(1, 3))


# ===========================================================================
# Block winner and coarse depth
# ===========================================================================

def winner(sums64):
    """64 block sums (or an array of them on the last axis) -> dict of
    best (dB), best_cost (C(dB)), second (C2), unique, offset and q (Q)."""
    sums = _as_int(sums64)

    best = np.argmin(sums, axis=-1)
    best_cost = np.take_along_axis(sums, best[..., None], axis=-1)[..., 0]

    others = sums.copy()
    np.put_along_axis(others, best[..., None], np.iinfo(np.int64).max, axis=-1)
    second = others.min(axis=-1)

    unique = 8 * (second - best_cost) > best_cost

    # Parabolic offset, truncated toward zero
    inner = (best > 0) & (best < DISPARITIES - 1)
    left_index = np.clip(best - 1, 0, DISPARITIES - 1)
    right_index = np.clip(best + 1, 0, DISPARITIES - 1)
    c0 = np.take_along_axis(sums, left_index[..., None], axis=-1)[..., 0]
    c2 = np.take_along_axis(sums, right_index[..., None], axis=-1)[..., 0]
    numerator = 8 * (c0 - c2)
    divisor = np.where(inner, c0 + c2 - 2 * best_cost, 1)
    offset = np.sign(numerator) * (np.abs(numerator) // divisor)
    offset = np.where(inner, offset, 0)

    q = 16 * best + offset
    return {
        "best":      _scalar_if_0d(best),
        "best_cost": _scalar_if_0d(best_cost),
        "second":    _scalar_if_0d(second),
        "unique":    _scalar_if_0d(unique),
        "offset":    _scalar_if_0d(offset),
        "q":         _scalar_if_0d(q),
    }


def coarse_depth(K, q):
    """Focal-baseline constant K and subpixel disparity Q -> (depth, valid).
    An invalid depth (Q = 0 or floor(K / Q) > 65535) is 0xFFFF."""
    q = _as_int(q)
    quotient = _as_int(K) // np.where(q == 0, 1, q)
    valid = (q != 0) & (quotient <= DEPTH_MAX)
    depth = np.where(valid, quotient, DEPTH_INVALID)
    return _scalar_if_0d(depth), _scalar_if_0d(valid)


def block_coarse(sums64, K):
    """Block sums -> coarse-store entry (depth16, unique, valid)."""
    result = winner(sums64)
    depth, valid = coarse_depth(K, result["q"])
    return depth, result["unique"], valid


def coarse_entry_word(depth, unique, valid):
    """Coarse-store entry as the 18-bit word {valid, unique, depth}."""
    return (_as_int(valid) << 17) | (_as_int(unique) << 16) | _as_int(depth)


# ===========================================================================
# Unwrap
# ===========================================================================

def unwrap_pixel(phase, R, coarse_depth, confident):
    """12-bit phase, range R and block coarse depth G -> (depth, wrap, conf).
    The wrap count n minimises |D(n) - G|, ties to the smaller n."""
    phase = _as_int(phase)
    R = _as_int(R)
    G = _as_int(coarse_depth)

    fraction = (phase * R + 2048) >> 12
    candidates = np.stack([n * R + fraction for n in range(4)], axis=-1)
    distance = np.abs(candidates - G[..., None])
    wrap = np.argmin(distance, axis=-1)
    depth = np.take_along_axis(candidates, wrap[..., None], axis=-1)[..., 0]
    conf = _as_int(confident) & 1
    return _scalar_if_0d(depth), _scalar_if_0d(wrap), _scalar_if_0d(conf)


# ===========================================================================
# Frame
# ===========================================================================

def complete_mask(W, H, received):
    """HxW mask of the pixels that are output as computed after `received`
    pixels of the frame arrived (the others are filled with 0)."""
    block_x = np.arange(W) // BLOCK
    block_y = np.arange(H) // BLOCK
    last_x = np.minimum(BLOCK * block_x + 5, W - 1)
    last_y = np.minimum(BLOCK * block_y + 5, H - 1)
    threshold = last_y[:, None] * W + last_x[None, :]
    return received > threshold


def output_word(depth, wrap, conf):
    """tdata of the depth stream: depth [15:0], wrap [17:16], confidence [18]."""
    return _as_int(depth) | (_as_int(wrap) << 16) | (_as_int(conf) << 18)


def frame_blocks(left_amp, right_amp, W, H, K):
    """Per-block winner results and coarse-store entries of one frame."""
    left_codes = census_codes(left_amp, W, H)
    right_codes = census_codes(right_amp, W, H)
    sums = block_sums(costs(left_codes, right_codes, W, H))
    result = winner(sums)
    depth, valid = coarse_depth(K, result["q"])
    result["sums"] = sums
    result["depth"] = depth
    result["valid"] = valid
    result["confident"] = result["unique"] & valid
    return result


def run_frame(left_amp, left_phase, right_amp, W, H, R, K, received=None):
    """One frame of HxW inputs -> W*H output tdata words in raster order.
    With `received` < W*H the frame ended early and the fill rule applies."""
    blocks = frame_blocks(left_amp, right_amp, W, H, K)

    coarse = np.repeat(np.repeat(blocks["depth"], BLOCK, axis=0), BLOCK, axis=1)
    confident = np.repeat(np.repeat(blocks["confident"], BLOCK, axis=0), BLOCK, axis=1)
    phase = _as_int(left_phase).reshape(H, W)
    depth, wrap, conf = unwrap_pixel(phase, R, coarse, confident)
    words = output_word(depth, wrap, conf)

    if received is not None and received < W * H:
        words = np.where(complete_mask(W, H, received), words, 0)
    return words.reshape(-1)


# ===========================================================================
# Streams
# ===========================================================================

FrameRecord = namedtuple("FrameRecord", "settings left_amp left_phase right_amp received error_index")


def pack_left(phase, amp, tuser=0, tlast=0):
    return (int(phase) << 8) | int(amp) | (int(tuser) << TUSER_BIT_IN) | (int(tlast) << TLAST_BIT_IN)


def pack_right(amp, tuser=0, tlast=0):
    return int(amp) | (int(tuser) << TUSER_BIT_IN) | (int(tlast) << TLAST_BIT_IN)


def pack_output(tdata, tuser, tlast):
    return int(tdata) | (int(tuser) << TUSER_BIT_OUT) | (int(tlast) << TLAST_BIT_OUT)


def frame_beats(left_amp, left_phase, right_amp):
    """A clean HxW frame -> (left beats, right beats) with TUSER and TLAST."""
    left_amp = _as_int(left_amp)
    H, W = left_amp.shape
    phase = _as_int(left_phase)
    right_amp = _as_int(right_amp)
    left = []
    right = []
    for y in range(H):
        for x in range(W):
            tuser = int(x == 0 and y == 0)
            tlast = int(x == W - 1)
            left.append(pack_left(phase[y, x], left_amp[y, x], tuser, tlast))
            right.append(pack_right(right_amp[y, x], tuser, tlast))
    return left, right


def frame_size_register(W, H):
    return (H << 16) | W


def _tuser(beat):
    return (beat >> TUSER_BIT_IN) & 1


def _tlast(beat):
    return (beat >> TLAST_BIT_IN) & 1


def split_streams(left_beats, right_beats, settings_list):
    """Pair the two input streams into frames as the core takes them.

    Returns one FrameRecord per started frame whose end was reached, with the
    received pixels in HxW arrays (pixels not received are 0), the count of
    received pixels and the index of the failed pixel (None for a clean frame).
    A frame whose input runs out before its end, or before an error ends it,
    gives no record: the hardware would still be waiting for input. Stream
    pairing also stops when settings_list has no entry left for a new frame.

    Pixel 0 is the pair of TUSER transfers and is taken without a TLAST
    check, so that a TUSER transfer left on its port after an error always
    starts the next frame.
    """
    records = []
    left_index = 0
    right_index = 0
    frame_count = 0

    while True:

        # Discard to TUSER
        while left_index < len(left_beats) and not _tuser(left_beats[left_index]):
            left_index += 1
        while right_index < len(right_beats) and not _tuser(right_beats[right_index]):
            right_index += 1
        if left_index >= len(left_beats) or right_index >= len(right_beats):
            break
        if frame_count >= len(settings_list):
            break

        settings = Settings(*settings_list[frame_count])
        frame_count += 1
        W = settings.width
        H = settings.height
        pixels = W * H
        left_amp = np.zeros(pixels, dtype=np.int64)
        left_phase = np.zeros(pixels, dtype=np.int64)
        right_amp = np.zeros(pixels, dtype=np.int64)

        # Pixel loop
        received = 0
        error_index = None
        ran_out = False
        while received < pixels:
            if left_index >= len(left_beats) or right_index >= len(right_beats):
                ran_out = True
                break
            left_beat = left_beats[left_index]
            right_beat = right_beats[right_index]

            if received > 0:
                end_of_line = int(received % W == W - 1)
                left_good = not _tuser(left_beat) and _tlast(left_beat) == end_of_line
                right_good = not _tuser(right_beat) and _tlast(right_beat) == end_of_line
                if not (left_good and right_good):
                    error_index = received
                    break

            left_amp[received] = left_beat & 0xFF
            left_phase[received] = (left_beat >> 8) & 0xFFF
            right_amp[received] = right_beat & 0xFF
            left_index += 1
            right_index += 1
            received += 1

        if ran_out:
            break

        records.append(FrameRecord(settings,
                                   left_amp.reshape(H, W),
                                   left_phase.reshape(H, W),
                                   right_amp.reshape(H, W),
                                   received,
                                   error_index))
    return records


def frame_output_beats(record):
    """Output beats of one FrameRecord, W*H packed words."""
    settings = record.settings
    W = settings.width
    H = settings.height
    words = run_frame(record.left_amp, record.left_phase, record.right_amp,
                      W, H, settings.range, settings.focal, record.received)
    beats = []
    for index, word in enumerate(words.tolist()):
        x = index % W
        beats.append(pack_output(word, index == 0, x == W - 1))
    return beats


def run_streams(left_beats, right_beats, settings_list):
    """Packed input beats and one (W, H, R, K) per started frame -> packed
    output beats (tdata [23:0], tuser [24], tlast [25]).

    Input beats are packed as tdata [19:0], tuser [20], tlast [21]. Every
    started frame gives W*H output beats, except a frame whose input runs out
    before it ends, which gives none (see split_streams).
    """
    beats = []
    for record in split_streams(left_beats, right_beats, settings_list):
        beats.extend(frame_output_beats(record))
    return beats


# ===========================================================================
# Command line
# ===========================================================================

def main(arguments):
    if arguments == ["--selftest"]:
        import runpy
        test_path = Path(__file__).resolve().parent.parent / "tests" / "test_model.py"
        if not test_path.is_file():
            print(f"selftest: {test_path} not found")
            return 1
        namespace = runpy.run_path(str(test_path))
        return namespace["main"]()
    print("usage: tikopia_model.py --selftest")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
