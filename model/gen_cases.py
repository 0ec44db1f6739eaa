#!/usr/bin/env python3
# ============================================================================
# gen_cases.py - writes the testbench cases from the reference model
# ============================================================================

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tm_model as tm  # noqa: E402

CASES = tm.REPO / "tests" / "cases"

# ---------------------------------------------------------------- detector

GEOMETRY_Z = [22900, 23500, 25600, 26300]
STEREO_TAN = [0, 0x0B2E, -0x0B2E, 0]
Z_KINK = 20000
KICK = 0.015
SIGMA = 4.0
CHI2_CUT = 60
QOP_SCALE = 4096


def layer_constants(z_layers, sigma=SIGMA, chi2max=CHI2_CUT):
    """Tile constants of a layer geometry: predictions, chi-square form, slope and q/p."""
    span = z_layers[3] - z_layers[0]
    rel = [z - z_layers[0] for z in z_layers]
    mean = sum(rel) / 4
    spread = sum((z - mean) ** 2 for z in rel)

    def hat(i, j):
        return 0.25 + (rel[i] - mean) * (rel[j] - mean) / spread

    scale = 1024 / (sigma * sigma)
    return {
        tm.REG_F1: round(65536 * rel[1] / span),
        tm.REG_F2: round(65536 * rel[2] / span),
        tm.REG_CA: round((1 - hat(1, 1)) * scale) & 0xFFF,
        tm.REG_CB: round(-2 * hat(1, 2) * scale) & 0xFFF,
        tm.REG_CC: round((1 - hat(2, 2)) * scale) & 0xFFF,
        tm.REG_CHI2: chi2max,
        tm.REG_SLOPE: round(2 ** 28 / (4 * span)),
        tm.REG_KQ: round(QOP_SCALE * 256 / (KICK * 16384)) & 0xFFFF,
    }


def config_frames(z_layers, windows, tile_values, extra=(), tangents=STEREO_TAN):
    """Window table entries, layer z and stereo tangents, tile constants, then a commit."""
    frames = []
    for (layer, entry), half in sorted(windows.items()):
        frames.append(tm.frame_word(tm.OP_WRITE, tm.NODE_TOP, tm.REG_WIN + 16 * layer + entry, half))
    for layer in range(tm.LAYERS):
        frames.append(tm.frame_word(tm.OP_WRITE, tm.NODE_TOP, tm.REG_ZL + layer, z_layers[layer]))
        frames.append(tm.frame_word(tm.OP_WRITE, tm.NODE_TOP, tm.REG_TANL + layer, tangents[layer]))
    frames.extend(extra)
    for address, value in sorted(tile_values.items()):
        frames.append(tm.frame_word(tm.OP_WRITE, tm.NODE_ALL, address, value))
    frames.append(tm.frame_word(tm.OP_COMMIT, tm.NODE_TOP))
    return frames


# ---------------------------------------------------------------- physics tracks

class Particle:
    """Straight line from the vertex, one kink at Z_KINK from the fringe field."""

    def __init__(self, tx, ty, momentum, charge, vertex):
        self.tx = tx
        self.ty = ty
        self.kink = charge * KICK / momentum
        self.vertex = vertex

    def x(self, z):
        x = self.vertex[0] + 4 * self.tx * (z - self.vertex[2])
        if z > Z_KINK:
            x += 4 * self.kink * (z - Z_KINK)
        return x

    def y(self, z):
        return self.vertex[1] + 4 * self.ty * (z - self.vertex[2])

    def seed(self, rng, tag, z_seed):
        return tm.Seed(
            x=tm.sat16(round(self.x(z_seed) + rng.gauss(0, 0.5))),
            y=tm.sat16(round(self.y(z_seed) + rng.gauss(0, 0.5))),
            tx=tm.sat16(round(self.tx * 16384 + rng.gauss(0, 1))),
            ty=tm.sat16(round(self.ty * 16384 + rng.gauss(0, 1))),
            z=z_seed,
            tag=tag,
        )

    def measure(self, rng, z, layer):
        u = self.x(z) + self.y(z) * STEREO_TAN[layer] / 32768
        return tm.sat16(round(u + rng.gauss(0, SIGMA)))


def vertex(rng):
    return (rng.gauss(0, 1.0), rng.gauss(0, 1.0), rng.gauss(0, 400))


# ---------------------------------------------------------------- hit beats

def layer_beats(layer, xs, rng=None, holes=False):
    """Beats of one layer in x order, full unless holes are asked for."""
    xs = sorted(xs)
    beats = []
    pos = 0
    while pos < len(xs):
        take = 4 if not holes else rng.choice([1, 2, 3, 4, 4, 4])
        chunk = xs[pos:pos + take]
        pos += take
        slots = [None] * 4
        places = sorted(rng.sample(range(4), len(chunk))) if holes else range(len(chunk))
        for place, x in zip(places, chunk):
            slots[place] = tm.hit_word(x, layer)
        beats.append(tm.beat_data(slots))
        if holes and rng.random() < 0.05:
            beats.append(0)
    return beats


def event_beats(rng, event, per_layer, holes=False, last=True):
    """Interleave the layers' beat lists at random, keeping each layer's order."""
    queues = [layer_beats(layer, per_layer[layer], rng, holes) for layer in range(tm.LAYERS)]
    beats = []
    while any(queues):
        layer = rng.choice([index for index, queue in enumerate(queues) if queue])
        beats.append(tm.HitBeat(queues[layer].pop(0), event))
    if not beats:
        beats.append(tm.HitBeat(0, event))
    beats[-1].last = last
    return beats


def seed_beats(event, seeds, last=True):
    beats = [tm.SeedBeat(seed.encode(), event) for seed in seeds]
    if beats:
        beats[-1].last = last
    return beats


# ---------------------------------------------------------------- workload

def touched_sectors(window):
    return set(range(tm.sector(window.lo), tm.sector(window.hi) + 1))


def workload_windows(z_layers, spread_q, min_momentum):
    """Half-widths covering a jet's direction spread, kinks and resolution."""
    halves = {}
    for layer, z in enumerate(z_layers):
        direction = 2 * spread_q * z / 4096
        kink = 4 * KICK / min_momentum * (z - Z_KINK)
        base = math.ceil(direction + kink + 6 * SIGMA)
        for entry in range(4):
            halves[(layer, entry)] = base + 8 * entry
    return halves


def make_workload(seed=11, events=8):
    rng = random.Random(seed)
    spread_q = 18
    min_momentum = 3.0
    windows = workload_windows(GEOMETRY_Z, spread_q, min_momentum)
    tile_values = layer_constants(GEOMETRY_Z)
    frames = config_frames(GEOMETRY_Z, windows, tile_values)
    registers = tm.Registers()
    for word in frames:
        registers.frame(word)
    top = registers.top_active

    seeds_out = []
    hits_out = []
    tag = 0
    # Equal event sizes: event k+1 loads while event k is matched, so its beats
    # must not exceed 13/8 of event k's seeds, not only of its own.
    jets = 7
    for event in range(events):
        while True:
            attempt = workload_event(rng, top, registers.tile_table(), event, jets, spread_q, tag,
                                     min_momentum)
            if attempt is not None:
                break
        seeds, per_layer = attempt
        tag += len(seeds)
        rng.shuffle(seeds)
        seeds_out += seed_beats(event, seeds)
        hits_out += event_beats(rng, event, per_layer)
    return frames, seeds_out, hits_out, 0


def workload_event(rng, top, table, event, jets, spread_q, tag, min_momentum):
    """One event of full 8 x 8 windows, or None when a constraint is missed."""
    used = [set() for _ in range(tm.LAYERS)]
    seeds = []
    per_layer = [[] for _ in range(tm.LAYERS)]
    placed = 0
    tries = 0
    while placed < jets and tries < 400:
        tries += 1
        axis_tx = rng.uniform(-0.22, 0.22)
        axis_ty = rng.uniform(-0.2, 0.2)
        origin = vertex(rng)
        particles = []
        for _ in range(8):
            momentum = rng.uniform(min_momentum, 40.0)
            particles.append(Particle(axis_tx + rng.uniform(-spread_q, spread_q) / 16384,
                                      axis_ty + rng.uniform(-spread_q, spread_q) / 16384,
                                      momentum, rng.choice([-1, 1]), origin))
        jet_seeds = [particle.seed(rng, tag + len(seeds) + index, rng.randint(6500, 7500))
                     for index, particle in enumerate(particles)]
        jet_hits = [[] for _ in range(tm.LAYERS)]
        for particle in particles:
            for layer in range(tm.LAYERS):
                z = top[tm.REG_ZL + layer]
                if layer in (1, 2) and rng.random() < 0.03:
                    continue
                jet_hits[layer].append(particle.measure(rng, z, layer))

        sectors = [set() for _ in range(tm.LAYERS)]
        fits = True
        for jet_seed in jet_seeds:
            for layer, window in enumerate(tm.extrapolate(jet_seed, top)):
                inside = [x for x in jet_hits[layer] if window.lo <= x <= window.hi]
                if len(inside) != len(jet_hits[layer]):
                    fits = False
                sectors[layer] |= touched_sectors(window)
        for layer in range(tm.LAYERS):
            sectors[layer] |= {tm.sector(x) for x in jet_hits[layer]}
            grown = {s + delta for s in sectors[layer] for delta in (-1, 0, 1)}
            if grown & used[layer]:
                fits = False
        if not fits:
            continue
        for layer in range(tm.LAYERS):
            used[layer] |= sectors[layer]
            per_layer[layer] += jet_hits[layer]
        seeds += jet_seeds
        placed += 1
    if placed < jets:
        return None

    # Noise hits go to sectors that no window touches, so every load stays at 12 slots.
    beats_allowed = int(1.3 * len(seeds))
    for layer in range(tm.LAYERS):
        free = [s for s in range(tm.SECTORS) if s not in used[layer] and 4 <= s <= 59]
        target = 4 * (beats_allowed // 4)
        while len(per_layer[layer]) < target:
            s = rng.choice(free)
            per_layer[layer].append(((s << 10) - 32768) + rng.randrange(1024))

    hits = tm.HitEvent(event)
    for layer in range(tm.LAYERS):
        hits.hits[layer] = [tm.hit_word(x, layer) for x in sorted(per_layer[layer])]
    for seed in seeds:
        track = tm.match_track(seed, event, hits, top, table)
        if track.m != 8 or track.n != 8 or track.slots != 12 or track.result.overflow:
            return None
    return seeds, per_layer


# ---------------------------------------------------------------- mixed windows

def mixed_windows(rng):
    halves = {}
    for layer in range(tm.LAYERS):
        for entry in range(16):
            halves[(layer, entry)] = rng.choice([24, 40, 80, 150, 250, 400, 600])
    return halves


def random_seed(rng, tag, ty=None, momentum=None):
    tx = rng.uniform(-0.28, 0.28)
    if ty is None:
        ty = rng.uniform(-0.45, 0.45)
    momentum = momentum or rng.uniform(2.0, 50.0)
    particle = Particle(tx, ty, momentum, rng.choice([-1, 1]), vertex(rng))
    return particle, particle.seed(rng, tag, rng.randint(5000, 8000))


def place_in_window(rng, window, count):
    return [rng.randint(window.lo, window.hi) for _ in range(count)]


def make_mixed(seed=23):
    rng = random.Random(seed)
    windows = mixed_windows(rng)
    tile_values = layer_constants(GEOMETRY_Z, chi2max=300)

    # Shadow writes that a later write or the commit must supersede, and writes that no node takes
    extra = [
        tm.frame_word(tm.OP_WRITE, tm.NODE_ALL, tm.REG_CHI2, 5),
        tm.frame_word(tm.OP_WRITE, 11, tm.REG_CA, 0x7FF),
        tm.frame_word(tm.OP_WRITE, tm.NODE_TOP, 0x48, 0x1234),
        tm.frame_word(tm.OP_WRITE, tm.NODE_ALL, 0x08, 0x5555),
    ]
    frames = config_frames(GEOMETRY_Z, windows, tile_values, extra)
    for tile in range(tm.TILES):
        frames.insert(-1, tm.frame_word(tm.OP_WRITE, tile + 1, tm.REG_CA, tile_values[tm.REG_CA]))
    registers = tm.Registers()
    for word in frames:
        registers.frame(word)
    top = registers.top_active

    tag = 0x100
    events = []
    for maker in (mixed_event_dense, mixed_event_spread):
        seeds, per_layer = maker(rng, top, tag)
        tag += len(seeds)
        events.append((seeds, per_layer))
    seeds, per_layer = mixed_event_stale(rng, top, tag, sorted(events[0][1][2]))
    tag += len(seeds)
    events.append((seeds, per_layer))
    seeds, per_layer = mixed_event_spread(rng, top, tag)
    events.append((seeds, per_layer))

    seeds_out = []
    hits_out = []
    for number, (seeds, per_layer) in enumerate(events):
        seeds_out += seed_beats(number, seeds)
        hits_out += event_beats(rng, number, per_layer, holes=True)
    return frames, seeds_out, hits_out, 0


def mixed_seeds(rng, top, tag, count, per_layer, dense_every=0, boundary_every=0):
    """Seeds with 0 to 8, now and then more, hits in each window, most with their own track."""
    seeds = []
    for index in range(count):
        ty = None
        if index % 7 == 3:
            ty = rng.choice([-32768, 32767, -20000, 30000]) / 16384
        particle, seed = random_seed(rng, tag + index, ty, momentum=rng.uniform(30.0, 80.0))
        windows = tm.extrapolate(seed, top)
        if boundary_every and index % boundary_every == 0:
            edge = ((tm.sector(windows[0].centre) + 1) << 10) - 32768
            seed.x = tm.sat16(seed.x + edge - windows[0].centre)
            windows = tm.extrapolate(seed, top)
        own_track = rng.random() < 0.7
        for layer, window in enumerate(windows):
            wanted = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 8])
            if rng.random() < 0.03:
                wanted = rng.randint(9, 12)
            xs = place_in_window(rng, window, wanted)
            if own_track:
                true = particle.measure(rng, top[tm.REG_ZL + layer], layer)
                if xs:
                    xs[0] = true
                else:
                    xs = [true]
            if dense_every and index % dense_every == 1:
                low = (tm.sector(window.lo) << 10) - 32768
                dense = [rng.randint(low, low + 1023) for _ in range(rng.randint(6, 22))]
                xs += [x for x in dense if not window.lo <= x <= window.hi]
            per_layer[layer] += xs
        seeds.append(seed)
    return seeds


def mixed_event_dense(rng, top, tag):
    per_layer = [[] for _ in range(tm.LAYERS)]
    seeds = mixed_seeds(rng, top, tag, 22, per_layer, dense_every=4, boundary_every=4)
    for layer in range(tm.LAYERS):
        per_layer[layer] += [rng.randint(-32768, 32767) for _ in range(12)]
    return seeds, per_layer


def mixed_event_spread(rng, top, tag):
    per_layer = [[] for _ in range(tm.LAYERS)]
    seeds = mixed_seeds(rng, top, tag, 22, per_layer, dense_every=7, boundary_every=3)

    # Two full 8 x 8 windows and one with empty middle layers
    for index in range(3):
        particle, seed = random_seed(rng, tag + 22 + index)
        for layer, window in enumerate(tm.extrapolate(seed, top)):
            count = 8 if layer in (0, 3) or index < 2 else 0
            per_layer[layer] += place_in_window(rng, window, count)
        seeds.append(seed)

    # Windows clipped at either end of the position range
    for index, edge in enumerate((32700, -32700)):
        particle, seed = random_seed(rng, tag + 25 + index, ty=0.01)
        windows = tm.extrapolate(seed, top)
        seed.x = tm.sat16(seed.x + edge - windows[0].centre)
        for layer, window in enumerate(tm.extrapolate(seed, top)):
            per_layer[layer] += place_in_window(rng, window, rng.randint(1, 5))
        seeds.append(seed)

    for layer in range(tm.LAYERS):
        per_layer[layer] += [rng.randint(-32768, 32767) for _ in range(8)]
    return seeds, per_layer


def mixed_event_stale(rng, top, tag, older_layer2):
    """Layer 2 holds 9 hits at its bottom, and some windows lie above them.

    Those windows load words past the layer's last one, where the event two
    before (same buffer) left hits 8 to 19, so the centres are put on them.
    """
    per_layer = [[] for _ in range(tm.LAYERS)]
    seeds = mixed_seeds(rng, top, tag, 8, per_layer)
    per_layer[2] = [rng.randint(-32768, -31745) for _ in range(9)]
    for index in range(4):
        particle, seed = random_seed(rng, tag + 8 + index, ty=0.0, momentum=30.0)
        target = older_layer2[8 + 3 * index]
        windows = tm.extrapolate(seed, top)
        seed.x = tm.sat16(seed.x + target - windows[2].centre)
        windows = tm.extrapolate(seed, top)
        for layer in (0, 1, 3):
            per_layer[layer] += place_in_window(rng, windows[layer], rng.randint(1, 4))
        seeds.append(seed)
    return seeds, per_layer


# ---------------------------------------------------------------- arithmetic corners

# Layers far apart and a steep stereo angle on every layer, so that the low bits
# of both extrapolation products reach the stored hits, and a chi-square form
# with B * B > 4 * A * C, which goes negative where the two residuals agree.
CORNER_Z = [21000, 29300, 47100, 65535]
CORNER_TAN = [0x2000, 0x7FFF, -0x8000, -0x2000]
CORNER_HALVES = [40, 48, 56, 64, 24, 100, 200, 255, 511, 600, 1000, 2047, 3000, 4000, 4094, 4095]
CORNER_EXTREMES = [-32768, -32767, -2, -1, 0, 1, 32766, 32767]


def corner_tables():
    windows = {(layer, entry): half for layer in range(tm.LAYERS)
               for entry, half in enumerate(CORNER_HALVES)}
    span = CORNER_Z[3] - CORNER_Z[0]
    tile_values = {
        tm.REG_F1: round(65536 * (CORNER_Z[1] - CORNER_Z[0]) / span),
        tm.REG_F2: round(65536 * (CORNER_Z[2] - CORNER_Z[0]) / span),
        tm.REG_CA: 1000,
        tm.REG_CB: -2047 & 0xFFF,
        tm.REG_CC: 1000,
        tm.REG_CHI2: 0xFFF,
        tm.REG_SLOPE: 0xB6D3,
        tm.REG_KQ: 0x0140,
    }
    return windows, tile_values


def window_sectors(windows):
    return [set(range(tm.sector(w.lo), tm.sector(w.hi) + 1)) for w in windows]


def raw_hit(window, corrected):
    """Stored coordinate of a hit whose stereo-corrected position is given, or None outside the window."""
    u = corrected + window.off
    if window.lo <= u <= window.hi and tm.sat16(u - window.off) == corrected:
        return u
    return None


def fine_track(rng, top, table, tag, used):
    """Eight hits a layer in tight clusters along one line, so that every pair predicts
    into the middle clusters and the nearest hit and chi-square turn on the last bits.
    None when no seed fits the free sectors."""
    for _ in range(300):
        seed = tm.Seed(x=rng.randint(-14000, 14000), y=rng.randint(-7000, 7000),
                       tx=rng.randint(-1700, 1700), ty=rng.randint(-4095, 4095),
                       z=rng.randint(-14000, 14000), tag=tag)
        windows = tm.extrapolate(seed, top)
        if any(abs(w.centre) > 31000 for w in windows):
            continue
        sectors = window_sectors(windows)
        if any(sectors[layer] & used[layer] for layer in range(tm.LAYERS)):
            continue
        corrected = [w.centre - w.off for w in windows]
        a = corrected[0] + rng.randint(-4, 4)
        b = corrected[3] + rng.randint(-4, 4) - a
        wanted = [8, 8, 8, 8] if rng.random() < 0.85 else [rng.randint(5, 9) for _ in range(4)]
        clusters = [
            [a + rng.randint(-6, 6) for _ in range(wanted[0])],
            [a + ((b * table.f1) >> 16) + rng.randint(-12, 12) for _ in range(wanted[1])],
            [a + ((b * table.f2) >> 16) + rng.randint(-12, 12) for _ in range(wanted[2])],
            [a + b + rng.randint(-6, 6) for _ in range(wanted[3])],
        ]
        per_layer = [[raw_hit(w, h) for h in cluster] for w, cluster in zip(windows, clusters)]
        if any(u is None for layer in per_layer for u in layer):
            continue
        for layer in range(tm.LAYERS):
            used[layer] |= sectors[layer]
        return seed, per_layer
    return None


def corner_seeds(rng, top, tag, used):
    """Seeds at the ends of every field, whose windows saturate, with hits on and
    beside the window edges."""
    seeds = []
    per_layer = [[] for _ in range(tm.LAYERS)]
    fixed = [
        (32767, 32767, 32767, 32767, -32768),
        (-32768, -32768, -32768, -32768, -32768),
        (32767, -32768, -32768, 32767, 32767),
        (-32768, 32767, 32767, -32768, 32767),
        (0, -32768, 0, 0, 0),
        (0, 32767, 0, -1, -1),
        (-20000, 30000, 1, -30000, -32768),
        (20000, -30000, -1, 30000, 32767),
    ]
    while len(fixed) < 16:
        fixed.append(tuple(rng.choice(CORNER_EXTREMES) for _ in range(5)))
    for index, (x, y, tx, ty, z) in enumerate(fixed):
        seed = tm.Seed(x=x, y=y, tx=tx, ty=ty, z=z, tag=tag + index)
        windows = tm.extrapolate(seed, top)
        for layer, w in enumerate(windows):
            for u in (w.lo - 1, w.lo, (w.lo + w.hi) // 2, w.hi, w.hi + 1, -32768, 32767):
                if -32768 <= u <= 32767:
                    per_layer[layer].append(u)
            used[layer] |= window_sectors(windows)[layer]
        seeds.append(seed)
    return seeds, per_layer


def background(rng, per_layer, used, density):
    """density hits a sector in every sector that no track window touches."""
    for layer in range(tm.LAYERS):
        for s in range(tm.SECTORS):
            if s in used[layer]:
                continue
            base = (s << 10) - 32768
            per_layer[layer] += [base + rng.randrange(1024) for _ in range(density)]


def corner_event_fine(rng, top, table, tag, count, with_corners=False):
    used = [set() for _ in range(tm.LAYERS)]
    seeds = []
    per_layer = [[] for _ in range(tm.LAYERS)]
    if with_corners:
        seeds, per_layer = corner_seeds(rng, top, tag, used)
    while len(seeds) < count:
        made = fine_track(rng, top, table, tag + len(seeds), used)
        if made is None:
            break
        seeds.append(made[0])
        for layer in range(tm.LAYERS):
            per_layer[layer] += made[1][layer]
    background(rng, per_layer, used, 1)
    return seeds, per_layer


def on_step(product, below):
    """True when product >>> 12 lies within 48 of a step, below it or just past it."""
    fraction = product & 0xFFF
    return fraction >= 4096 - 48 if below else fraction < 48


def step_slopes(rng, zl, below):
    """Small slopes and a z that put tx * dz and ty * dz of one layer within 48 of a step
    of the shift by 12, on opposite sides, so that an error in the last bits of either
    product moves the window of that layer by one."""
    while True:
        z = rng.randint(-2000, 2000)
        dz = zl - z
        tx = rng.choice([-5, -4, -3, -2, -1, 1, 2, 3, 4, 5])
        if not on_step(tx * dz, below):
            continue
        slopes = [ty for ty in range(-8, 9) if ty and on_step(ty * dz, not below)]
        if slopes:
            return tx, rng.choice(slopes), z


def corner_event_short(rng, top, tag):
    """One short track a sector, 2 to 5 enumeration cycles each, all 12-slot loads,
    so the tiles take loads back to back while their lanes are still busy. Every
    window has hits on its edges."""
    seeds = []
    per_layer = [[] for _ in range(tm.LAYERS)]
    for s in range(1, tm.SECTORS - 1):
        centre = (s << 10) - 32768 + 512 + rng.randint(-150, 150)
        tx, ty, z = step_slopes(rng, top[tm.REG_ZL + s % tm.LAYERS], s % 8 < 4)
        seed = tm.Seed(x=centre, y=rng.randint(-40, 40), tx=tx, ty=ty, z=z, tag=tag + len(seeds))
        windows = tm.extrapolate(seed, top)
        while True:
            m, n = rng.randint(2, 5), rng.randint(2, 5)
            if m * n > tm.LANES:
                break
        counts = [m, rng.randint(2, 3), rng.randint(2, 3), n]
        for layer, w in enumerate(windows):
            centre_h = w.centre - w.off
            per_layer[layer] += edge_hits(w)
            for _ in range(counts[layer] - 2):
                per_layer[layer].append(raw_hit(w, centre_h + rng.randint(-30, 30)))
        seeds.append(seed)
    return seeds, per_layer


def edge_hits(window):
    """Hits on both window edges and just outside them, so that a window one LSB off
    changes the candidates."""
    return [u for u in (window.lo - 1, window.lo, window.hi, window.hi + 1) if -32768 <= u <= 32767]


def middle_cluster(rng, prediction, rank, above, close):
    """Eight sorted hits 2 to 4 apart whose rank-th one is nearest the prediction, from
    above or below. A close neighbour on the other side lies 1 to 3 further away, so
    that each pair's own prediction decides between the two on the last bits. Otherwise
    it lies 10 to 12 further away and every pair takes the same hit from the same side."""
    gap = rng.randint(3, 5) if close else rng.randint(5, 7)
    apart = rng.randint(1, 3) if close else rng.randint(10, 12)
    nearest = prediction + gap if above else prediction - gap
    other = prediction - gap - apart if above else prediction + gap + apart
    hits = [nearest]
    low = high = nearest
    if (rank > 0) if above else (rank < tm.CAND_DEPTH - 1):
        hits.append(other)
        low, high = min(nearest, other), max(nearest, other)
    while sum(x < nearest for x in hits) < rank:
        low -= rng.randint(2, 4)
        hits.append(low)
    while len(hits) < tm.CAND_DEPTH:
        high += rng.randint(2, 4)
        hits.append(high)
    return sorted(hits)


def corner_event_nearest(rng, top, table, tag, above):
    """One track a sector with all four windows in that sector, tight outer clusters and
    full middle layers. Layer 2's nearest hit lies above the predictions or below them
    for the whole event and layer 1's on the other side, which keeps every chi-square sum
    positive. The nearest ranks step through 0 to 7 with an offset that grows every
    eight tracks, so that tiles taking every eighth track still see every rank."""
    seeds = []
    per_layer = [[] for _ in range(tm.LAYERS)]
    for s in range(1, tm.SECTORS - 1):
        number = len(seeds)
        rank2 = (number + number // 8) % tm.CAND_DEPTH
        rank1 = (3 * number + number // 8 + 1) % tm.CAND_DEPTH
        for _ in range(100):
            seed = tm.Seed(x=(s << 10) - 32768 + rng.randint(350, 670), y=rng.randint(-150, 150),
                           tx=rng.randint(-5, 5), ty=rng.randint(-5, 5), z=rng.randint(-8000, 8000),
                           tag=tag + number)
            windows = tm.extrapolate(seed, top)
            corrected = [w.centre - w.off for w in windows]
            a = corrected[0] + rng.randint(-2, 2)
            b = corrected[3] + rng.randint(-2, 2) - a
            close = rng.random() < 0.5
            clusters = [
                [a + offset for offset in rng.sample(range(-4, 5), tm.CAND_DEPTH)],
                middle_cluster(rng, a + ((b * table.f1) >> 16), rank1, not above, close),
                middle_cluster(rng, a + ((b * table.f2) >> 16), rank2, above, close),
                [a + b + offset for offset in rng.sample(range(-4, 5), tm.CAND_DEPTH)],
            ]
            hits = [[raw_hit(w, h) for h in cluster] for w, cluster in zip(windows, clusters)]
            if all(u is not None and tm.sector(u) == s for layer in hits for u in layer):
                break
        else:
            continue
        seeds.append(seed)
        for layer in range(tm.LAYERS):
            per_layer[layer] += hits[layer]
    return seeds, per_layer


def sweep_seed(rng, top, tag, layer, s, edges):
    """A seed whose window in one layer starts in sector s, with one hit near each window
    centre, and hits on the edges of that layer's window if asked for."""
    tx, ty, z = step_slopes(rng, top[tm.REG_ZL + layer], s % 8 < 4)
    seed = tm.Seed(x=0, y=rng.randint(-40, 40), tx=tx, ty=ty, z=z, tag=tag)
    target = (s << 10) - 32768 + rng.randint(0, 1000)
    seed.x = tm.sat16(target - tm.extrapolate(seed, top)[layer].lo)
    windows = tm.extrapolate(seed, top)
    hits = [[tm.sat16(w.centre + rng.randint(-10, 10))] for w in windows]
    if edges:
        hits[layer] += edge_hits(windows[layer])
    return seed, hits


def corner_event_sweep(rng, top, tag, density):
    """Windows starting in every sector of every layer, in sector order after a lead of
    other seeds, so that most look-ups come after the next event has written that sector
    of the other buffer's index. Successive events differ in density, so their sector
    index entries differ."""
    seeds = []
    per_layer = [[] for _ in range(tm.LAYERS)]
    order = [(rng.randrange(tm.LAYERS), rng.randrange(tm.SECTORS)) for _ in range(40)]
    order += [(layer, s) for s in range(tm.SECTORS) for layer in range(tm.LAYERS)]
    # Edge hits go to every fourth window only, which keeps most loads at 12 slots
    for layer, s in order:
        seed, hits = sweep_seed(rng, top, tag + len(seeds), layer, s, (layer + s) % 4 == 0)
        seeds.append(seed)
        for hit_layer, xs in enumerate(hits):
            per_layer[hit_layer] += xs
    background(rng, per_layer, [set() for _ in range(tm.LAYERS)], density)
    return seeds, per_layer


def make_corners(seed=41):
    rng = random.Random(seed)
    windows, tile_values = corner_tables()
    frames = config_frames(CORNER_Z, windows, tile_values, tangents=CORNER_TAN)
    registers = tm.Registers()
    for word in frames:
        registers.frame(word)
    top = registers.top_active
    table = registers.tile_table()

    events = []
    tag = 0x1000
    makers = [
        lambda tag: corner_event_fine(rng, top, table, tag, 48, with_corners=True),
        lambda tag: corner_event_fine(rng, top, table, tag, 48),
        lambda tag: corner_event_fine(rng, top, table, tag, 48),
        lambda tag: corner_event_fine(rng, top, table, tag, 48),
        lambda tag: corner_event_nearest(rng, top, table, tag, False),
        lambda tag: corner_event_nearest(rng, top, table, tag, True),
        lambda tag: corner_event_nearest(rng, top, table, tag, False),
        lambda tag: corner_event_nearest(rng, top, table, tag, True),
        lambda tag: corner_event_short(rng, top, tag),
        lambda tag: corner_event_sweep(rng, top, tag, 0),
        lambda tag: corner_event_sweep(rng, top, tag, 2),
        lambda tag: corner_event_sweep(rng, top, tag, 0),
    ]
    for maker in makers:
        seeds, per_layer = maker(tag)
        tag += len(seeds)
        events.append((seeds, per_layer))

    # A last event of a third density, loaded while the one before is matched
    per_layer = [[] for _ in range(tm.LAYERS)]
    seeds = []
    for index in range(8):
        particle, made = random_seed(rng, tag + index, ty=rng.uniform(-0.1, 0.1))
        seeds.append(made)
    background(rng, per_layer, [set() for _ in range(tm.LAYERS)], 3)
    events.append((seeds, per_layer))

    seeds_out = []
    hits_out = []
    for number, (seeds, per_layer) in enumerate(events):
        seeds_out += seed_beats(number, seeds)
        hits_out += event_beats(rng, number, per_layer, holes=(number == 1))
    return frames, seeds_out, hits_out, 0


def corner_coverage(case, frames, beats):
    """Counts of the arithmetic and index situations that the corners case must contain."""
    registers = tm.Registers()
    for word in frames:
        registers.frame(word)
    top = registers.top_active
    table = registers.tile_table()
    saturated = set()
    slices = set()
    negative = 0
    full_middle = 0
    cycles = set()
    lookups = set()
    for track in case.tracks:
        if track.skipped:
            continue
        for layer, window in enumerate(track.windows):
            lookups.add((track.position % 2, layer, tm.sector(window.lo)))
        if len(track.buffers[1]) == 8 and len(track.buffers[2]) == 8:
            full_middle += 1
        cycles.add(track.cycles)
        best = tm.best_select(track.buffers, table)
        if best is not None:
            _, i, j, lane = best
            x0, x3 = track.buffers[0][i], track.buffers[3][j]
            d = x3 - x0
            p1 = x0 + ((d * table.f1) >> 16)
            p2 = x0 + ((d * table.f2) >> 16)
            s1 = tm.clamp(track.buffers[1][lane.rank1] - p1, -1023, 1023)
            s2 = tm.clamp(track.buffers[2][lane.rank2] - p2, -1023, 1023)
            if table.ca * s1 * s1 + table.cb * s1 * s2 + table.cc * s2 * s2 < 0:
                negative += 1
    for track_seed in (tm.Seed.decode(beat.data) for beat in beats if not beat.empty):
        for layer in range(tm.LAYERS):
            zl = top[tm.REG_ZL + layer]
            tanl = tm.signed(top[tm.REG_TANL + layer], 16)
            dz = zl - track_seed.z
            slices.add((dz >> 12) & 0x3F)
            xl = track_seed.x + ((track_seed.tx * dz) >> 12)
            yl = track_seed.y + ((track_seed.ty * dz) >> 12)
            off = (tm.sat16(yl) * tanl) >> 15
            # off only passes its range upwards, at yl = tanl = -32768
            for name, value in (("x", xl), ("y", yl), ("off", off)):
                if value != tm.sat16(value):
                    saturated.add(name + ("+" if value > 0 else "-"))
    return {"tracks with 8 hits in both middle layers": full_middle,
            "best pairs with a negative chi-square sum": negative,
            "saturated extrapolation terms": sorted(saturated),
            "distance slices dz[17:12]": len(slices),
            "enumeration cycles": sorted(cycles),
            "index look-ups (buffer, layer, sector)": len(lookups)}


# ---------------------------------------------------------------- event-number rules

def simple_event(rng, top, tag, count, extra_hits=1):
    """Isolated tracks with their own hits and a little noise."""
    seeds = []
    per_layer = [[] for _ in range(tm.LAYERS)]
    for index in range(count):
        particle = Particle(rng.uniform(-0.25, 0.25), rng.uniform(-0.2, 0.2),
                            rng.uniform(3.0, 40.0), rng.choice([-1, 1]), vertex(rng))
        seeds.append(particle.seed(rng, tag + index, rng.randint(6500, 7500)))
        for layer in range(tm.LAYERS):
            x = particle.measure(rng, top[tm.REG_ZL + layer], layer)
            per_layer[layer].append(x)
            for _ in range(rng.randint(0, extra_hits)):
                per_layer[layer].append(tm.sat16(x + rng.randint(-250, 250)))
    return seeds, per_layer


def full_layer_event(rng, top, tag, number):
    """Layer 0 filled to exactly 1,024 hits, with the first seed's window above all of them."""
    particles = []
    while len(particles) < 2:
        particle = Particle(rng.uniform(0.02, 0.2), rng.uniform(-0.2, 0.2),
                            rng.uniform(3.0, 40.0), rng.choice([-1, 1]), vertex(rng))
        if particle.x(top[tm.REG_ZL]) > 4000:
            particles.append(particle)
    particles.sort(key=lambda particle: -particle.x(top[tm.REG_ZL]))
    seeds = [particle.seed(rng, tag + index, rng.randint(6500, 7500))
             for index, particle in enumerate(particles)]
    per_layer = [[] for _ in range(tm.LAYERS)]
    for index, particle in enumerate(particles):
        for layer in range(tm.LAYERS):
            if layer == 0 and index == 0:
                continue
            per_layer[layer].append(particle.measure(rng, top[tm.REG_ZL + layer], layer))
    per_layer[0] += [rng.randint(-30000, -500) for _ in range(tm.MAX_HITS - len(per_layer[0]))]
    return seeds, event_beats(rng, number, per_layer)


def make_events(seed=37):
    rng = random.Random(seed)
    windows = workload_windows(GEOMETRY_Z, 18, 3.0)
    frames = config_frames(GEOMETRY_Z, windows, layer_constants(GEOMETRY_Z))
    registers = tm.Registers()
    for word in frames:
        registers.frame(word)
    top = registers.top_active

    seeds_out = []
    hits_out = []
    tag = 0x200

    def event(number, count, seed_last=True, hit_last=True, hits=True, seeds=True):
        nonlocal tag
        made_seeds, per_layer = simple_event(rng, top, tag, count)
        tag += count
        if hits:
            hits_out.extend(event_beats(rng, number, per_layer, last=hit_last))
        if seeds:
            seeds_out.extend(seed_beats(number, made_seeds, last=seed_last))
        return made_seeds

    # Normal event
    event(0, 3)

    # Hits but no seeds, closed by an empty beat
    event(1, 2, seeds=False)
    seeds_out.append(tm.SeedBeat(0, 1, empty=True))

    # hit_last dropped: the next event's first beat closes it
    event(2, 3, hit_last=False)

    # seed_last dropped: the next event's first seed closes it
    event(3, 3, seed_last=False)

    # Extra seed_last: the seeds after it are older than the next buffer
    made, per_layer = simple_event(rng, top, tag, 4)
    tag += 4
    hits_out.extend(event_beats(rng, 4, per_layer))
    beats = seed_beats(4, made)
    beats[1].last = True
    seeds_out.extend(beats)

    # Normal event
    event(5, 2)

    # Seeds of an event whose hits never came
    event(6, 3, hits=False)

    # Normal event
    event(7, 2)

    # Hits whose seeds never came, released by the next event's seeds
    event(8, 2, seeds=False)
    event(9, 3)

    # An event without hits: one empty beat with hit_last
    made, _ = simple_event(rng, top, tag, 2)
    tag += 2
    hits_out.append(tm.HitBeat(0, 10, last=True))
    seeds_out.extend(seed_beats(10, made))

    # An empty seed event without hits, then numbers that wrap past 15
    seeds_out.append(tm.SeedBeat(0, 11, empty=True))
    for number in (12, 13, 14, 15, 0, 1):
        event(number, 2)

    # Seeds closed by an empty beat of their own event instead of seed_last
    event(2, 3, seed_last=False)
    seeds_out.append(tm.SeedBeat(0, 2, empty=True))

    # A full layer, with a window above its last hit
    made, beats = full_layer_event(rng, top, tag, 3)
    tag += len(made)
    hits_out.extend(beats)
    seeds_out.extend(seed_beats(3, made))
    return frames, seeds_out, hits_out, 0


# ---------------------------------------------------------------- layers at the hit limit

def aimed_particle(rng, top, layer, target):
    """A particle that crosses the layer near x = target."""
    origin = vertex(rng)
    dz = top[tm.REG_ZL + layer] - origin[2]
    return Particle((target - origin[0]) / (4 * dz), rng.uniform(-0.2, 0.2),
                    rng.uniform(10.0, 40.0), rng.choice([-1, 1]), origin)


def sized_beats(layer, xs, sizes):
    """Beats of one layer in x order, holding sizes[i] hits (4 where none is given)."""
    xs = sorted(xs)
    beats = []
    pos = 0
    while pos < len(xs):
        take = sizes[len(beats)] if len(beats) < len(sizes) else 4
        beats.append(tm.beat_data([tm.hit_word(x, layer) for x in xs[pos:pos + take]]
                                  + [None] * (4 - len(xs[pos:pos + take]))))
        pos += take
    return beats


def full_layer_beats(rng, number, per_layer, sizes):
    """Interleaved beats of an event whose layer 0 is packed by sizes."""
    queues = [sized_beats(layer, per_layer[layer], sizes if layer == 0 else []) for layer in range(tm.LAYERS)]
    beats = []
    while any(queues):
        layer = rng.choice([index for index, queue in enumerate(queues) if queue])
        beats.append(tm.HitBeat(queues[layer].pop(0), number))
    beats[-1].last = True
    return beats


def make_full_layer(seed=41):
    """Layer 0 past the 1,024-hit limit and layer 3 exactly at it, with seeds at both ends."""
    rng = random.Random(seed)
    windows = workload_windows(GEOMETRY_Z, 18, 3.0)
    frames = config_frames(GEOMETRY_Z, windows, layer_constants(GEOMETRY_Z))
    registers = tm.Registers()
    for word in frames:
        registers.frame(word)
    top = registers.top_active

    # Layer-0 targets: the lowest word, the last stored word, above every stored hit
    # (where the hits beyond the limit lie), and above every hit of layer 3
    bottom = aimed_particle(rng, top, 0, -27000)
    last_word = aimed_particle(rng, top, 0, 300)
    above = aimed_particle(rng, top, 0, 8500)
    above_layer3 = aimed_particle(rng, top, 3, 20000)
    particles = [bottom, last_word, above, above_layer3]
    seeds = [particle.seed(rng, 0x300 + index, rng.randint(6500, 7500)) for index, particle in enumerate(particles)]

    per_layer = [[] for _ in range(tm.LAYERS)]
    for particle in particles:
        for layer in range(tm.LAYERS):
            if particle is above_layer3 and layer in (0, 3):
                continue
            per_layer[layer].append(particle.measure(rng, top[tm.REG_ZL + layer], layer))
    x_bottom = per_layer[0][0]
    x_last = per_layer[0][1]
    x_above = per_layer[0][2]
    per_layer[0] += [tm.sat16(x_bottom + rng.randint(-60, 60)) for _ in range(2)]
    per_layer[0] += [tm.sat16(x_last + rng.randint(-60, 60)) for _ in range(3)]
    per_layer[0] += [rng.randint(-25000, -3000) for _ in range(tm.MAX_HITS + 1 - len(per_layer[0]))]
    per_layer[0] += [tm.sat16(x_above + rng.randint(-150, 150)) for _ in range(15)]
    per_layer[3] += [rng.randint(-25000, -5000) for _ in range(tm.MAX_HITS - len(per_layer[3]))]

    # A first beat of three hits puts the limit inside a beat
    hits_out = full_layer_beats(rng, 0, per_layer, [3])
    seeds_out = seed_beats(0, seeds)

    tag = 0x310
    for number in (1, 2):
        made, layers = simple_event(rng, top, tag, 3)
        tag += len(made)
        hits_out += event_beats(rng, number, layers)
        seeds_out += seed_beats(number, made)
    return frames, seeds_out, hits_out, 0


def full_layer_coverage(case, hits):
    """Situations at the hit limit that the full_layer case must contain."""
    offered = []
    ends = set()
    for beat in hits:
        slots = [hit for hit in tm.beat_slots(beat.data) if tm.hit_valid(hit)]
        if beat.event == 0 and slots and tm.hit_layer(slots[0]) == 0:
            offered += [tm.hit_x(hit) for hit in slots]
            ends.add(len(offered))
    dropped = offered[tm.MAX_HITS:]
    event = case.hit_events[0]
    tracks = [track for track in case.tracks if track.result.event == 0]
    return {
        "layer-0 hits offered and stored": (len(offered), event.count(0)),
        "layer-3 hits stored": event.count(3),
        "found with its layer-0 hit in word 0":
            sum(t.result.found and t.plans[0].start_word == 0 for t in tracks),
        "found loading the last stored word":
            sum(t.result.found and t.plans[0].start_word == 255 for t in tracks),
        "layer-0 start of 1,024 with dropped hits in the window":
            sum(t.plans[0].start == tm.MAX_HITS and not t.result.overflow
                and any(t.windows[0].lo <= x <= t.windows[0].hi for x in dropped) for t in tracks),
        "layer-3 start of 1,024": sum(t.plans[3].start == tm.MAX_HITS and not t.result.overflow for t in tracks),
        "limit inside a beat": tm.MAX_HITS not in ends,
    }


# ---------------------------------------------------------------- smoke case

def make_small(seed=5):
    """Two events that run on the reset register values."""
    rng = random.Random(seed)
    top = tm.Registers().top_active
    seeds_out = []
    hits_out = []
    tag = 0x10
    for number in range(2):
        seeds = []
        per_layer = [[] for _ in range(tm.LAYERS)]
        for index in range(4):
            particle = Particle(rng.uniform(-0.2, 0.2), rng.uniform(-0.1, 0.1),
                                rng.uniform(30.0, 60.0), rng.choice([-1, 1]),
                                (0.0, 0.0, rng.gauss(0, 100)))
            seeds.append(particle.seed(rng, tag, rng.randint(6500, 7500)))
            tag += 1
            for layer in range(tm.LAYERS):
                x = particle.measure(rng, top[tm.REG_ZL + layer], layer)
                per_layer[layer].append(x)
                if index % 2 == 0:
                    per_layer[layer].append(tm.sat16(x + rng.randint(-40, 40)))
        seeds_out += seed_beats(number, seeds)
        hits_out += event_beats(rng, number, per_layer)
    return [], seeds_out, hits_out, 0


# ---------------------------------------------------------------- files

def write_hex(path, values, digits):
    lines = [f"{value:0{digits}x}" for value in values] or ["0" * digits]
    path.write_text("\n".join(lines) + "\n")


def write_case(name, frames, seeds, hits, flags):
    case = tm.run_case(frames, seeds, hits)
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    results = [track.result.pack() for track in case.tracks]
    counts = [len(frames), len(seeds), len(hits), len(results), flags, 0, 0, 0]
    write_hex(folder / "counts.hex", counts, 8)
    write_hex(folder / "config.hex", frames, 8)
    write_hex(folder / "seeds.hex", [beat.encode() for beat in seeds], 26)
    write_hex(folder / "hits.hex", [beat.encode() for beat in hits], 34)
    write_hex(folder / "expected.hex", results, 16)
    write_hex(folder / "tracks.hex", [track.track_word() for track in case.tracks], 4)
    return case


# ---------------------------------------------------------------- summaries

def throughput(case, seeds, hits):
    """Ideal tracks a million cycles: steady state, and the whole run with loads overlapped."""
    tracks = [track for track in case.tracks if not track.skipped]
    intervals = [track.interval() for track in tracks]
    steady = 1e6 * tm.TILES / (sum(intervals) / len(intervals))

    events = []
    for track in tracks:
        if not events or events[-1][0] != track.result.event:
            events.append([track.result.event, 0, 0])
        events[-1][1] += track.interval()
    for entry in events:
        beats = sum(1 for beat in hits if beat.event == entry[0])
        seed_count = sum(1 for beat in seeds if beat.event == entry[0])
        entry[2] = beats
        entry[1] = max(entry[1] / tm.TILES, seed_count)
    cycles = events[0][2]
    for index, entry in enumerate(events):
        following = events[index + 1][2] if index + 1 < len(events) else 0
        cycles += max(entry[1], following)
    return steady, 1e6 * len(tracks) / cycles


def summary(name, case, frames, seeds, hits):
    results = [track.result for track in case.tracks]
    tracks = case.tracks
    matched = [track for track in tracks if not track.skipped]
    seed_count = sum(1 for beat in seeds if not beat.empty)
    line = (f"{name:9s} frames {len(frames):3d}  seed beats {len(seeds):4d}  hit beats {len(hits):4d}"
            f"  results {len(results):4d}  found {sum(r.found for r in results):4d}"
            f"  overflow {sum(r.overflow for r in results):3d}"
            f"  event errors {sum(r.event_error for r in results):3d}")
    print(line)
    if matched:
        products = sorted({track.m * track.n for track in matched})
        slots16 = sum(track.slots == 16 for track in matched)
        trunc = sum(any(plan.trunc for plan in track.plans) for track in matched)
        deep = sum(any(count > tm.CAND_DEPTH for count in track.inside) for track in matched)
        print(f"{'':9s} m*n values {len(products)} ({products[0]}..{products[-1]})"
              f"  16-slot loads {slots16}  truncated {trunc}  more than 8 in a window {deep}")
    return seed_count


def mixed_coverage(case):
    """Counts of the load situations that the mixed case must contain."""
    starts = set()
    first_slots = set()
    crossing = 0
    not_kept = 0
    stale = 0
    for index, track in enumerate(case.tracks):
        if track.skipped:
            continue
        for layer in range(tm.LAYERS):
            window = track.windows[layer]
            plan = track.plans[layer]
            starts.add(plan.start % 4)
            if tm.sector(window.lo) != tm.sector(window.hi):
                crossing += 1
            hits = buffer_event(case, track)
            numbers = [n for n, hit in enumerate(hits.hits[layer])
                       if window.lo <= tm.hit_x(hit) <= window.hi]
            if numbers:
                first_slots.add(numbers[0] % 4)
            for address, keep, _ in tm.loaded_words(hits, layer, plan, track.slots):
                if keep:
                    continue
                not_kept += 1
                old = stale_word(case, hits, layer, address)
                if any(tm.hit_valid(hit) and window.lo <= tm.hit_x(hit) <= window.hi for hit in old):
                    stale += 1
    edges = sum(1 for track in case.tracks if not track.skipped for window in track.windows
                if tm.sector(window.lo) == 0 or tm.sector(window.hi) == tm.SECTORS - 1)
    return {"start slots": sorted(starts), "first in-window slots": sorted(first_slots),
            "windows in sector 0 or 63": edges,
            "sector-crossing windows": crossing, "words not kept": not_kept,
            "stale words holding in-window hits": stale}


def buffer_event(case, track):
    return case.hit_events[track.position]


def stale_word(case, hits, layer, address):
    """Content of a word left by the last earlier event loaded into the same buffer."""
    position = case.hit_events.index(hits)
    for earlier in range(position - 2, -1, -2):
        old = case.hit_events[earlier]
        if address < old.word_count(layer):
            return old.word(layer, address)
    return [0] * 4


# ---------------------------------------------------------------- main

MAKERS = {
    "small": make_small,
    "workload": make_workload,
    "mixed": make_mixed,
    "events": make_events,
    "corners": make_corners,
    "full_layer": make_full_layer,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("cases", nargs="*", default=list(MAKERS))
    args = parser.parse_args()

    for name in args.cases:
        frames, seeds, hits, flags = MAKERS[name]()
        case = write_case(name, frames, seeds, hits, flags)
        seed_count = summary(name, case, frames, seeds, hits)
        if name == "workload":
            steady, whole = throughput(case, seeds, hits)
            ratio = worst_ratio(seeds, hits)
            print(f"{'':9s} hit beats / seeds {len(hits) / seed_count:.3f}  worst event {ratio:.3f}"
                  f"  ideal tracks per million cycles {steady:,.0f} steady, {whole:,.0f} whole run")
            require(name, ratio <= 1.625 and 300 <= seed_count <= 600, "beats or seed count")
            require(name, all(t.m == 8 and t.n == 8 and t.slots == 12 for t in case.tracks), "full windows")
        if name == "mixed":
            coverage = mixed_coverage(case)
            for key, value in coverage.items():
                print(f"{'':9s} {key}: {value}")
            products = {track.m * track.n for track in case.tracks}
            require(name, {0, 64} <= products, "m*n of 0 and 64")
            require(name, coverage["start slots"] == [0, 1, 2, 3], "every start slot")
            require(name, all(coverage[key] for key in list(coverage)[2:]), "load situations")
            require(name, any(track.slots == 16 for track in case.tracks), "16-slot loads")
            require(name, any(track.result.overflow for track in case.tracks), "overflow")
        if name == "events":
            require(name, any(track.result.event_error for track in case.tracks), "event errors")
            require(name, any(beat.empty and before.event == beat.event and not before.empty
                              and not before.last for before, beat in zip(seeds, seeds[1:])),
                    "an empty beat closing seeds of its own event")
            require(name, any(not track.skipped and buffer_event(case, track).count(0) == tm.MAX_HITS
                              and tm.sector(track.windows[0].lo)
                              > max(tm.sector(tm.hit_x(hit)) for hit in buffer_event(case, track).hits[0])
                              for track in case.tracks),
                    "a window above every hit of a full layer")
        if name == "full_layer":
            coverage = full_layer_coverage(case, hits)
            for key, value in coverage.items():
                print(f"{'':9s} {key}: {value}")
            require(name, coverage["layer-0 hits offered and stored"] == (1040, tm.MAX_HITS), "1,040 hits offered")
            require(name, coverage["layer-3 hits stored"] == tm.MAX_HITS, "a layer of exactly 1,024 hits")
            require(name, all(value for key, value in coverage.items() if key.startswith(("found", "layer-", "limit"))),
                    "every situation at the limit")
        if name == "corners":
            coverage = corner_coverage(case, frames, seeds)
            for key, value in coverage.items():
                print(f"{'':9s} {key}: {value}")
            require(name, coverage["tracks with 8 hits in both middle layers"] >= 80, "full middle layers")
            require(name, coverage["best pairs with a negative chi-square sum"] > 0, "negative sums")
            require(name, len(coverage["saturated extrapolation terms"]) == 5, "saturation of x, y and off")
            require(name, coverage["distance slices dz[17:12]"] >= 16, "distance slices")
            require(name, {2, 3, 4, 5, 13} <= set(coverage["enumeration cycles"]), "short and full tracks")
            require(name, coverage["index look-ups (buffer, layer, sector)"] == 512, "index look-ups")


def require(name, condition, what):
    if not condition:
        sys.exit(f"{name}: case misses {what}")


def worst_ratio(seeds, hits):
    seed_counts = {}
    hit_counts = {}
    for beat in seeds:
        seed_counts[beat.event] = seed_counts.get(beat.event, 0) + (0 if beat.empty else 1)
    for beat in hits:
        hit_counts[beat.event] = hit_counts.get(beat.event, 0) + 1
    return max(hit_counts[event] / seed_counts[event] for event in seed_counts)


if __name__ == "__main__":
    main()
