# ============================================================================
# gen_cases.py : synthetic test cases for the filter benches
# ============================================================================

import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import mctf_model as model

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
MARGIN       = 160
LANES        = 16


# ============================================================================
# Scene
# ============================================================================

def smooth_noise(rng, shape, passes, size):
    field = rng.normal(size=shape)
    kernel = np.ones(size) / size
    for _ in range(passes):
        field = np.apply_along_axis(np.convolve, 0, field, kernel, mode="same")
        field = np.apply_along_axis(np.convolve, 1, field, kernel, mode="same")
    return field / field.std()


def scene(rng, width, height, scale):
    shape = (height + 2 * MARGIN, width + 2 * MARGIN)
    y, x = np.mgrid[0:shape[0], 0:shape[1]].astype(float)

    # Sinusoids and smoothed noise
    field = 0.6 * smooth_noise(rng, shape, 3, 7)
    for _ in range(6):
        angle = rng.uniform(0, np.pi)
        wavelength = rng.uniform(18, 90)
        phase = rng.uniform(0, 2 * np.pi)
        along = x * np.cos(angle) + y * np.sin(angle)
        field += rng.uniform(0.3, 1.0) * np.sin(2 * np.pi * along / wavelength + phase)

    contrast = np.clip(0.6 + 0.5 * smooth_noise(rng, shape, 3, 31), 0.05, 1.0)
    shading = 400 * smooth_noise(rng, shape, 3, 41)
    return 1800 + scale * (shading + 320 * contrast * field)


def stripes(width, height, period):
    # Constant down each column, so every vertical offset of a block costs the same SAD
    shape = (height + 2 * MARGIN, width + 2 * MARGIN)
    x = np.arange(shape[1])
    profile = (1800 + 600 * np.sin(2 * np.pi * x / period)
               + 250 * np.sin(6 * np.pi * x / period + 1.0))
    return np.tile(profile, (shape[0], 1))


def mosaic(luma):
    # GRBG colour gains
    gain = np.ones(luma.shape)
    gain[0::2, 1::2] = 0.78
    gain[1::2, 0::2] = 0.62
    return luma * gain


def sensor_variance(intensity):
    return 4 + intensity / 4


def noise_table():
    centres = 64 * np.arange(64) + 32
    return np.round(sensor_variance(centres)).astype(np.int64)


def capture(rng, scene, noise_scale):
    sigma = np.sqrt(sensor_variance(np.clip(scene, 0, 4095))) * noise_scale
    return np.clip(np.round(scene + rng.normal(size=scene.shape) * sigma), 0, 4095).astype(np.int64)


def view(luma, width, height, motion):
    # Block content sits motion pixels away in the scene, so an odd motion falls between quads
    frame = np.zeros((height, width))
    for r in range(height // 16):
        for column in range(width // 16):
            vx, vy = motion[r, column]
            x = MARGIN + 16 * column + vx
            y = MARGIN + 16 * r + vy
            frame[16 * r:16 * r + 16, 16 * column:16 * column + 16] = luma[y:y + 16, x:x + 16]
    return mosaic(frame)


def reference_frame(rng, luma, width, height, noise_scale=0.5):
    pixels = capture(rng, mosaic(luma[MARGIN:MARGIN + height, MARGIN:MARGIN + width]), noise_scale)
    weights = np.clip(np.round(11 + 4 * smooth_noise(rng, pixels.shape, 2, 9)), 1, 15)
    frame = (weights.astype(np.int64) << 12) | pixels
    g0, _, g2 = model.pyramid(pixels)
    return frame, g0, g2


# ============================================================================
# Motion fields (pixels, current block to its content in the reference)
# ============================================================================

def uniform(vector):
    def field(rng, rows, columns):
        motion = np.zeros((rows, columns, 2), dtype=np.int64)
        motion[...] = vector
        return motion
    return field


def regional(rng, rows, columns):
    motion = np.zeros((rows, columns, 2), dtype=np.int64)
    region = 4
    for r in range(rows):
        low = max(-16 * r, -48)
        high = min(16 * (rows - 1 - r), 48)
        for start in range(0, columns, region):
            vx = int(rng.integers(-96, 96))
            vy = int(rng.integers(low, high + 1))
            motion[r, start:start + region] = (vx, vy)

    # Single blocks off by one quad
    jitter = rng.random((rows, columns)) < 0.1
    axis = rng.integers(0, 2, size=(rows, columns))
    step = rng.choice([-2, 2], size=(rows, columns))
    for r, column in zip(*np.nonzero(jitter)):
        motion[r, column, axis[r, column]] += step[r, column]
    return motion


# Horizontal motion in quads of the three blocks of a stripe row, by block row modulo 4.
# Blocks of a row lie 5 quads apart, outside each other's refinement-2 grid. Odd rows move one
# quad lower and take their horizontal motion from the up-right neighbour (row 1), the up
# neighbour (row 3, blocks 1 and 2) or the last block of the row above (row 3, block 0).
NEIGHBOUR_STEPS = [[-5, 0, 5], [0, 5, -5], [-5, 0, 5], [5, 0, 5]]


def neighbour_steps(rng, rows, columns):
    motion = np.zeros((rows, columns, 2), dtype=np.int64)
    for r in range(rows):
        for column in range(columns):
            motion[r, column, 0] = 2 * NEIGHBOUR_STEPS[r % 4][column % 3]
            motion[r, column, 1] = 2 * (r % 2)
    return motion


# ============================================================================
# Cases
# ============================================================================

CASES = {
    "workload":   dict(width=1024, height=48, lam=2, bonus=64,  no_ref=0, seed=11,
                       motion=regional, scale=0.4),
    "pan":        dict(width=256,  height=32, lam=1, bonus=32,  no_ref=0, seed=12,
                       motion=uniform((10, -6)), current_high_bits=True),
    "edges":      dict(width=256,  height=32, lam=2, bonus=64,  no_ref=0, seed=13,
                       motion=uniform((-14, -10))),
    "noref":      dict(width=256,  height=32, lam=2, bonus=64,  no_ref=1, seed=14,
                       motion=uniform((6, 2))),
    "two_frames": dict(width=256,  height=32, lam=3, bonus=200, no_ref=0, seed=15,
                       motion=uniform((6, 0)), second=(-5, 0)),
    "still":      dict(width=128,  height=16, lam=2, bonus=64,  no_ref=0, seed=16,
                       motion=uniform((0, 0))),
    "ties":       dict(width=256,  height=48, lam=2, bonus=64,  no_ref=0, seed=17,
                       motion=uniform((32, 0)), stripes=64, reference_noise=0.0),
    "neighbours": dict(width=384,  height=96, lam=2, bonus=60000, no_ref=0, seed=78,
                       motion=neighbour_steps, row_noise=(0.5, 2.0)),
}


def make_case(name):
    spec = CASES[name]
    rng = np.random.default_rng(spec["seed"])
    width = spec["width"]
    height = spec["height"]
    rows = height // 16
    columns = width // 16

    if "stripes" in spec:
        luma = stripes(width, height, spec["stripes"])
    else:
        luma = scene(rng, width, height, spec.get("scale", 1.0))
    ref, ref_l0, ref_l2 = reference_frame(rng, luma, width, height,
                                          spec.get("reference_noise", 0.5))
    motion = spec["motion"](rng, rows, columns)

    # Sensor noise by block row, even rows first
    noise_scale = 1.0
    if "row_noise" in spec:
        noise_scale = np.repeat(np.resize(spec["row_noise"], rows), 16)[:, None]
    cur = capture(rng, view(luma, width, height, motion), noise_scale)
    if spec.get("current_high_bits"):
        cur |= rng.integers(0, 16, size=cur.shape) << 12

    case = dict(spec, name=name, noise=noise_table(), cur=cur, ref=ref,
                ref_l0=ref_l0, ref_l2=ref_l2, true_motion=motion, frames=1)
    if "second" in spec:
        second = np.zeros_like(motion) + spec["second"]
        case["cur2"] = capture(rng, view(luma, width, height, motion + second), 1.0)
        case["true_motion2"] = second
        case["frames"] = 2
    return case


def run_case(case):
    results = [model.filter_frame(case["cur"], case["ref"], case["ref_l0"], case["ref_l2"],
                                  case["noise"], case["lam"], case["bonus"], case["no_ref"],
                                  LANES)]
    if case["frames"] == 2:
        first = results[0]
        results.append(model.filter_frame(case["cur2"], first["out"], first["out_l0"],
                                          first["out_l2"], case["noise"], case["lam"],
                                          case["bonus"], case["no_ref"], LANES))
    return results


# ============================================================================
# Files
# ============================================================================

def write_hex(path, values, digits=4):
    words = np.asarray(values, dtype=np.int64).ravel()
    path.write_text("".join(f"{int(v):0{digits}x}\n" for v in words))


def write_case(case, results):
    folder = CASES_FOLDER / case["name"]
    folder.mkdir(parents=True, exist_ok=True)

    config = [case["width"] // 128, case["height"] // 16, case["lam"], case["bonus"],
              case["no_ref"], LANES, case["frames"]] + [0] * 9
    write_hex(folder / "config.hex", config, 8)
    write_hex(folder / "noise.hex", case["noise"])
    for name in ("cur", "ref", "ref_l0", "ref_l2"):
        write_hex(folder / f"{name}.hex", case[name])

    first = results[0]
    write_hex(folder / "out.hex", first["out"])
    write_hex(folder / "out_l0.hex", first["out_l0"])
    write_hex(folder / "out_l2.hex", first["out_l2"])
    write_hex(folder / "vectors.hex", model.vector_words(first["vectors"]))

    if case["frames"] == 2:
        second = results[1]
        write_hex(folder / "cur2.hex", case["cur2"])
        write_hex(folder / "out2.hex", second["out"])
        write_hex(folder / "out2_l0.hex", second["out_l0"])
        write_hex(folder / "out2_l2.hex", second["out_l2"])


# ============================================================================
# Statistics
# ============================================================================

def follows(vector, motion):
    return all(abs(2 * v - m) <= 1 for v, m in zip(vector, motion))


def reference_inside(motion, r, column, width, height):
    # Both quad positions next to an odd motion must be inside
    x = 16 * column + motion[0]
    y = 16 * r + motion[1]
    x_odd = motion[0] & 1
    y_odd = motion[1] & 1
    return (x - x_odd >= 0 and y - y_odd >= 0
            and x + x_odd + 16 <= width and y + y_odd + 16 <= height)


def summary(label, case, result, true_motion):
    width = case["width"]
    height = case["height"]
    rows, columns = true_motion.shape[:2]
    vectors = result["vectors"]
    counts = Counter(tuple(int(v) for v in vectors[r, c])
                     for r in range(rows) for c in range(columns))
    common = ", ".join(f"({vx:+d},{vy:+d})x{n}" for (vx, vy), n in counts.most_common(4))

    inside = 0
    found = 0
    for r in range(rows):
        for c in range(columns):
            if reference_inside(true_motion[r, c], r, c, width, height):
                inside += 1
                found += follows(vectors[r, c], true_motion[r, c])

    smoothed = int(np.count_nonzero(np.any(vectors != result["searched"], axis=2)))
    coarse = result["coarse"]
    motion = int(np.count_nonzero(result["motion"]))
    print(f"{label}: {rows * columns} blocks, "
          f"vx {vectors[..., 0].min()}..{vectors[..., 0].max()}, "
          f"vy {vectors[..., 1].min()}..{vectors[..., 1].max()}, "
          f"{len(counts)} distinct, most common {common}")
    print(f"{label}: coarse vx {coarse[..., 0].min()}..{coarse[..., 0].max()}, "
          f"vy {coarse[..., 1].min()}..{coarse[..., 1].max()}, "
          f"motion followed in {found} of {inside} blocks whose true reference is inside, "
          f"{rows * columns - inside} blocks with it outside")
    print(f"{label}: smoothing changed {smoothed} vectors, "
          f"motion pixels {motion} of {width * height} ({100 * motion / (width * height):.1f}%)")


def main(names):
    for name in names or CASES:
        case = make_case(name)
        results = run_case(case)
        write_case(case, results)
        summary(name, case, results[0], case["true_motion"])
        if case["frames"] == 2:
            summary(f"{name} frame 2", case, results[1], case["true_motion2"])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
