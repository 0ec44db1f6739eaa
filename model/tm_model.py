# ============================================================================
# tm_model.py - bit-exact reference model of the track matcher
# ============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PKG = REPO / "rtl" / "tm_pkg.sv"

TILES = 8
LAYERS = 4
SECTORS = 64
MAX_HITS = 1024
CAND_DEPTH = 8
TOP_REGS = 72
TILE_REGS = 8
CHI2_MAX = 4095
RESIDUAL_MAX = 1023

OP_WRITE = 0
OP_READ = 1
OP_COMMIT = 2
OP_REPLY = 3
NODE_TOP = 0
NODE_ALL = 15

REG_WIN = 0x00
REG_ZL = 0x40
REG_TANL = 0x44
REG_F1 = 0x00
REG_F2 = 0x01
REG_CA = 0x02
REG_CB = 0x03
REG_CC = 0x04
REG_CHI2 = 0x05
REG_SLOPE = 0x06
REG_KQ = 0x07
REG_STATUS = 0x80


# ---------------------------------------------------------------- package values

def _package_text():
    return PKG.read_text()


def read_lanes(text=None):
    text = text if text is not None else _package_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise RuntimeError(f"LANES not found in {PKG}")
    return int(match.group(1))


def _sv_number(token):
    token = token.strip().replace("_", "")
    match = re.fullmatch(r"(\d+)'([hdb])([0-9a-fA-F]+)", token)
    if not match:
        raise RuntimeError(f"cannot read SystemVerilog number {token!r}")
    width, base, digits = match.groups()
    value = int(digits, {"h": 16, "d": 10, "b": 2}[base])
    return int(width), value


def _split_top(body):
    parts = []
    depth = 0
    start = 0
    for pos, char in enumerate(body):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(body[start:pos])
            start = pos + 1
    parts.append(body[start:])
    return [part.strip() for part in parts if part.strip()]


def read_reset(name, text=None):
    """Reset values of a register map, register 0 first."""
    text = text if text is not None else _package_text()
    match = re.search(name + r"\s*=\s*\{(.*?)\};", text, re.S)
    if not match:
        raise RuntimeError(f"{name} not found in {PKG}")
    body = re.sub(r"//[^\n]*", "", match.group(1))
    values = []
    for part in _split_top(body):
        repeat = re.fullmatch(r"\{\s*(\d+)\s*\{(.*)\}\s*\}", part, re.S)
        if repeat:
            count = int(repeat.group(1))
            width, value = _sv_number(repeat.group(2))
            values.extend([value] * count)
        else:
            width, value = _sv_number(part)
            values.append(value)
    return list(reversed(values))


LANES = read_lanes()
TILE_RESET = read_reset("TILE_RESET")
TOP_RESET = read_reset("TOP_RESET")


# ---------------------------------------------------------------- integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def ceil_div(a, b):
    return -(-a // b)


# ---------------------------------------------------------------- ring registers

def frame_word(op, node, address=0, data=0):
    header = ((op & 3) << 6) | (node & 0xF)
    return header | ((address & 0xFF) << 8) | ((data & 0xFFFF) << 16)


def frame_fields(word):
    header = word & 0xFF
    return header >> 6, header & 0xF, (word >> 8) & 0xFF, (word >> 16) & 0xFFFF


class Registers:
    """Shadow and active register sets of the top node and the eight tile nodes."""

    def __init__(self):
        self.top_shadow = list(TOP_RESET)
        self.top_active = list(TOP_RESET)
        self.tile_shadow = [list(TILE_RESET) for _ in range(TILES)]
        self.tile_active = [list(TILE_RESET) for _ in range(TILES)]
        self.top_status = [0, 0]
        self.tile_status = [0] * TILES

    def _tiles_of(self, node):
        if node == NODE_ALL:
            return list(range(TILES))
        if 1 <= node <= TILES:
            return [node - 1]
        return []

    def write(self, node, address, data):
        if node == NODE_TOP and address < TOP_REGS:
            self.top_shadow[address] = data
        for tile in self._tiles_of(node):
            if address < TILE_REGS:
                self.tile_shadow[tile][address] = data

    def read(self, node, address):
        if node == NODE_TOP:
            if address < TOP_REGS:
                return self.top_shadow[address]
            if REG_STATUS <= address < REG_STATUS + len(self.top_status):
                return self.top_status[address - REG_STATUS]
            return 0
        if 1 <= node <= TILES:
            tile = node - 1
            if address < TILE_REGS:
                return self.tile_shadow[tile][address]
            if address == REG_STATUS:
                return self.tile_status[tile]
            return 0
        return None

    def commit(self):
        self.top_active = list(self.top_shadow)
        self.tile_active = [list(regs) for regs in self.tile_shadow]

    def frame(self, word):
        """Apply one ring frame, return the frame that leaves on ring_out."""
        op, node, address, data = frame_fields(word)
        if op == OP_WRITE:
            self.write(node, address, data)
            return word
        if op == OP_COMMIT:
            self.commit()
            return word
        if op == OP_READ:
            value = self.read(node, address)
            if value is None:
                return word
            return frame_word(OP_REPLY, node, address, value)
        return word

    def tile_table(self):
        """Active tile constants. Results depend on the tile only if tiles differ."""
        first = self.tile_active[0]
        for regs in self.tile_active[1:]:
            if regs != first:
                raise ValueError("tile tables differ, so results depend on the tile chosen")
        return TileTable.from_registers(first)


@dataclass
class TileTable:
    f1: int
    f2: int
    ca: int
    cb: int
    cc: int
    chi2max: int
    kslope: int
    kq: int

    @classmethod
    def from_registers(cls, regs):
        return cls(
            f1=regs[REG_F1],
            f2=regs[REG_F2],
            ca=signed(regs[REG_CA], 12),
            cb=signed(regs[REG_CB], 12),
            cc=signed(regs[REG_CC], 12),
            chi2max=regs[REG_CHI2] & 0xFFF,
            kslope=regs[REG_SLOPE],
            kq=signed(regs[REG_KQ], 16),
        )


# ---------------------------------------------------------------- seed format

@dataclass
class Seed:
    x: int
    y: int
    tx: int
    ty: int
    z: int
    tag: int

    def encode(self):
        fields = [self.x, self.y, self.tx, self.ty, self.z, self.tag]
        word = 0
        for index, value in enumerate(fields):
            word |= (value & 0xFFFF) << (16 * index)
        return word

    @classmethod
    def decode(cls, data):
        part = [(data >> (16 * index)) & 0xFFFF for index in range(6)]
        return cls(signed(part[0], 16), signed(part[1], 16), signed(part[2], 16),
                   signed(part[3], 16), signed(part[4], 16), part[5])


@dataclass
class SeedBeat:
    data: int
    event: int
    last: bool = False
    empty: bool = False

    def encode(self):
        return (self.data & ((1 << 96) - 1)) | ((self.event & 0xF) << 96) \
            | (int(self.last) << 100) | (int(self.empty) << 101)


@dataclass
class HitBeat:
    data: int
    event: int
    last: bool = False

    def encode(self):
        return (self.data & ((1 << 128) - 1)) | ((self.event & 0xF) << 128) | (int(self.last) << 132)


# ---------------------------------------------------------------- hit format

def hit_word(x, layer, valid=True):
    return (x & 0xFFFF) | ((layer & 3) << 29) | (int(valid) << 31)


def hit_valid(hit):
    return (hit >> 31) & 1 == 1


def hit_x(hit):
    return signed(hit, 16)


def hit_layer(hit):
    return (hit >> 29) & 3


def beat_data(slots):
    """Pack four 32-bit slots (slot 0 lowest), None for an empty slot."""
    data = 0
    for index, hit in enumerate(slots):
        if hit is not None:
            data |= (hit & 0xFFFFFFFF) << (32 * index)
    return data


def beat_slots(data):
    return [(data >> (32 * index)) & 0xFFFFFFFF for index in range(4)]


# ---------------------------------------------------------------- extrapolation and window

@dataclass
class Window:
    lo: int
    hi: int
    off: int
    centre: int
    half: int


def window_index(ty):
    return min(15, abs(ty) >> 11)


def extrapolate(seed, top):
    """Window of each layer in stored (stereo-corrected) coordinates."""
    windows = []
    entry = window_index(seed.ty)
    for layer in range(LAYERS):
        zl = top[REG_ZL + layer]
        tanl = signed(top[REG_TANL + layer], 16)
        dz = zl - seed.z
        xl = sat16(seed.x + ((seed.tx * dz) >> 12))
        yl = sat16(seed.y + ((seed.ty * dz) >> 12))
        off = sat16((yl * tanl) >> 15)
        centre = sat16(xl + off)
        half = top[REG_WIN + 16 * layer + entry] & 0xFFF
        windows.append(Window(sat16(centre - half), sat16(centre + half), off, centre, half))
    return windows


# ---------------------------------------------------------------- hit loader and sector index

def sector(x):
    return (x + 32768) >> 10


@dataclass
class HitEvent:
    number: int
    hits: list = field(default_factory=lambda: [[] for _ in range(LAYERS)])
    dropped: int = 0
    index: dict = field(default_factory=dict, repr=False)

    def count(self, layer):
        return len(self.hits[layer])

    def word_count(self, layer):
        return ceil_div(self.count(layer), 4)

    def word(self, layer, address):
        """Stored word as four slots, 0 for an empty slot."""
        hits = self.hits[layer][4 * address:4 * address + 4]
        return hits + [0] * (4 - len(hits))


def load_beat(event, data):
    valid = [hit for hit in beat_slots(data) if hit_valid(hit)]
    if not valid:
        return
    layer = hit_layer(valid[0])
    for hit in valid:
        if event.count(layer) < MAX_HITS:
            event.hits[layer].append(hit)
        else:
            event.dropped += 1


def split_hit_events(beats):
    """Events of the hit stream, closed by hit_last or by a changed event number."""
    events = []
    current = None
    for beat in beats:
        if current is not None and beat.event != current.number:
            events.append(current)
            current = None
        if current is None:
            current = HitEvent(beat.event)
        load_beat(current, beat.data)
        if beat.last:
            events.append(current)
            current = None
    return events, current


def build_index(event, layer):
    """first[s] for s = 0..63, set by the first stored hit with sector >= s."""
    if layer not in event.index:
        event.index[layer] = _first_hits(event, layer)
    return event.index[layer]


def _first_hits(event, layer):
    count = event.count(layer)
    first = [None] * SECTORS
    for number, hit in enumerate(event.hits[layer]):
        top = sector(hit_x(hit))
        for s in range(top + 1):
            if first[s] is None:
                first[s] = number
    return [count if value is None else value for value in first]


# ---------------------------------------------------------------- candidate load

@dataclass
class LayerLoad:
    start: int
    end: int
    start_word: int
    need: int
    trunc: bool


def plan_layer(first, count, window):
    low_sector = sector(window.lo)
    high_sector = sector(window.hi)
    start = first[low_sector]
    end = count if high_sector == SECTORS - 1 else first[high_sector + 1]
    start_word = start >> 2
    need = ((end - 1) >> 2) - start_word + 1 if end > start else 0
    return LayerLoad(start, end, start_word, need, need > 4)


def load_slots(plans):
    return 16 if any(plan.need > 3 for plan in plans) else 12


def loaded_words(event, layer, plan, slots):
    """(address, keep, word) of each word that the load brings for one layer."""
    words = []
    kept_words = event.word_count(layer)
    for k in range(slots // LAYERS):
        address = (plan.start_word + k) & 0x1FF
        keep = address < kept_words
        words.append((address, keep, event.word(layer, address) if keep else [0] * 4))
    return words


def fill_candidates(words, window):
    """Window filter and stereo correction on write, returns (buffer, in-window count)."""
    buffer = []
    inside = 0
    for _, keep, slots in words:
        if not keep:
            continue
        for hit in slots:
            if not hit_valid(hit):
                continue
            x = hit_x(hit)
            if window.lo <= x <= window.hi:
                inside += 1
                if len(buffer) < CAND_DEPTH:
                    buffer.append(sat16(x - window.off))
    return buffer, inside


# ---------------------------------------------------------------- pair enumeration

def enumeration_cycles(m, n, lanes=LANES):
    return max(1, ceil_div(m * n, lanes))


def pair_schedule(m, n, lanes=LANES):
    """Per cycle, per lane, the pair index k or None."""
    cycles = []
    for t in range(enumeration_cycles(m, n, lanes)):
        row = []
        for lane in range(lanes):
            k = t * lanes + lane
            row.append(k if k < m * n else None)
        cycles.append(row)
    return cycles


def pair_ranks(k, n):
    return k // n, k % n


# ---------------------------------------------------------------- fit lane

@dataclass
class LaneResult:
    chi2: int
    d: int
    rank1: int
    rank2: int


def nearest(buffer, prediction):
    """Rank of the hit nearest the prediction, lowest rank on a tie."""
    best = None
    for rank, x in enumerate(buffer):
        residual = x - prediction
        if best is None or abs(residual) < abs(best[1]):
            best = (rank, residual)
    return best


def fit_lane(x0, x3, middle1, middle2, table):
    d = x3 - x0
    p1 = x0 + ((d * table.f1) >> 16)
    p2 = x0 + ((d * table.f2) >> 16)
    near1 = nearest(middle1, p1)
    near2 = nearest(middle2, p2)
    if near1 is None or near2 is None:
        return None
    s1 = clamp(near1[1], -RESIDUAL_MAX, RESIDUAL_MAX)
    s2 = clamp(near2[1], -RESIDUAL_MAX, RESIDUAL_MAX)
    total = table.ca * s1 * s1 + table.cb * s1 * s2 + table.cc * s2 * s2
    chi2 = clamp(total >> 10, 0, CHI2_MAX)
    return LaneResult(chi2, d, near1[0], near2[0])


# ---------------------------------------------------------------- best select, q/p

def best_select(buffers, table):
    """Best pair (k, i, j, LaneResult) over all pairs in k order, lowest k on a tie."""
    m = len(buffers[0])
    n = len(buffers[3])
    best = None
    for k in range(m * n):
        i, j = pair_ranks(k, n)
        lane = fit_lane(buffers[0][i], buffers[3][j], buffers[1], buffers[2], table)
        if lane is None:
            continue
        if best is None or lane.chi2 < best[3].chi2:
            best = (k, i, j, lane)
    return best


def momentum(d, tx, table):
    slope = (d * table.kslope) >> 14
    kink = slope - tx
    qop = sat16((kink * table.kq) >> 8)
    return qop, int(qop < 0)


# ---------------------------------------------------------------- result

@dataclass
class Result:
    tag: int
    found: bool = False
    overflow: bool = False
    charge: int = 0
    event_error: bool = False
    qop: int = 0
    chi2: int = CHI2_MAX
    ranks: tuple = (0, 0, 0, 0)
    event: int = 0

    def pack(self):
        word = self.tag & 0xFFFF
        word |= int(self.found) << 16
        word |= int(self.overflow) << 17
        word |= (self.charge & 1) << 18
        word |= int(self.event_error) << 19
        word |= (self.qop & 0xFFFF) << 20
        word |= (self.chi2 & 0xFFF) << 36
        for layer, rank in enumerate(self.ranks):
            word |= (rank & 7) << (48 + 3 * layer)
        word |= (self.event & 0xF) << 60
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            tag=word & 0xFFFF,
            found=bool((word >> 16) & 1),
            overflow=bool((word >> 17) & 1),
            charge=(word >> 18) & 1,
            event_error=bool((word >> 19) & 1),
            qop=signed(word >> 20, 16),
            chi2=(word >> 36) & 0xFFF,
            ranks=tuple((word >> (48 + 3 * layer)) & 7 for layer in range(LAYERS)),
            event=(word >> 60) & 0xF,
        )


# ---------------------------------------------------------------- one track

@dataclass
class Track:
    result: Result
    slots: int
    cycles: int
    m: int = 0
    n: int = 0
    skipped: bool = False
    windows: list = None
    plans: list = None
    inside: list = None
    buffers: list = None
    position: int = -1

    def track_word(self):
        return (self.cycles & 0xFF) | ((self.slots & 0xFF) << 8)

    def interval(self):
        return max(self.cycles, self.slots)


def skipped_track(seed, event):
    return Track(Result(tag=seed.tag, event_error=True, event=event), slots=0, cycles=0, skipped=True)


def match_track(seed, event_number, hits, top, table):
    windows = extrapolate(seed, top)
    plans = []
    for layer in range(LAYERS):
        first = build_index(hits, layer)
        plans.append(plan_layer(first, hits.count(layer), windows[layer]))
    slots = load_slots(plans)

    buffers = []
    inside = []
    for layer in range(LAYERS):
        words = loaded_words(hits, layer, plans[layer], slots)
        buffer, count = fill_candidates(words, windows[layer])
        buffers.append(buffer)
        inside.append(count)

    overflow = any(count > CAND_DEPTH for count in inside) or any(plan.trunc for plan in plans)
    m, n = len(buffers[0]), len(buffers[3])
    result = Result(tag=seed.tag, overflow=overflow, event=event_number)

    best = best_select(buffers, table)
    if best is not None and best[3].chi2 <= table.chi2max:
        k, i, j, lane = best
        qop, charge = momentum(lane.d, seed.tx, table)
        result.found = True
        result.qop = qop
        result.charge = charge
        result.chi2 = lane.chi2
        result.ranks = (i, lane.rank1, lane.rank2, j)

    return Track(result, slots, enumeration_cycles(m, n), m, n, False, windows, plans, inside, buffers)


# ---------------------------------------------------------------- dispatch and event numbers

def event_older(seed_event, buffer_event):
    return 1 <= (buffer_event - seed_event) % 16 <= 7


class Dispatch:
    """Pairs the seed stream with the closed hit events in order."""

    def __init__(self, hit_events, registers):
        self.buffers = list(hit_events)
        self.head = 0
        self.registers = registers
        self.open_event = None
        self.bound = False
        self.tracks = []
        self.released = []

    def _release(self, matched):
        self.released.append((self.buffers[self.head].number, matched))
        self.head += 1

    def _close_seed_event(self):
        if self.bound:
            self._release(True)
        self.open_event = None
        self.bound = False

    def _head_for(self, seed_event):
        """Buffer that a seed of seed_event matches in, or None for an event error."""
        while True:
            if self.bound:
                return self.buffers[self.head]
            if self.head >= len(self.buffers):
                raise RuntimeError(f"seed event {seed_event} waits for a hit event that never closes")
            buffer = self.buffers[self.head]
            if buffer.number == seed_event:
                self.bound = True
                return buffer
            if event_older(seed_event, buffer.number):
                return None
            self._release(False)

    def beat(self, beat):
        if self.open_event is not None and beat.event != self.open_event:
            self._close_seed_event()
        self.open_event = beat.event

        buffer = self._head_for(beat.event)
        if not beat.empty:
            seed = Seed.decode(beat.data)
            if buffer is None:
                track = skipped_track(seed, beat.event)
                self.registers.top_status[0] |= 2
                self.registers.top_status[1] = min(0xFFFF, self.registers.top_status[1] + 1)
            else:
                top = self.registers.top_active
                track = match_track(seed, beat.event, buffer, top, self.registers.tile_table())
                track.position = self.head
            self.tracks.append(track)

        if beat.last or beat.empty:
            self._close_seed_event()


# ---------------------------------------------------------------- whole case

@dataclass
class CaseResult:
    tracks: list
    ring_out: list
    hit_events: list
    released: list
    registers: Registers


def run_case(frames, seed_beats, hit_beats, registers=None):
    registers = registers or Registers()
    ring_out = [registers.frame(word) for word in frames]

    hit_events, unclosed = split_hit_events(hit_beats)
    for event in hit_events:
        if event.dropped:
            registers.top_status[0] |= 4

    dispatch = Dispatch(hit_events, registers)
    for beat in seed_beats:
        dispatch.beat(beat)
    return CaseResult(dispatch.tracks, ring_out, hit_events, dispatch.released, registers)


# ---------------------------------------------------------------- case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split() if line]


def read_case(folder):
    folder = Path(folder)
    counts = read_hex(folder / "counts.hex")
    frames = read_hex(folder / "config.hex")[:counts[0]]
    seeds = []
    for value in read_hex(folder / "seeds.hex")[:counts[1]]:
        seeds.append(SeedBeat(value & ((1 << 96) - 1), (value >> 96) & 0xF,
                              bool((value >> 100) & 1), bool((value >> 101) & 1)))
    hits = []
    for value in read_hex(folder / "hits.hex")[:counts[2]]:
        hits.append(HitBeat(value & ((1 << 128) - 1), (value >> 128) & 0xF, bool((value >> 132) & 1)))
    expected = read_hex(folder / "expected.hex")[:counts[3]]
    tracks = read_hex(folder / "tracks.hex")[:counts[3]]
    return frames, seeds, hits, expected, tracks


def check_case(folder):
    """Rerun a case folder through the model and compare with its expected files."""
    frames, seeds, hits, expected, tracks = read_case(folder)
    case = run_case(frames, seeds, hits)
    results = [track.result.pack() for track in case.tracks]
    words = [track.track_word() for track in case.tracks]
    return results == expected and words == tracks


if __name__ == "__main__":
    import sys
    failed = [folder for folder in sys.argv[1:] if not check_case(folder)]
    for folder in failed:
        print(f"mismatch in {folder}")
    sys.exit(1 if failed else 0)
