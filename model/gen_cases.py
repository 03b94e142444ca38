#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the reference model."""

import argparse
import sys
import time
import zlib
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dbf_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

SCTRL = 0x100
SRANGE = 0x104
SPIC = 0x108
SCHROMA = 0x10C
STREAM_STRIDE = 0x20

# Every path that must fire in each default case
REQUIRED_PATHS = [
    "luma_strong", "luma_normal",
    "luma_normal_dep0_deq0", "luma_normal_dep0_deq1",
    "luma_normal_dep1_deq0", "luma_normal_dep1_deq1",
    "luma_skip_lines", "luma_off", "luma_bypass_segments",
    "luma_dbf_off_segments", "luma_delta_clipped_lines",
    "luma_strong_clipped_lines", "luma_sample_clipped_lines",
    "chroma_changed_lines", "chroma_sample_clipped_lines",
    "sao_type0", "sao_band_hit", "sao_band_wrap",
    "sao_eo0", "sao_eo1", "sao_eo2", "sao_eo3",
    "sao_eo_category1", "sao_eo_category2", "sao_eo_category3",
    "sao_eo_category4", "sao_eo_outside", "sao_bypass",
    "qp_0", "qp_51",
]


@dataclass
class PictureSpec:
    width: int
    height: int
    cb_qp_offset: int = 0
    cr_qp_offset: int = 0


@dataclass
class StreamSpec:
    number: int
    base: int
    width: int
    pictures: list
    truncations: bool = False


@dataclass
class CaseSpec:
    name: str
    streams: list
    big: bool = False
    stats: object = field(default_factory=model.new_stats)


# Content

def block_levels(rng, nby, nbx):
    """Mean level of each 8x8 block: a smooth field with small steps and a few jumps."""
    ys = np.arange(nby)[:, None]
    xs = np.arange(nbx)[None, :]
    phase = rng.uniform(0, 2 * np.pi, 4)
    smooth = (128
              + 70 * np.sin(xs / rng.uniform(6, 14) + phase[0])
              * np.cos(ys / rng.uniform(4, 9) + phase[1])
              + 40 * np.sin((xs + ys) / rng.uniform(3, 7) + phase[2]))
    steps = rng.normal(0, 3, (nby, nbx))
    jumps = rng.random((nby, nbx)) < 0.05
    steps = np.where(jumps, rng.uniform(-60, 60, (nby, nbx)), steps)
    levels = smooth + steps

    # dark and bright CTUs for band wrap and clipping
    ctus = (-(-nby // 4), -(-nbx // 4))
    patch = np.repeat(np.repeat(rng.random(ctus), 4, axis=0), 4, axis=1)
    patch = patch[:nby, :nbx]
    small_steps = rng.normal(0, 2, (nby, nbx))
    levels = np.where(patch < 0.08, 6 + small_steps, levels)
    levels = np.where(patch > 0.92, 249 + small_steps, levels)
    return levels


def block_texture(rng, levels, size):
    """Samples of blocks of `size` around their levels, with a texture kind each."""
    nby, nbx = levels.shape
    kind = rng.choice(4, (nby, nbx), p=[0.35, 0.25, 0.2, 0.2])
    sigma = np.array([0.4, 0.6, 2.5, 22.0])[kind]
    slope_limit = np.array([0.0, 1.2, 0.5, 0.0])[kind]
    slope_x = rng.uniform(-1, 1, (nby, nbx)) * slope_limit
    slope_y = rng.uniform(-1, 1, (nby, nbx)) * slope_limit

    def expand(values):
        return np.repeat(np.repeat(values, size, axis=0), size, axis=1)

    local = np.arange(nbx * size) % size - (size - 1) / 2
    local_y = np.arange(nby * size) % size - (size - 1) / 2
    samples = (expand(levels)
               + expand(slope_x) * local[None, :]
               + expand(slope_y) * local_y[:, None]
               + rng.normal(0, 1, (nby * size, nbx * size)) * expand(sigma))
    return np.clip(np.rint(samples), 0, 255).astype(np.uint8)


# Edges that random content almost never produces, as (p3..q3, qp, bs,
# beta_offset, tc_offset). The first two clip the strong filter to p0 +- 2 tC,
# the last two clip the normal filter to the sample range.
LUMA_CORNERS = [
    ([106, 106, 106, 100, 102, 102, 102, 102], 36, 2, 6, -6),
    ([149, 149, 149, 155, 153, 153, 153, 153], 36, 2, 6, -6),
    ([11, 9, 5, 0, 0, 0, 0, 0], 31, 1, -3, -3),
    ([244, 246, 250, 255, 255, 255, 255, 255], 31, 1, -3, -3),
]

# Chroma edges (p1..q1) that clip to the sample range at QP 40
CHROMA_CORNERS = [[15, 0, 0, 0], [240, 255, 255, 255]]


def plant_corners(rng, pic):
    """Write the corner edges at random vertical edges of the picture."""
    used = set()
    if pic.nbx >= 2:
        for row, qp, bs, beta_offset, tc_offset in LUMA_CORNERS:
            bx = int(rng.integers(1, pic.nbx))
            by = int(rng.integers(0, pic.nby))
            half = int(rng.integers(0, 2))
            y = 8 * by + 4 * half
            pic.luma[y:y + 4, 8 * bx - 4:8 * bx + 4] = row
            pic.bs_left[by, bx, half] = bs
            pic.qp[by, bx - 1:bx + 1] = qp
            pic.bypass[by, bx - 1:bx + 1] = False
            ctu = (by // 4, bx // 4)
            pic.beta_offset[ctu] = beta_offset
            pic.tc_offset[ctu] = tc_offset
            pic.dbf_off[ctu] = False
            used.add(ctu)
    if pic.nbx >= 3:
        for n, row in enumerate(CHROMA_CORNERS):
            bx = 2 * int(rng.integers(1, (pic.nbx + 1) // 2))
            by = int(rng.integers(0, pic.nby))
            half = int(rng.integers(0, 2))
            y = 4 * by + 2 * half
            plane = pic.cb if n == 0 else pic.cr
            plane[y:y + 2, 4 * bx - 2:4 * bx + 2] = row
            pic.bs_left[by, bx, half] = 2
            pic.qp[by, bx - 1:bx + 1] = 40
            pic.bypass[by, bx - 1:bx + 1] = False
            pic.dbf_off[by // 4, bx // 4] = False
            used.add((by // 4, bx // 4))

    # one disabled CTU at least, where there is room for it
    free = [(y, x) for y in range(pic.ncy) for x in range(pic.ncx)
            if (y, x) not in used]
    if not pic.dbf_off.any() and pic.ncx * pic.ncy >= 6 and free:
        pic.dbf_off[free[int(rng.integers(0, len(free)))]] = True


def make_picture(rng, spec):
    w, h = spec.width, spec.height
    nbx, nby = w // 8, h // 8
    ncx, ncy = -(-w // 32), -(-h // 32)

    luma = block_texture(rng, block_levels(rng, nby, nbx), 8)
    chroma = []
    for _ in range(2):
        chroma.append(block_texture(rng, block_levels(rng, nby, nbx), 4))

    # block parameters
    base_qp = rng.integers(22, 46)
    qp = np.clip(np.rint(rng.normal(base_qp, 4, (nby, nbx))), 0, 51)
    pick = rng.random((nby, nbx))
    qp = np.where(pick < 0.10, rng.integers(0, 52, (nby, nbx)), qp)
    qp = np.where(pick > 0.97, 51, qp)
    qp = np.where((pick > 0.94) & (pick <= 0.97), 0, qp)
    bs_left = rng.choice(3, (nby, nbx, 2), p=[0.2, 0.35, 0.45])
    bs_top = rng.choice(3, (nby, nbx, 2), p=[0.2, 0.35, 0.45])
    bypass = rng.random((nby, nbx)) < 0.02

    # CTU parameters
    beta_offset = rng.integers(-6, 7, (ncy, ncx))
    tc_offset = rng.integers(-6, 7, (ncy, ncx))
    dbf_off = rng.random((ncy, ncx)) < 0.06
    sao_type = rng.choice(3, (3, ncy, ncx), p=[0.2, 0.35, 0.45])
    sao_band = np.where(rng.random((3, ncy, ncx)) < 0.4,
                        rng.integers(26, 32, (3, ncy, ncx)),
                        rng.integers(0, 32, (3, ncy, ncx)))
    sao_class = rng.integers(0, 4, (3, ncy, ncx))

    # band offset that wraps past band 31 on most dark CTUs
    for component, plane in enumerate((luma, chroma[0], chroma[1])):
        size = 32 if component == 0 else 16
        for y in range(ncy):
            for x in range(ncx):
                band = int(plane[size * y:size * (y + 1),
                                 size * x:size * (x + 1)].mean()) >> 3
                if band < 3 and rng.random() < 0.7:
                    sao_type[component, y, x] = 1
                    step = int(rng.integers(band + 1, 4))
                    sao_band[component, y, x] = (band - step) & 31
    sao_offsets = rng.integers(-7, 8, (3, ncy, ncx, 4))

    pic = model.Picture(
        luma=luma, cb=chroma[0], cr=chroma[1],
        bs_left=bs_left.astype(np.int32), bs_top=bs_top.astype(np.int32),
        qp=qp.astype(np.int32), bypass=bypass,
        beta_offset=beta_offset.astype(np.int32),
        tc_offset=tc_offset.astype(np.int32), dbf_off=dbf_off,
        sao_type=sao_type.astype(np.int32),
        sao_band=sao_band.astype(np.int32),
        sao_class=sao_class.astype(np.int32),
        sao_offsets=sao_offsets.astype(np.int32),
        cb_qp_offset=spec.cb_qp_offset, cr_qp_offset=spec.cr_qp_offset)
    plant_corners(rng, pic)
    return pic


# Cases

def offsets(rng):
    return int(rng.integers(-12, 13)), int(rng.integers(-12, 13))


def case_list():
    rng = np.random.default_rng(20261)
    cases = []

    cases.append(CaseSpec("workload", [
        StreamSpec(0, 0, 60, [PictureSpec(1920, 128, 3, -2)])]))

    four = []
    for s in range(4):
        first = (-12, 12) if s == 0 else offsets(rng)
        second = (12, -12) if s == 0 else offsets(rng)
        four.append(StreamSpec(s, 16 * s, 16, [
            PictureSpec(512, 96, *first), PictureSpec(512, 96, *second)]))
    cases.append(CaseSpec("four", four))

    narrow = []
    for s, (base, width, w, h) in enumerate(
            [(0, 1, 24, 40), (1, 2, 64, 32), (3, 8, 248, 72), (11, 1, 8, 8)]):
        cb, cr = offsets(rng)
        narrow.append(StreamSpec(s, base, width, [
            PictureSpec(w, h, cb, cr), PictureSpec(w, h, cb, cr)]))
    cases.append(CaseSpec("narrow", narrow))

    adjacent = []
    for s in range(2):
        cb, cr = offsets(rng)
        adjacent.append(StreamSpec(s, 15 * s, 15, [
            PictureSpec(480, 64, cb, cr), PictureSpec(480, 64, cb, cr)]))
    cases.append(CaseSpec("adjacent", adjacent))

    trunc = []
    for s, (base, h) in enumerate([(0, 128), (2, 96)]):
        cb, cr = offsets(rng)
        trunc.append(StreamSpec(s, base, 2, [
            PictureSpec(64, h, cb, cr), PictureSpec(64, h, cb, cr)],
            truncations=True))
    # Streams 2 and 3 have fixed offsets, so the later cases keep their draws.
    for s, base, h, cb, cr in [(2, 4, 96, 7, -5), (3, 6, 128, -11, 9)]:
        trunc.append(StreamSpec(s, base, 2, [
            PictureSpec(64, h, cb, cr), PictureSpec(64, h, cb, cr)],
            truncations=True))
    cases.append(CaseSpec("trunc", trunc))

    cb, cr = offsets(rng)
    cases.append(CaseSpec("geom", [StreamSpec(0, 0, 4, [
        PictureSpec(128, 64, cb, cr), PictureSpec(64, 96, cb, cr),
        PictureSpec(64, 96, cb, cr)])]))

    mixed = []
    for s, (base, width, w, h) in enumerate(
            [(0, 2, 64, 64), (2, 3, 96, 40), (5, 5, 160, 32),
             (10, 8, 256, 56)]):
        cb, cr = offsets(rng)
        mixed.append(StreamSpec(s, base, width, [
            PictureSpec(w, h, cb, cr) for _ in range(3)]))
    cases.append(CaseSpec("mixed", mixed))

    cb, cr = offsets(rng)
    cases.append(CaseSpec("b2b", [
        StreamSpec(0, 0, 60, [PictureSpec(1920, 1080, cb, cr),
                              PictureSpec(640, 360, cb, cr)]),
        StreamSpec(1, 60, 1, [PictureSpec(32, 64, -cb, -cr),
                              PictureSpec(32, 64, -cb, -cr)])], big=True))
    return cases


# Register writes

def schroma(picture):
    return (picture.cb_qp_offset & 31) | ((picture.cr_qp_offset & 31) << 8)


def spic(picture):
    return (picture.width // 8) | ((picture.height // 8) << 16)


def config_writes(case):
    writes = []
    for stream in case.streams:
        registers = STREAM_STRIDE * stream.number
        first = stream.pictures[0]
        writes.append((SRANGE + registers, stream.base | (stream.width << 16)))
        writes.append((SPIC + registers, spic(first)))
        writes.append((SCHROMA + registers, schroma(first)))
        writes.append((SCTRL + registers, 1))
    return writes


def second_config_writes(case):
    """Writes for a second picture that differs from the first."""
    writes = []
    for stream in case.streams:
        registers = STREAM_STRIDE * stream.number
        first = stream.pictures[0]
        later = stream.pictures[1:]
        if any(p.width != later[0].width or p.height != later[0].height
               or schroma(p) != schroma(later[0]) for p in later):
            raise ValueError(f"{case.name}: pictures after the second differ")
        if not later:
            continue
        second = later[0]
        if spic(second) != spic(first):
            writes.append((SPIC + registers, spic(second)))
        if schroma(second) != schroma(first):
            writes.append((SCHROMA + registers, schroma(second)))
    return writes


# Files

def write_lines(path, lines, end):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
        if lines:
            handle.write("\n")
        handle.write(end + "\n")


def hex128(beats):
    return [f"{tag:016x}{data:016x}" for tag, data in beats]


def hex64(words):
    return [f"{tag:08x}{data:08x}" for tag, data in words]


def seed_of(case_name, stream, picture):
    return zlib.crc32(f"{case_name}/{stream}/{picture}".encode())


def generate(case, root):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    write_lines(folder / "cfg.hex", [f"{a:08x}{d:08x}"
                                     for a, d in config_writes(case)],
                "f" * 16)
    # every case has a cfg2.hex, empty where nothing changes between pictures
    cfg2 = second_config_writes(case)
    write_lines(folder / "cfg2.hex", [f"{a:08x}{d:08x}" for a, d in cfg2],
                "f" * 16)

    info = [f"case {case.name}"]
    for stream in case.streams:
        pictures = []
        for n, spec in enumerate(stream.pictures):
            rng = np.random.default_rng(seed_of(case.name, stream.number, n))
            pictures.append(make_picture(rng, spec))

        rec, par, out = [], [], []
        info.append(f"stream {stream.number} base {stream.base} width {stream.width} "
                    f"pictures {len(pictures)}")
        for n, pic in enumerate(pictures):
            case.stats["qp_0"] += int(np.count_nonzero(pic.qp == 0))
            case.stats["qp_51"] += int(np.count_nonzero(pic.qp == 51))
            pic_rec = model.rec_beats(pic, stream.number)
            pic_par = model.par_words(pic, stream.number)
            pic_out = model.picture_output(pic, stream.number, case.stats)
            rec += pic_rec
            par += pic_par
            out += pic_out
            row_beats = [sum(1 for tag, _ in pic_rec if (tag >> 8) & 127 == r)
                         for r in range(pic.ncy)]
            row_words = [0] * pic.ncy
            row = 0
            for tag, _ in pic_par:
                row_words[row] += 1
                if tag >> 6 & 1:
                    row += 1
            slot_count = len(model.slots(pic.nbx, pic.nby))
            info.append(
                f"stream {stream.number} picture {n} size {pic.width}x{pic.height} "
                f"ctu_rows {pic.ncy} beats {len(pic_rec)} words {len(pic_par)} "
                f"out_beats {len(pic_out)} slots {slot_count} "
                f"cb_qp_offset {pic.cb_qp_offset} "
                f"cr_qp_offset {pic.cr_qp_offset}")
            info.append(f"stream {stream.number} picture {n} row_beats "
                        + " ".join(map(str, row_beats)))
            info.append(f"stream {stream.number} picture {n} row_words "
                        + " ".join(map(str, row_words)))

        write_lines(folder / f"rec_s{stream.number}.hex", hex128(rec), "f" * 32)
        write_lines(folder / f"par_s{stream.number}.hex", hex64(par), "f" * 16)
        write_lines(folder / f"out_s{stream.number}.hex", hex128(out), "f" * 32)
        info.append(f"stream {stream.number} total beats {len(rec)} words "
                    f"{len(par)} out_beats {len(out)}")

        if stream.truncations:
            rest = []
            for pic in pictures[1:]:
                rest += model.picture_output(pic, stream.number)
            for rows in range(1, pictures[0].ncy):
                cut = model.truncate(pictures[0], rows)
                beats = model.picture_output(cut, stream.number) + rest
                write_lines(folder / f"out_s{stream.number}_t{rows}.hex",
                            hex128(beats), "f" * 32)
                info.append(f"stream {stream.number} truncation {rows} out_beats "
                            f"{len(beats)} first_picture_out_beats "
                            f"{len(beats) - len(rest)}")

    (folder / "info.txt").write_text("\n".join(info) + "\n")


def missing_paths(stats):
    return [name for name in REQUIRED_PATHS if stats[name] == 0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--big", action="store_true",
                        help="also write the large b2b case")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    failed = False
    for case in case_list():
        if args.cases and case.name not in args.cases:
            continue
        if case.big and not (args.big or case.name in args.cases):
            continue
        start = time.time()
        generate(case, args.out)
        paths = " ".join(f"{name}={case.stats[name]}"
                         for name in sorted(case.stats))
        print(f"{case.name}: {time.time() - start:.1f} s")
        print(f"  {paths}")
        missing = missing_paths(case.stats)
        if missing:
            print(f"  FAIL: paths not exercised: {' '.join(missing)}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
