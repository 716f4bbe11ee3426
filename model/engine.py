# ============================================================
# engine.py
# Packet-level model of the whole engine
# ============================================================

import numpy as np

from model import lane
from model import loader
from model import pyramid

BEAT_BYTES = 16
BEAT_VECTORS = 4
MASK128 = (1 << 128) - 1

FRAME_ROW = 1
TILE = 2
KEPT_SIDE = 16
LANE_FIELD = ((1 << 78) - 1) ^ ((1 << 76) - 1)


# ------------------------------------------------------------
# Fields
# ------------------------------------------------------------

def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def place(value, high, low):
    width = high - low + 1
    return (int(value) & ((1 << width) - 1)) << low


# ------------------------------------------------------------
# Sections
# ------------------------------------------------------------

def pack_bytes(values):
    values = [int(value) & 0xFF for value in np.asarray(values).ravel()]
    beats = []
    for start in range(0, len(values), BEAT_BYTES):
        word = 0
        for index, value in enumerate(values[start:start + BEAT_BYTES]):
            word |= value << (8 * index)
        beats.append(word)
    return beats


def unpack_bytes(beats, count):
    return np.array([field(beats[k // BEAT_BYTES], 8 * (k % BEAT_BYTES) + 7,
                           8 * (k % BEAT_BYTES)) for k in range(count)], dtype=np.int64)


def pack_vectors(flow):
    """flow is (..., 2) of Q8.8 integers, u first."""
    flow = np.asarray(flow).reshape(-1, 2)
    beats = []
    for start in range(0, len(flow), BEAT_VECTORS):
        word = 0
        for index, (u, v) in enumerate(flow[start:start + BEAT_VECTORS]):
            word |= (place(u, 15, 0) | place(v, 31, 16)) << (32 * index)
        beats.append(word)
    return beats


def unpack_vectors(beats, count):
    flow = np.zeros((count, 2), dtype=np.int64)
    for k in range(count):
        vector = field(beats[k // BEAT_VECTORS], 32 * (k % BEAT_VECTORS) + 31,
                       32 * (k % BEAT_VECTORS))
        flow[k, 0] = signed(vector & 0xFFFF, 16)
        flow[k, 1] = signed(vector >> 16, 16)
    return flow


# ------------------------------------------------------------
# Input packets
# ------------------------------------------------------------

def frame_row_packet(row, pixels):
    header = place(FRAME_ROW, 3, 0) | place(row, 24, 16)
    return [header] + pack_bytes(pixels)


def tile_packet(tile):
    coarse = tile.coarse is not None
    header = (place(TILE, 3, 0) | place(tile.level, 5, 4) | place(coarse, 6, 6)
              | place(tile.tag, 31, 16) | place(tile.dx, 39, 32) | place(tile.dy, 47, 40))
    beats = [header] + pack_bytes(tile.cur) + pack_bytes(tile.window)
    if coarse:
        beats += pack_vectors(tile.coarse)
    return beats


def stream(packets):
    """Beats of a packet list as (tdata, tuser, tlast)."""
    beats = []
    for packet in packets:
        for index, data in enumerate(packet):
            beats.append((data & MASK128, int(index == 0), int(index == len(packet) - 1)))
    return beats


# ------------------------------------------------------------
# Output packets
# ------------------------------------------------------------

class TileFlow:
    """Fields of an output tile flow packet."""

    def __init__(self, beats):
        header = beats[0]
        self.kind = field(header, 3, 0)
        self.level = field(header, 5, 4)
        self.tag = field(header, 31, 16)
        self.iterations = field(header, 39, 32)
        self.restarts = field(header, 47, 40)
        self.skip_mask = field(header, 63, 48)
        self.clamps = field(header, 72, 64)
        self.lane = field(header, 77, 76)
        self.flow = unpack_vectors(beats[1:], KEPT_SIDE * KEPT_SIDE).reshape(
            KEPT_SIDE, KEPT_SIDE, 2)


# ------------------------------------------------------------
# Configuration
# ------------------------------------------------------------

class Config:
    """Register values of one job, defaults as after reset."""

    def __init__(self, width=640, height=480, job_tiles=1580, iterations=50, smoothness=64,
                 skip_k=10, skip_enable=1, skip_threshold=16):
        self.width = width
        self.height = height
        self.job_tiles = job_tiles
        self.iterations = iterations
        self.smoothness = smoothness
        self.skip_k = skip_k
        self.skip_enable = skip_enable
        self.skip_threshold = skip_threshold

    def registers(self):
        return {
            "FRAME_SIZE": place(self.width, 9, 0) | place(self.height, 25, 16),
            "JOB_TILES": place(self.job_tiles, 15, 0),
            "ITERATIONS": place(self.iterations, 7, 0),
            "LAMBDA": place(self.smoothness, 11, 0),
            "SKIP": place(self.skip_k, 7, 0) | place(self.skip_enable, 8, 8),
            "SKIP_THRESHOLD": place(self.skip_threshold, 15, 0),
        }


# ------------------------------------------------------------
# Job
# ------------------------------------------------------------

STATUS_DONE = 1 << 1
STATUS_RESTARTED = 1 << 5
STATUS_BAD_PACKET = 1 << 6


class JobResult:
    """Expected outputs and counters of one job."""

    def __init__(self):
        self.tiles = {}
        self.pyramid = {1: [], 2: []}
        self.tiles_done = 0
        self.clamp_count = 0
        self.restarted = False
        self.bad_packet = False
        self.records = {}
        self.lanes = {}
        self.tile_cycles = {}
        self.iteration_cycles = 0

    def status(self):
        status = STATUS_DONE
        if self.restarted:
            status |= STATUS_RESTARTED
        if self.bad_packet:
            status |= STATUS_BAD_PACKET
        return status


def lane_config(config):
    return lane.LaneConfig(iterations=config.iterations, smoothness=config.smoothness,
                           skip_k=config.skip_k, skip_enable=config.skip_enable,
                           threshold=config.skip_threshold)


def run_job(config, packets):
    """Expected outputs of one job from its input packets, each a list of 128-bit beats."""
    result = JobResult()
    rows = {}
    settings = lane_config(config)

    for beats in packets:
        kind = field(beats[0], 3, 0)

        # Frame rows
        if kind == FRAME_ROW:
            row = field(beats[0], 24, 16)
            rows[row] = [int(value) for value in unpack_bytes(beats[1:], config.width)]
            if len(rows) == config.height:
                frame = [rows[index] for index in range(config.height)]
                for packet in pyramid.packets(frame):
                    result.pyramid[field(packet[0], 5, 4)].append(packet)
                rows = {}

        # Tiles
        elif kind == TILE:
            loaded = loader.load(beats, config.smoothness)
            tag = loaded["tag"]
            if tag in result.tiles:
                raise ValueError("tag 0x%04x used twice in one job" % tag)
            solved = lane.run_tile(loaded["words"], settings, tag=tag, level=loaded["level"],
                                   clamps=loaded["clamps"], lane=0)
            result.tiles[tag] = solved.beats
            result.records[tag] = loaded
            result.lanes[tag] = solved
            result.tiles_done += 1
            result.clamp_count += loaded["clamps"]
            result.restarted |= solved.restarts > 0
            result.tile_cycles[tag] = solved.done
            for sweep in solved.sweeps:
                if sweep["kind"] == "iterate" and sweep["slots"] == loader.WORDS:
                    result.iteration_cycles = sweep["cycles"]

        # Unknown types
        else:
            result.bad_packet = True

    if rows:
        raise ValueError("job ends inside a frame (%d of %d rows)" % (len(rows), config.height))
    if result.tiles_done != config.job_tiles:
        raise ValueError("job has %d tile packets, JOB_TILES is %d"
                         % (result.tiles_done, config.job_tiles))
    return result


# ------------------------------------------------------------
# Cycle report
# ------------------------------------------------------------

def cycle_report(iterations=50):
    """Lane model timeline of one textured tile, from the lane's start pulse."""
    from model import scenes

    tile = scenes.translate_tiles(0x2000, 1, seed=13)[0]
    print("lane model timeline, cycles from the start pulse")
    for count in (1, 2, 6, iterations):
        result = run_job(Config(iterations=count, skip_enable=0, job_tiles=1), [tile_packet(tile)])
        solved = result.lanes[tile.tag]
        sweeps = solved.sweeps
        print("  %2d iterations: first sweep at %d, priming %d, iteration %d, header beat %d, "
              "unload end %d" % (count, sweeps[0]["start"], sweeps[0]["cycles"],
                                sweeps[1]["cycles"], solved.first_beat, solved.done))

    band = scenes.band_tile(0x1300)
    result = run_job(Config(iterations=iterations, skip_k=10, job_tiles=1), [tile_packet(band)])
    solved = result.lanes[band.tag]
    lengths = sorted({(sweep["slots"] // 11, sweep["cycles"]) for sweep in solved.sweeps})
    print("  band tile, skipping after iteration 10: unload end %d; rows kept and sweep cycles %s"
          % (solved.done, ", ".join("%d: %d" % pair for pair in lengths)))


if __name__ == "__main__":
    cycle_report()
