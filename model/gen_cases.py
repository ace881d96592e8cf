import argparse
import cmath
import math
import os
import random
import sys
from dataclasses import dataclass, field

import ula_model as model

ANGLE_UNIT = 2 * math.pi / 65536
DMRS_SYMBOLS = (2, 11)
ALL_SYMBOLS = tuple(range(model.SYMBOLS))
DATA_SYMBOLS = tuple(s for s in ALL_SYMBOLS if s not in DMRS_SYMBOLS)
DEFAULT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Starting-correction spread by kind: phase, timing and frequency offsets
# (binary angle units) that the host's estimate may be away from the truth.
START_SPREAD = {1: (3000, 3, 30), 2: (800, 2, 12), 3: (300, 1, 6), 4: (150, 1, 3)}


def timing_units(ns):
    return 30e3 * ns * 1e-9 * 65536


def frequency_units(hz):
    return hz * 0.5e-3 / model.SYMBOLS * 65536


@dataclass
class User:
    user: int
    kind: int
    rbs: tuple
    symbols: tuple = DATA_SYMBOLS
    dmrs: tuple = DMRS_SYMBOLS
    phi: float = 0.0
    tau: float = 0.0
    f: float = 0.0
    image: complex = 0j
    map_kind: int = None                 # kind written to the map, if not the signal's
    in_map: bool = True
    signal: bool = True
    start: tuple = None                  # (phi, tau, f, cr, ci) written by the host
    start_spread: tuple = None
    scale: float = 1.0                   # amplitude of the clean signal


@dataclass
class Case:
    name: str
    seed: int
    users: list
    channel: list = None
    sigma: float = 90.0
    notes: list = field(default_factory=list)
    lanes: tuple = (2,)                  # lane counts whose results must agree


# SIGNAL MODEL

def constellation_point(kind, rng):
    half = 1 << (kind - 1)
    step = 1 << (14 - kind)
    a = 2 * rng.randrange(-half, half) + 1
    b = 2 * rng.randrange(-half, half) + 1
    return complex(a * step, b * step)


def true_angle(user, kc, symbol):
    return ANGLE_UNIT * (user.phi + kc * user.tau + symbol * user.f)


def near_start(user, rng):
    """Host estimate near the truth, exact at the middle of the allocation."""
    phase_spread, timing_spread, frequency_spread = user.start_spread or START_SPREAD[user.kind]
    tau0 = round(user.tau) + rng.randint(-timing_spread, timing_spread)
    f0 = round(user.f) + rng.randint(-frequency_spread, frequency_spread)
    kc_mid = 12 * (min(user.rbs) + max(user.rbs) + 1) / 2 - 306
    symbols = user.symbols or ALL_SYMBOLS
    s_mid = (min(symbols) + max(symbols)) / 2
    phi0 = user.phi + (user.tau - tau0) * kc_mid + (user.f - f0) * s_mid
    phi0 = round(phi0) + rng.randint(-phase_spread, phase_spread)
    return phi0 % 65536, tau0, f0, 0, 0


def owners(case):
    table = [[None] * model.RBS for _ in range(model.SYMBOLS)]
    for user in case.users:
        for symbol in tuple(user.symbols) + tuple(user.dmrs):
            for rb in user.rbs:
                table[symbol][rb] = user
    return table


def make_map(case):
    entries = [[(0, 0)] * model.RBS for _ in range(model.SYMBOLS)]
    for user in case.users:
        if not user.in_map:
            continue
        kind = user.kind if user.map_kind is None else user.map_kind
        for symbol in user.symbols:
            for rb in user.rbs:
                entries[symbol][rb] = (user.user, kind)
        for symbol in user.dmrs:
            for rb in user.rbs:
                entries[symbol][rb] = (user.user, model.DMRS_KIND)
    return model.pack_map(entries)


def make_bins(case, rng):
    table = owners(case)
    clean = [[0j] * model.BINS for _ in range(model.SYMBOLS)]
    for symbol in range(model.SYMBOLS):
        for m in range(model.BINS):
            user = table[symbol][m // 12]
            if user is None or not user.signal:
                continue
            kind = user.kind if symbol in user.symbols else 1
            point = constellation_point(kind, rng) * user.scale
            clean[symbol][m] = cmath.exp(1j * true_angle(user, m - 306, symbol)) * point

    bins = []
    for symbol in range(model.SYMBOLS):
        row = []
        for m in range(model.BINS):
            z = clean[symbol][m]
            if m >= 1:
                source = table[symbol][(612 - m) // 12]
                if source is not None and source.signal:
                    rotation = cmath.exp(2j * ANGLE_UNIT * (source.phi + symbol * source.f))
                    z += source.image * rotation * clean[symbol][612 - m].conjugate()
            y = case.channel[m // 12] * z + complex(rng.gauss(0, case.sigma), rng.gauss(0, case.sigma))
            row.append((model.sat16(round(y.real)), model.sat16(round(y.imag))))
        bins.append(row)
    return bins


def make_corrections(case, rng):
    words = [0] * 256
    for user in case.users:
        if user.start is None:
            user.start = near_start(user, rng)
        phi0, tau0, f0, cr0, ci0 = user.start
        words[model.ROTATION_BASE + user.user] = model.pack_rotation(phi0, tau0, f0)
        words[model.IMAGE_BASE + user.user] = model.pack_image(cr0, ci0, phi0, f0)
    for rb in range(model.RBS):
        inverse = 16384 / case.channel[rb]
        words[model.EQUALIZER_BASE + rb] = model.pack_equalizer(
            model.sat16(round(inverse.real)), model.sat16(round(inverse.imag)))
    return words


def random_channel(rng, low=0.75, high=1.3):
    return [cmath.rect(rng.uniform(low, high), rng.uniform(-math.pi, math.pi))
            for _ in range(model.RBS)]


def random_image(rng, low_db=-40.0, high_db=-28.0):
    magnitude = 10 ** (rng.uniform(low_db, high_db) / 20)
    return cmath.rect(magnitude, rng.uniform(-math.pi, math.pi))


# DATASETS

def case_workload():
    rng = random.Random(101)
    layout = [
        (0, 1, range(0, 4), DATA_SYMBOLS, DMRS_SYMBOLS),
        (5, 2, range(4, 10), DATA_SYMBOLS, DMRS_SYMBOLS),
        (12, 3, range(10, 16), DATA_SYMBOLS, DMRS_SYMBOLS),
        (17, 4, range(16, 23), DATA_SYMBOLS, DMRS_SYMBOLS),
        (23, 1, range(23, 27), (0, 1, 3, 4, 5, 6), (2,)),
        (30, 2, range(23, 27), (7, 8, 9, 10, 12, 13), (11,)),
        (38, 4, range(27, 34), DATA_SYMBOLS, DMRS_SYMBOLS),
        (41, 3, range(34, 40), DATA_SYMBOLS, DMRS_SYMBOLS),
        (50, 4, range(40, 46), DATA_SYMBOLS, DMRS_SYMBOLS),
        (63, 2, range(46, 49), DATA_SYMBOLS, DMRS_SYMBOLS),
    ]
    users = []
    for number, kind, rbs, symbols, dmrs in layout:
        users.append(User(number, kind, tuple(rbs), symbols, dmrs,
                          phi=rng.uniform(0, 65536),
                          tau=timing_units(rng.uniform(-15, 15)),
                          f=frequency_units(rng.uniform(-60, 60)),
                          image=random_image(rng)))

    # The QPSK user 23 starts from zero corrections, so its truth stays small.
    users[4].phi = 2500.0
    users[4].tau = timing_units(2.0)
    users[4].f = frequency_units(8.0)
    users[4].start = (0, 0, 0, 0, 0)
    # Kind 7 entries with no signal: processed, never reported.
    users.append(User(45, 1, (49, 50), DATA_SYMBOLS, (), map_kind=7, signal=False))
    return Case("workload", 102, users, random_channel(rng), 90.0,
                ["ten users, QPSK to 256QAM, DMRS (kind 5) in symbols 2 and 11",
                 "user 45 has kind 7 entries only and is not reported"])


def case_image_one_user():
    user = User(9, 3, tuple(range(model.RBS)), phi=12000.0, tau=timing_units(4.0),
                f=frequency_units(25.0), image=complex(0.04, -0.025))
    return Case("image_one_user", 201, [user], random_channel(random.Random(202)), 90.0,
                ["one 64QAM user on all 51 RBs with an image of 0.04 - 0.025j"])


def case_image_three_users():
    rng = random.Random(301)
    user_a = User(2, 2, tuple(range(0, 10)), phi=30000.0, tau=timing_units(6.0),
                  f=frequency_units(-20.0), image=cmath.rect(0.05, math.radians(30)))
    user_c = User(6, 3, tuple(range(10, 20)), phi=50000.0, tau=timing_units(-3.0),
                  f=frequency_units(15.0), image=cmath.rect(0.04, math.radians(-100)))
    user_b = User(4, 4, tuple(range(31, 51)), start=(0, 0, 0, 0, 0))
    return Case("image_three_users", 302, [user_a, user_b, user_c], random_channel(rng), 90.0,
                ["users 2 and 6 image onto user 4, which has no impairment of its own"])


def case_image_timing_frequency():
    user_1 = User(1, 2, tuple(range(0, 25)), phi=20000.0, tau=timing_units(65.0),
                  f=frequency_units(300.0), image=cmath.rect(0.045, math.radians(60)))
    user_2 = User(2, 3, tuple(range(26, 51)), phi=41000.0, tau=timing_units(-40.0),
                  f=frequency_units(-200.0), image=cmath.rect(0.03, math.radians(-140)))
    return Case("image_timing_frequency", 401, [user_1, user_2], random_channel(random.Random(402)), 90.0,
                ["user 1: 65 ns and 300 Hz with an image of 0.045 at 60 degrees",
                 "user 2: -40 ns and -200 Hz with an image of 0.03 at -140 degrees"])


def case_channel_image():
    channel = [1 + 0j] * model.RBS
    channel[1] = 1j
    channel[49] = 1j
    user_a = User(20, 2, (49, 50), phi=3000.0, tau=timing_units(2.0), f=frequency_units(10.0),
                  image=complex(0.05, 0.0))
    user_b = User(21, 4, (0, 1), phi=-5000.0 % 65536, tau=timing_units(-3.0), f=frequency_units(-8.0))
    return Case("channel_image", 501, [user_a, user_b], channel, 90.0,
                ["user 20 on RBs 49 and 50 images 0.05 onto user 21 on RBs 0 and 1",
                 "channel 1 in RBs 0 and 50, j in RBs 1 and 49"])


def case_one_symbol_user():
    rng = random.Random(601)
    single = User(5, 2, tuple(range(10, 20)), symbols=(4,), dmrs=(), phi=9000.0,
                  tau=timing_units(3.0), f=frequency_units(20.0), image=cmath.rect(0.02, 1.0),
                  start=(9400, 5, 0, 0, 0))
    wide = User(9, 3, tuple(range(25, 46)), phi=60000.0, tau=timing_units(-5.0),
                f=frequency_units(-30.0), image=cmath.rect(0.03, -2.0))
    return Case("one_symbol_user", 602, [single, wide], random_channel(rng), 90.0,
                ["user 5 has data in symbol 4 only, so its frequency is held at 0",
                 "and its fitted phase takes up 4 f of the true frequency"])


def case_scale_extremes():
    channel = random_channel(random.Random(902))
    for rb in (0, 47, 48):
        channel[rb] = 1 + 0j
    single = User(5, 2, tuple(range(10, 20)), symbols=(4,), dmrs=(), phi=9000.0,
                  tau=timing_units(3.0), f=frequency_units(20.0), image=cmath.rect(0.02, 1.0),
                  start=(9400, 5, 0, 0, 0))
    wide = User(9, 3, tuple(range(25, 46)), phi=60000.0, tau=timing_units(-5.0),
                f=frequency_units(-30.0), image=cmath.rect(0.03, -2.0))
    weak = User(40, 4, (0,), symbols=(0,), dmrs=(), signal=False, start=(0, 0, 0, 0, 0))
    faint = User(41, 4, (46,), symbols=(7,), dmrs=(), signal=False, start=(0, 0, 0, 0, 0))
    full = User(33, 1, (47, 48), scale=3.9, start=(8192, 0, 0, 0, 0))
    return Case("scale_extremes", 901, [single, wide, weak, faint, full], channel, 90.0,
                ["users 5 and 9 as in one_symbol_user",
                 "users 40 and 41: noise alone on one RB of one symbol, mapped as 256QAM, so their",
                 "reference power is small and their error power close to it",
                 "user 33: QPSK at 3.9 times scale on RBs 47 and 48, starting 45 degrees off, so",
                 "the first pass saturates the rotation"])


def case_kind0_only_user():
    rng = random.Random(701)
    silent = User(7, 1, tuple(range(0, 11)), symbols=ALL_SYMBOLS, dmrs=(), map_kind=0,
                  phi=1000.0)
    normal = User(8, 3, tuple(range(40, 51)), phi=33000.0, tau=timing_units(7.0),
                  f=frequency_units(-12.0))
    return Case("kind0_only_user", 702, [silent, normal], random_channel(rng), 90.0,
                ["user 7 has kind 0 entries only and is not reported",
                 "user 8 mirrors onto user 7 only, so it has no image bins and keeps its coefficient"])


def case_twenty_users():
    rng = random.Random(1001)
    users = []
    for index in range(20):
        users.append(User(3 * index + 1, 1 + index % 4, (2 * index, 2 * index + 1),
                          phi=rng.uniform(0, 65536),
                          tau=timing_units(rng.uniform(-10, 10)),
                          f=frequency_units(rng.uniform(-40, 40)),
                          image=random_image(rng)))
    return Case("twenty_users", 1002, users, random_channel(rng), 90.0,
                ["twenty users on two RBs each (RBs 0 to 39), QPSK to 256QAM in turn",
                 "DMRS (kind 5) in symbols 2 and 11"])


def case_dmrs_image():
    user_a = User(10, 2, (50,), symbols=tuple(s for s in ALL_SYMBOLS if s != 4), dmrs=(4,), phi=7000.0,
                  tau=timing_units(3.0), f=frequency_units(-15.0), image=complex(0.05, 0.0))
    user_b = User(11, 1, (0,), symbols=ALL_SYMBOLS, dmrs=(), phi=52000.0, tau=timing_units(-2.0),
                  f=frequency_units(12.0))
    return Case("dmrs_image", 1101, [user_a, user_b], random_channel(random.Random(1102)), 90.0,
                ["user 10 on RB 50 sends DMRS (kind 5) in symbol 4 and 16QAM in the others,",
                 "with an image of 0.05 onto user 11, which sends QPSK on RB 0 in every symbol"])


def case_empty():
    rng = random.Random(801)
    unmapped = User(3, 2, tuple(range(model.RBS)), phi=5000.0, in_map=False)
    return Case("empty", 802, [unmapped], random_channel(rng), 90.0,
                ["16QAM signal on every RB with an all-zero allocation map"])


# One user on each resource block, so that every image key segment is short.
def one_block_users(rng, empty_block, block_user):
    users = []
    for rb in range(model.RBS):
        number = 5 * rb % 64
        if rb == empty_block:
            users.append(block_user(number))
            continue
        users.append(User(number, 4, (rb,), symbols=ALL_SYMBOLS, dmrs=(),
                          phi=rng.uniform(0, 65536),
                          tau=timing_units(rng.uniform(-10, 10)),
                          f=frequency_units(rng.uniform(-40, 40)),
                          image=random_image(rng)))
    return users


def case_empty_rb():
    rng = random.Random(1201)
    users = one_block_users(rng, 10, lambda number: User(number, 4, (10,), symbols=ALL_SYMBOLS, dmrs=(),
                                                         map_kind=0, signal=False))
    return Case("empty_rb", 1202, users, random_channel(rng), 90.0,
                ["256QAM on every RB, RB b for user 5b mod 64, except RB 10, which is kind 0",
                 "(user 50, noise only) in every symbol, so the image keys of users 13 and 8",
                 "change on consecutive bins at the start of RB 11",
                 "the results are the same at one, two and three lanes"],
                lanes=(1, 2, 3))


def case_dmrs_odd_symbol():
    rng = random.Random(1301)
    users = one_block_users(rng, 10, lambda number: User(
        number, 4, (10,), symbols=tuple(s for s in ALL_SYMBOLS if s != 5), dmrs=(5,),
        phi=rng.uniform(0, 65536), tau=timing_units(rng.uniform(-10, 10)),
        f=frequency_units(rng.uniform(-40, 40)), image=random_image(rng)))
    return Case("dmrs_odd_symbol", 1302, users, random_channel(rng), 90.0,
                ["256QAM on every RB, RB b for user 5b mod 64, except that user 50 on RB 10",
                 "sends DMRS (kind 5) in symbol 5, so in that symbol alone the image keys of",
                 "users 13 and 8 change on consecutive bins at the start of RB 11",
                 "the results are the same at one, two and three lanes"],
                lanes=(1, 2, 3))


def case_hopping_users():
    rng = random.Random(1401)
    parities = ((tuple(range(0, model.SYMBOLS, 2)), 0), (tuple(range(1, model.SYMBOLS, 2)), 32))
    truth = {}
    users = []
    for symbols, offset in parities:
        for rb in range(model.RBS):
            number = (5 * rb + offset) % 64
            if number not in truth:
                truth[number] = dict(phi=rng.uniform(0, 65536), tau=timing_units(rng.uniform(-10, 10)),
                                     f=frequency_units(rng.uniform(-40, 40)), image=random_image(rng))
            if rb == 10:
                users.append(User(number, 4, (rb,), symbols=symbols, dmrs=(), map_kind=0, signal=False,
                                  **truth[number]))
            else:
                users.append(User(number, 4, (rb,), symbols=symbols, dmrs=(), **truth[number]))

    # The host has one estimate for a user, made on its first RB with a signal
    starts = {}
    for user in users:
        if user.signal and user.user not in starts:
            starts[user.user] = near_start(user, rng)
    for user in users:
        user.start = starts[user.user]
    return Case("hopping_users", 1402, users, random_channel(rng), 90.0,
                ["256QAM on every RB: RB b for user 5b mod 64 in even symbols and for user",
                 "5b + 32 mod 64 in odd ones, so most users hop between two RBs; RB 10 is kind 0",
                 "(noise only) in every symbol, so at the start of RB 11 the lanes of even and",
                 "odd symbols flush the image sets of four users (13, 8, 45 and 40) within a few cycles",
                 "the results are the same at one, two and three lanes"],
                lanes=(1, 2, 3))


CASES = [case_workload, case_image_one_user, case_image_three_users, case_image_timing_frequency,
         case_channel_image, case_one_symbol_user, case_kind0_only_user, case_empty, case_scale_extremes,
         case_twenty_users, case_dmrs_image, case_empty_rb, case_dmrs_odd_symbol,
         case_hopping_users]


# BUILD AND WRITE

def build(case):
    rng = random.Random(case.seed)
    map_words = make_map(case)
    corr_words = make_corrections(case, rng)
    bins = make_bins(case, rng)
    result = model.analyze_slot(bins, map_words, corr_words)
    for lanes in case.lanes:
        other = model.analyze_slot(bins, map_words, corr_words, lanes)
        if other["slice_user_beats"] != result["slice_user_beats"]:
            raise ValueError(f"{case.name}: the report at {lanes} lanes differs from the one at two")
    return map_words, corr_words, bins, result


def middle(user):
    symbols = user.symbols or ALL_SYMBOLS
    kc_mid = 12 * (min(user.rbs) + max(user.rbs) + 1) / 2 - 306
    return kc_mid, (min(symbols) + max(symbols)) / 2


def middle_error(user, rot_word):
    """Phase error at the middle of the allocation, binary angle units.

    The table reads bits 15:6 of the angle, so the rotation applied is on
    average 31.5 units short of the word's angle. That is taken off here.
    """
    phi, tau, f, _ = model.unpack_rotation(rot_word)
    kc_mid, s_mid = middle(user)
    fitted = phi + model.to_signed(tau, 16) * kc_mid + model.to_signed(f, 16) * s_mid - 31.5
    true = user.phi + user.tau * kc_mid + user.f * s_mid
    return (fitted - true + 32768) % 65536 - 32768


def user_rows(case, corr_words, result):
    # A user with several entries is described by its first one that sends
    by_number = {}
    for user in case.users:
        if user.user not in by_number or (user.signal and not by_number[user.user].signal):
            by_number[user.user] = user
    rows = []
    for index, number in enumerate(result["users"]):
        user = by_number[number]
        beat_a = result["slice_user_beats"][4 * index]
        beat_b = result["slice_user_beats"][4 * index + 1]
        words = [corr_words] + result["corr_after_solve"]
        rows.append({
            "user": number,
            "kind": user.kind,
            "n": (beat_a >> 34) & 0x3FFF,
            "flags": (beat_a >> 48) & 7,
            "evm_pct": 100.0 * result["evm"][number] / 65536,
            "phi": (beat_b >> 16) & 0xFFFF,
            "tau": model.to_signed(beat_b >> 48, 16),
            "f": model.to_signed(beat_b >> 32, 16),
            "cr": model.to_signed(beat_a, 16),
            "ci": model.to_signed(beat_a >> 16, 16),
            "true": (user.phi % 65536, user.tau, user.f, user.image.real * 32768, user.image.imag * 32768),
            "trace": [middle_error(user, word[model.ROTATION_BASE + number]) for word in words],
        })
    return rows


def format_rows(rows):
    lines = ["user kind     N flags   evm %  |     phi    tau      f     cr     ci  |"
             "  true phi     tau       f      cr      ci  |  middle phase error, start and solves 1 to 4"]
    for row in rows:
        true = row["true"]
        trace = " ".join(f"{value:7.1f}" for value in row["trace"])
        lines.append(
            f"{row['user']:4d} {row['kind']:4d} {row['n']:5d} {row['flags']:5d} {row['evm_pct']:7.3f}  |"
            f" {row['phi']:7d} {row['tau']:6d} {row['f']:6d} {row['cr']:6d} {row['ci']:6d}  |"
            f" {true[0]:9.1f} {true[1]:7.1f} {true[2]:7.1f} {true[3]:7.1f} {true[4]:7.1f}  | {trace}")
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(directory, case, map_words, corr_words, bins, result, rows):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "map.hex"), [f"{word:08x}" for word in map_words])
    host_words = [word if index < model.RECIP_BASE else 0 for index, word in enumerate(corr_words)]
    write_lines(os.path.join(directory, "corr.hex"), [f"{word:016x}" for word in host_words])
    write_lines(os.path.join(directory, "bins.hex"),
                [f"{tag:04x}{data:016x}" for tag, data in model.stream_beats(bins)])
    write_lines(os.path.join(directory, "slice_users.hex"),
                [f"{beat:016x}" for beat in result["slice_user_beats"]])
    write_lines(os.path.join(directory, "res_users.hex"),
                [f"{beat:016x}" for beat in result["res_user_beats"]])
    meta = [f"users {len(result['users'])}", ""]
    meta += [f"note {note}" for note in case.notes]
    meta += [""] + format_rows(rows)
    write_lines(os.path.join(directory, "meta.txt"), meta)


README = """Test cases
==========

The datasets in this folder are made by ``model/gen_cases.py`` from the
reference model ``model/ula_model.py``. Rerun the generator after a change to
either, and never edit the files by hand. Every folder holds one slot.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``map.hex``
     - 256
     - Allocation map words, 8 hex digits
   * - ``corr.hex``
     - 256
     - Corrections words written by the host, 16 hex digits (words 192 to 255 are zero)
   * - ``bins.hex``
     - 4,284
     - Bin beats in stream order, tag (4 hex digits) then data (16 hex digits)
   * - ``slice_users.hex``
     - 4 a user
     - Expected user beats of the slice report
   * - ``res_users.hex``
     - 2 a user
     - Expected user beats of the top report
   * - ``meta.txt``
     - any
     - ``users U`` on the first line, then notes and the fitted and true parameters of every user

The expected-beat files of a dataset with no reported user are empty.
"""


def main():
    parser = argparse.ArgumentParser(description="Write the test datasets.")
    parser.add_argument("--out", default=DEFAULT_DIR, help="output folder")
    parser.add_argument("names", nargs="*", help="datasets to write (all by default)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "README.rst"), "w") as handle:
        handle.write(README)

    for make_case in CASES:
        case = make_case()
        if args.names and case.name not in args.names:
            continue
        map_words, corr_words, bins, result = build(case)
        rows = user_rows(case, corr_words, result)
        write_case(os.path.join(args.out, case.name), case, map_words, corr_words, bins, result, rows)
        print(f"{case.name}: {len(result['users'])} users")
        for line in format_rows(rows):
            print("  " + line)
        sys.stdout.flush()


if __name__ == "__main__":
    main()
