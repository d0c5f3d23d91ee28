import random

import pytest

from kano_model import KanoModel

CELL = 1 << 12
M32 = (1 << 32) - 1
HEADER = (0, 0)
VISIBILITY = (0, 1)
FLUSH = (1, 1)
INVALID = (1, 0)


def header(u, v, du=0, dv=0, upper=0):
    return (
        (u & 0xFFFFFF)
        | (v & 0xFFFFFF) << 24
        | (du & 0xFFFFFF) << 48
        | (dv & 0xFFFFFF) << 72
        | upper << 96
    )


def visibility(*channels):
    data = 0
    for c, (re, im) in enumerate(channels):
        data |= (re & 0xFFFF) << (32 * c)
        data |= (im & 0xFFFF) << (32 * c + 16)
    return data


def word(taps):
    data = 0
    for k, tap in enumerate(taps):
        data |= (tap & 0xFFF) << (12 * k)
    return data


def load(model, axis, phase, taps):
    model.write_kernel(axis * 128 + phase, word(taps))


def uniform(model, tv=1024, tu=256):
    # rows scale by one half, columns by one
    load(model, 1, 0, [tv] * 8)
    load(model, 0, 0, [tu] * 8)


def delta(model, r, tv, k, tu, phase_v=0, phase_u=0):
    taps_v = [0] * 8
    taps_u = [0] * 8
    taps_v[r] = tv
    taps_u[k] = tu
    load(model, 1, phase_v, taps_v)
    load(model, 0, phase_u, taps_u)


def record(model, head, vis):
    assert model.beat(head, *HEADER) == []
    assert model.beat(vis, *VISIBILITY) == []


def flush(model):
    beats = model.beat(0, *FLUSH)
    assert len(beats) == 512
    assert [last for _, last in beats] == [0] * 511 + [1]
    return beats


def grid(beats):
    cells = {}
    for index, (data, _) in enumerate(beats):
        c = index // 128
        y = (index // 8) % 16
        x = 2 * (index % 8)
        cells[(c, y, x)] = (data & M32, (data >> 32) & M32)
        cells[(c, y, x + 1)] = ((data >> 64) & M32, (data >> 96) & M32)
    return {key: value for key, value in cells.items() if value != (0, 0)}


def u32(value):
    return value & M32


# rounding and saturation


def test_row_ties_away_from_zero():
    model = KanoModel()
    delta(model, 3, 1024, 3, 256)
    record(
        model,
        header(5 * CELL, 5 * CELL),
        visibility((3, -3), (5, -5), (7, -7), (2, -2)),
    )

    # 1.5, 2.5, 3.5 and 1 after the row tap of one half
    assert grid(flush(model)) == {
        (0, 5, 5): (2, u32(-2)),
        (1, 5, 5): (3, u32(-3)),
        (2, 5, 5): (4, u32(-4)),
        (3, 5, 5): (1, u32(-1)),
    }


def test_lane_ties_away_from_zero():
    model = KanoModel()
    delta(model, 3, 1024, 3, 128)
    record(
        model,
        header(5 * CELL, 5 * CELL),
        visibility((2, -2), (6, -6), (10, -10), (1, -1)),
    )

    # rows 1, 3, 5 and a tied 0.5 row, then lane 0.5, 1.5, 2.5 and 0.5
    assert grid(flush(model)) == {
        (0, 5, 5): (1, u32(-1)),
        (1, 5, 5): (2, u32(-2)),
        (2, 5, 5): (3, u32(-3)),
        (3, 5, 5): (1, u32(-1)),
    }


def test_row_saturation():
    model = KanoModel()
    delta(model, 3, -2048, 3, 256)
    record(
        model,
        header(5 * CELL, 5 * CELL),
        visibility((-32768, -32768), (32767, -32767), (-32768, 1), (16384, -16384)),
    )

    assert grid(flush(model)) == {
        (0, 5, 5): (32767, 32767),
        (1, 5, 5): (u32(-32767), 32767),
        (2, 5, 5): (32767, u32(-1)),
        (3, 5, 5): (u32(-16384), 16384),
    }


def test_lane_extremes():
    model = KanoModel()
    delta(model, 3, -2048, 3, -2048)
    record(
        model,
        header(5 * CELL, 5 * CELL),
        visibility((-32768, 32767), (32767, 0), (0, 0), (0, 0)),
    )

    # saturated row times -1, with three fraction bits
    assert grid(flush(model)) == {
        (0, 5, 5): (0xFFFC0008, 0x0003FFF8),
        (1, 5, 5): (0x0003FFF8, 0),
    }


# walker


def test_negative_coordinates():
    model = KanoModel()
    delta(model, 7, 1024, 7, 256, phase_v=64, phase_u=64)
    load(model, 0, 0, [512] * 8)
    load(model, 1, 0, [512] * 8)

    # -0.5 cells: floor -1, origin -4, phase 64
    record(model, header(-2048, -2048), visibility((100, -100), (0, 0), (0, 0), (0, 0)))

    assert model.counters()["dropped"] == 4 * 48
    assert model.counters()["channels"] == 4
    assert grid(flush(model)) == {(0, 3, 3): (50, u32(-50))}


def test_negative_phase_bits():
    model = KanoModel()
    delta(model, 1, 1024, 7, 256, phase_v=3, phase_u=127)

    # u just below -3 cells has phase 127, v = -1 + 3/128 has phase 3
    record(
        model,
        header(-3 * CELL - 1, -CELL + 96),
        visibility((0, 0), (0, 0), (0, 0), (-64, 64)),
    )

    # origin (-7, -4): column 7 is x 0, row 1 is y -3 and dropped
    assert grid(flush(model)) == {}

    delta(model, 4, 1024, 7, 256, phase_v=3, phase_u=127)
    record(
        model,
        header(-3 * CELL - 1, -CELL + 96),
        visibility((0, 0), (0, 0), (0, 0), (-64, 64)),
    )
    assert grid(flush(model)) == {(3, 0, 0): (u32(-32), 32)}


def test_walker_does_not_wrap():
    model = KanoModel()
    uniform(model)

    # at 24 bits channels 1 and 3 would land at u = -2 and -4 cells
    record(
        model,
        header(0x7FF000, 3 * CELL, 0x7FF000, 0),
        visibility((8, 8), (8, 8), (8, 8), (8, 8)),
    )
    assert model.counters()["dropped"] == 256
    assert model.counters()["channels"] == 0
    assert model.counters()["kernel_reads"] == 0

    record(
        model,
        header(-0x800000, -0x800000, -0x800000, -0x800000),
        visibility((8, 8), (8, 8), (8, 8), (8, 8)),
    )
    assert model.counters()["dropped"] == 512
    assert grid(flush(model)) == {}


def test_walker_crosses_sign():
    model = KanoModel()
    uniform(model)

    # 2047 cells, then 2 cells: channel 1 has origin -1
    record(
        model,
        header(2047 * CELL, 3 * CELL, -2045 * CELL, 0),
        visibility((0, 0), (4, -4), (0, 0), (0, 0)),
    )
    expected = {(1, y, x): (2, u32(-2)) for y in range(8) for x in range(7)}
    assert model.counters()["dropped"] == 64 + 8 + 64 + 64
    assert model.counters()["channels"] == 1
    assert grid(flush(model)) == expected


def test_header_upper_bits_ignored():
    model = KanoModel()
    taps_u = [32, -64, 96, -128, 160, -192, 224, -256]
    taps_v = [128 * (r + 1) for r in range(8)]
    load(model, 0, 0, taps_u)
    load(model, 1, 0, taps_v)

    record(
        model,
        header(7 * CELL, 9 * CELL, upper=0xFFFFFFFF),
        visibility((0, 0), (128, -128), (0, 0), (0, 0)),
    )

    # row r is 8(r+1), lane k is (r+1)(k+1) with the sign of tap k
    expected = {}
    for r in range(8):
        for k in range(8):
            value = (r + 1) * (k + 1) * (1 if k % 2 == 0 else -1)
            expected[(1, 6 + r, 4 + k)] = (u32(value), u32(-value))
    assert grid(flush(model)) == expected


# bank mapping and lanes


def test_origin_crosses_multiple_of_eight():
    for lanes in (8, 4):
        model = KanoModel(lanes)
        uniform(model)
        record(
            model,
            header(10 * CELL, 3 * CELL),
            visibility((0, 0), (0, 0), (40, -40), (0, 0)),
        )

        # origin x 7: lane 0 is bank 7 word 64, x 8 is bank 0 word 65
        assert model.bank_word(7, 64) == u32(-20) << 32 | 20
        assert model.bank_word(0, 65) == u32(-20) << 32 | 20
        assert model.bank_word(6, 79) == u32(-20) << 32 | 20
        assert model.bank_word(7, 65) == 0
        assert model.bank_word(0, 64) == 0

        issues = [issue for issue in model.issues if issue.channel == 2]
        if lanes == 8:
            assert len(issues) == 8
            assert {issue.rotation for issue in issues} == {7}
            assert {issue.lane_valid for issue in issues} == {0xFF}
            assert {issue.lane_high for issue in issues} == {0xFE}
        else:
            assert len(issues) == 16
            assert [issue.rotation for issue in issues[:2]] == [7, 3]
            assert [issue.lane_high for issue in issues[:2]] == [0xE, 0xF]
            assert [issue.lane_valid for issue in issues[:2]] == [0xF, 0xF]
        assert [issue.row for issue in issues[:: 8 // lanes]] == list(range(8))

        expected = {(2, y, x): (20, u32(-20)) for y in range(8) for x in range(7, 15)}
        assert grid(flush(model)) == expected


def test_four_lane_second_half_rotation():
    model = KanoModel(4)
    uniform(model)
    record(model, header(8 * CELL, 3 * CELL), visibility((2, 2), (0, 0), (0, 0), (0, 0)))

    issue = model.issues[1]
    assert (issue.channel, issue.row, issue.half, issue.rotation) == (0, 0, 1, 1)
    assert [update[:2] for update in issue.bank_updates()] == [(1, 1), (2, 1), (3, 1), (4, 1)]

    issue = model.issues[0]
    assert [update[:2] for update in issue.bank_updates()] == [(5, 0), (6, 0), (7, 0), (0, 1)]


def test_four_lane_half_with_no_column_still_issues():
    model = KanoModel(4)
    uniform(model)

    # origin x -5: columns 5 to 7 only, so half 0 is empty
    record(model, header(-2 * CELL, 3 * CELL), visibility((2, 2), (0, 0), (0, 0), (0, 0)))
    issues = [issue for issue in model.issues if issue.channel == 0]
    assert len(issues) == 16
    assert [issue.lane_valid for issue in issues[:2]] == [0x0, 0xE]
    assert [issue.rotation for issue in issues[:2]] == [3, 7]


@pytest.mark.parametrize(
    "x0, y0, columns, rows",
    [
        (0, 0, range(0, 8), range(0, 8)),
        (-1, 0, range(0, 7), range(0, 8)),
        (0, -1, range(0, 8), range(0, 7)),
        (8, 8, range(8, 16), range(8, 16)),
        (9, 8, range(9, 16), range(8, 16)),
        (8, 9, range(8, 16), range(9, 16)),
        (-7, -7, [0], [0]),
        (15, 15, [15], [15]),
        (-7, 15, [0], [15]),
        (15, -7, [15], [0]),
        (-8, 0, [], range(0, 8)),
        (16, 0, [], range(0, 8)),
        (0, -8, range(0, 8), []),
        (0, 16, range(0, 8), []),
    ],
)
@pytest.mark.parametrize("lanes", [8, 4])
def test_footprint_edges(lanes, x0, y0, columns, rows):
    model = KanoModel(lanes)
    uniform(model)
    record(
        model,
        header((x0 + 3) * CELL, (y0 + 3) * CELL),
        visibility((8, -8), (0, 0), (0, 0), (0, 0)),
    )

    cells = len(columns) * len(rows)
    assert model.counters()["dropped"] == 4 * (64 - cells)
    assert model.counters()["channels"] == (4 if cells else 0)
    assert model.counters()["kernel_reads"] == (2 if cells else 0)
    assert len(model.issues) == (4 * len(rows) * 8 // lanes if cells else 0)
    expected = {(0, y, x): (4, u32(-4)) for y in rows for x in columns}
    assert grid(flush(model)) == expected


def test_channel_wholly_outside():
    model = KanoModel()
    uniform(model)

    # channel origins x 0, 10, 20 and 30, all with rows in range
    record(
        model,
        header(3 * CELL, 3 * CELL, 10 * CELL, 0),
        visibility((2, 2), (2, 2), (2, 2), (2, 2)),
    )

    assert model.counters() == {
        "records": 1,
        "channels": 2,
        "kernel_reads": 2,
        "kernel_reuses": 2,
        "dropped": 0 + 16 + 64 + 64,
        "flushes": 0,
        "framing": 0,
    }
    assert {issue.channel for issue in model.issues} == {0, 1}
    assert len(model.issues) == 16


# accumulation


@pytest.mark.parametrize("shift, distance", [(7, 1), (6, 2), (5, 3)])
def test_repeated_updates_of_one_cell(shift, distance):
    model = KanoModel()
    uniform(model)

    # rows 1..8, then twice rows 1+shift..8+shift, column origin 0
    first = header(3 * CELL, 4 * CELL, 0, 40 * CELL)
    second = header(3 * CELL, (4 + shift) * CELL, 0, 40 * CELL)
    record(model, first, visibility((10, -10), (0, 0), (0, 0), (0, 0)))
    record(model, second, visibility((6, -6), (0, 0), (0, 0), (0, 0)))

    rows = [issue.row for issue in model.issues]
    assert rows == list(range(1, 9)) + list(range(1 + shift, 9 + shift))
    assert rows.index(8, 8) - rows.index(8) == distance

    record(model, second, visibility((-20, 20), (0, 0), (0, 0), (0, 0)))

    expected = {}
    for x in range(8):
        for y in range(1, 1 + shift):
            expected[(0, y, x)] = (5, u32(-5))
        for y in range(1 + shift, 9):
            expected[(0, y, x)] = (u32(5 + 3 - 10), u32(-5 - 3 + 10))
        for y in range(9, 9 + shift):
            expected[(0, y, x)] = (u32(3 - 10), u32(-3 + 10))
    assert grid(flush(model)) == expected


def test_accumulation_wraps():
    model = KanoModel()
    delta(model, 3, -2048, 3, -2048)
    head = header(5 * CELL, 5 * CELL, 0, 40 * CELL)

    # 16385 updates of 262136 (re) and -262136 (im) pass 2^32 by 131064
    for _ in range(16385):
        record(model, head, visibility((32767, -32767), (0, 0), (0, 0), (0, 0)))

    assert grid(flush(model)) == {(0, 5, 5): (131064, 4294836232)}


# flush


def test_flush_order_and_zeroing():
    model = KanoModel()
    delta(model, 0, 1024, 0, 256)

    record(model, header(3 * CELL, 3 * CELL), visibility((2, 4), (0, 0), (0, 0), (0, 0)))
    record(model, header(8 * CELL, 5 * CELL), visibility((0, 0), (6, 8), (0, 0), (0, 0)))
    record(model, header(18 * CELL, 18 * CELL), visibility((0, 0), (0, 0), (0, 0), (10, -2)))
    record(model, header(17 * CELL, 12 * CELL), visibility((0, 0), (0, 0), (-4, 12), (0, 0)))

    beats = flush(model)
    nonzero = {index: data for index, (data, _) in enumerate(beats) if data}
    assert nonzero == {
        0: 2 << 32 | 1,
        146: 4 << 96 | 3 << 64,
        335: 6 << 32 | 0xFFFFFFFE,
        511: 0xFFFFFFFF << 96 | 5 << 64,
    }
    assert model.counters()["flushes"] == 1

    beats = flush(model)
    assert all(data == 0 for data, _ in beats)
    assert model.counters()["flushes"] == 2

    record(model, header(3 * CELL, 3 * CELL), visibility((2, 4), (0, 0), (0, 0), (0, 0)))
    assert grid(flush(model)) == {(0, 0, 0): (1, 2)}


# framing

KINDS = {"H": HEADER, "V": VISIBILITY, "F": FLUSH, "I": INVALID}


@pytest.mark.parametrize(
    "pair, framing, records, flushes, pending",
    [
        ("HH", 1, 0, 0, True),
        ("HV", 0, 1, 0, False),
        ("HF", 1, 0, 1, False),
        ("HI", 1, 0, 0, True),
        ("VH", 1, 0, 0, True),
        ("VV", 2, 0, 0, False),
        ("VF", 1, 0, 1, False),
        ("VI", 2, 0, 0, False),
        ("FH", 0, 0, 1, True),
        ("FV", 1, 0, 1, False),
        ("FF", 0, 0, 2, False),
        ("FI", 1, 0, 1, False),
        ("IH", 1, 0, 0, True),
        ("IV", 2, 0, 0, False),
        ("IF", 1, 0, 1, False),
        ("II", 2, 0, 0, False),
    ],
)
def test_framing_pairs(pair, framing, records, flushes, pending):
    model = KanoModel()
    uniform(model)
    head = header(3 * CELL, 3 * CELL)
    vis = visibility((2, 2), (0, 0), (0, 0), (0, 0))
    data = {"H": head, "V": vis, "F": 0, "I": head}

    for kind in pair:
        beats = model.beat(data[kind], *KINDS[kind])
        assert len(beats) == (512 if kind == "F" else 0)

    counts = model.counters()
    assert (counts["framing"], counts["records"], counts["flushes"]) == (framing, records, flushes)

    # a trailing visibility shows whether a header is still pending
    model.beat(vis, *VISIBILITY)
    counts = model.counters()
    assert counts["records"] == records + (1 if pending else 0)
    assert counts["framing"] == framing + (0 if pending else 1)


def test_header_replacement():
    model = KanoModel()
    uniform(model)
    model.beat(header(3 * CELL, 3 * CELL), *HEADER)
    model.beat(header(11 * CELL, 11 * CELL), *HEADER)
    model.beat(visibility((2, 2), (0, 0), (0, 0), (0, 0)), *VISIBILITY)

    assert model.counters()["framing"] == 1
    assert model.counters()["records"] == 1
    expected = {(0, y, x): (1, 1) for y in range(8, 16) for x in range(8, 16)}
    assert grid(flush(model)) == expected


def test_flush_with_pending_header():
    model = KanoModel()
    uniform(model)
    record(model, header(3 * CELL, 3 * CELL), visibility((2, 2), (0, 0), (0, 0), (0, 0)))
    model.beat(header(11 * CELL, 11 * CELL), *HEADER)

    # the flush still streams the record before it, then the header is gone
    expected = {(0, y, x): (1, 1) for y in range(8) for x in range(8)}
    assert grid(flush(model)) == expected
    model.beat(visibility((2, 2), (0, 0), (0, 0), (0, 0)), *VISIBILITY)
    assert model.counters()["framing"] == 2
    assert model.counters()["records"] == 1
    assert grid(flush(model)) == {}


# kernel fetch


def test_reuse_across_channels_and_after_table_write():
    model = KanoModel()
    uniform(model)
    head = header(3 * CELL, 3 * CELL, 0, 1 * CELL)
    vis = visibility((2, 2), (2, 2), (2, 2), (2, 2))

    record(model, head, vis)
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (2, 6)

    record(model, head, vis)
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (2, 14)

    flush(model)
    record(model, head, vis)
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (2, 22)

    model.read_kernel(5)
    record(model, head, vis)
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (2, 30)

    load(model, 0, 100, [1] * 8)
    record(model, head, vis)
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (4, 36)

    model.reset()
    record(model, head, vis)
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (2, 6)


def test_reuse_per_axis():
    model = KanoModel()
    uniform(model)

    # half-cell u steps alternate phases 0 and 64
    record(model, header(3 * CELL, 3 * CELL, 2048, 0), visibility((2, 2), (2, 2), (2, 2), (2, 2)))
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (5, 3)

    # v steps of 1/128 cell give phases 0, 1, 2 and 3
    model.reset()
    record(model, header(3 * CELL, 3 * CELL, 0, 32), visibility((2, 2), (2, 2), (2, 2), (2, 2)))
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (5, 3)


def test_outside_record_keeps_tags():
    model = KanoModel()
    uniform(model)
    vis = visibility((2, 2), (2, 2), (2, 2), (2, 2))
    record(model, header(3 * CELL, 3 * CELL), vis)
    record(model, header(100 * CELL + 2048, 3 * CELL + 2048), vis)
    record(model, header(3 * CELL, 3 * CELL), vis)
    assert (model.counter("kernel_reads"), model.counter("kernel_reuses")) == (2, 14)
    assert model.counter("channels") == 8
    assert model.counter("dropped") == 256


def test_kernel_word_upper_bits():
    model = KanoModel()
    model.write_kernel(200, (0xDEADBEEF << 96) | 0x123456789ABCDEF012345678)
    assert model.read_kernel(200) == 0x123456789ABCDEF012345678
    assert model.read_kernel(201) == 0


# reset


def test_reset_keeps_table_only():
    model = KanoModel()
    uniform(model)
    record(model, header(3 * CELL, 3 * CELL), visibility((2, 2), (0, 0), (0, 0), (0, 0)))
    model.beat(0, *INVALID)
    model.beat(header(3 * CELL, 3 * CELL), *HEADER)
    model.reset()

    assert model.counters() == dict.fromkeys(
        ["records", "channels", "kernel_reads", "kernel_reuses", "dropped", "flushes", "framing"], 0
    )
    model.beat(visibility((2, 2), (0, 0), (0, 0), (0, 0)), *VISIBILITY)
    assert model.counter("framing") == 1
    assert grid(flush(model)) == {}
    assert model.read_kernel(0) == word([256] * 8)

    record(model, header(3 * CELL, 3 * CELL), visibility((2, 2), (0, 0), (0, 0), (0, 0)))
    assert model.counter("kernel_reads") == 2
    assert len(grid(flush(model))) == 64


# lane counts


def test_lane_counts_give_same_grid():
    generator = random.Random(7)
    models = [KanoModel(8), KanoModel(4)]
    for address in range(256):
        taps = [generator.randint(-2048, 2047) for _ in range(8)]
        for model in models:
            model.write_kernel(address, word(taps))

    outputs = [[], []]
    for _ in range(300):
        u = generator.randint(-6 * CELL, 22 * CELL)
        v = generator.randint(-6 * CELL, 22 * CELL)
        du = generator.randint(-3 * CELL, 3 * CELL)
        dv = generator.randint(-3 * CELL, 3 * CELL)
        vis = visibility(*[(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(4)])
        flushing = generator.random() < 0.05
        for model, output in zip(models, outputs):
            record(model, header(u, v, du, dv), vis)
            if flushing:
                output.extend(model.beat(0, *FLUSH))

    for model, output in zip(models, outputs):
        output.extend(flush(model))
    assert outputs[0] == outputs[1]
    assert models[0].counters() == models[1].counters()
    assert len(models[1].issues) == 2 * len(models[0].issues)
