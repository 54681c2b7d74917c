#!/usr/bin/env python3
"""Bit-exact model of the segment encoder and decoder of rfc_slice."""

import sys
from typing import NamedTuple

TRIAL_COUNT = 3
CANDIDATE_MAX = 6
FORMAT_RESERVED = 6
FORMAT_BITPLANE = 7
PAYLOAD_BITS = 61
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1

HADAMARD = (
    (1, 1, 1, 1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
    (1, -1, 1, -1),
)

# dc_shift, dc_width, ac_shift, widths of zones 1..6
CANDIDATES = (
    (2, 10, 1, (5, 4, 3, 2, 2, 0)),
    (3, 9, 2, (6, 5, 3, 2, 2, 1)),
    (4, 8, 3, (7, 5, 3, 2, 2, 1)),
    (4, 8, 4, (7, 5, 4, 2, 1, 0)),
    (4, 8, 5, (7, 5, 4, 2, 0, 0)),
    (4, 8, 6, (6, 5, 4, 3, 0, 0)),
)

PATTERN_GROUPS = (
    (0x0, 0xF, 0x3, 0xC, 0x5, 0xA, 0x9, 0x6),
    (0x0, 0xF, 0x1, 0x2, 0x4, 0x8, 0x3, 0xC),
    (0x0, 0xF, 0xE, 0xD, 0xB, 0x7, 0x5, 0xA),
)
PATTERN_NONE = 3

# Constants of planes B7, B6, B5 per mode
MODE_PLANES = ((0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 1, 0))

# Pixels p0..p3 of each 2x2, its pattern field and its data field (lowest bit)
QUADS = (
    (((0, 0), (0, 1), (1, 0), (1, 1)), 54, 40),
    (((0, 2), (0, 3), (1, 2), (1, 3)), 52, 28),
    (((2, 0), (2, 1), (3, 0), (3, 1)), 26, 12),
    (((2, 2), (2, 3), (3, 2), (3, 3)), 24, 0),
)


class Trial(NamedTuple):
    fits: bool
    error: int
    payload: int


class BitplaneFields(NamedTuple):
    mode: int
    start_plane: int
    patterns: tuple
    data: tuple


class Beat(NamedTuple):
    first: bool
    last: bool
    address: int
    data: int


# Candidate table

def zone(coefficient):
    return coefficient // 4 + coefficient % 4


def field_width(candidate, coefficient):
    dc_shift, dc_width, ac_shift, widths = CANDIDATES[candidate]
    if coefficient == 0:
        return dc_width
    return widths[zone(coefficient) - 1]


def field_shift(candidate, coefficient):
    dc_shift, dc_width, ac_shift, widths = CANDIDATES[candidate]
    if coefficient == 0:
        return dc_shift
    return ac_shift


def total_bits(candidate):
    return sum(field_width(candidate, coefficient) for coefficient in range(16))


# Transforms

def forward_transform(block):
    rows = [[sum(HADAMARD[v][j] * block[i][j] for j in range(4)) for v in range(4)] for i in range(4)]
    return [sum(HADAMARD[u][i] * rows[i][v] for i in range(4)) for u in range(4) for v in range(4)]


def inverse_transform(coefficients):
    block = []
    for i in range(4):
        row = []
        for j in range(4):
            total = sum(HADAMARD[u][i] * HADAMARD[v][j] * coefficients[4 * u + v] for u in range(4) for v in range(4))
            row.append(min(255, max(0, (total + 8) >> 4)))
        block.append(row)
    return block


# Trial candidates

def quantize(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def fits_width(level, width):
    if width == 0:
        return level == 0
    return -(1 << (width - 1)) <= level < (1 << (width - 1))


def trial(candidate, coefficients):
    fits = True
    error = 0
    payload = 0
    offset = 0
    for coefficient, value in enumerate(coefficients):
        shift = field_shift(candidate, coefficient)
        width = field_width(candidate, coefficient)
        level = quantize(value, shift)
        error += abs(value - (level << shift))
        if coefficient > 0 and not fits_width(level, width):
            fits = False
        payload |= (level & ((1 << width) - 1)) << offset
        offset += width
    return Trial(fits, error, payload)


def select(trials):
    choice = None
    for candidate, result in enumerate(trials):
        if result.fits and (choice is None or result.error < trials[choice].error):
            choice = candidate
    return choice


def unpack(candidate, payload):
    coefficients = []
    offset = 0
    for coefficient in range(16):
        width = field_width(candidate, coefficient)
        level = (payload >> offset) & ((1 << width) - 1)
        if coefficient > 0 and width > 0 and level >> (width - 1):
            level -= 1 << width
        coefficients.append(level << field_shift(candidate, coefficient))
        offset += width
    return coefficients


# Bit-plane fallback

def truncate(samples):
    average = sum(samples) // 8
    spread = max(samples) - min(samples)
    if average <= 63 and spread < 32:
        return [min(sample, 63) for sample in samples]
    if 64 <= average <= 127 and spread < 64:
        return [min(max(sample, 64), 127) for sample in samples]
    if 128 <= average <= 191 and spread < 64:
        return [min(max(sample, 128), 191) for sample in samples]
    if average >= 192 and spread < 32:
        return [max(sample, 192) for sample in samples]
    return list(samples)


def truncate_block(block):
    result = []
    for top in (0, 2):
        kept = truncate(list(block[top]) + list(block[top + 1]))
        result += [kept[:4], kept[4:]]
    return result


def start_plane(samples, mode):
    count = 0
    for index, expected in enumerate(MODE_PLANES[mode]):
        plane = 7 - index
        if any((sample >> plane) & 1 != expected for sample in samples):
            break
        count += 1
    return count


def select_mode(samples):
    best_mode = 0
    best_plane = start_plane(samples, 0)
    for mode in range(1, 4):
        count = start_plane(samples, mode)
        if count > best_plane:
            best_mode = mode
            best_plane = count
    return best_mode, best_plane


def plane_pattern(pixels, plane):
    return sum(((pixel >> plane) & 1) << position for position, pixel in enumerate(pixels))


def code_quad(pixels, top):
    planes = [plane_pattern(pixels, top - depth) for depth in range(4)]
    for case, group in enumerate(PATTERN_GROUPS):
        if all(pattern in group for pattern in planes):
            return case, sum(group.index(pattern) << (3 * depth) for depth, pattern in enumerate(planes))

    # No comparison: three planes, rounded
    kept = []
    for pixel in pixels:
        value = (pixel >> (top - 2)) & 7
        if (pixel >> (top - 3)) & 1 and value != 7:
            value += 1
        kept.append(value)
    data = 0
    for bit in range(3):
        data |= plane_pattern(kept, 2 - bit) << (4 * bit)
    return PATTERN_NONE, data


def decode_quad(case, data, prefix, top):
    values = [prefix] * 4
    if case == PATTERN_NONE:
        for bit in range(3):
            pattern = (data >> (4 * bit)) & 0xF
            for position in range(4):
                values[position] |= ((pattern >> position) & 1) << (top - bit)
        return values

    group = PATTERN_GROUPS[case]
    for depth in range(4):
        pattern = group[(data >> (3 * depth)) & 7]
        for position in range(4):
            values[position] |= ((pattern >> position) & 1) << (top - depth)
    return [value | 1 << (top - 4) for value in values]


def bitplane_encode(block):
    truncated = truncate_block(block)
    mode, count = select_mode([sample for row in truncated for sample in row])
    top = 7 - count
    payload = mode << 58 | count << 56
    for pixels, pattern_bit, data_bit in QUADS:
        case, data = code_quad([truncated[i][j] for i, j in pixels], top)
        payload |= case << pattern_bit | data << data_bit
    return payload


def bitplane_fields(segment):
    return BitplaneFields(
        mode=(segment >> 58) & 3,
        start_plane=(segment >> 56) & 3,
        patterns=tuple((segment >> pattern_bit) & 3 for pixels, pattern_bit, data_bit in QUADS),
        data=tuple((segment >> data_bit) & 0xFFF for pixels, pattern_bit, data_bit in QUADS),
    )


def bitplane_decode(segment):
    fields = bitplane_fields(segment)
    prefix = sum(MODE_PLANES[fields.mode][index] << (7 - index) for index in range(fields.start_plane))
    block = [[0] * 4 for _ in range(4)]
    for (pixels, pattern_bit, data_bit), case, data in zip(QUADS, fields.patterns, fields.data):
        values = decode_quad(case, data, prefix, 7 - fields.start_plane)
        for (i, j), value in zip(pixels, values):
            block[i][j] = value
    return block


# Segments

def encode_details(block, trial_count=TRIAL_COUNT):
    if not 1 <= trial_count <= CANDIDATE_MAX:
        raise ValueError(f"trial_count {trial_count} outside 1..{CANDIDATE_MAX}")
    coefficients = forward_transform(block)
    trials = [trial(candidate, coefficients) for candidate in range(trial_count)]
    choice = select(trials)
    if choice is None:
        segment = FORMAT_BITPLANE << 61 | bitplane_encode(block)
    else:
        segment = choice << 61 | trials[choice].payload
    return segment, trials


def encode(block, trial_count=TRIAL_COUNT):
    return encode_details(block, trial_count)[0]


def segment_format(segment):
    return segment >> 61


def decode(segment):
    fmt = segment_format(segment)
    if fmt == FORMAT_BITPLANE:
        return bitplane_decode(segment)
    if fmt == FORMAT_RESERVED:
        return [[0] * 4 for _ in range(4)]
    return inverse_transform(unpack(fmt, segment & PAYLOAD_MASK))


# Words and stripe groups

def block_word(block):
    return sum(block[i][j] << (8 * (4 * i + j)) for i in range(4) for j in range(4))


def word_block(word):
    return [[(word >> (8 * (4 * i + j))) & 0xFF for j in range(4)] for i in range(4)]


def stripe_group_beats(rows, base):
    width = len(rows[0]) // 8
    beats = []
    for row in range(4):
        for column in range(width):
            data = sum(rows[row][8 * column + sample] << (8 * sample) for sample in range(8))
            beats.append(Beat(row == 0 and column == 0, column == width - 1, base + 2 * column, data))
    return beats


def split_stripe_group(beats):
    width = len(beats) // 4
    if len(beats) != 4 * width or width < 1 or not beats[0].first:
        raise ValueError("a stripe group is 4 rows of 1..64 beats starting with a first beat")
    base = beats[0].address
    blocks = []
    for column in range(width):
        column_beats = [beats[row * width + column] for row in range(4)]
        for side in range(2):
            block = [[(beat.data >> (8 * (4 * side + j))) & 0xFF for j in range(4)] for beat in column_beats]
            blocks.append((base + 2 * column + side, block))
    return blocks


# Command line

def print_block(block):
    for row in block:
        print("  " + " ".join(f"{sample:3d}" for sample in row))


def main(arguments):
    usage = "usage: rfc_model.py encode <16 hex samples, raster order> | decode <segment hex>"
    if len(arguments) < 2 or arguments[0] not in ("encode", "decode"):
        print(usage, file=sys.stderr)
        return 2

    if arguments[0] == "encode":
        samples = [int(text, 16) for text in arguments[1:]]
        if len(samples) != 16 or not all(0 <= sample <= 255 for sample in samples):
            print(usage, file=sys.stderr)
            return 2
        block = [samples[4 * i:4 * i + 4] for i in range(4)]
        coefficients = forward_transform(block)
        for candidate in range(CANDIDATE_MAX):
            result = trial(candidate, coefficients)
            print(f"candidate {candidate}: fits {int(result.fits)} error {result.error:3d} payload {result.payload:016x}")
        segment = encode(block)
    else:
        segment = int(arguments[1], 16)

    print(f"segment {segment:016x} format {segment_format(segment)}")
    if segment_format(segment) == FORMAT_BITPLANE:
        fields = bitplane_fields(segment)
        print(f"mode {fields.mode} start plane {fields.start_plane} patterns {list(fields.patterns)}")
    block = decode(segment)
    print(f"block {block_word(block):032x}")
    print_block(block)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
