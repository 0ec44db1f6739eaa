# ============================================================================
# test_model.py - hand-computed checks of the reference model
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tm_model as tm  # noqa: E402


def table(f1=0x4000, f2=0xC000, ca=16, cb=-16, cc=16, chi2max=0xFFF, kslope=0x4000, kq=0x100):
    return tm.TileTable(f1, f2, ca, cb, cc, chi2max, kslope, kq)


def event_of(number, layers):
    event = tm.HitEvent(number)
    for layer, xs in enumerate(layers):
        event.hits[layer] = [tm.hit_word(x, layer) for x in xs]
    return event


def seed_beat(event, tag, x=0, y=0, tx=0, ty=0, z=0, last=False):
    return tm.SeedBeat(tm.Seed(x, y, tx, ty, z, tag).encode(), event, last=last)


def hit_beats(event, xs_by_layer, last=True):
    beats = []
    for layer, xs in enumerate(xs_by_layer):
        for pos in range(0, len(xs), 4):
            slots = [tm.hit_word(x, layer) for x in xs[pos:pos + 4]]
            beats.append(tm.HitBeat(tm.beat_data(slots + [None] * (4 - len(slots))), event))
    if not beats:
        beats.append(tm.HitBeat(0, event))
    beats[-1].last = last
    return beats


ONE_HIT = [[0], [0], [0], [0]]


# ---------------------------------------------------------------- package values

def test_package_values():
    assert 2 <= tm.LANES <= 6
    assert tm.TILE_RESET == [0x2AAB, 0xD555, 0x0010, 0x0FF0, 0x0010, 0x0FFF, 0x5762, 0x0100]
    assert tm.TOP_RESET[:64] == [0x40] * 64
    assert tm.TOP_RESET[0x40:0x44] == [23000, 23500, 25500, 26000]
    assert tm.TOP_RESET[0x44:0x48] == [0, 0x0B2E, 0xF4D2, 0]


def test_integer_helpers():
    assert tm.signed(0xFFFF, 16) == -1
    assert tm.signed(0x7FFF, 16) == 32767
    assert tm.signed(0x20000, 18) == -131072
    assert tm.sat16(40000) == 32767
    assert tm.sat16(-40000) == -32768
    assert tm.ceil_div(64, 5) == 13


# ---------------------------------------------------------------- extrapolation

def test_window_index():
    assert tm.window_index(0) == 0
    assert tm.window_index(2047) == 0
    assert tm.window_index(-2048) == 1
    assert tm.window_index(28671) == 13
    assert tm.window_index(30720) == 15
    assert tm.window_index(-32768) == 15


def test_extrapolate_axial_and_stereo():
    top = list(tm.TOP_RESET)
    seed = tm.Seed(x=100, y=200, tx=4096, ty=-2048, z=7000, tag=1)
    windows = tm.extrapolate(seed, top)

    # Layer 0: dz = 16000, xl = 100 + 16000, yl = 200 - 8000, no stereo
    assert (windows[0].off, windows[0].lo, windows[0].hi) == (0, 16036, 16164)

    # Layer 1: dz = 16500, xl = 16600, yl = -8050, off = floor(-8050 * 2862 / 32768) = -704
    assert (windows[1].off, windows[1].centre) == (-704, 15896)
    assert (windows[1].lo, windows[1].hi) == (15832, 15960)


def test_extrapolate_window_entry_and_saturation():
    top = list(tm.TOP_RESET)
    top[tm.REG_WIN + 16 * 3 + 15] = 0xF123
    seed = tm.Seed(x=32000, y=0, tx=16384, ty=-32768, z=0, tag=2)
    windows = tm.extrapolate(seed, top)

    # yl saturates low, xl high, so the axial layer's window sticks at the top
    assert windows[0].hi == 32767
    assert windows[0].lo == 32767 - 0x40
    assert windows[3].half == 0x123
    assert windows[3].lo == 32767 - 0x123


# ---------------------------------------------------------------- loader and index

def test_sector():
    assert tm.sector(-32768) == 0
    assert tm.sector(-31745) == 0
    assert tm.sector(-31744) == 1
    assert tm.sector(-1) == 31
    assert tm.sector(0) == 32
    assert tm.sector(32767) == 63


def test_loader_packs_across_beats():
    slots = [None, tm.hit_word(5, 2), None, tm.hit_word(7, 1)]
    beats = [
        tm.HitBeat(tm.beat_data(slots), 3),
        tm.HitBeat(0, 3),
        tm.HitBeat(tm.beat_data([tm.hit_word(x, 2) for x in (8, 9, 10)] + [None]), 3, last=True),
    ]
    events, unclosed = tm.split_hit_events(beats)
    assert unclosed is None and len(events) == 1

    # The beat's layer is its lowest valid slot's, so hit 7 lands in layer 2
    hits = events[0]
    assert [tm.hit_x(hit) for hit in hits.hits[2]] == [5, 7, 8, 9, 10]
    assert hits.word_count(2) == 2
    assert [tm.hit_x(hit) for hit in hits.word(2, 1)[:1]] == [10]
    assert hits.word(2, 1)[1:] == [0, 0, 0]


def test_event_closes_on_number_change():
    beats = hit_beats(4, ONE_HIT, last=False) + hit_beats(5, ONE_HIT, last=True) + hit_beats(6, ONE_HIT, last=False)
    events, unclosed = tm.split_hit_events(beats)
    assert [event.number for event in events] == [4, 5]
    assert unclosed.number == 6


def test_sector_index():
    # Sectors 2, 2, 5 and 40
    xs = [-30720, -30000, -27648, 8192]
    first = tm.build_index(event_of(0, [xs, [], [], []]), 0)
    assert first[0:3] == [0, 0, 0]
    assert first[3:6] == [2, 2, 2]
    assert first[6] == 3 and first[40] == 3
    assert first[41] == 4 and first[63] == 4


# ---------------------------------------------------------------- candidate load

def window(lo, hi, off=0):
    return tm.Window(lo, hi, off, (lo + hi) // 2, (hi - lo) // 2)


def test_plan_lengths():
    first = [0] * 3 + [2] * 3 + [3] * 35 + [4] * 23
    plan = tm.plan_layer(first, 4, window(-30720, -27648))
    assert (plan.start, plan.end, plan.start_word, plan.need) == (0, 3, 0, 1)

    plan = tm.plan_layer(first, 4, window(8192, 32767))
    assert (plan.start, plan.end, plan.need) == (3, 4, 1)

    plan = tm.plan_layer(first, 4, window(9216, 9300))
    assert (plan.start, plan.end, plan.need) == (4, 4, 0)


def test_need_trunc_and_slots():
    def plan(start, end):
        first = [start] * 33 + [end] * 31
        return tm.plan_layer(first, 999, window(-10, 10))

    assert plan(5, 14).need == 3
    assert plan(3, 16).need == 4 and not plan(3, 16).trunc
    assert plan(3, 17).need == 5 and plan(3, 17).trunc
    assert tm.load_slots([plan(5, 14)] * 4) == 12
    assert tm.load_slots([plan(5, 14)] * 3 + [plan(3, 16)]) == 16


def test_words_past_the_end_are_not_kept():
    hits = event_of(0, [list(range(9)), [], [], []])
    plan = tm.LayerLoad(9, 9, 2, 0, False)
    words = tm.loaded_words(hits, 0, plan, 12)
    assert [(address, keep) for address, keep, _ in words] == [(2, True), (3, False), (4, False)]


def test_fill_candidates():
    words = [
        (0, True, [tm.hit_word(x, 1) for x in (-20, -10, 0, 10)]),
        (1, True, [tm.hit_word(x, 1) for x in (20, 30, 40, 50)]),
        (2, True, [tm.hit_word(60, 1), tm.hit_word(70, 1, valid=False), 0, 0]),
        (3, False, [tm.hit_word(0, 1)] * 4),
    ]
    buffer, inside = tm.fill_candidates(words, window(-20, 60, off=-5))
    assert inside == 9
    assert buffer == [-15, -5, 5, 15, 25, 35, 45, 55]

    buffer, inside = tm.fill_candidates(words, window(-32768, -32760, off=100))
    assert (buffer, inside) == ([], 0)

    saturated = [(0, True, [tm.hit_word(32767, 0), 0, 0, 0])]
    assert tm.fill_candidates(saturated, window(0, 32767, off=-100))[0] == [32767]


# ---------------------------------------------------------------- enumeration

def test_enumeration_cycles():
    assert tm.enumeration_cycles(0, 0, 5) == 1
    assert tm.enumeration_cycles(1, 1, 5) == 1
    assert tm.enumeration_cycles(3, 4, 5) == 3
    assert tm.enumeration_cycles(8, 8, 5) == 13
    assert tm.enumeration_cycles(8, 8, 2) == 32
    assert tm.enumeration_cycles(8, 8, 6) == 11


def test_pair_schedule():
    assert tm.pair_schedule(2, 3, 5) == [[0, 1, 2, 3, 4], [5, None, None, None, None]]
    assert tm.pair_ranks(5, 3) == (1, 2)
    assert tm.pair_ranks(0, 3) == (0, 0)


# ---------------------------------------------------------------- fit lane

def test_nearest_tie_goes_to_lowest_rank():
    assert tm.nearest([10, 20], 15) == (0, -5)
    assert tm.nearest([20, 10], 15) == (0, 5)
    assert tm.nearest([], 15) is None


def test_fit_lane_arithmetic():
    # d = 100, p1 = 25, p2 = 75, r = (5, -5), sum = 400 + 400 + 400
    lane = tm.fit_lane(0, 100, [30], [70], table())
    assert (lane.chi2, lane.d, lane.rank1, lane.rank2) == (1, 100, 0, 0)

    # d = -101 gives p1 = floor(-25.25) = -26 and p2 = floor(-75.75) = -76
    lane = tm.fit_lane(0, -101, [-26], [-76], table())
    assert lane.chi2 == 0

    lane = tm.fit_lane(0, -101, [-25], [-76], table(ca=1024, cb=0, cc=0))
    assert lane.chi2 == 1


def test_fit_lane_clamps():
    # r1 = 2000 clamps to 1023, 16 * 1023^2 >> 10 = 16352, then 4095
    assert tm.fit_lane(0, 0, [2000], [0], table(cb=0, cc=0)).chi2 == 4095

    # A negative sum floors to -2 and clamps to 0
    assert tm.fit_lane(0, 0, [10], [0], table(ca=-16, cb=0, cc=0)).chi2 == 0
    assert tm.fit_lane(0, 0, [-1500], [-1500], table(ca=0, cb=1, cc=0)).chi2 == (1023 * 1023) >> 10


def test_no_middle_hit_no_candidate():
    assert tm.fit_lane(0, 100, [], [70], table()) is None
    assert tm.best_select([[0], [], [70], [100]], table()) is None


# ---------------------------------------------------------------- best select and q/p

def test_best_select_tie_goes_to_lowest_k():
    best = tm.best_select([[0, 0], [25], [75], [100]], table())
    assert best[:3] == (0, 0, 0)
    best = tm.best_select([[0], [25], [75], [100, 100]], table())
    assert best[:3] == (0, 0, 0)

    # Pair k = 1 (i = 0, j = 1) is exact, k = 0 has r = (-10, -30) and chi2 = 11200 >> 10
    assert tm.fit_lane(0, 140, [25], [75], table()).chi2 == 10
    best = tm.best_select([[0], [25], [75], [140, 100]], table())
    assert best[:3] == (1, 0, 1) and best[3].chi2 == 0


def test_momentum():
    assert tm.momentum(1000, 400, table()) == (600, 0)
    assert tm.momentum(-1000, 0, table()) == (-1000, 1)
    assert tm.momentum(1000, 400, table(kq=0x7FFF)) == (32767, 0)
    assert tm.momentum(1000, 400, table(kq=-256)) == (-600, 1)

    # The kink is kept whole: d = 65535 at kslope 0xFFFF gives slope 262136
    assert tm.momentum(65535, -32768, table(kslope=0xFFFF, kq=1)) == ((262136 + 32768) >> 8, 0)
    assert tm.momentum(-65535, 32767, table(kslope=0xFFFF, kq=0x7FFF)) == (-32768, 1)

    # Reset kslope: -10 * 22370 >> 14 = floor(-13.65) = -14
    assert tm.momentum(-10, 0, table(kslope=0x5762)) == (-14, 1)


# ---------------------------------------------------------------- result

def test_result_layout():
    result = tm.Result(tag=0xBEEF, found=True, overflow=False, charge=1, event_error=False,
                       qop=-2, chi2=0x123, ranks=(1, 2, 3, 4), event=9)
    word = result.pack()
    assert word == (0xBEEF | 1 << 16 | 1 << 18 | 0xFFFE << 20 | 0x123 << 36
                    | 1 << 48 | 2 << 51 | 3 << 54 | 4 << 57 | 9 << 60)
    assert tm.Result.unpack(word) == result


def test_result_not_found_defaults():
    word = tm.Result(tag=7, overflow=True, event_error=True, event=15).pack()
    assert word == 7 | 1 << 17 | 1 << 19 | 4095 << 36 | 15 << 60


# ---------------------------------------------------------------- one track, end to end

def test_track_by_hand():
    # Reset tables, a seed at the origin: every window is [-64, 64] with no stereo offset
    top = list(tm.TOP_RESET)
    hits = event_of(0, [[-10, 10], [5], [-3], [0]])
    seed = tm.Seed(0, 0, 0, 0, 0, 0x55)
    track = tm.match_track(seed, 0, hits, top, tm.TileTable.from_registers(tm.TILE_RESET))

    # k = 0: d = 10, p = (-9, -2), r = (14, -1), chi2 = 3376 >> 10 = 3
    # k = 1: d = -10, p = (8, 1), r = (-3, -4), chi2 = 208 >> 10 = 0
    result = track.result
    assert result.found and result.chi2 == 0
    assert result.ranks == (1, 0, 0, 0)
    assert (result.qop, result.charge) == (-14, 1)
    assert (track.m, track.n, track.slots, track.cycles) == (2, 1, 12, 1)


def test_chi2_cut():
    # Only pair k = 0 of the track above, chi2 = 3, and only chi2max bits 11:0 count
    top = list(tm.TOP_RESET)
    regs = list(tm.TILE_RESET)
    hits = event_of(0, [[-10], [5], [-3], [0]])
    seed = tm.Seed(0, 0, 0, 0, 0, 1)

    regs[tm.REG_CHI2] = 0xF002
    track = tm.match_track(seed, 0, hits, top, tm.TileTable.from_registers(regs))
    assert not track.result.found
    assert (track.result.chi2, track.result.qop, track.result.ranks) == (4095, 0, (0, 0, 0, 0))

    regs[tm.REG_CHI2] = 3
    track = tm.match_track(seed, 0, hits, top, tm.TileTable.from_registers(regs))
    assert track.result.found and track.result.chi2 == 3


# ---------------------------------------------------------------- ring registers

def test_ring_shadow_and_commit():
    regs = tm.Registers()
    write = tm.frame_word(tm.OP_WRITE, tm.NODE_TOP, tm.REG_ZL + 1, 12345)
    assert regs.frame(write) == write
    assert regs.top_shadow[tm.REG_ZL + 1] == 12345
    assert regs.top_active[tm.REG_ZL + 1] == 23500

    regs.frame(tm.frame_word(tm.OP_WRITE, tm.NODE_ALL, tm.REG_KQ, 0x0200))
    regs.frame(tm.frame_word(tm.OP_WRITE, 11, tm.REG_KQ, 0x0300))
    regs.frame(tm.frame_word(tm.OP_COMMIT, tm.NODE_TOP))
    assert regs.top_active[tm.REG_ZL + 1] == 12345
    assert regs.tile_table().kq == 0x0200


def test_ring_reads():
    regs = tm.Registers()
    regs.frame(tm.frame_word(tm.OP_WRITE, 4, tm.REG_CA, 0x0ABC))
    reply = regs.frame(tm.frame_word(tm.OP_READ, 4, tm.REG_CA))
    assert reply == tm.frame_word(tm.OP_REPLY, 4, tm.REG_CA, 0x0ABC)
    assert regs.frame(tm.frame_word(tm.OP_READ, 0, 0x60)) == tm.frame_word(tm.OP_REPLY, 0, 0x60, 0)
    unanswered = tm.frame_word(tm.OP_READ, tm.NODE_ALL, tm.REG_CA)
    assert regs.frame(unanswered) == unanswered


def test_tile_tables_must_agree():
    regs = tm.Registers()
    regs.frame(tm.frame_word(tm.OP_WRITE, 2, tm.REG_CA, 1))
    regs.frame(tm.frame_word(tm.OP_COMMIT, 0))
    try:
        regs.tile_table()
    except ValueError:
        return
    raise AssertionError("differing tile tables were accepted")


# ---------------------------------------------------------------- event numbers

def test_event_age():
    assert tm.event_older(3, 5)
    assert not tm.event_older(5, 3)
    assert tm.event_older(9, 0)
    assert not tm.event_older(0, 8)
    assert not tm.event_older(4, 4)


def run(seeds, hits):
    return tm.run_case([], seeds, hits)


def test_empty_event_releases_its_buffer():
    hits = hit_beats(0, ONE_HIT) + hit_beats(1, ONE_HIT)
    seeds = [tm.SeedBeat(0, 0, empty=True), seed_beat(1, 7, last=True)]
    case = run(seeds, hits)
    assert case.released == [(0, True), (1, True)]
    assert len(case.tracks) == 1 and case.tracks[0].result.found


def test_dropped_seed_last():
    hits = hit_beats(0, ONE_HIT) + hit_beats(1, ONE_HIT)
    seeds = [seed_beat(0, 1), seed_beat(0, 2), seed_beat(1, 3, last=True)]
    case = run(seeds, hits)
    assert case.released == [(0, True), (1, True)]
    assert not any(track.result.event_error for track in case.tracks)


def test_extra_seed_last():
    hits = hit_beats(0, ONE_HIT) + hit_beats(1, ONE_HIT)
    seeds = [seed_beat(0, 1, last=True), seed_beat(0, 2, last=True), seed_beat(1, 3, last=True)]
    case = run(seeds, hits)
    errors = [track.result.event_error for track in case.tracks]
    assert errors == [False, True, False]
    skipped = case.tracks[1]
    assert (skipped.slots, skipped.cycles, skipped.result.event, skipped.result.found) == (0, 0, 0, False)
    assert case.registers.top_status == [2, 1]


def test_hits_without_seeds_are_discarded():
    hits = hit_beats(3, ONE_HIT) + hit_beats(4, ONE_HIT)
    case = run([seed_beat(4, 1, last=True)], hits)
    assert case.released == [(3, False), (4, True)]
    assert case.tracks[0].result.found


def test_seeds_without_hits_are_errors():
    hits = hit_beats(5, ONE_HIT)
    case = run([seed_beat(4, 1), seed_beat(4, 2, last=True), seed_beat(5, 3, last=True)], hits)
    assert [track.result.event_error for track in case.tracks] == [True, True, False]
    assert case.released == [(5, True)]


def test_age_window_wraps():
    # Eight events newer releases, seven older is an error
    hits = hit_beats(8, ONE_HIT) + hit_beats(0, ONE_HIT)
    case = run([seed_beat(0, 1, last=True)], hits)
    assert case.released == [(8, False), (0, True)]

    hits = hit_beats(0, ONE_HIT)
    case = run([seed_beat(9, 1, last=True), seed_beat(0, 2, last=True)], hits)
    assert [track.result.event_error for track in case.tracks] == [True, False]


def test_missing_hit_event_waits():
    try:
        run([seed_beat(2, 1, last=True)], hit_beats(1, ONE_HIT))
    except RuntimeError:
        return
    raise AssertionError("a seed with no hit event to match was accepted")


def test_event_without_hits():
    case = run([seed_beat(6, 1, last=True)], [tm.HitBeat(0, 6, last=True)])
    track = case.tracks[0]
    assert not track.result.found and not track.result.event_error
    assert (track.m, track.n, track.slots, track.cycles) == (0, 0, 12, 1)


# ---------------------------------------------------------------- generated cases

def test_case_files_match_the_model():
    cases = tm.REPO / "tests" / "cases"
    folders = sorted(path for path in cases.iterdir() if (path / "counts.hex").exists()) if cases.exists() else []
    for folder in folders:
        assert tm.check_case(folder), folder


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name}: {error}")
    print("model tests", "failed" if failures else "passed")
    sys.exit(1 if failures else 0)
