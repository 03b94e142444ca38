"""Tests of the reference model against hand-worked values of ITU-T H.265."""

import sys
from collections import Counter
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dbf_model as model  # noqa: E402
import gen_cases  # noqa: E402


def blank_picture(width, height, luma=128, qp=30, bs=0, sao_type=0):
    nbx, nby = width // 8, height // 8
    ncx, ncy = -(-width // 32), -(-height // 32)
    return model.Picture(
        luma=np.full((height, width), luma, np.uint8),
        cb=np.full((height // 2, width // 2), 128, np.uint8),
        cr=np.full((height // 2, width // 2), 128, np.uint8),
        bs_left=np.full((nby, nbx, 2), bs, np.int32),
        bs_top=np.zeros((nby, nbx, 2), np.int32),
        qp=np.full((nby, nbx), qp, np.int32),
        bypass=np.zeros((nby, nbx), bool),
        beta_offset=np.zeros((ncy, ncx), np.int32),
        tc_offset=np.zeros((ncy, ncx), np.int32),
        dbf_off=np.zeros((ncy, ncx), bool),
        sao_type=np.full((3, ncy, ncx), sao_type, np.int32),
        sao_band=np.zeros((3, ncy, ncx), np.int32),
        sao_class=np.zeros((3, ncy, ncx), np.int32),
        sao_offsets=np.zeros((3, ncy, ncx, 4), np.int32))


def luma_edge_picture(row, qp, bs=2):
    """16x8 picture whose every row is p3..q3 across the edge at x = 8."""
    pic = blank_picture(16, 8, qp=qp, bs=bs)
    pic.luma[:, 4:12] = row
    pic.luma[:, :4] = row[0]
    pic.luma[:, 12:] = row[7]
    return pic


# Tables

def test_table_spot_values():
    # ITU-T H.265, table 8-12
    assert model.BETA_TABLE[15] == 0
    assert model.BETA_TABLE[16] == 6
    assert model.BETA_TABLE[28] == 18
    assert model.BETA_TABLE[29] == 20
    assert model.BETA_TABLE[51] == 64
    assert model.TC_TABLE[17] == 0
    assert model.TC_TABLE[18] == 1
    assert model.TC_TABLE[27] == 2
    assert model.TC_TABLE[42] == 7
    assert model.TC_TABLE[47] == 13
    assert model.TC_TABLE[53] == 24
    # ITU-T H.265, table 8-10
    qpi = np.array([-12, 29, 30, 34, 35, 36, 43, 44, 57])
    assert list(model.qpc_from_qpi(qpi)) == [-12, 29, 29, 33, 33, 34, 37, 38, 51]


# Luma paths, worked by hand at QP 40 (beta 42, tC 7 for Bs 2) and QP 30
# (beta 22, tC 2 for Bs 1)

def test_luma_strong():
    stats = Counter()
    pic = luma_edge_picture([100, 100, 100, 100, 110, 110, 110, 110], qp=40)
    luma, _, _ = model.deblock(pic, stats)
    assert list(luma[0, 4:12]) == [100, 101, 103, 104, 106, 108, 109, 110]
    assert (luma == luma[0]).all()
    assert stats["luma_strong"] == 2


def test_luma_normal_one_side():
    stats = Counter()
    pic = luma_edge_picture([60, 60, 60, 60, 70, 72, 76, 78], qp=30, bs=1)
    luma, _, _ = model.deblock(pic, stats)
    assert list(luma[3, 4:12]) == [60, 60, 61, 62, 68, 72, 76, 78]
    assert stats["luma_normal_dep1_deq0"] == 2


def test_luma_normal_skip():
    stats = Counter()
    # delta = (540 - 180 + 8) >> 4 = 23, not below 10 tC = 20
    pic = luma_edge_picture([40, 40, 40, 40, 100, 100, 100, 100], qp=30, bs=1)
    luma, _, _ = model.deblock(pic, stats)
    assert (luma == pic.luma).all()
    assert stats["luma_skip_lines"] == 8


def test_luma_off():
    stats = Counter()
    pic = luma_edge_picture([80, 60, 80, 60, 60, 60, 60, 60], qp=30, bs=1)
    luma, _, _ = model.deblock(pic, stats)
    assert (luma == pic.luma).all()
    assert stats["luma_off"] == 2


def test_luma_bypass_and_disable():
    row = [100, 100, 100, 100, 110, 110, 110, 110]
    pic = luma_edge_picture(row, qp=40)
    pic.bypass[0, 1] = True
    luma, _, _ = model.deblock(pic)
    assert list(luma[0, 4:12]) == [100, 101, 103, 104, 110, 110, 110, 110]

    pic = luma_edge_picture(row, qp=40)
    pic.dbf_off[0, 0] = True
    luma, _, _ = model.deblock(pic)
    assert (luma == pic.luma).all()


def test_luma_offsets():
    # beta_offset -6 takes Q to 28 (beta 18), so the edge is still on,
    # and tc_offset -6 takes Q to 30 (tC 2), so strong needs |p0 - q0| < 5
    pic = luma_edge_picture([100, 100, 100, 100, 110, 110, 110, 110], qp=40)
    pic.beta_offset[:] = -6
    pic.tc_offset[:] = -6
    luma, _, _ = model.deblock(pic)
    # normal: delta = (90 - 30 + 8) >> 4 = 4, clipped to 2
    assert list(luma[0, 4:12]) == [100, 100, 101, 102, 108, 109, 110, 110]


# Chroma, worked by hand: qPi 36 gives QpC 34, Q 36, tC 4

@pytest.mark.parametrize("offset, expected", [
    (0, [100, 104, 116, 120]),
    (6, [100, 105, 115, 120]),
    (-12, [100, 101, 119, 120]),
])
def test_chroma(offset, expected):
    pic = blank_picture(32, 8, qp=36, bs=2)
    pic.cr[:, 6:10] = [100, 100, 120, 120]
    pic.cr[:, :6] = 100
    pic.cr[:, 10:] = 120
    pic.cr_qp_offset = offset
    _, cb, cr = model.deblock(pic)
    assert list(cr[0, 6:10]) == expected
    assert (cr == cr[0]).all()
    assert (cb == 128).all()


def test_chroma_needs_bs2():
    pic = blank_picture(32, 8, qp=36, bs=1)
    pic.cb[:, 8:] = 140
    _, cb, _ = model.deblock(pic)
    assert (cb == pic.cb).all()


# SAO

def sao_picture():
    pic = blank_picture(8, 8, luma=50, sao_type=2)
    pic.luma[3, 3] = 60
    pic.luma[5, 5] = 40
    pic.sao_offsets[:] = [1, 2, -3, -4]
    return pic


@pytest.mark.parametrize("eo_class, corner", [
    (0, (3, 4)), (1, (2, 3)), (2, (2, 2)), (3, (2, 4))])
def test_sao_edge(eo_class, corner):
    pic = sao_picture()
    pic.sao_class[:] = eo_class
    out = model.sao_plane(pic.luma, 0, pic)
    assert out[3, 3] == 56          # peak, category 4
    assert out[corner] == 52        # next to the peak, category 2
    assert out[5, 5] == 41          # valley, category 1
    assert out[1, 6] == 50          # flat, category 0


def test_sao_edge_category3_and_outside():
    pic = sao_picture()
    pic.sao_class[:] = 0
    out = model.sao_plane(pic.luma, 0, pic)
    assert out[5, 4] == 47          # one neighbour lower, category 3
    pic.luma[:, 0] = 90
    out = model.sao_plane(pic.luma, 0, pic)
    assert out[0, 0] == 90          # left neighbour outside the picture
    assert out[0, 1] == 52


def test_sao_band_wraps():
    pic = blank_picture(8, 8, luma=100, sao_type=1)
    pic.sao_band[:] = 30
    pic.sao_offsets[:] = [1, 2, 3, 4]
    pic.luma[0, :3] = [5, 245, 100]
    pic.luma[1, :2] = [250, 12]
    out = model.sao_plane(pic.luma, 0, pic)
    assert list(out[0, :3]) == [8, 246, 100]
    assert list(out[1, :2]) == [252, 16]


def test_sao_type0_and_bypass():
    pic = sao_picture()
    pic.sao_type[:] = 0
    assert (model.sao_plane(pic.luma, 0, pic) == pic.luma).all()
    pic = sao_picture()
    pic.bypass[:] = True
    assert (model.sao_plane(pic.luma, 0, pic) == pic.luma).all()


# Output order and packing

def test_output_order_16x16():
    pic = blank_picture(16, 16)
    pic.luma[:] = np.arange(16)[:, None]
    beats = model.out_beats(model.filter_picture(pic), stream=2)
    fields = [(tag & 3, (tag >> 2) & 1, (tag >> 3) & 0x7FF,
               (tag >> 14) & 0xFFF, tag >> 26) for tag, _ in beats]
    expected = []
    for x in (0, 8):
        expected += [(2, 0, x, y, 0) for y in range(4)]
        expected += [(2, 1, x, y, 0) for y in range(2)]
    for x in (0, 8):
        expected += [(2, 0, x, y, 0) for y in range(4, 12)]
        expected += [(2, 1, x, y, 0) for y in range(2, 6)]
    for x in (0, 8):
        expected += [(2, 0, x, y, 0) for y in range(12, 16)]
        expected += [(2, 1, x, y, 0) for y in range(6, 8)]
    expected[-1] = expected[-1][:4] + (1,)
    assert fields == expected
    assert [s[:2] for s in model.slots(2, 2)] == [
        (0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1),
        (0, 2), (1, 2), (2, 2)]
    assert beats[3][1] == 0x0303030303030303
    assert beats[4][1] == 0x8080808080808080


def test_nv12_and_input_packing():
    rng = np.random.default_rng(7)
    spec = gen_cases.PictureSpec(40, 24, -3, 4)
    pic = gen_cases.make_picture(rng, spec)
    beats = model.out_beats((pic.luma, pic.cb, pic.cr), stream=1)
    tag, data = next(b for b in beats if (b[0] >> 2) & 1)
    x, y = (tag >> 3) & 0x7FF, (tag >> 14) & 0xFFF
    assert data & 255 == pic.cb[y, x // 2]
    assert (data >> 8) & 255 == pic.cr[y, x // 2]
    assert (data >> 56) & 255 == pic.cr[y, x // 2 + 3]

    rec = model.rec_beats(pic, 1)
    par = model.par_words(pic, 1)
    assert len(rec) == 12 * 5 * 3
    assert rec[8][0] == model.rec_tag(1, 0, 0, 0, 1, 0, 0)
    assert rec[8][1] & 255 == pic.cb[0, 0]
    assert (rec[8][1] >> 32) & 255 == pic.cb[1, 0]
    assert [tag >> 24 for tag, _ in rec].count(1) == 1
    assert par[0][0] >> 5 & 1 == 1
    back = model.picture_from_input(rec, par, 40, 24, -3, 4)
    for name in ("luma", "cb", "cr", "bs_left", "bs_top", "qp", "bypass",
                 "beta_offset", "tc_offset", "dbf_off", "sao_type",
                 "sao_band", "sao_class", "sao_offsets"):
        assert (getattr(back, name) == getattr(pic, name)).all(), name


def test_truncation_cuts_the_picture():
    rng = np.random.default_rng(3)
    pic = gen_cases.make_picture(rng, gen_cases.PictureSpec(64, 96))
    cut = model.truncate(pic, 2)
    beats = model.picture_output(cut, 0)
    assert len(beats) == 64 * 64 * 3 // 2 // 8
    assert beats[-1][0] >> 26 == 1
    assert (beats[-1][0] >> 14) & 0xFFF == 31


# Scalar deblocking, written line by line from ITU-T H.265, 8.7.2, to check
# the array form of the model

def scalar_deblock_luma(pic):
    out = pic.luma.astype(int)
    for direction in ("vertical", "horizontal"):
        src = out.copy()
        for by in range(pic.nby):
            for bx in range(pic.nbx):
                if (bx if direction == "vertical" else by) == 0:
                    continue
                for half in range(2):
                    if direction == "vertical":
                        bs = pic.bs_left[by, bx, half]
                        pb = (by, bx - 1)
                    else:
                        bs = pic.bs_top[by, bx, half]
                        pb = (by - 1, bx)
                    ctu = (by // 4, bx // 4)
                    if bs not in (1, 2) or pic.dbf_off[ctu]:
                        continue
                    lines = []
                    for k in range(4):
                        if direction == "vertical":
                            y = 8 * by + 4 * half + k
                            lines.append([(y, 8 * bx + i) for i in range(-4, 4)])
                        else:
                            x = 8 * bx + 4 * half + k
                            lines.append([(8 * by + i, x) for i in range(-4, 4)])
                    qpl = (pic.qp[by, bx] + pic.qp[pb] + 1) >> 1
                    beta = model.BETA_TABLE[min(max(
                        qpl + 2 * pic.beta_offset[ctu], 0), 51)]
                    tc = model.TC_TABLE[min(max(
                        qpl + 2 * (bs - 1) + 2 * pic.tc_offset[ctu], 0), 53)]
                    s = [[src[pos] for pos in line] for line in lines]

                    def d2(k, side):
                        a = s[k][3::-1] if side == "p" else s[k][4:]
                        return abs(a[2] - 2 * a[1] + a[0])

                    dpq0 = d2(0, "p") + d2(0, "q")
                    dpq3 = d2(3, "p") + d2(3, "q")
                    if dpq0 + dpq3 >= beta:
                        continue

                    def sam(k, dpq):
                        v = s[k]
                        return (2 * dpq < beta >> 2
                                and abs(v[0] - v[3]) + abs(v[4] - v[7])
                                < beta >> 3
                                and abs(v[3] - v[4]) < (5 * tc + 1) >> 1)

                    strong = sam(0, dpq0) and sam(3, dpq3)
                    side = (beta + (beta >> 1)) >> 3
                    dep = d2(0, "p") + d2(3, "p") < side
                    deq = d2(0, "q") + d2(3, "q") < side
                    no_p = pic.bypass[pb]
                    no_q = pic.bypass[by, bx]
                    for k in range(4):
                        p3, p2, p1, p0, q0, q1, q2, q3 = s[k]
                        new = list(s[k])
                        if strong:
                            c = 2 * tc
                            new[3] = np.clip((p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3, p0 - c, p0 + c)
                            new[2] = np.clip((p2 + p1 + p0 + q0 + 2) >> 2, p1 - c, p1 + c)
                            new[1] = np.clip((2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3, p2 - c, p2 + c)
                            new[4] = np.clip((p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3, q0 - c, q0 + c)
                            new[5] = np.clip((p0 + q0 + q1 + q2 + 2) >> 2, q1 - c, q1 + c)
                            new[6] = np.clip((p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3, q2 - c, q2 + c)
                        else:
                            delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
                            if abs(delta) >= 10 * tc:
                                continue
                            delta = min(max(delta, -tc), tc)
                            new[3] = min(max(p0 + delta, 0), 255)
                            new[4] = min(max(q0 - delta, 0), 255)
                            if dep:
                                dp = min(max((((p2 + p0 + 1) >> 1) - p1 + delta) >> 1, -(tc >> 1)), tc >> 1)
                                new[2] = min(max(p1 + dp, 0), 255)
                            if deq:
                                dq = min(max((((q2 + q0 + 1) >> 1) - q1 - delta) >> 1, -(tc >> 1)), tc >> 1)
                                new[5] = min(max(q1 + dq, 0), 255)
                        for i, pos in enumerate(lines[k]):
                            if (i < 4 and not no_p) or (i >= 4 and not no_q):
                                out[pos] = new[i]
    return out


def scalar_deblock_chroma(pic, plane, qp_offset):
    out = plane.astype(int)
    height, width = plane.shape
    for direction in ("vertical", "horizontal"):
        src = out.copy()
        for yc in range(height):
            for xc in range(width):
                edge = xc if direction == "vertical" else yc
                if edge == 0 or edge % 8:
                    continue
                if direction == "vertical":
                    bq = (yc // 4, xc // 4)
                    bp = (yc // 4, xc // 4 - 1)
                    bs = pic.bs_left[bq][(yc % 4) // 2]
                    line = [(yc, xc + i) for i in range(-2, 2)]
                else:
                    bq = (yc // 4, xc // 4)
                    bp = (yc // 4 - 1, xc // 4)
                    bs = pic.bs_top[bq][(xc % 4) // 2]
                    line = [(yc + i, xc) for i in range(-2, 2)]
                ctu = (bq[0] // 4, bq[1] // 4)
                if bs != 2 or pic.dbf_off[ctu]:
                    continue
                qpi = ((pic.qp[bq] + pic.qp[bp] + 1) >> 1) + qp_offset
                qpc = int(model.qpc_from_qpi(qpi))
                tc = model.TC_TABLE[min(max(
                    qpc + 2 + 2 * pic.tc_offset[ctu], 0), 53)]
                p1, p0, q0, q1 = (src[pos] for pos in line)
                delta = min(max((((q0 - p0) << 2) + p1 - q1 + 4) >> 3, -tc), tc)
                if not pic.bypass[bp]:
                    out[line[1]] = min(max(p0 + delta, 0), 255)
                if not pic.bypass[bq]:
                    out[line[2]] = min(max(q0 - delta, 0), 255)
    return out


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_array_form_matches_scalar(seed):
    rng = np.random.default_rng(seed)
    pic = gen_cases.make_picture(rng, gen_cases.PictureSpec(72, 48))
    pic.cb_qp_offset, pic.cr_qp_offset = -7, 9
    stats = Counter()
    luma, cb, cr = model.deblock(pic, stats)
    assert (luma == scalar_deblock_luma(pic)).all()
    assert (cb == scalar_deblock_chroma(pic, pic.cb, -7)).all()
    assert (cr == scalar_deblock_chroma(pic, pic.cr, 9)).all()
    assert stats["luma_strong"] and stats["luma_normal"]
    assert stats["chroma_changed_lines"]


def test_coverage_check_reports_missing_paths():
    assert gen_cases.missing_paths(Counter()) == gen_cases.REQUIRED_PATHS
    stats = Counter({name: 1 for name in gen_cases.REQUIRED_PATHS})
    assert gen_cases.missing_paths(stats) == []


def test_trunc_case_cuts_every_stream():
    case = next(c for c in gen_cases.case_list() if c.name == "trunc")
    assert [stream.number for stream in case.streams] == [0, 1, 2, 3]
    columns = set()
    for stream in case.streams:
        assert stream.truncations
        own = set(range(stream.base, stream.base + stream.width))
        assert not own & columns
        columns |= own
        first = stream.pictures[0]
        assert first.width <= 32 * stream.width
        assert -(-first.height // 32) >= 3
        assert all(-12 <= offset <= 12
                   for offset in (first.cb_qp_offset, first.cr_qp_offset))


def read_hex(path, digits):
    lines = path.read_text().split()
    assert lines[-1] == "f" * digits
    assert all(len(line) == digits for line in lines)
    half = digits // 2
    return [(int(line[:half], 16), int(line[half:], 16)) for line in lines[:-1]]


def test_case_files_round_trip(tmp_path):
    case = next(c for c in gen_cases.case_list() if c.name == "trunc")
    gen_cases.generate(case, tmp_path)
    folder = tmp_path / "trunc"
    for stream in case.streams:
        rec = read_hex(folder / f"rec_s{stream.number}.hex", 32)
        par = read_hex(folder / f"par_s{stream.number}.hex", 16)
        out = read_hex(folder / f"out_s{stream.number}.hex", 32)
        assert all(tag & 3 == stream.number for tag, _ in rec + par + out)
        assert all(tag >> 25 == 0 for tag, _ in rec)
        assert all(tag >> 7 == 0 for tag, _ in par)
        assert all(tag >> 27 == 0 for tag, _ in out)

        # split the input into pictures at the first flags
        starts = [n for n, (tag, _) in enumerate(par) if tag >> 5 & 1]
        assert len(starts) == len(stream.pictures)
        spec = stream.pictures[0]
        per_picture = len(rec) // len(stream.pictures)
        expected = []
        for n, start in enumerate(starts):
            end = starts[n + 1] if n + 1 < len(starts) else len(par)
            pic = model.picture_from_input(
                rec[n * per_picture:(n + 1) * per_picture], par[start:end],
                spec.width, spec.height, spec.cb_qp_offset,
                spec.cr_qp_offset)
            if n == 0:
                first = pic
            expected += model.picture_output(pic, stream.number)
        assert out == expected

        cut = read_hex(folder / f"out_s{stream.number}_t1.hex", 32)
        assert cut[:len(cut) - per_picture] == model.picture_output(
            model.truncate(first, 1), stream.number)
        assert cut[len(cut) - per_picture:] == expected[per_picture:]

    writes = read_hex(folder / "cfg.hex", 16)
    assert writes[0] == (0x104, 2 << 16)
    assert writes[3] == (0x100, 1)
    assert read_hex(folder / "cfg2.hex", 16) == []


# Stream grants

def longest_pass(waiting, grants, started=None):
    """Most grants running that passed over one waiting stream.

    A stream in started begins to wait anew at that boundary, so its run
    starts again there.
    """
    run = [0] * 4
    worst = 0
    for k, (mask, grant) in enumerate(zip(waiting, grants)):
        for s in range(4):
            if started is not None and started[k] >> s & 1:
                run[s] = 0
            if s == grant or not mask >> s & 1:
                run[s] = 0
            else:
                run[s] += 1
                worst = max(worst, run[s])
    return worst


def subsets(mask):
    return [sub for sub in range(1, 16) if sub & mask == sub]


def test_grants_round_robin():
    assert model.grant_order([0b1010, 0b1111, 0b0001, 0, 0b1100]) == [1, 2, 0, None, 2]


def test_priority_clear_is_round_robin():
    rng = np.random.default_rng(11)
    waiting = [int(mask) for mask in rng.integers(0, 16, 400)]
    base = model.grant_order(waiting)
    assert model.grant_order(waiting, live_view=True) == base
    assert model.grant_order(waiting, priority=0b0101) == base


@pytest.mark.parametrize("streams, priority, expected", [
    (0b0011, 0b0001, [0, 0, 1] * 3),
    (0b0011, 0b0010, [1, 1, 0] * 3),
    (0b0011, 0b0011, [0, 1] * 4),
    (0b0111, 0b0100, [2] + [0, 1, 2] * 3),
])
def test_priority_backlogged(streams, priority, expected):
    grants = model.grant_order([streams] * len(expected), priority=priority,
                               live_view=True)
    assert grants == expected


@pytest.mark.parametrize("streams", [0b0011, 0b0101, 0b0111, 0b1011, 0b1110])
def test_priority_keeps_the_pass_limit(streams):
    waiting = [streams] * 60
    for priority in subsets(streams):
        grants = model.grant_order(waiting, priority=priority, live_view=True)
        assert longest_pass(waiting, grants) <= 2, bin(priority)


def test_priority_keeps_the_pass_limit_as_rows_come_and_go():
    rng = np.random.default_rng(5)
    for trial in range(300):
        streams = [0b0111, 0b1011, 0b1101, 0b1110][trial % 4]
        waiting = [int(mask) & streams for mask in rng.integers(0, 16, 40)]
        for priority in subsets(streams):
            grants = model.grant_order(waiting, priority=priority,
                                       enabled=streams, live_view=True)
            assert longest_pass(waiting, grants) <= 2


def test_four_backlogged_is_round_robin():
    waiting = [0b1111] * 40
    for priority in range(16):
        grants = model.grant_order(waiting, priority=priority, live_view=True)
        assert grants == [0, 1, 2, 3] * 10
        assert longest_pass(waiting, grants) == 3


def test_priority_waits_for_a_stream_enabled_ahead():
    # streams 0 to 2 enabled, stream 1 waiting only from the second grant
    grants = model.grant_order([0b0101, 0b0111, 0b0111], priority=0b0001,
                               enabled=0b0111, live_view=True)
    assert grants == [0, 1, 2]


def test_no_priority_grant_beside_a_stream_starting_to_wait():
    assert model.grant_order([0b0011], priority=0b0010, live_view=True) == [1]
    for started in (0b0001, 0b0011):
        assert model.grant_order([0b0011], priority=0b0010, live_view=True,
                                 started=[started]) == [0]


def test_bound_after_a_late_enable():
    # stream 3 enabled after the priority grant of stream 1, with rows waiting
    waiting = [0b1011] * 8
    enabled = [0b0011] * 2 + [0b1011] * 6
    started = [0b0011] + [0] * 7
    grants = model.grant_order(waiting, priority=0b0010, enabled=enabled,
                               live_view=True, started=started)
    assert grants[:5] == [0, 1, 1, 0, 3]
    effective = [mask & streams for mask, streams in zip(waiting, enabled)]
    assert longest_pass(effective, grants) <= 2


def test_bound_is_off_with_four_streams_enabled():
    # Stream 3 has two passes at the last grant and round robin passes it.
    waiting = [0b1010, 0b1111, 0b1010, 0b1101]
    grants = model.grant_order(waiting, priority=0b1101, enabled=0b1111, live_view=True)
    assert grants == [3, 0, 1, 2]
    assert longest_pass(waiting, grants) == 3


def test_priority_keeps_the_pass_limit_as_streams_are_enabled():
    rng = np.random.default_rng(17)
    for trial in range(400):
        streams = [0b0111, 0b1011, 0b1101, 0b1110][trial % 4]
        enabled = []
        on = streams
        for _ in range(40):
            if rng.random() < 0.2:
                on = int(rng.integers(0, 16)) & streams
            enabled.append(on)
        waiting = [int(mask) for mask in rng.integers(0, 16, 40)]
        effective = [mask & on for mask, on in zip(waiting, enabled)]
        started = [mask & int(rng.integers(0, 16)) if rng.random() < 0.3 else 0
                   for mask in effective]
        for priority in subsets(streams):
            grants = model.grant_order(waiting, priority=priority, enabled=enabled,
                                       live_view=True, started=started)
            assert longest_pass(effective, grants, started) <= 2, (trial, bin(priority))
