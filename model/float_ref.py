# ============================================================
# float_ref.py
# Floating-point reference of the tile solve
# ============================================================

import numpy as np

TILE = 22
WINDOW_OFFSET = 4
WINDOW = 30
Q = 256.0
KEPT = slice(3, 19)


# ------------------------------------------------------------
# Data term
# ------------------------------------------------------------

def gradients(cur):
    """Halved central differences; each edge pixel takes its inner neighbour's value."""
    image = np.asarray(cur, dtype=float)
    gx = np.zeros_like(image)
    gy = np.zeros_like(image)
    gx[:, 1:-1] = (image[:, 2:] - image[:, :-2]) / 2.0
    gy[1:-1, :] = (image[2:, :] - image[:-2, :]) / 2.0
    gx[:, 0] = gx[:, 1]
    gx[:, -1] = gx[:, -2]
    gy[0, :] = gy[1, :]
    gy[-1, :] = gy[-2, :]
    return gx, gy


def warp(window, warp_u, warp_v):
    """Bilinear sample of the window at each tile pixel moved by (warp_u, warp_v)."""
    y, x = np.mgrid[0:TILE, 0:TILE].astype(float)
    row = y + WINDOW_OFFSET + warp_v
    column = x + WINDOW_OFFSET + warp_u
    clamped = (row < 0) | (row > WINDOW - 1) | (column < 0) | (column > WINDOW - 1)
    row = np.clip(row, 0, WINDOW - 1)
    column = np.clip(column, 0, WINDOW - 1)
    top = np.minimum(np.floor(row).astype(int), WINDOW - 2)
    left = np.minimum(np.floor(column).astype(int), WINDOW - 2)
    fy = row - top
    fx = column - left
    window = np.asarray(window, dtype=float)
    upper = window[top, left] * (1 - fx) + window[top, left + 1] * fx
    lower = window[top + 1, left] * (1 - fx) + window[top + 1, left + 1] * fx
    return upper * (1 - fy) + lower * fy, clamped


# ------------------------------------------------------------
# Linear system
# ------------------------------------------------------------

def laplacian(field):
    """Four-neighbour Laplacian with Neumann edges on the tile."""
    out = np.zeros_like(field)
    out[:, 1:] += field[:, 1:] - field[:, :-1]
    out[:, :-1] += field[:, :-1] - field[:, 1:]
    out[1:, :] += field[1:, :] - field[:-1, :]
    out[:-1, :] += field[:-1, :] - field[1:, :]
    return out


class System:
    """(A + lambda L) x = b on one tile, x in pixels as a (22, 22, 2) array."""

    def __init__(self, a11, a12, a22, rhs, smoothness, start):
        self.a11 = np.asarray(a11, dtype=float)
        self.a12 = np.asarray(a12, dtype=float)
        self.a22 = np.asarray(a22, dtype=float)
        self.rhs = np.asarray(rhs, dtype=float)
        self.smoothness = float(smoothness)
        self.start = np.asarray(start, dtype=float)

    def apply(self, x):
        u = x[..., 0]
        v = x[..., 1]
        out = np.empty_like(x)
        out[..., 0] = self.a11 * u + self.a12 * v + self.smoothness * laplacian(u)
        out[..., 1] = self.a12 * u + self.a22 * v + self.smoothness * laplacian(v)
        return out

    def matrix(self):
        size = TILE * TILE * 2
        columns = np.zeros((size, size))
        basis = np.zeros(size)
        for index in range(size):
            basis[index] = 1.0
            columns[:, index] = self.apply(basis.reshape(TILE, TILE, 2)).ravel()
            basis[index] = 0.0
        return columns


def system_from_pixels(cur, window, start, displacement, smoothness):
    """The data term in floating point, linearized about start (pixels)."""
    dx, dy = displacement
    gx, gy = gradients(cur)
    warped, _ = warp(window, start[..., 0] - dx, start[..., 1] - dy)
    temporal = warped - np.asarray(cur, dtype=float)
    a11 = gx * gx / 2.0
    a12 = gx * gy / 2.0
    a22 = gy * gy / 2.0
    rhs = np.empty((TILE, TILE, 2))
    rhs[..., 0] = a11 * start[..., 0] + a12 * start[..., 1] - gx * temporal / 2.0
    rhs[..., 1] = a12 * start[..., 0] + a22 * start[..., 1] - gy * temporal / 2.0
    return System(a11, a12, a22, rhs, smoothness, start)


def system_from_records(fields, smoothness):
    """The loader's fixed-point system: b = r0 + M x0, so that r0 = b - M x0 exactly."""
    start = np.stack([fields["xu"], fields["xv"]], axis=-1) / Q
    residual = np.stack([fields["ru"], fields["rv"]], axis=-1).astype(float)
    system = System(fields["a11"], fields["a12"], fields["a22"], np.zeros((TILE, TILE, 2)),
                    smoothness, start)
    system.rhs = residual + system.apply(start)
    return system


# ------------------------------------------------------------
# Solvers
# ------------------------------------------------------------

def solve_direct(system, kept_rows=None, fixed=None):
    """Exact solution nearest the start; rows outside kept_rows hold the values of fixed.

    A least-squares solve of the correction keeps a singular system (a tile without
    texture) to the solution that CG reaches from the start.
    """
    matrix = system.matrix()
    held = system.start if fixed is None else np.asarray(fixed, dtype=float)
    held = held.ravel()
    residual = system.rhs.ravel() - matrix @ held
    kept = np.ones(TILE * TILE * 2, bool)
    if kept_rows is not None:
        kept = np.zeros((TILE, TILE, 2), bool)
        kept[np.asarray(kept_rows, bool), :, :] = True
        kept = kept.ravel()
    correction = np.linalg.lstsq(matrix[np.ix_(kept, kept)], residual[kept], rcond=1e-12)[0]
    solution = held.copy()
    solution[kept] += correction
    return solution.reshape(TILE, TILE, 2)


def still_rows(x, threshold):
    """Rows in which no pixel reaches the threshold, with u and v rounded to Q8.8."""
    u = np.rint(x[..., 0] * Q).astype(np.int64)
    v = np.rint(x[..., 1] * Q).astype(np.int64)
    moving = ((u * u + v * v) >> 8) >= threshold
    return ~moving.any(axis=1)


class Trace:
    """What a CG run did, for comparison with the lane's header fields."""

    def __init__(self):
        self.iterations = 0
        self.restarts = 0
        self.skipped = np.zeros(TILE, bool)


def solve_cg(system, iterations, skip_after=None, threshold=16, skipped_rows=None):
    """Plain CG from the system's start, with the lane's optional row skipping.

    Rows are tested after iteration skip_after + 1, or skipped_rows is taken as the
    outcome of that test, and CG restarts on the kept rows.
    """
    trace = Trace()
    x = system.start.copy()
    kept = np.ones((TILE, TILE, 1), bool)
    residual = system.rhs - system.apply(x)
    gamma = float(np.sum(residual * residual))
    direction = residual.copy()

    for iteration in range(1, iterations + 1):
        if gamma == 0.0:
            break
        product = system.apply(direction) * kept
        eta = float(np.sum(direction * product))
        if eta <= 0.0:
            trace.restarts += 1
            direction = residual.copy()
            continue
        alpha = gamma / eta
        x += alpha * direction
        residual -= alpha * product
        gamma_new = float(np.sum(residual * residual))
        direction = residual + (gamma_new / gamma) * direction
        gamma = gamma_new
        trace.iterations = iteration

        if skip_after is not None and iteration == skip_after + 1:
            rows = still_rows(x, threshold) if skipped_rows is None else np.asarray(skipped_rows)
            if rows.any():
                trace.skipped = rows
                kept = np.broadcast_to(~rows[:, None, None], (TILE, TILE, 1)).copy()
                residual = (system.rhs - system.apply(x)) * kept
                gamma = float(np.sum(residual * residual))
                direction = residual.copy()
    return x, trace


# ------------------------------------------------------------
# Error
# ------------------------------------------------------------

def endpoint_error(flow, reference):
    """Endpoint error over the kept 16x16 pixels, in pixels."""
    difference = np.asarray(flow, float)[KEPT, KEPT] - np.asarray(reference, float)[KEPT, KEPT]
    return np.sqrt(np.sum(difference * difference, axis=-1))


# ------------------------------------------------------------
# Accuracy report
# ------------------------------------------------------------

def kept_flow(tile_flow):
    full = np.zeros((TILE, TILE, 2))
    full[KEPT, KEPT] = tile_flow.flow / Q
    return full


def compare(scene_tiles, iterations, skip_enable):
    """Endpoint errors of the engine model's kept flow against the float solves."""
    from model import engine
    from model import lane

    config = engine.Config(iterations=iterations, skip_enable=skip_enable, job_tiles=1)
    errors = {"cg": [], "direct": [], "pixels": []}
    skipped = 0
    restarts = 0
    for tile in scene_tiles:
        result = engine.run_job(config, [engine.tile_packet(tile)])
        output = engine.TileFlow(result.tiles[tile.tag])
        fields = lane.words_to_state(result.records[tile.tag]["words"])
        loaded = system_from_records(fields, config.smoothness)
        rows = [(result.lanes[tile.tag].skip_mask >> row) & 1 == 1 for row in range(TILE)]
        skip_after = config.skip_k if skip_enable else None
        reference, _ = solve_cg(loaded, output.iterations, skip_after, config.skip_threshold, rows)
        flow = kept_flow(output)
        pixels = system_from_pixels(tile.cur, tile.window, loaded.start, (tile.dx, tile.dy),
                                    config.smoothness)
        errors["cg"].append(endpoint_error(flow, reference))
        errors["direct"].append(endpoint_error(flow, solve_direct(loaded)))
        errors["pixels"].append(endpoint_error(flow, solve_direct(pixels)))
        skipped += sum(rows)
        restarts += output.restarts
    summary = {name: (np.concatenate(values).mean(), np.concatenate(values).max())
               for name, values in errors.items()}
    return summary, skipped, restarts


def scene_groups():
    from model import scenes
    return (
        ("translate", scenes.translate_tiles(0x1000, 5)),
        ("coarsest", scenes.coarsest_tiles(0x1100, 2)),
        ("boundary", [scenes.boundary_tile(0x1200)]),
        ("band", [scenes.band_tile(0x1300)]),
        ("still", [scenes.still_tile(0x1400)]),
        ("clamp", scenes.clamp_tiles(0x1500)),
        ("ramp", [scenes.ramp_tile(0x1700, 2.0, 0.7), scenes.ramp_tile(0x1701, 3.0, 0.3)]),
        ("flat", [scenes.flat_tile(0x1600)]),
    )


def report(iterations=50):
    """The accuracy table; a skipping row is left out when it equals the row without."""
    rule = "   " + "  ".join("=" * width for width in (9, 4, 19, 19, 19, 7, 8))
    print("LAMBDA 64, %d iterations, endpoint error in pixels of the tile's level, mean / max"
          % iterations)
    print(rule)
    print("   Scene      Skip  Float CG             Direct, loaded       Direct, float        "
          "Skipped  Restarts")
    print(rule)
    for name, scene_tiles in scene_groups():
        rows = []
        for skip_enable in (0, 1):
            summary, skipped, restarts = compare(scene_tiles, iterations, skip_enable)
            cells = " ".join("%-20s" % ("%.4f / %.4f" % summary[key])
                             for key in ("cg", "direct", "pixels"))
            rows.append((cells, skipped, restarts))
        if rows[1] == rows[0]:
            rows.pop()
        for skip_enable, (cells, skipped, restarts) in enumerate(rows):
            print("   %-10s %-5s %s %-8d %d" % (name, ("off", "K 10")[skip_enable], cells,
                                              skipped, restarts))
    print(rule)


if __name__ == "__main__":
    report()
