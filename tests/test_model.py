"""Tests of the reference model and of the vectors it writes."""

import collections
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
import rfc_model as model  # noqa: E402

RAMP = [[4 * i + j for j in range(4)] for i in range(4)]

# Both halves clamp to 64..127 (averages 98 and 82, spreads 60 and 63)
FALLBACK_BLOCK = [
    [100, 70, 130, 96],
    [70, 100, 96, 127],
    [64, 65, 120, 125],
    [66, 67, 92, 62],
]


def read_words(name, width):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == make_vectors.HEADER
    assert lines[-1] == "f" * (width // 4)
    assert all(len(line) == width // 4 for line in lines[1:])
    return [int(line, 16) for line in lines[1:-1]]


def beat_groups(index):
    groups = []
    for word in read_words(f"slice{index}_beats.hex", 128):
        beat = model.Beat(bool(word >> 97 & 1), bool(word >> 96 & 1), word >> 64 & 0xFFFF_FFFF, word & ((1 << 64) - 1))
        if beat.first:
            groups.append([])
        groups[-1].append(beat)
    return groups


def boundary_blocks(index):
    segments = {word >> 64: word & ((1 << 64) - 1) for word in read_words(f"slice{index}_segments.hex", 128)}
    blocks = []
    for group in beat_groups(index)[len(make_vectors.GROUP_WIDTHS[index]):]:
        blocks += [(block, segments[address]) for address, block in model.split_stripe_group(group)]
    return blocks


def fallback_blocks(index):
    return [(block, segment) for block, segment in boundary_blocks(index)
            if model.segment_format(segment) == model.FORMAT_BITPLANE]


def vector_segments():
    segments = []
    for index in range(make_vectors.SLICE_COUNT):
        segments += [word & ((1 << 64) - 1) for word in read_words(f"slice{index}_segments.hex", 128)]
    return segments


# Hand-worked examples

def test_forward_transform_example():
    # Rows of the ramp transform to [16i + 6, -4, 0, -2]
    expected = [0] * 16
    expected[0] = 120
    expected[1] = -16
    expected[3] = -8
    expected[4] = -64
    expected[12] = -32
    assert model.forward_transform(RAMP) == expected


def test_candidate_example():
    coefficients = model.forward_transform(RAMP)
    trials = [model.trial(candidate, coefficients) for candidate in range(4)]

    # C10 = -64 overflows zone 1 of candidate 0, C30 = -32 overflows zone 3 of candidate 1
    assert [result.fits for result in trials] == [False, False, True, True]
    assert [result.error for result in trials] == [0, 0, 8, 16]

    # DC 8, C01 -2, C03 -1, C10 -8, C30 -4 at bits 0, 8, 20, 23 and 52
    segment = model.encode(RAMP)
    assert segment == 0x4040_0000_3C70_7E08

    # The DC step adds 8 to every sum, so every sample comes back one higher
    assert model.decode(segment) == [[sample + 1 for sample in row] for row in RAMP]


def test_fallback_example():
    assert model.truncate_block(FALLBACK_BLOCK) == [
        [100, 70, 127, 96],
        [70, 100, 96, 127],
        [64, 65, 120, 125],
        [66, 67, 92, 64],
    ]

    # Every sample in 64..127 and B5 mixed: mode 1 with two constant planes, coding planes 5..2
    segment = model.encode(FALLBACK_BLOCK)
    fields = model.bitplane_fields(segment)
    assert (fields.mode, fields.start_plane) == (1, 2)

    # Top left planes 9, 0, 0, F and top right F, 9, 9, 9 are group A, bottom left is flat
    # Bottom right has 3 and 7, so it keeps k = 7, 7, 4, 0 (92 rounds up, 125 stays at 7)
    assert fields.patterns == (0, 0, 0, 3)
    assert fields.data == (0x206, 0xDB1, 0x000, 0x337)
    assert segment == 0xE602_06DB_1300_0337

    # Pattern cases add the midpoint 2, the no-comparison case fills zeros below plane 3
    assert model.decode(segment) == [
        [102, 70, 126, 98],
        [70, 102, 98, 126],
        [66, 66, 120, 120],
        [66, 66, 96, 64],
    ]


# Formats

def test_candidate_table():
    assert [model.total_bits(candidate) for candidate in range(6)] == [54, 59, 60, 61, 59, 60]


def test_quantize_rounds_half_up():
    assert [model.quantize(value, 1) for value in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert model.quantize(-24, 4) == -1
    assert model.quantize(-25, 4) == -2


def test_decode_format_4():
    assert model.decode(4 << 61 | 0x80) == [[128] * 4 for _ in range(4)]

    # All-ones payload: DC 4080 and -32 in zones 1..4, whose signs cancel at (3, 3)
    block = model.decode(4 << 61 | model.PAYLOAD_MASK)
    assert block[0][0] == (4080 - 12 * 32 + 8) >> 4
    assert block[3][3] == 255


def test_decode_format_5():
    # DC 100 and C01 -3 scale to 1600 and -192
    assert model.decode(0xA000_0000_0000_3D64) == [[88, 88, 112, 112] for _ in range(4)]

    # Without the DC the left columns go below zero and clamp
    assert model.decode(0xA000_0000_0000_3D00) == [[0, 0, 12, 12] for _ in range(4)]


def test_decode_format_6():
    rng = random.Random(6)
    for payload in [0, model.PAYLOAD_MASK] + [rng.getrandbits(61) for _ in range(20)]:
        assert model.decode(model.FORMAT_RESERVED << 61 | payload) == [[0] * 4 for _ in range(4)]


def test_fallback_ignores_bit_60():
    segment = model.encode(FALLBACK_BLOCK)
    assert model.decode(segment | 1 << 60) == model.decode(segment)


# Encoder properties

def random_blocks(count, seed):
    rng = random.Random(seed)
    kinds = [name for name, weight in make_vectors.BLOCK_KINDS]
    return [make_vectors.make_block(rng, rng.choice(kinds)) for _ in range(count)]


def test_lossless_round_trip():
    exact = 0
    for block in random_blocks(3000, 1) + [[[level] * 4 for _ in range(4)] for level in range(256)]:
        segment, trials = model.encode_details(block)
        fmt = model.segment_format(segment)
        if fmt < model.TRIAL_COUNT and trials[fmt].error == 0:
            assert model.decode(segment) == block
            exact += 1
    assert exact >= 300


def test_selector_rule():
    for block in random_blocks(2000, 2):
        segment, trials = model.encode_details(block, 6)
        fitting = [(result.error, candidate) for candidate, result in enumerate(trials) if result.fits]
        expected = min(fitting)[1] if fitting else model.FORMAT_BITPLANE
        assert model.segment_format(segment) == expected


@pytest.mark.parametrize("trial_count", [3, 4, 5, 6])
def test_trial_count(trial_count):
    formats = collections.Counter()
    for block in random_blocks(4000, 3):
        formats[model.segment_format(model.encode(block, trial_count))] += 1
    assert set(formats) == set(range(trial_count)) | {model.FORMAT_BITPLANE}


# Vectors

def test_every_candidate_occurs():
    for index in range(make_vectors.SLICE_COUNT):
        words = read_words(f"slice{index}_segments.hex", 128)
        formats = {model.segment_format(word & ((1 << 64) - 1)) for word in words}
        assert formats == set(range(model.TRIAL_COUNT)) | {model.FORMAT_BITPLANE}


def test_fallback_cases_and_modes_occur():
    patterns = collections.Counter()
    modes = collections.Counter()
    for segment in vector_segments():
        if model.segment_format(segment) == model.FORMAT_BITPLANE:
            fields = model.bitplane_fields(segment)
            patterns.update(fields.patterns)
            modes[fields.mode] += 1
    assert all(patterns[case] for case in range(4))
    assert all(modes[mode] for mode in range(4))


def test_vector_files_match_generator():
    generated = make_vectors.generate()
    assert sorted(path.name for path in CASES.glob("*.hex")) == sorted(generated)
    for name, text in generated.items():
        assert (CASES / name).read_text() == text, f"{name} differs from make_vectors.py"


def test_vector_files_are_consistent():
    for index in range(make_vectors.SLICE_COUNT):
        beats = []
        for word in read_words(f"slice{index}_beats.hex", 128):
            assert word >> 98 == 0
            beats.append(model.Beat(bool(word >> 97 & 1), bool(word >> 96 & 1), word >> 64 & 0xFFFF_FFFF, word & ((1 << 64) - 1)))

        groups = []
        for beat in beats:
            if beat.first:
                groups.append([])
            groups[-1].append(beat)
        assert len(groups) >= 3
        assert len({group[0].address for group in groups}) == len(groups)

        expected = []
        for group in groups:
            width = len(group) // 4
            for position, beat in enumerate(group):
                column = position % width
                assert beat.address == group[0].address + 2 * column
                assert beat.last == (column == width - 1)
            expected += [address << 64 | model.encode(block) for address, block in model.split_stripe_group(group)]
        assert read_words(f"slice{index}_segments.hex", 128) == expected

        for segment_word, block_word in zip(expected, read_words(f"slice{index}_blocks.hex", 256), strict=True):
            assert block_word >> 128 == segment_word
            assert model.word_block(block_word & ((1 << 128) - 1)) == model.decode(segment_word & ((1 << 64) - 1))


def test_decode_cases():
    words = read_words("decode_cases.hex", 256)
    formats = collections.Counter()
    for number, word in enumerate(words):
        assert word >> 192 == make_vectors.DECODE_BASE + number
        segment = word >> 128 & ((1 << 64) - 1)
        formats[model.segment_format(segment)] += 1
        assert model.word_block(word & ((1 << 128) - 1)) == model.decode(segment)
    assert set(formats) == set(range(8))


# Boundary groups

def clamp_half(samples, quadrant, pairs):
    threshold = 32 if quadrant in (0, 3) else 64
    if any(spread >= threshold for spread in pairs.values()):
        return list(samples)
    return [min(max(sample, 64 * quadrant), 64 * quadrant + 63) for sample in samples]


def half_pairs(rows):
    return {(high, low): max(rows[high]) - min(rows[low]) for high in range(2) for low in range(2)}


def truncation_with(target, quadrant=None, pair=None, spread=None):
    """Truncation that misreads one half's quadrant or one of its spread pairs."""
    def truncate_block(block):
        result = []
        for half, top in enumerate((0, 2)):
            rows = (list(block[top]), list(block[top + 1]))
            samples = rows[0] + rows[1]
            if half == target:
                pairs = half_pairs(rows)
                if pair is not None:
                    pairs[pair] = spread
                kept = clamp_half(samples, (sum(samples) >> 9) if quadrant is None else quadrant, pairs)
            else:
                kept = model.truncate(samples)
            result += [kept[:4], kept[4:]]
        return result
    return truncate_block


def test_boundary_groups_follow_the_workload():
    for index in range(make_vectors.SLICE_COUNT):
        widths = [len(group) // 4 for group in beat_groups(index)]
        workload = len(make_vectors.GROUP_WIDTHS[index])
        assert widths[:workload] == list(make_vectors.GROUP_WIDTHS[index])
        assert widths[workload:]
        assert all(width <= 16 for width in widths[workload:])
        assert [block for block, segment in boundary_blocks(index)] == \
            [block for labels, block in make_vectors.targeted_blocks(index)]


def test_boundary_vectors_are_small():
    assert sum(path.stat().st_size for path in CASES.glob("*.hex")) < 400_000


def test_wrong_spread_pair_changes_segment(monkeypatch):
    # Known survivor shape: half 0, row 0 maximum against row 1 minimum at exactly 32, the other pairs below
    block = [[50, 60, 72, 55], [45, 40, 66, 58], [0, 255, 0, 255], [255, 0, 255, 0]]
    segment = model.encode(block)
    assert model.segment_format(segment) == model.FORMAT_BITPLANE
    monkeypatch.setattr(model, "truncate_block", truncation_with(0, pair=(0, 1), spread=31))
    assert model.encode(block) != segment


def test_spread_pairs(monkeypatch):
    for index in range(make_vectors.SLICE_COUNT):
        found = set()
        for block, segment in fallback_blocks(index):
            for half, top in enumerate((0, 2)):
                rows = (block[top], block[top + 1])
                samples = rows[0] + rows[1]
                quadrant = sum(samples) >> 9
                threshold = 32 if quadrant in (0, 3) else 64
                spread = max(samples) - min(samples)
                high_rows = [row for row in range(2) if max(rows[row]) == max(samples)]
                low_rows = [row for row in range(2) if min(rows[row]) == min(samples)]
                inside = 64 * quadrant <= min(samples) and max(samples) <= 64 * quadrant + 63
                if spread not in (threshold - 1, threshold) or len(high_rows) > 1 or len(low_rows) > 1 or inside:
                    continue

                # Reading the extreme pair on the other side of the threshold must show in the segment
                pair = (high_rows[0], low_rows[0])
                flipped = threshold if spread < threshold else threshold - 1
                with monkeypatch.context() as patch:
                    patch.setattr(model, "truncate_block", truncation_with(half, pair=pair, spread=flipped))
                    assert model.encode(block) != segment, (index, block, half, pair)
                found.add((half, quadrant, spread - threshold, pair))
        assert len(found) == 2 * 4 * 2 * 4, index


def test_average_boundaries(monkeypatch):
    totals = (511, 512, 1023, 1024, 1535, 1536)
    for index in range(make_vectors.SLICE_COUNT):
        found = set()
        for block, segment in fallback_blocks(index):
            for half, top in enumerate((0, 2)):
                samples = block[top] + block[top + 1]
                total = sum(samples)
                spread = max(samples) - min(samples)
                edge = (total + 1) // 512 * 64
                if total not in totals or spread >= 64 or not min(samples) < edge <= max(samples):
                    continue
                other = (total >> 9) + 1 if total % 512 else (total >> 9) - 1
                with monkeypatch.context() as patch:
                    patch.setattr(model, "truncate_block", truncation_with(half, quadrant=other))
                    assert model.encode(block) != segment, (index, block, half)
                found.add((half, total, spread < 32))
        assert len(found) == 2 * 6 * 2, index


def test_plane_boundaries():
    for index in range(make_vectors.SLICE_COUNT):
        found = set()
        for block, segment in fallback_blocks(index):
            samples = [sample for row in model.truncate_block(block) for sample in row]
            states = []
            for plane in (7, 6, 5):
                ones = sum((sample >> plane) & 1 for sample in samples)
                if ones in (0, 16):
                    states.append(ones // 16)
                elif ones in (1, 15):
                    states.append("lone")
                    break
                else:
                    states = None
                    break
            if states is None:
                continue
            fields = model.bitplane_fields(segment)
            constant = [state for state in states if state != "lone"]
            count = len(constant) - (len(constant) == 3 and constant[2] == 1)
            assert fields.start_plane == count
            assert fields.mode == (2 * constant[0] + constant[1] if count >= 2 else 2 * constant[0] if count else 0)
            found.add(tuple(states))
        assert len(found) == 1 + 2 + 4 + 8, index


def test_rounding_saturation():
    for index in range(make_vectors.SLICE_COUNT):
        found = set()
        for block, segment in fallback_blocks(index):
            fields = model.bitplane_fields(segment)
            truncated = model.truncate_block(block)
            top = 7 - fields.start_plane
            for quad, ((pixels, *rest), case, data) in enumerate(zip(model.QUADS, fields.patterns, fields.data)):
                if case != model.PATTERN_NONE:
                    continue
                for position, (i, j) in enumerate(pixels):
                    if (truncated[i][j] >> (top - 3)) & 0xF == 0xF:
                        kept = sum(((data >> (4 * bit + position)) & 1) << (2 - bit) for bit in range(3))
                        assert kept == 7
                        found.add((fields.start_plane, quad, position))
        assert {count for count, quad, position in found} == set(range(4)), index
        assert {(quad, position) for count, quad, position in found} == {(q, p) for q in range(4) for p in range(4)}


def select_with(coefficients, candidate, fits):
    trials = [model.trial(number, coefficients) for number in range(model.TRIAL_COUNT)]
    trials[candidate] = trials[candidate]._replace(fits=fits)
    return model.select(trials)


def test_field_limits():
    for index in range(make_vectors.SLICE_COUNT):
        found = set()
        for block, segment in boundary_blocks(index):
            coefficients = model.forward_transform(block)
            for candidate in range(model.TRIAL_COUNT):
                shift = model.field_shift(candidate, 1)
                levels = [model.quantize(value, shift) for value in coefficients]
                fitting = [model.fits_width(levels[n], model.field_width(candidate, n)) for n in range(16)]
                lower_fits = any(model.trial(lower, coefficients).fits for lower in range(candidate))
                for n in range(1, 16):
                    width = model.field_width(candidate, n)
                    highest = (1 << (width - 1)) - 1 if width else 0
                    lowest = -(1 << (width - 1)) if width else 0
                    edges = {
                        (highest << shift) + (1 << (shift - 1)) - 1: "highest",
                        (lowest << shift) - (1 << (shift - 1)): "lowest",
                        (highest << shift) + (1 << (shift - 1)): "above",
                        (lowest << shift) - (1 << (shift - 1)) - 1: "below",
                    }
                    kind = edges.get(coefficients[n])
                    if kind is None or lower_fits or not all(fitting[other] for other in range(1, 16) if other != n):
                        continue

                    # The candidate wins exactly when its field holds the level, and a wrong fit flips that
                    inside = kind in ("highest", "lowest")
                    assert fitting[n] == inside
                    assert (model.segment_format(segment) == candidate) == inside
                    assert select_with(coefficients, candidate, not inside) != select_with(coefficients, candidate, inside)
                    found.add((candidate, model.zone(n), kind))
        assert len(found) == model.TRIAL_COUNT * 6 * 4, index


def test_flat_and_full_scale_blocks():
    for index in range(make_vectors.SLICE_COUNT):
        blocks = [block for block, segment in boundary_blocks(index)]
        assert [[0] * 4 for _ in range(4)] in blocks
        assert [[255] * 4 for _ in range(4)] in blocks
        extremes = set()
        for block in blocks:
            coefficients = model.forward_transform(block)
            extremes |= {(n, value) for n, value in enumerate(coefficients) if n and abs(value) == 2040}
        assert extremes == {(n, sign * 2040) for n in range(1, 16) for sign in (1, -1)}
