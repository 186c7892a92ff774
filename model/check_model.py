# ============================================================================
# check_model.py : known-answer checks of the reference model
# ============================================================================

import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import mctf_model as model

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
failures = []


def expect(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def textured(width, height, seed):
    rng = np.random.default_rng(seed)
    margin = gen_cases.MARGIN
    luma = gen_cases.scene(rng, width, height, 1.0)[margin:margin + height, margin:margin + width]
    return np.clip(np.round(gen_cases.mosaic(luma)), 0, 4095).astype(np.int64)


def inside(vectors, width, height):
    rows, columns = vectors.shape[:2]
    for r in range(rows):
        for c in range(columns):
            x = 16 * c + 2 * vectors[r, c, 0]
            y = 16 * r + 2 * vectors[r, c, 1]
            if x < 0 or y < 0 or x + 16 > width or y + 16 > height:
                return False
    return True


# ============================================================================
# Blend of single pixels
# ============================================================================

def check_blend():
    noise = np.zeros(64, dtype=np.int64)
    noise[1000 >> 6] = 3000
    noise[900 >> 6] = 3000
    noise[4095 >> 6] = 10
    pixel_cases = [
        (1000, (3 << 12) | 900,  (4 << 12) | 925,  "d = 100, weight 3"),
        (900,  (1 << 12) | 1000, (2 << 12) | 950,  "d = -100, weight 1, floor of -49.5"),
        (1000, (15 << 12) | 990, (15 << 12) | 991, "weight 15 stays 15"),
        (4095, (9 << 12) | 4000, (1 << 12) | 4095, "motion resets the weight"),
    ]
    for current, reference, expected, label in pixel_cases:
        pixel, _ = model.blend(np.array([current]), np.array([reference]), noise)
        expect(int(pixel[0]) == expected,
               f"blend {label}: {int(pixel[0]):04x}, expected {expected:04x}")


# ============================================================================
# Pyramid on a ramp
# ============================================================================

def check_pyramid():
    ramp = 100 * np.arange(4)[:, None] + np.arange(4)[None, :]
    g0, g1, _ = model.pyramid(np.tile(ramp, (2, 2)))
    expect(g0[:2, :2].tolist() == [[51, 53], [251, 253]],
           f"level 0 from Gr and Gb: {g0[:2, :2].tolist()}")
    expect(int(g1[0, 0]) == 152, f"level 1 average: {int(g1[0, 0])}")


# ============================================================================
# Zero motion on identical frames
# ============================================================================

def check_zero_motion():
    pixels = textured(128, 16, 1)
    weights = np.arange(128 * 16).reshape(16, 128) % 15 + 1
    result = model.filter_frame(pixels, (weights << 12) | pixels, model.level0(pixels),
                                model.pyramid(pixels)[2], np.full(64, 100), 2, 64, 0)
    expect(not result["vectors"].any(), "zero motion gives vectors (0, 0)")
    expect(not result["costs"].any(), "zero motion gives cost 0")
    expect(np.array_equal(result["out"], (np.minimum(weights + 1, 15) << 12) | pixels),
           "zero motion keeps every pixel and raises its weight")


# ============================================================================
# Ties on a flat frame
# ============================================================================

def check_ties():
    flat = np.full((16, 128), 2000)
    result = model.filter_frame(flat, (8 << 12) | flat, model.level0(flat), model.pyramid(flat)[2],
                                np.full(64, 100), 0, 0, 0)
    expected = [[[-8 * e, 0] for e in range(model.ENGINES)]]
    expect(result["vectors"].tolist() == expected,
           f"ties go to the least vy, then the least vx: {result['vectors'][0].tolist()}")


# ============================================================================
# Known shift without noise
# ============================================================================

def shifted_pair(shift):
    rng = np.random.default_rng(2)
    margin = gen_cases.MARGIN
    luma = gen_cases.scene(rng, 256, 48, 1.0)
    x = margin + 2 * shift[0]
    y = margin + 2 * shift[1]
    reference = gen_cases.mosaic(luma[margin:margin + 48, margin:margin + 256])
    current = gen_cases.mosaic(luma[y:y + 48, x:x + 256])
    return (np.clip(np.round(current), 0, 4095).astype(np.int64),
            np.clip(np.round(reference), 0, 4095).astype(np.int64))


def check_known_shift():
    shift = (-4, 4)
    current, reference = shifted_pair(shift)
    result = model.filter_frame(current, (5 << 12) | reference, model.level0(reference),
                                model.pyramid(reference)[2], np.full(64, 100), 1, 64, 0)

    # Rows 0 and 1 without the first column keep their reference inside
    interior = result["vectors"][:2, 1:]
    expect(np.all(interior == shift),
           f"shift {shift} found in every block whose reference is inside")
    expect(np.array_equal(result["out"][:32, 16:], (6 << 12) | current[:32, 16:]),
           "matched blocks keep the current pixels")


# ============================================================================
# No reference
# ============================================================================

def check_no_reference():
    current, reference = shifted_pair((3, 1))
    result = model.filter_frame(current | (3 << 12), (5 << 12) | reference, model.level0(reference),
                                model.pyramid(reference)[2], np.full(64, 100), 1, 64, 1)
    expect(not result["vectors"].any() and np.all(result["costs"] == model.MAX_COST),
           "no_ref stores vector (0, 0) with cost MAX")
    expect(np.array_equal(result["out"], (1 << 12) | current), "no_ref passes the current pixels")


# ============================================================================
# Frame edges
# ============================================================================

def check_frame_edges():
    for name in ("edges", "workload"):
        case = gen_cases.make_case(name)
        width = case["width"]
        height = case["height"]
        motion = case["true_motion"]
        outside = sum(not gen_cases.reference_inside(motion[r, c], r, c, width, height)
                      for r in range(height // 16) for c in range(width // 16))
        result = gen_cases.run_case(case)[0]
        expect(outside > 0, f"{name}: {outside} blocks have their true reference outside the frame")
        expect(inside(result["vectors"], width, height),
               f"{name}: every vector stays inside the frame")


# ============================================================================
# Case files
# ============================================================================

def check_case_files():
    folders = []
    if CASES_FOLDER.is_dir():
        folders = sorted(path for path in CASES_FOLDER.iterdir() if path.is_dir())
    expect(len(folders) == len(gen_cases.CASES), f"{len(folders)} case folders present")
    for folder in folders:
        expect(model.run_case(folder) == 0, f"{folder.name}: files agree with the model")


# ============================================================================
# Run
# ============================================================================

for check in (check_blend, check_pyramid, check_zero_motion, check_ties, check_known_shift,
              check_no_reference, check_frame_edges, check_case_files):
    try:
        check()
    except Exception as error:
        expect(False, f"{check.__name__} stopped: {type(error).__name__}: {error}")

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
