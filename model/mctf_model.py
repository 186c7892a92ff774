# ============================================================================
# mctf_model.py : bit-exact reference model of the filter
# ============================================================================

import sys
from pathlib import Path

import numpy as np

ENGINES     = 8
BLOCK       = 16
MAX_COST    = (1 << 20) - 1
GAIN        = np.array([256, 128, 85, 64, 51, 43, 37, 32, 28, 26, 23, 21, 20, 18, 17, 16])
COARSE_ROWS = 8


# ============================================================================
# Pyramid
# ============================================================================

def level0(pixels):
    pixels = np.asarray(pixels, dtype=np.int64) & 0xFFF
    return (pixels[0::2, 0::2] + pixels[1::2, 1::2] + 1) >> 1


def halve(plane):
    plane = np.asarray(plane, dtype=np.int64)
    total = plane[0::2, 0::2] + plane[0::2, 1::2] + plane[1::2, 0::2] + plane[1::2, 1::2]
    return (total + 2) >> 2


def pyramid(pixels):
    g0 = level0(pixels)
    g1 = halve(g0)
    return g0, g1, halve(g1)


# ============================================================================
# Search
# ============================================================================

def search(template, plane, origin, candidates, lam):
    size = template.shape[0]
    height, width = plane.shape
    costs = {}
    for vx, vy in candidates:
        x = origin[0] + vx
        y = origin[1] + vy
        if x < 0 or y < 0 or x + size > width or y + size > height:
            costs[(vx, vy)] = MAX_COST
            continue
        window = plane[y:y + size, x:x + size]
        sad = int(np.abs(template - window).sum())
        costs[(vx, vy)] = sad + lam * (abs(vx) + abs(vy))

    # Ties go to the smaller vy, then the smaller vx.
    best = min(costs, key=lambda v: (costs[v], v[1], v[0]))
    return best, costs


def grid(center, radius=2):
    return [(2 * center[0] + dx, 2 * center[1] + dy)
            for dy in range(-radius, radius + 1)
            for dx in range(-radius, radius + 1)]


def estimate(block, origin, references, neighbours, lanes, lam, bonus):
    ref_l0, ref_l1, ref_l2 = references
    g0, g1, g2 = pyramid(block)
    px, py = origin

    # Coarse search
    coarse = [(vx, vy)
              for vy in range(-COARSE_ROWS, COARSE_ROWS + 1)
              for vx in range(-lanes // 2, lanes // 2)]
    v2, _ = search(g2, ref_l2, (px // 8, py // 8), coarse, lam)

    # Refinements
    v1, _ = search(g1, ref_l1, (px // 4, py // 4), grid(v2), lam)
    v0, c2 = search(g0, ref_l0, (px // 2, py // 2), grid(v1), lam)

    # Smoothing
    best = v0
    best_cost = c2[v0]
    for vn, cn in neighbours:
        if vn not in c2 or c2[vn] >= MAX_COST or cn > c2[v0]:
            continue
        adjusted = max(c2[vn] - bonus, 0)
        if adjusted < best_cost:
            best = vn
            best_cost = adjusted

    return best, c2[best], v2, v0


# ============================================================================
# Blend
# ============================================================================

def blend(current, reference, noise):
    c = np.asarray(current, dtype=np.int64) & 0xFFF
    r = np.asarray(reference, dtype=np.int64) & 0xFFF
    w = (np.asarray(reference, dtype=np.int64) >> 12) & 0xF
    variance = np.asarray(noise, dtype=np.int64)[c >> 6]

    d = c - r
    motion = d * d > variance * 4
    weight = np.where(motion, 0, w)
    out = r + ((d * GAIN[weight] + 128) >> 8)
    weight_new = np.minimum(weight + 1, 15)
    return (weight_new << 12) | out, motion


# ============================================================================
# Frame
# ============================================================================

def filter_frame(cur, ref, ref_l0, ref_l2, noise, lam, bonus, no_ref, lanes=32):
    cur = np.asarray(cur, dtype=np.int64)
    ref = np.asarray(ref, dtype=np.int64)
    height, width = cur.shape
    if width % (BLOCK * ENGINES) or height % BLOCK or lanes % 2 or not 16 <= lanes <= 48:
        raise ValueError(f"unsupported frame {width} x {height} or LANES {lanes}")
    blocks_per_stripe = width // (BLOCK * ENGINES)
    rows = height // BLOCK
    columns = blocks_per_stripe * ENGINES

    ref_l0 = np.asarray(ref_l0, dtype=np.int64) & 0xFFF
    references = (ref_l0, halve(ref_l0), np.asarray(ref_l2, dtype=np.int64) & 0xFFF)

    out = np.zeros_like(cur)
    motion = np.zeros(cur.shape, dtype=bool)
    vectors = np.zeros((rows, columns, 2), dtype=np.int64)
    costs = np.full((rows, columns), MAX_COST, dtype=np.int64)
    coarse = np.zeros((rows, columns, 2), dtype=np.int64)
    searched = np.zeros((rows, columns, 2), dtype=np.int64)

    # Engines are independent, each walks its stripe in raster order
    for engine in range(ENGINES):
        for r in range(rows):
            for c in range(blocks_per_stripe):
                column = engine * blocks_per_stripe + c
                px = column * BLOCK
                py = r * BLOCK
                block = cur[py:py + BLOCK, px:px + BLOCK]

                if no_ref:
                    out[py:py + BLOCK, px:px + BLOCK] = (1 << 12) | (block & 0xFFF)
                    continue

                # Neighbours within the stripe
                neighbours = []
                for nc, nr in ((c - 1, r), (c, r - 1), (c + 1, r - 1)):
                    if 0 <= nc < blocks_per_stripe and nr >= 0:
                        index = engine * blocks_per_stripe + nc
                        neighbours.append((tuple(int(v) for v in vectors[nr, index]),
                                           int(costs[nr, index])))

                vf, cf, v2, v0 = estimate(block, (px, py), references, neighbours,
                                          lanes, lam, bonus)
                vectors[r, column] = vf
                costs[r, column] = cf
                coarse[r, column] = v2
                searched[r, column] = v0

                # Whole-quad shift of the reference block
                rx = px + 2 * vf[0]
                ry = py + 2 * vf[1]
                shifted = ref[ry:ry + BLOCK, rx:rx + BLOCK]
                pixels, moved = blend(block, shifted, noise)
                out[py:py + BLOCK, px:px + BLOCK] = pixels
                motion[py:py + BLOCK, px:px + BLOCK] = moved

    out_l0 = level0(out)
    out_l2 = halve(halve(out_l0))
    return {
        "out":      out,
        "out_l0":   out_l0,
        "out_l2":   out_l2,
        "vectors":  vectors,
        "costs":    costs,
        "coarse":   coarse,
        "searched": searched,
        "motion":   motion,
    }


# ============================================================================
# Case files
# ============================================================================

def read_hex(path, shape=None):
    values = np.array([int(word, 16) for word in Path(path).read_text().split()],
                      dtype=np.int64)
    return values if shape is None else values.reshape(shape)


def vector_words(vectors):
    vx = vectors[..., 0].ravel() & 0xFF
    vy = vectors[..., 1].ravel() & 0xFF
    return (vx << 8) | vy


def run_case(folder):
    folder = Path(folder)
    config = read_hex(folder / "config.hex")
    width = int(config[0]) * 128
    height = int(config[1]) * 16
    lam, bonus, no_ref, lanes, frames = (int(v) for v in config[2:7])
    noise = read_hex(folder / "noise.hex")
    full = (height, width)
    level0_shape = (height // 2, width // 2)
    level2_shape = (height // 8, width // 8)

    result = filter_frame(read_hex(folder / "cur.hex", full),
                          read_hex(folder / "ref.hex", full),
                          read_hex(folder / "ref_l0.hex", level0_shape),
                          read_hex(folder / "ref_l2.hex", level2_shape),
                          noise, lam, bonus, no_ref, lanes)
    checks = [("out", result["out"], "out.hex", full),
              ("out_l0", result["out_l0"], "out_l0.hex", level0_shape),
              ("out_l2", result["out_l2"], "out_l2.hex", level2_shape),
              ("vectors", vector_words(result["vectors"]), "vectors.hex", None)]

    if frames == 2:
        second = filter_frame(read_hex(folder / "cur2.hex", full),
                              result["out"], result["out_l0"], result["out_l2"],
                              noise, lam, bonus, no_ref, lanes)
        checks += [("out2", second["out"], "out2.hex", full),
                   ("out2_l0", second["out_l0"], "out2_l0.hex", level0_shape),
                   ("out2_l2", second["out_l2"], "out2_l2.hex", level2_shape)]

    failures = 0
    for name, computed, filename, shape in checks:
        expected = read_hex(folder / filename, shape)
        if expected.shape != computed.shape:
            print(f"{folder.name}: {name} has {expected.size} samples, model gives {computed.size}")
            failures += 1
            continue
        wrong = int(np.count_nonzero(expected != computed))
        if wrong:
            print(f"{folder.name}: {name} differs in {wrong} of {expected.size} samples")
            failures += 1
    return failures


def main(arguments):
    if not arguments:
        print("usage: python3 model/mctf_model.py CASE_FOLDER [CASE_FOLDER ...]")
        return 2

    failed = 0
    for folder in arguments:
        try:
            failures = run_case(folder)
        except (OSError, ValueError) as error:
            print(f"{Path(folder).name}: cannot run ({error})")
            failures = 1
        print(f"{Path(folder).name}: {'PASS' if failures == 0 else 'FAIL'}")
        failed += failures != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
