# ============================================================
# scenes.py
# Deterministic synthetic scenes and their tile packets
# ============================================================

import numpy as np

TILE = 22
WINDOW = 30
WINDOW_OFFSET = 4
COARSE = 12
Q = 256


# ------------------------------------------------------------
# Texture
# ------------------------------------------------------------

class Texture:
    """Sum of random plane waves, so that a sub-pixel shift is exact."""

    def __init__(self, seed, waves=24, amplitude=10.0, low=0.20, high=0.85):
        rng = np.random.default_rng(seed)
        angle = rng.uniform(0.0, np.pi, waves)
        frequency = rng.uniform(low, high, waves)
        self.ky = frequency * np.sin(angle)
        self.kx = frequency * np.cos(angle)
        self.phase = rng.uniform(0.0, 2.0 * np.pi, waves)
        self.amplitude = amplitude * rng.uniform(0.6, 1.4, waves)

    def __call__(self, y, x):
        y = np.asarray(y, dtype=float)[..., None]
        x = np.asarray(x, dtype=float)[..., None]
        waves = self.amplitude * np.cos(self.ky * y + self.kx * x + self.phase)
        return 128.0 + waves.sum(axis=-1)


def quantize(values):
    return np.clip(np.rint(values), 0, 255).astype(np.int64)


def grid(top, left, rows, columns):
    y, x = np.mgrid[0:rows, 0:columns]
    return (y + top).astype(float), (x + left).astype(float)


# ------------------------------------------------------------
# Motion layers
# ------------------------------------------------------------
# Flow (u, v) is given per current-frame pixel p with cur(p) = prev(p + flow),
# u along columns and v along rows, in pixels of the scene's level.

class Scene:
    """A still background and an optional layer moving by a constant flow."""

    def __init__(self, background, foreground=None, motion=(0.0, 0.0), inside=None):
        self.background = background
        self.foreground = foreground if foreground is not None else background
        self.motion = motion
        self.inside = inside if inside is not None else (lambda y, x: np.ones(np.shape(y), bool))

    def cur(self, y, x):
        u, v = self.motion
        moving = self.inside(y, x)
        return np.where(moving, self.foreground(y + v, x + u), self.background(y, x))

    def prev(self, y, x):
        u, v = self.motion
        moving = self.inside(y - v, x - u)
        return np.where(moving, self.foreground(y, x), self.background(y, x))

    def flow(self, y, x):
        u, v = self.motion
        moving = self.inside(y, x)
        return np.stack([np.where(moving, u, 0.0), np.where(moving, v, 0.0)], axis=-1)


# ------------------------------------------------------------
# Tiles
# ------------------------------------------------------------

class Tile:
    """One tile packet's content, with the true flow for reference."""

    def __init__(self, tag, level, origin, displacement, cur, window, coarse, truth):
        self.tag = tag
        self.level = level
        self.origin = origin
        self.dx, self.dy = displacement
        self.cur = cur
        self.window = window
        self.coarse = coarse
        self.truth = truth


def coarse_position(index):
    """Tile-level position of coarse sample index (rows and columns alike)."""
    return 2.0 * index - 1.0


def cut_tile(scene, tag, level, origin, displacement, coarse_flow=None):
    """coarse_flow(y, x) gives the tile-level flow in pixels that the coarse level holds."""
    ty, tx = origin
    dx, dy = displacement
    cur = quantize(scene.cur(*grid(ty, tx, TILE, TILE)))
    top = ty + dy - WINDOW_OFFSET
    left = tx + dx - WINDOW_OFFSET
    window = quantize(scene.prev(*grid(top, left, WINDOW, WINDOW)))
    truth = scene.flow(*grid(ty, tx, TILE, TILE))
    coarse = None
    if coarse_flow is not None:
        position = coarse_position(np.arange(COARSE))
        y, x = np.meshgrid(position + ty, position + tx, indexing="ij")
        coarse = np.rint(coarse_flow(y, x) * Q / 2.0).astype(np.int64)
    return Tile(tag, level, origin, displacement, cur, window, coarse, truth)


def constant_flow(u, v):
    return lambda y, x: np.stack([np.full(np.shape(y), u), np.full(np.shape(y), v)], axis=-1)


def split_flow(column, left, right):
    """Flow left of an absolute column and right of it."""
    def field(y, x):
        right_side = (x >= column)[..., None]
        return np.where(right_side, np.asarray(right, float), np.asarray(left, float))
    return field


# ------------------------------------------------------------
# Scene catalogue
# ------------------------------------------------------------

def translate_tiles(tag, count, level=0, seed=11):
    """Sub-pixel translation, tiles with coarse flow a fraction of a pixel off."""
    rng = np.random.default_rng(seed)
    tiles = []
    for index in range(count):
        texture = Texture(seed * 100 + index)
        motion = (rng.uniform(-1.6, 1.6), rng.uniform(-1.6, 1.6))
        scene = Scene(texture, motion=motion)
        error = rng.uniform(-0.5, 0.5, 2)
        start = (motion[0] + error[0], motion[1] + error[1])
        displacement = (int(np.rint(start[0])), int(np.rint(start[1])))
        origin = (16 * index, 40 + 16 * index)
        tiles.append(cut_tile(scene, tag + index, level, origin, displacement,
                              constant_flow(*start)))
    return tiles


def coarsest_tiles(tag, count, seed=23):
    """Level 2 translation without coarse flow, so x0 is zero."""
    rng = np.random.default_rng(seed)
    tiles = []
    for index in range(count):
        texture = Texture(seed * 100 + index, low=0.15, high=0.6)
        motion = (rng.uniform(-0.7, 0.7), rng.uniform(-0.7, 0.7))
        scene = Scene(texture, motion=motion)
        tiles.append(cut_tile(scene, tag + index, 2, (8 * index, 16), (0, 0)))
    return tiles


def boundary_tile(tag, seed=31):
    """Motion boundary: x0 of 0 px on the left half and 6 px on the right."""
    background = Texture(seed)
    foreground = Texture(seed + 1)
    column = 11.0
    scene = Scene(background, foreground, motion=(6.0, 0.0), inside=lambda y, x: x >= column)
    coarse_flow = split_flow(column, (0.0, 0.0), (6.0, 0.0))
    return cut_tile(scene, tag, 1, (0, 0), (3, 0), coarse_flow)


def band_tile(tag, seed=41):
    """Textured still band over rows 0..10, band moving by 2 px below."""
    still = Texture(seed, amplitude=14.0)
    moving = Texture(seed + 1)
    row = 11.0
    scene = Scene(still, moving, motion=(2.0, 0.0), inside=lambda y, x: y >= row)

    def coarse_flow(y, x):
        lower = (y >= row)[..., None]
        return np.where(lower, np.array([1.6, 0.0]), np.array([0.0, 0.0]))

    return cut_tile(scene, tag, 0, (0, 0), (1, 0), coarse_flow)


def still_tile(tag, seed=51):
    """Identical frames and zero coarse flow, so the residual is zero."""
    scene = Scene(Texture(seed))
    return cut_tile(scene, tag, 0, (0, 0), (0, 0), constant_flow(0.0, 0.0))


def clamp_tiles(tag, seed=61):
    """Warps beyond the 3 px margin of the window, one to each side."""
    tiles = []
    for index, shift in enumerate((5.5, -6.25)):
        scene = Scene(Texture(seed + index), motion=(shift, 0.0))
        tiles.append(cut_tile(scene, tag + index, 0, (0, 0), (0, 0), constant_flow(shift, 0.0)))
    return tiles


def flat_tile(tag, seed=5):
    """Textureless tile under a rough coarse flow.

    Every coefficient block is the floor's identity, so M = I + lambda L, and
    the flow settles on a smoothed x0 instead of drifting along the constant
    flow, which lambda L alone cannot hold.
    """
    rng = np.random.default_rng(seed)
    cur = np.full((TILE, TILE), 100, dtype=np.int64)
    window = np.full((WINDOW, WINDOW), 100, dtype=np.int64)
    coarse = rng.integers(-200, 200, (COARSE, COARSE, 2))
    return Tile(tag, 0, (0, 0), (0, 0), cur, window, coarse, np.zeros((TILE, TILE, 2)))


class Ramp:
    """Smooth shading, a plane of the given slope along columns and half of it along rows."""

    def __init__(self, slope, base=40.0):
        self.slope = slope
        self.base = base

    def __call__(self, y, x):
        columns = self.slope * np.asarray(x, float)
        return self.base + columns + 0.5 * self.slope * np.asarray(y, float)


def ramp_tile(tag, slope=3.0, shift=0.7):
    """Shading ramp moving by shift px, without coarse flow.

    Every pixel has the same small gradients and one coefficient block, and M is
    positive definite. Some slopes and shifts still drive the lane's eta to zero
    or below on fixed-point rounding, which restarts CG.
    """
    scene = Scene(Ramp(slope), motion=(shift, 0.0))
    return cut_tile(scene, tag, 0, (0, 0), (0, 0))


def pyramid_frame(width=128, height=16, seed=71):
    """Level 0 frame for the pyramid rows."""
    texture = Texture(seed, amplitude=16.0)
    return quantize(texture(*grid(0, 0, height, width)))
