"""Bit-exact reference model of Ickworth-DBF and its beat and word packing."""

from collections import Counter
from dataclasses import dataclass

import numpy as np

CTU = 32

# ITU-T H.265, table 8-12: beta' for Q = 0 to 51
BETA_TABLE = np.array(
    [0] * 16
    + [6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18]
    + [20, 22, 24, 26, 28, 30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52,
       54, 56, 58, 60, 62, 64],
    dtype=np.int32)

# ITU-T H.265, table 8-12: tC' for Q = 0 to 53
TC_TABLE = np.array(
    [0] * 18
    + [1] * 9
    + [2] * 4
    + [3] * 4
    + [4] * 3
    + [5, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24],
    dtype=np.int32)

# ITU-T H.265, table 8-10: QpC for qPi = 30 to 43 (ChromaArrayType 1)
QPC_MIDDLE = [29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37]

assert len(BETA_TABLE) == 52
assert len(TC_TABLE) == 54


def qpc_from_qpi(qpi):
    qpi = np.asarray(qpi, dtype=np.int32)
    middle = np.array(QPC_MIDDLE, dtype=np.int32)
    return np.where(qpi < 30, qpi,
                    np.where(qpi > 43, qpi - 6,
                             middle[np.clip(qpi - 30, 0, 13)]))


@dataclass
class Picture:
    luma: np.ndarray          # (H, W) uint8
    cb: np.ndarray            # (H/2, W/2) uint8
    cr: np.ndarray
    bs_left: np.ndarray       # (NBY, NBX, 2): rows 0-3, rows 4-7
    bs_top: np.ndarray        # (NBY, NBX, 2): columns 0-3, columns 4-7
    qp: np.ndarray            # (NBY, NBX)
    bypass: np.ndarray        # (NBY, NBX) bool
    beta_offset: np.ndarray   # (NCY, NCX), slice_beta_offset_div2
    tc_offset: np.ndarray     # (NCY, NCX), slice_tc_offset_div2
    dbf_off: np.ndarray       # (NCY, NCX) bool
    sao_type: np.ndarray      # (3, NCY, NCX): luma, Cb, Cr
    sao_band: np.ndarray      # (3, NCY, NCX)
    sao_class: np.ndarray     # (3, NCY, NCX)
    sao_offsets: np.ndarray   # (3, NCY, NCX, 4), SaoOffsetVal[1..4]
    cb_qp_offset: int = 0
    cr_qp_offset: int = 0

    @property
    def width(self):
        return self.luma.shape[1]

    @property
    def height(self):
        return self.luma.shape[0]

    @property
    def nbx(self):
        return self.width // 8

    @property
    def nby(self):
        return self.height // 8

    @property
    def ncx(self):
        return -(-self.width // CTU)

    @property
    def ncy(self):
        return -(-self.height // CTU)


def truncate(picture, rows):
    """The picture as it stands when it is ended after `rows` CTU rows."""
    h = min(picture.height, CTU * rows)
    return Picture(
        luma=picture.luma[:h].copy(),
        cb=picture.cb[:h // 2].copy(),
        cr=picture.cr[:h // 2].copy(),
        bs_left=picture.bs_left[:h // 8].copy(),
        bs_top=picture.bs_top[:h // 8].copy(),
        qp=picture.qp[:h // 8].copy(),
        bypass=picture.bypass[:h // 8].copy(),
        beta_offset=picture.beta_offset[:rows].copy(),
        tc_offset=picture.tc_offset[:rows].copy(),
        dbf_off=picture.dbf_off[:rows].copy(),
        sao_type=picture.sao_type[:, :rows].copy(),
        sao_band=picture.sao_band[:, :rows].copy(),
        sao_class=picture.sao_class[:, :rows].copy(),
        sao_offsets=picture.sao_offsets[:, :rows].copy(),
        cb_qp_offset=picture.cb_qp_offset,
        cr_qp_offset=picture.cr_qp_offset)


# Deblocking

def _luma_segments(samples, bs, qp_p, qp_q, beta_offset, tc_offset, enabled,
                   no_p, no_q, stats):
    """Filtered copy of luma segments.

    samples is (segments, 4 lines, edges, 8) with p3..p0 q0..q3 on the last
    axis. The parameter arrays are (segments, edges).
    """
    s = samples
    p = [s[..., 3 - i] for i in range(4)]
    q = [s[..., 4 + i] for i in range(4)]

    qpl = (qp_q + qp_p + 1) >> 1
    beta = BETA_TABLE[np.clip(qpl + (beta_offset << 1), 0, 51)]
    tc = TC_TABLE[np.clip(qpl + 2 * (bs - 1) + (tc_offset << 1), 0, 53)]
    active = ((bs == 1) | (bs == 2)) & enabled

    dp = np.abs(p[2] - 2 * p[1] + p[0])
    dq = np.abs(q[2] - 2 * q[1] + q[0])
    dpq0 = dp[:, 0] + dq[:, 0]
    dpq3 = dp[:, 3] + dq[:, 3]
    d = dpq0 + dpq3
    on = active & (d < beta)

    def dsam(k, dpq):
        return ((2 * dpq < (beta >> 2))
                & (np.abs(p[3][:, k] - p[0][:, k])
                   + np.abs(q[0][:, k] - q[3][:, k]) < (beta >> 3))
                & (np.abs(p[0][:, k] - q[0][:, k]) < ((5 * tc + 1) >> 1)))

    strong = on & dsam(0, dpq0) & dsam(3, dpq3)
    normal = on & ~strong
    side = (beta + (beta >> 1)) >> 3
    dep = (dp[:, 0] + dp[:, 3]) < side
    deq = (dq[:, 0] + dq[:, 3]) < side

    # strong filter, all lines
    limit = 2 * tc[:, None]
    strong_p = [
        np.clip((p[2] + 2 * p[1] + 2 * p[0] + 2 * q[0] + q[1] + 4) >> 3,
                p[0] - limit, p[0] + limit),
        np.clip((p[2] + p[1] + p[0] + q[0] + 2) >> 2,
                p[1] - limit, p[1] + limit),
        np.clip((2 * p[3] + 3 * p[2] + p[1] + p[0] + q[0] + 4) >> 3,
                p[2] - limit, p[2] + limit)]
    strong_q = [
        np.clip((p[1] + 2 * p[0] + 2 * q[0] + 2 * q[1] + q[2] + 4) >> 3,
                q[0] - limit, q[0] + limit),
        np.clip((p[0] + q[0] + q[1] + q[2] + 2) >> 2,
                q[1] - limit, q[1] + limit),
        np.clip((p[0] + q[0] + q[1] + 3 * q[2] + 2 * q[3] + 4) >> 3,
                q[2] - limit, q[2] + limit)]

    # normal filter, all lines
    tc_line = tc[:, None]
    delta = (9 * (q[0] - p[0]) - 3 * (q[1] - p[1]) + 8) >> 4
    applied = np.abs(delta) < tc_line * 10
    delta = np.clip(delta, -tc_line, tc_line)
    half = tc_line >> 1
    delta_p = np.clip((((p[2] + p[0] + 1) >> 1) - p[1] + delta) >> 1,
                      -half, half)
    delta_q = np.clip((((q[2] + q[0] + 1) >> 1) - q[1] - delta) >> 1,
                      -half, half)
    normal_p = [np.clip(p[0] + delta, 0, 255), np.clip(p[1] + delta_p, 0, 255)]
    normal_q = [np.clip(q[0] - delta, 0, 255), np.clip(q[1] + delta_q, 0, 255)]

    # select per side
    line_strong = np.broadcast_to(strong[:, None], applied.shape)
    line_normal = normal[:, None] & applied
    keep_p = np.broadcast_to(no_p[:, None], applied.shape)
    keep_q = np.broadcast_to(no_q[:, None], applied.shape)
    dep_line = np.broadcast_to(dep[:, None], applied.shape)
    deq_line = np.broadcast_to(deq[:, None], applied.shape)
    out = s.copy()
    for i in range(3):
        out[..., 3 - i] = np.where(line_strong & ~keep_p, strong_p[i],
                                   out[..., 3 - i])
        out[..., 4 + i] = np.where(line_strong & ~keep_q, strong_q[i],
                                   out[..., 4 + i])
    out[..., 3] = np.where(line_normal & ~keep_p, normal_p[0], out[..., 3])
    out[..., 4] = np.where(line_normal & ~keep_q, normal_q[0], out[..., 4])
    out[..., 2] = np.where(line_normal & dep_line & ~keep_p, normal_p[1],
                           out[..., 2])
    out[..., 5] = np.where(line_normal & deq_line & ~keep_q, normal_q[1],
                           out[..., 5])

    if stats is not None:
        stats["luma_segments"] += int(np.count_nonzero(active))
        stats["luma_off"] += int(np.count_nonzero(active & ~on))
        stats["luma_strong"] += int(np.count_nonzero(strong))
        stats["luma_normal"] += int(np.count_nonzero(normal))
        for ep in (0, 1):
            for eq in (0, 1):
                stats[f"luma_normal_dep{ep}_deq{eq}"] += int(np.count_nonzero(
                    normal & (dep == bool(ep)) & (deq == bool(eq))))
        stats["luma_skip_lines"] += int(np.count_nonzero(
            normal[:, None] & ~applied))
        raw_delta = (9 * (q[0] - p[0]) - 3 * (q[1] - p[1]) + 8) >> 4
        stats["luma_delta_clipped_lines"] += int(np.count_nonzero(
            line_normal & (np.abs(raw_delta) > tc_line)))
        stats["luma_sample_clipped_lines"] += int(np.count_nonzero(
            line_normal & ((p[0] + delta < 0) | (p[0] + delta > 255)
                           | (q[0] - delta < 0) | (q[0] - delta > 255))))
        unclipped = [
            (p[2] + 2 * p[1] + 2 * p[0] + 2 * q[0] + q[1] + 4) >> 3,
            (p[1] + 2 * p[0] + 2 * q[0] + 2 * q[1] + q[2] + 4) >> 3]
        stats["luma_strong_clipped_lines"] += int(np.count_nonzero(
            line_strong & ((np.abs(unclipped[0] - p[0]) > limit)
                           | (np.abs(unclipped[1] - q[0]) > limit))))
        stats["luma_bypass_segments"] += int(np.count_nonzero(
            on & (no_p | no_q)))
        stats["luma_dbf_off_segments"] += int(np.count_nonzero(
            ((bs == 1) | (bs == 2)) & ~enabled))
    return out


def _chroma_lines(samples, bs, qp_p, qp_q, qp_offset, tc_offset, enabled,
                  no_p, no_q, stats):
    """Filter chroma lines; samples is (lines, edges, 4) with p1 p0 q0 q1."""
    p1, p0, q0, q1 = (samples[..., i] for i in range(4))
    qpc = qpc_from_qpi(((qp_q + qp_p + 1) >> 1) + qp_offset)
    tc = TC_TABLE[np.clip(qpc + 2 * (bs - 1) + (tc_offset << 1), 0, 53)]
    on = (bs == 2) & enabled
    delta = np.clip((((q0 - p0) << 2) + p1 - q1 + 4) >> 3, -tc, tc)
    out = samples.copy()
    out[..., 1] = np.where(on & ~no_p, np.clip(p0 + delta, 0, 255), p0)
    out[..., 2] = np.where(on & ~no_q, np.clip(q0 - delta, 0, 255), q0)
    if stats is not None:
        stats["chroma_lines"] += int(np.count_nonzero(on))
        stats["chroma_changed_lines"] += int(np.count_nonzero(
            on & (delta != 0)))
        stats["chroma_sample_clipped_lines"] += int(np.count_nonzero(
            on & ((p0 + delta < 0) | (p0 + delta > 255)
                  | (q0 - delta < 0) | (q0 - delta > 255))))
    return out


def _ctu_map(values, blocks_per_ctu_axis=4):
    """Expand a (NCY, NCX) CTU array to (NBY, NBX) blocks."""
    return np.repeat(np.repeat(values, blocks_per_ctu_axis, axis=0),
                     blocks_per_ctu_axis, axis=1)


def _deblock_luma_direction(plane, bs, qp, bypass, beta_offset, tc_offset,
                            dbf_off, stats):
    """Vertical luma edges of `plane`; block arrays are (block rows, block columns)."""
    height, width = plane.shape
    nbx = width // 8
    if nbx < 2:
        return plane
    edges = np.arange(1, nbx)
    columns = 8 * edges[:, None] + np.arange(-4, 4)[None, :]
    samples = plane[:, columns].astype(np.int32)
    segments = height // 4
    samples = samples.reshape(segments, 4, len(edges), 8)

    seg = np.arange(segments)
    block_row = seg // 2
    half = seg % 2
    seg_bs = bs[block_row[:, None], edges[None, :], half[:, None]]
    qp_q = qp[block_row][:, edges]
    qp_p = qp[block_row][:, edges - 1]
    no_q = bypass[block_row][:, edges]
    no_p = bypass[block_row][:, edges - 1]
    beta_offsets = beta_offset[block_row][:, edges]
    tc_offsets = tc_offset[block_row][:, edges]
    enabled = ~dbf_off[block_row][:, edges]

    out = _luma_segments(samples, seg_bs.astype(np.int32), qp_p, qp_q,
                         beta_offsets, tc_offsets, enabled, no_p, no_q,
                         stats)
    result = plane.copy()
    result[:, columns] = out.reshape(height, len(edges), 8).astype(np.uint8)
    return result


def _deblock_chroma_direction(plane, bs, qp, bypass, tc_offset, dbf_off,
                              qp_offset, stats):
    """Vertical chroma edges (every 8 chroma columns) of `plane`."""
    height, width = plane.shape
    edges = np.arange(8, width, 8)
    if len(edges) == 0:
        return plane
    columns = edges[:, None] + np.arange(-2, 2)[None, :]
    samples = plane[:, columns].astype(np.int32)

    row = np.arange(height)
    block_row = row // 4
    half = (row % 4) // 2
    luma_edge = edges // 4
    line_bs = bs[block_row[:, None], luma_edge[None, :], half[:, None]]
    qp_q = qp[block_row][:, luma_edge]
    qp_p = qp[block_row][:, luma_edge - 1]
    no_q = bypass[block_row][:, luma_edge]
    no_p = bypass[block_row][:, luma_edge - 1]
    tc_offsets = tc_offset[block_row][:, luma_edge]
    enabled = ~dbf_off[block_row][:, luma_edge]

    out = _chroma_lines(samples, line_bs.astype(np.int32), qp_p, qp_q,
                        qp_offset, tc_offsets, enabled, no_p, no_q, stats)
    result = plane.copy()
    result[:, columns] = out.astype(np.uint8)
    return result


def deblock(picture, stats=None):
    """Deblocked (luma, cb, cr) of a picture, ITU-T H.265, 8.7.2."""
    pic = picture
    qp = pic.qp.astype(np.int32)
    bypass = pic.bypass.astype(bool)
    beta_offset = _ctu_map(pic.beta_offset.astype(np.int32))
    tc_offset = _ctu_map(pic.tc_offset.astype(np.int32))
    dbf_off = _ctu_map(pic.dbf_off.astype(bool))
    bs_left = pic.bs_left.astype(np.int32)
    bs_top = pic.bs_top.astype(np.int32)

    # block arrays of the transposed picture, for horizontal edges
    qp_t = qp.T
    bypass_t = bypass.T
    beta_t = beta_offset.T
    tc_t = tc_offset.T
    off_t = dbf_off.T
    bs_top_t = bs_top.transpose(1, 0, 2)

    # vertical edges
    luma = _deblock_luma_direction(pic.luma, bs_left, qp, bypass, beta_offset,
                                   tc_offset, dbf_off, stats)
    chroma = []
    for plane, offset in ((pic.cb, pic.cb_qp_offset),
                          (pic.cr, pic.cr_qp_offset)):
        chroma.append(_deblock_chroma_direction(
            plane, bs_left, qp, bypass, tc_offset, dbf_off, offset, stats))

    # horizontal edges, on the transposed result
    luma = _deblock_luma_direction(
        luma.T, bs_top_t, qp_t, bypass_t, beta_t, tc_t, off_t, stats).T
    for n, offset in enumerate((pic.cb_qp_offset, pic.cr_qp_offset)):
        chroma[n] = _deblock_chroma_direction(
            chroma[n].T, bs_top_t, qp_t, bypass_t, tc_t, off_t, offset,
            stats).T
    return (np.ascontiguousarray(luma), np.ascontiguousarray(chroma[0]),
            np.ascontiguousarray(chroma[1]))


# SAO

EO_NEIGHBOURS = {
    0: ((0, -1), (0, 1)),
    1: ((-1, 0), (1, 0)),
    2: ((-1, -1), (1, 1)),
    3: ((-1, 1), (1, -1)),
}

EDGE_INDEX = np.array([1, 2, 0, 3, 4], dtype=np.int32)


def sao_plane(plane, component, picture, stats=None):
    """SAO of one deblocked plane, ITU-T H.265, 8.7.3."""
    pic = picture
    height, width = plane.shape
    ctu = CTU if component == 0 else CTU // 2
    block = 8 if component == 0 else 4
    rows = np.arange(height) // ctu
    cols = np.arange(width) // ctu
    sao_type = pic.sao_type[component][rows][:, cols]
    band = pic.sao_band[component][rows][:, cols].astype(np.int32)
    eo_class = pic.sao_class[component][rows][:, cols]
    offsets = pic.sao_offsets[component][rows][:, cols].astype(np.int32)
    bypass = pic.bypass.astype(bool)[np.arange(height) // block][
        :, np.arange(width) // block]

    value = plane.astype(np.int32)
    offset = np.zeros_like(value)

    # band offset
    band_k = ((value >> 3) - band) & 31
    band_hit = (sao_type == 1) & (band_k < 4)
    band_offset = np.take_along_axis(
        offsets, np.minimum(band_k, 3)[..., None], axis=2)[..., 0]
    offset = np.where(band_hit, band_offset, offset)

    # edge offset
    padded = np.full((height + 2, width + 2), -1, dtype=np.int32)
    padded[1:-1, 1:-1] = value
    edge_outside = np.zeros_like(value, dtype=bool)
    for cls, ((ay, ax), (by, bx)) in EO_NEIGHBOURS.items():
        mask = (sao_type == 2) & (eo_class == cls)
        if not mask.any():
            continue
        a = padded[1 + ay:1 + ay + height, 1 + ax:1 + ax + width]
        b = padded[1 + by:1 + by + height, 1 + bx:1 + bx + width]
        outside = (a < 0) | (b < 0)
        raw = 2 + np.sign(value - a) + np.sign(value - b)
        index = EDGE_INDEX[raw]
        eo_offset = np.take_along_axis(
            offsets, np.maximum(index - 1, 0)[..., None], axis=2)[..., 0]
        use = mask & ~outside & (index > 0)
        offset = np.where(use, eo_offset, offset)
        edge_outside |= mask & outside
        if stats is not None:
            stats[f"sao_eo{cls}"] += int(np.count_nonzero(mask & ~bypass))
            for k in range(1, 5):
                stats[f"sao_eo_category{k}"] += int(np.count_nonzero(
                    mask & ~outside & ~bypass & (index == k)))

    offset = np.where(bypass, 0, offset)
    result = np.clip(value + offset, 0, 255).astype(np.uint8)
    if stats is not None:
        stats["sao_type0"] += int(np.count_nonzero((sao_type == 0) & ~bypass))
        stats["sao_band"] += int(np.count_nonzero((sao_type == 1) & ~bypass))
        stats["sao_band_hit"] += int(np.count_nonzero(band_hit & ~bypass))
        stats["sao_band_wrap"] += int(np.count_nonzero(
            band_hit & ~bypass & (band + band_k > 31)))
        stats["sao_eo_outside"] += int(np.count_nonzero(
            edge_outside & ~bypass))
        stats["sao_bypass"] += int(np.count_nonzero(
            (sao_type != 0) & bypass))
        stats["sao_clipped"] += int(np.count_nonzero(
            ((value + offset) < 0) | ((value + offset) > 255)))
    return result


def filter_picture(picture, stats=None):
    """Output (luma, cb, cr) of a picture: SAO of the deblocked picture."""
    planes = deblock(picture, stats)
    return tuple(sao_plane(plane, component, picture, stats)
                 for component, plane in enumerate(planes))


# Words and tags

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def header_word(beta_offset, tc_offset, dbf_off):
    return (beta_offset & 15) | ((tc_offset & 15) << 4) | (int(dbf_off) << 8)


def sao_word(sao_type, band, eo_class, offsets):
    word = (sao_type & 3) | ((band & 31) << 2) | ((eo_class & 3) << 7)
    for k, offset in enumerate(offsets):
        word |= (int(offset) & 15) << (9 + 4 * k)
    return word


def block_word(bs_left, bs_top, qp, bypass):
    return ((bs_left[0] & 3) | ((bs_left[1] & 3) << 2)
            | ((bs_top[0] & 3) << 4) | ((bs_top[1] & 3) << 6)
            | ((qp & 63) << 8) | (int(bypass) << 14))


def decode_header_word(word):
    return _signed(word, 4), _signed(word >> 4, 4), (word >> 8) & 1


def decode_sao_word(word):
    offsets = [_signed(word >> (9 + 4 * k), 4) for k in range(4)]
    return word & 3, (word >> 2) & 31, (word >> 7) & 3, offsets


def decode_block_word(word):
    return ((word & 3, (word >> 2) & 3), ((word >> 4) & 3, (word >> 6) & 3),
            (word >> 8) & 63, (word >> 14) & 1)


def rec_tag(stream, ctu_x, ctu_y, block, plane, beat, last):
    return (stream | (ctu_x << 2) | (ctu_y << 8) | (block << 15)
            | (plane << 19) | (beat << 21) | (int(last) << 24))


def par_tag(stream, kind, first, last):
    return stream | (kind << 2) | (int(first) << 5) | (int(last) << 6)


def out_tag(stream, plane, x, y, last):
    return stream | (plane << 2) | (x << 3) | (y << 14) | (int(last) << 26)


def ctu_blocks(picture, ctu_x, ctu_y):
    """(b, bx, by) of the blocks of a CTU in input order."""
    blocks = []
    for b in range(16):
        bx = 4 * ctu_x + b % 4
        by = 4 * ctu_y + b // 4
        if bx < picture.nbx and by < picture.nby:
            blocks.append((b, bx, by))
    return blocks


def _words64(rows_of_eight):
    """Little-endian 64-bit words of uint8 arrays whose last axis is 8."""
    data = np.ascontiguousarray(rows_of_eight, dtype=np.uint8)
    return data.view("<u8")[..., 0]


def rec_beats(picture, stream, rows=None):
    """Sample beats (tag, data) of a picture, CTU row by CTU row."""
    pic = picture
    rows = pic.ncy if rows is None else rows
    luma = _words64(pic.luma.reshape(pic.height, pic.nbx, 8))
    chroma = []
    for plane in (pic.cb, pic.cr):
        blocks = plane.reshape(pic.nby, 2, 2, pic.nbx, 4)
        # (by, beat, bx, row in beat, column)
        chroma.append(_words64(
            blocks.transpose(0, 1, 3, 2, 4).reshape(pic.nby, 2, pic.nbx, 8)))
    beats = []
    for ctu_y in range(rows):
        for ctu_x in range(pic.ncx):
            blocks = ctu_blocks(pic, ctu_x, ctu_y)
            for n, (b, bx, by) in enumerate(blocks):
                row_end = ctu_x == pic.ncx - 1 and n == len(blocks) - 1
                for r in range(8):
                    beats.append((rec_tag(stream, ctu_x, ctu_y, b, 0, r, 0),
                                  int(luma[8 * by + r, bx])))
                for plane in (1, 2):
                    for beat in range(2):
                        last = row_end and plane == 2 and beat == 1
                        beats.append((
                            rec_tag(stream, ctu_x, ctu_y, b, plane, beat,
                                    last),
                            int(chroma[plane - 1][by, beat, bx])))
    return beats


def par_words(picture, stream, rows=None):
    """Parameter words (tag, data) of a picture, CTU row by CTU row."""
    pic = picture
    rows = pic.ncy if rows is None else rows
    words = []
    for ctu_y in range(rows):
        for ctu_x in range(pic.ncx):
            row_words = [(0, header_word(int(pic.beta_offset[ctu_y, ctu_x]),
                                         int(pic.tc_offset[ctu_y, ctu_x]),
                                         pic.dbf_off[ctu_y, ctu_x]))]
            for component in range(3):
                row_words.append((1 + component, sao_word(
                    int(pic.sao_type[component, ctu_y, ctu_x]),
                    int(pic.sao_band[component, ctu_y, ctu_x]),
                    int(pic.sao_class[component, ctu_y, ctu_x]),
                    pic.sao_offsets[component, ctu_y, ctu_x])))
            for b, bx, by in ctu_blocks(pic, ctu_x, ctu_y):
                row_words.append((4, block_word(
                    [int(v) for v in pic.bs_left[by, bx]],
                    [int(v) for v in pic.bs_top[by, bx]],
                    int(pic.qp[by, bx]), pic.bypass[by, bx])))
            for n, (kind, data) in enumerate(row_words):
                first = ctu_x == 0 and ctu_y == 0 and n == 0
                last = ctu_x == pic.ncx - 1 and n == len(row_words) - 1
                words.append((par_tag(stream, kind, first, last), data))
    return words


def picture_from_input(rec, par, width, height, cb_qp_offset=0,
                       cr_qp_offset=0):
    """Rebuild a Picture from its sample beats and parameter words."""
    nbx, nby = width // 8, height // 8
    ncx, ncy = -(-width // CTU), -(-height // CTU)
    luma = np.zeros((height, width), np.uint8)
    cb = np.zeros((height // 2, width // 2), np.uint8)
    cr = np.zeros_like(cb)
    for tag, data in rec:
        ctu_x, ctu_y = (tag >> 2) & 63, (tag >> 8) & 127
        b, plane, beat = (tag >> 15) & 15, (tag >> 19) & 3, (tag >> 21) & 7
        bx, by = 4 * ctu_x + b % 4, 4 * ctu_y + b // 4
        values = np.array([(data >> (8 * k)) & 255 for k in range(8)],
                          np.uint8)
        if plane == 0:
            luma[8 * by + beat, 8 * bx:8 * bx + 8] = values
        else:
            target = cb if plane == 1 else cr
            target[4 * by + 2 * beat:4 * by + 2 * beat + 2,
                   4 * bx:4 * bx + 4] = values.reshape(2, 4)

    pic = Picture(
        luma=luma, cb=cb, cr=cr,
        bs_left=np.zeros((nby, nbx, 2), np.int32),
        bs_top=np.zeros((nby, nbx, 2), np.int32),
        qp=np.zeros((nby, nbx), np.int32),
        bypass=np.zeros((nby, nbx), bool),
        beta_offset=np.zeros((ncy, ncx), np.int32),
        tc_offset=np.zeros((ncy, ncx), np.int32),
        dbf_off=np.zeros((ncy, ncx), bool),
        sao_type=np.zeros((3, ncy, ncx), np.int32),
        sao_band=np.zeros((3, ncy, ncx), np.int32),
        sao_class=np.zeros((3, ncy, ncx), np.int32),
        sao_offsets=np.zeros((3, ncy, ncx, 4), np.int32),
        cb_qp_offset=cb_qp_offset, cr_qp_offset=cr_qp_offset)

    ctu_x = ctu_y = 0
    blocks = []
    for tag, data in par:
        kind = (tag >> 2) & 7
        if kind == 0:
            (pic.beta_offset[ctu_y, ctu_x], pic.tc_offset[ctu_y, ctu_x],
             pic.dbf_off[ctu_y, ctu_x]) = decode_header_word(data)
            blocks = ctu_blocks(pic, ctu_x, ctu_y)
        elif kind <= 3:
            c = kind - 1
            (pic.sao_type[c, ctu_y, ctu_x], pic.sao_band[c, ctu_y, ctu_x],
             pic.sao_class[c, ctu_y, ctu_x],
             pic.sao_offsets[c, ctu_y, ctu_x]) = decode_sao_word(data)
        else:
            _, bx, by = blocks.pop(0)
            (pic.bs_left[by, bx], pic.bs_top[by, bx], pic.qp[by, bx],
             pic.bypass[by, bx]) = decode_block_word(data)
            if not blocks:
                ctu_x += 1
                if ctu_x == ncx:
                    ctu_x, ctu_y = 0, ctu_y + 1
    return pic


# Slots and output

def slots(nbx, nby):
    """(bx, by, kind) of every slot of a picture, kind 'block', 'edge' or 'flush'."""
    ncx, ncy = -(-nbx // 4), -(-nby // 4)
    order = []
    for ctu_y in range(ncy):
        for ctu_x in range(ncx):
            for j in range(4):
                by = 4 * ctu_y + j
                if by >= nby:
                    break
                for i in range(4):
                    bx = 4 * ctu_x + i
                    if bx < nbx:
                        order.append((bx, by, "block"))
                if ctu_x == ncx - 1:
                    order.append((nbx, by, "edge"))
    for bx in range(nbx + 1):
        order.append((bx, nby, "flush"))
    return order


def slot_rows(bx, by, height):
    """Luma and chroma rows that the slot of block (bx, by) outputs."""
    if bx == 0:
        return [], []
    luma = [y for y in range(8 * by - 4, 8 * by + 4) if 0 <= y < height]
    chroma = [y for y in range(4 * by - 2, 4 * by + 2)
              if 0 <= y < height // 2]
    return luma, chroma


def out_beats(planes, stream, slot_list=None):
    """Output beats (tag, data) of one filtered picture, in slot order."""
    luma, cb, cr = planes
    height, width = luma.shape
    nbx, nby = width // 8, height // 8
    luma_words = _words64(luma.reshape(height, nbx, 8))
    nv12 = np.empty((height // 2, width), np.uint8)
    nv12[:, 0::2] = cb
    nv12[:, 1::2] = cr
    chroma_words = _words64(nv12.reshape(height // 2, nbx, 8))

    beats = []
    for bx, by, _ in (slot_list or slots(nbx, nby)):
        luma_rows, chroma_rows = slot_rows(bx, by, height)
        x = 8 * (bx - 1)
        for y in luma_rows:
            beats.append((out_tag(stream, 0, x, y, 0),
                          int(luma_words[y, bx - 1])))
        for y in chroma_rows:
            beats.append((out_tag(stream, 1, x, y, 0),
                          int(chroma_words[y, bx - 1])))
    tag, data = beats[-1]
    beats[-1] = (tag | (1 << 26), data)
    return beats


def picture_output(picture, stream, stats=None):
    """Expected output beats of one picture of a stream."""
    return out_beats(filter_picture(picture, stats), stream)


def new_stats():
    return Counter()


# Stream grants

def grant_order(waiting, priority=0, enabled=None, live_view=False, started=None):
    """Stream granted at each row boundary, or None where no stream waits.

    waiting holds one 4-bit mask a boundary of the streams with a row waiting,
    and priority and enabled are masks of SCTRL bits 1 and 0. enabled can also
    be a list with one mask a boundary, for streams enabled or disabled on the
    way, and defaults to every stream that waits at some boundary. A stream
    waits only while it is enabled. started holds one mask a boundary of the
    streams that begin to wait in the grant cycle itself, as every waiting
    stream does at a grant from idle. Without live_view the grants are the
    base revision's round robin.
    """
    if enabled is None:
        enabled = 0
        for mask in waiting:
            enabled |= mask
    if isinstance(enabled, int):
        enabled = [enabled] * len(waiting)
    if started is None:
        started = [0] * len(waiting)
    last = 3
    turn = 3
    bounded = False
    passed = [0] * 4
    grants = []
    for mask, streams, new in zip(waiting, enabled, started):
        mask &= streams
        new &= mask
        for s in range(4):
            if new >> s & 1:
                passed[s] = 0
        order = [(last + 1 + k) % 4 for k in range(4)]
        grant = next((s for s in order if mask >> s & 1), None)
        by_priority = False

        # The decision sees the streams of the cycle before, so a stream that
        # begins to wait in the grant cycle refuses the priority grant.
        ready = mask & priority
        if live_view and ready and not new:
            candidate = next(s for s in ((turn + 1 + k) % 4 for k in range(4))
                             if ready >> s & 1)
            # every other waiting stream keeps its turn within two passes,
            # counting each enabled stream ahead of it in the round robin
            ahead = 0
            safe = True
            for s in order:
                if mask >> s & 1 and s != candidate and passed[s] + ahead > 1:
                    safe = False
                if streams >> s & 1:
                    ahead += 1
            if safe:
                grant = candidate
                by_priority = True

        # bound after the first priority grant, off with four streams enabled
        if live_view and bounded and not by_priority and streams != 0b1111:
            grant = next((s for s in range(4) if mask >> s & 1 and passed[s] >= 2), grant)

        if by_priority:
            turn = grant
            bounded = True
        elif grant is not None:
            last = grant
        for s in range(4):
            if s == grant or not mask >> s & 1:
                passed[s] = 0
            elif grant is not None:
                passed[s] = min(passed[s] + 1, 3)
        grants.append(grant)
    return grants
