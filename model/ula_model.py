import math

SYMBOLS = 14
BINS = 612
WORDS = 153
RBS = 51
FIT_PASSES = 4
DATA_KINDS = (1, 2, 3, 4)
DMRS_KIND = 5
SOURCE_KINDS = DATA_KINDS + (DMRS_KIND,)

# Bin i has its image at IMAGE_SUM - i. The tests move it to show that a
# wrong pairing is caught.
IMAGE_SUM = 612

# CORRECTIONS MEMORY WORDS
ROTATION_BASE = 0
IMAGE_BASE = 64
EQUALIZER_BASE = 128
RECIP_BASE = 192


# BASIC ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return value & 0xFFFF


# TABLES

COS_TABLE = [math.floor(16384 * math.cos(2 * math.pi * a / 1024) + 0.5) for a in range(1024)]
SIN_TABLE = [math.floor(16384 * math.sin(2 * math.pi * a / 1024) + 0.5) for a in range(1024)]

# R(n) is only read at n = a*a + b*b with a and b odd, so 2 <= n <= 450.
R_TABLE = [0] + [math.floor(2 ** 22 / (2 * math.pi * n) + 0.5) for n in range(1, 451)]


def table_c(angle):
    return COS_TABLE[(angle >> 6) & 1023]


def table_s(angle):
    return SIN_TABLE[(angle >> 6) & 1023]


def table_r(n):
    return R_TABLE[n]


# BIN STORE LAYOUT

def bank_address(symbol, word):
    if word < 77:
        lower = 77 * symbol + word
        if lower < 54:
            return 8, lower
        return (lower - 54) // 256, (lower - 54) % 256
    upper = 76 * symbol + (word - 77)
    if upper < 1024:
        return 4 + upper // 256, upper % 256
    return 8, 54 + upper - 1024


def pack_bin(i_value, q_value):
    return (i_value & 0xFFFF) | ((q_value & 0xFFFF) << 16)


def unpack_bin(value):
    return to_signed(value, 16), to_signed(value >> 16, 16)


def bin_value(bins, symbol, index):
    value = bins[symbol][index]
    if isinstance(value, complex):
        i_value = int(value.real)
        q_value = int(value.imag)
    else:
        i_value = int(value[0])
        q_value = int(value[1])
    if not (-32768 <= i_value <= 32767 and -32768 <= q_value <= 32767):
        raise ValueError(f"bin {index} of symbol {symbol} exceeds 16 bits")
    return i_value, q_value


def store_word(bins, symbol, word):
    value = 0
    for j in range(4):
        value |= pack_bin(*bin_value(bins, symbol, 4 * word + j)) << (32 * j)
    return value


def store_banks(bins):
    banks = [[None] * 256 for _ in range(9)]
    for symbol in range(SYMBOLS):
        for word in range(WORDS):
            bank, address = bank_address(symbol, word)
            banks[bank][address] = store_word(bins, symbol, word)
    return banks


def stream_beats(bins):
    beats = []
    for symbol in range(SYMBOLS):
        for beat in range(BINS // 2):
            tag = beat | (symbol << 9)
            low = pack_bin(*bin_value(bins, symbol, 2 * beat))
            high = pack_bin(*bin_value(bins, symbol, 2 * beat + 1))
            beats.append((tag, low | (high << 32)))
    return beats


# ALLOCATION MAP

def map_address(symbol, rb):
    return 17 * symbol + rb // 3


def map_entry(map_words, symbol, rb):
    field = (map_words[map_address(symbol, rb)] >> (10 * (rb % 3))) & 0x3FF
    return field & 0x3F, (field >> 6) & 0x7


def pack_map(entries):
    words = [0] * 256
    for symbol in range(SYMBOLS):
        for rb in range(RBS):
            user, kind = entries[symbol][rb]
            field = (user & 0x3F) | ((kind & 0x7) << 6)
            words[map_address(symbol, rb)] |= field << (10 * (rb % 3))
    return words


# CORRECTIONS WORDS

def pack_rotation(phi, tau, f, flags=0):
    return wrap16(phi) | (wrap16(tau) << 16) | (wrap16(f) << 32) | ((flags & 0x3F) << 48)


def unpack_rotation(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF, (word >> 48) & 0x3F


def pack_image(cr, ci, phi, f):
    return wrap16(cr) | (wrap16(ci) << 16) | (wrap16(phi) << 32) | (wrap16(f) << 48)


def unpack_image(word):
    cr = to_signed(word, 16)
    ci = to_signed(word >> 16, 16)
    return cr, ci, (word >> 32) & 0xFFFF, (word >> 48) & 0xFFFF


def pack_equalizer(wr, wi):
    return wrap16(wr) | (wrap16(wi) << 16)


def unpack_equalizer(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_recip(pairs):
    word = 0
    for index, (value, exponent) in enumerate(pairs):
        word |= ((value & 0x7FFF) | ((exponent & 0x3F) << 15)) << (21 * index)
    return word


def unpack_recip(word):
    pairs = []
    for index in range(3):
        field = word >> (21 * index)
        pairs.append((field & 0x7FFF, to_signed(field >> 15, 6)))
    return pairs


# SUMS LAYOUTS
# Each field: name, low bit, width, signed.

OWN_FIT_FIELDS = (
    ("N", 0, 14, False),
    ("K", 14, 23, True),
    ("S", 37, 17, False),
    ("KK", 54, 30, False),
    ("SS", 84, 21, False),
    ("E", 105, 29, True),
    ("EK", 134, 38, True),
    ("ES", 172, 32, True),
)

OWN_EVM_FIELDS = (
    ("N", 0, 14, False),
    ("ERR", 14, 48, False),
    ("REF", 62, 48, False),
)

IMAGE_FIELDS = (
    ("NI", 0, 14, False),
    ("CR", 14, 48, True),
    ("CI", 62, 48, True),
    ("P", 110, 48, False),
)


def pack_sums(layout, values):
    word = 0
    for name, low, width, _ in layout:
        word |= (values.get(name, 0) & ((1 << width) - 1)) << low
    return word


def unpack_sums(layout, word):
    values = {}
    for name, low, width, is_signed in layout:
        field = (word >> low) & ((1 << width) - 1)
        values[name] = to_signed(field, width) if is_signed else field
    return values


def add_sums(layout, word_a, word_b):
    # Every field wraps in its own width, as the sums memory adds it.
    total = 0
    for name, low, width, _ in layout:
        mask = (1 << width) - 1
        total |= ((((word_a >> low) & mask) + ((word_b >> low) & mask)) & mask) << low
    return total


# PER-BIN ARITHMETIC

def bin_step(symbol, m, y, y_mirror, own_entry, mirror_entry, w_own, w_mirror,
             rot_word, image_word, evm_pass=False):
    """Every intermediate value of one bin.

    y and y_mirror are (I, Q) of bins m and IMAGE_SUM - m, w_own and
    w_mirror the (real, imaginary) equalizer coefficients of their resource
    blocks, rot_word the rotation word of the own user B and image_word the
    image word of the mirror owner A. Entries are (user, kind). For bins of
    a kind outside 1 to 4 the slicing values are None, because the hardware
    computes them but never uses them.
    """
    user_b, kind = own_entry
    user_a, mirror_kind = mirror_entry
    kc = m - 306
    image = m >= 1 and mirror_kind in SOURCE_KINDS
    data = kind in DATA_KINDS
    out = {"symbol": symbol, "m": m, "kc": kc, "r": m // 12,
           "r_mirror": (IMAGE_SUM - m) // 12 if m >= 1 else None,
           "user_b": user_b, "kind": kind, "user_a": user_a, "mirror_kind": mirror_kind,
           "image": image, "data": data}

    # equalization
    yr, yi = y
    wr, wi = w_own
    zr = sat16((yr * wr - yi * wi) >> 14)
    zi = sat16((yr * wi + yi * wr) >> 14)
    if m >= 1:
        ymr, ymi = y_mirror
        wmr, wmi = w_mirror
        zmr = sat16((ymr * wmr - ymi * wmi) >> 14)
        zmi = sat16((ymr * wmi + ymi * wmr) >> 14)
    else:
        zmr = 0
        zmi = 0
    out.update(zr=zr, zi=zi, zmr=zmr, zmi=zmi)

    # angles
    phi_b, tau_b, f_b, _ = unpack_rotation(rot_word)
    cr, ci, phi_a, f_a = unpack_image(image_word)
    theta = wrap16(phi_b + kc * tau_b + symbol * f_b)
    psi = wrap16(2 * (phi_a + symbol * f_a) - theta)
    c_theta = table_c(theta)
    s_theta = table_s(theta)
    c_psi = table_c(psi)
    s_psi = table_s(psi)
    out.update(theta=theta, psi=psi, c_theta=c_theta, s_theta=s_theta, c_psi=c_psi, s_psi=s_psi)

    # rotation and image basis
    vr0 = sat16((zr * c_theta + zi * s_theta) >> 14)
    vi0 = sat16((zi * c_theta - zr * s_theta) >> 14)
    if image:
        tr = sat16((zmr * c_psi + zmi * s_psi) >> 14)
        ti = sat16((zmr * s_psi - zmi * c_psi) >> 14)
    else:
        tr = 0
        ti = 0
    out.update(vr0=vr0, vi0=vi0, tr=tr, ti=ti)

    # image term and removal
    qr = sat16((cr * tr - ci * ti) >> 15)
    qi = sat16((cr * ti + ci * tr) >> 15)
    vr = sat16(vr0 - qr)
    vi = sat16(vi0 - qi)
    out.update(cr=cr, ci=ci, qr=qr, qi=qi, vr=vr, vi=vi)

    out["own_sums"] = None
    out["image_sums"] = None
    if not data:
        out.update(ia=None, ib=None, a=None, b=None, dr=None, di=None,
                   er=None, ei=None, n=None, p=None, eps=None)
        return out

    # slicing and error vector
    k = kind
    low = -(1 << (k - 1))
    high = (1 << (k - 1)) - 1
    ia = min(max(vr >> (15 - k), low), high)
    ib = min(max(vi >> (15 - k), low), high)
    a = 2 * ia + 1
    b = 2 * ib + 1
    dr = a << (14 - k)
    di = b << (14 - k)
    er = vr - dr
    ei = vi - di

    # phase error
    n = a * a + b * b
    p = vi * a - vr * b
    eps = sat16((p * table_r(n)) >> (20 - k))
    out.update(ia=ia, ib=ib, a=a, b=b, dr=dr, di=di, er=er, ei=ei, n=n, p=p, eps=eps)

    # sum contributions
    if evm_pass:
        out["own_sums"] = {"N": 1, "ERR": er * er + ei * ei, "REF": dr * dr + di * di}
        return out
    out["own_sums"] = {"N": 1, "K": kc, "S": symbol, "KK": kc * kc, "SS": symbol * symbol,
                       "E": eps, "EK": kc * eps, "ES": symbol * eps}
    if image:
        out["image_sums"] = {"NI": 1, "CR": er * tr + ei * ti, "CI": ei * tr - er * ti,
                             "P": tr * tr + ti * ti}
    return out


def slot_bin_step(bins, map_words, corr_words, symbol, m, evm_pass=False):
    """bin_step with its operands looked up in the slot and the memories."""
    rb = m // 12
    own_entry = map_entry(map_words, symbol, rb)
    if m >= 1:
        mirror_index = IMAGE_SUM - m
        rb_mirror = mirror_index // 12
        mirror_entry = map_entry(map_words, symbol, rb_mirror)
        y_mirror = bin_value(bins, symbol, mirror_index)
        w_mirror = unpack_equalizer(corr_words[EQUALIZER_BASE + rb_mirror])
    else:
        mirror_entry = (0, 0)
        y_mirror = (0, 0)
        w_mirror = (0, 0)
    return bin_step(symbol, m, bin_value(bins, symbol, m), y_mirror, own_entry, mirror_entry,
                    unpack_equalizer(corr_words[EQUALIZER_BASE + rb]), w_mirror,
                    corr_words[ROTATION_BASE + own_entry[0]],
                    corr_words[IMAGE_BASE + mirror_entry[0]], evm_pass)


# PASSES

def lane_symbols(lane, lanes):
    return list(range(lane, SYMBOLS, lanes))


def lane_pass(bins, map_words, corr_words, lane, lanes=2, evm_pass=False):
    """Flushes of one lane in one pass, in order, as (set, user, sums word).

    Set 0 is the own set and set 1 the image set. The keys run on across the
    lane's symbols, so a user that ends one symbol and starts the next one
    is flushed once.
    """
    own_layout = OWN_EVM_FIELDS if evm_pass else OWN_FIT_FIELDS
    flushes = []
    keys = [None, None]
    accumulators = [{}, {}]

    def accumulate(index, user, contribution):
        if keys[index] is not None and keys[index] != user:
            layout = own_layout if index == 0 else IMAGE_FIELDS
            flushes.append((index, keys[index], pack_sums(layout, accumulators[index])))
            accumulators[index] = {}
        keys[index] = user
        for name, value in contribution.items():
            accumulators[index][name] = accumulators[index].get(name, 0) + value

    for symbol in lane_symbols(lane, lanes):
        for m in range(BINS):
            step = slot_bin_step(bins, map_words, corr_words, symbol, m, evm_pass)
            if step["own_sums"] is not None:
                accumulate(0, step["user_b"], step["own_sums"])
            if step["image_sums"] is not None:
                accumulate(1, step["user_a"], step["image_sums"])

    if keys[0] is not None:
        flushes.append((0, keys[0], pack_sums(own_layout, accumulators[0])))
    if keys[1] is not None:
        flushes.append((1, keys[1], pack_sums(IMAGE_FIELDS, accumulators[1])))
    return flushes


def run_pass(bins, map_words, corr_words, lanes=2, evm_pass=False):
    """One pass: the flushes of every lane and the touched words of both sets."""
    own_layout = OWN_EVM_FIELDS if evm_pass else OWN_FIT_FIELDS
    lane_flushes = [lane_pass(bins, map_words, corr_words, lane, lanes, evm_pass)
                    for lane in range(lanes)]
    sets = [{}, {}]
    for flushes in lane_flushes:
        for index, user, word in flushes:
            layout = own_layout if index == 0 else IMAGE_FIELDS
            if user in sets[index]:
                sets[index][user] = add_sums(layout, sets[index][user], word)
            else:
                sets[index][user] = word
    return {"own": sets[0], "image": sets[1], "flushes": lane_flushes}


# SOLVER

def recip(denominator):
    if denominator <= 0:
        return 0, 0
    exponent = denominator.bit_length() - 15
    if exponent >= 0:
        mantissa = denominator >> exponent
    else:
        mantissa = denominator << -exponent
    return ((1 << 29) - 1) // mantissa, exponent


def recip_word_for(own_word):
    sums = unpack_sums(OWN_FIT_FIELDS, own_word)
    n = sums["N"]
    d_f = n * sums["SS"] - sums["S"] * sums["S"]
    d_t = n * sums["KK"] - sums["K"] * sums["K"]
    return pack_recip([recip(d_f), recip(d_t), recip(n)])


def solve_user(own_word, image_word_sums, recip_word, rot_word, image_word, image_touched):
    """One user's solve after a fit pass: (new rotation word, new image word)."""
    sums = unpack_sums(OWN_FIT_FIELDS, own_word)
    (recip_f, e_f), (recip_t, e_t), (recip_n, e_n) = unpack_recip(recip_word)
    n = sums["N"]

    delta_f = 0
    if recip_f != 0:
        delta_f = sat16(((n * sums["ES"] - sums["S"] * sums["E"]) * recip_f) >> (29 + e_f))
    delta_t = 0
    if recip_t != 0:
        delta_t = sat16(((n * sums["EK"] - sums["K"] * sums["E"]) * recip_t) >> (29 + e_t))
    residual = sums["E"] - delta_f * sums["S"] - delta_t * sums["K"]
    delta_p = sat16((residual * recip_n) >> (29 + e_n))

    phi, tau, f, _ = unpack_rotation(rot_word)
    phi = wrap16(phi + delta_p)
    tau = wrap16(tau + delta_t)
    f = wrap16(f + delta_f)

    cr, ci, _, _ = unpack_image(image_word)
    image_sums = unpack_sums(IMAGE_FIELDS, image_word_sums) if image_touched else None
    kept = image_sums is None or image_sums["P"] == 0
    if not kept:
        recip_p, e_p = recip(image_sums["P"])
        cr = sat16(cr + sat16((image_sums["CR"] * recip_p) >> (14 + e_p)))
        ci = sat16(ci + sat16((image_sums["CI"] * recip_p) >> (14 + e_p)))

    flags = int(recip_f == 0) | (int(recip_t == 0) << 1) | (int(kept) << 2)
    return pack_rotation(phi, tau, f, flags), pack_image(cr, ci, phi, f)


# RMS EVM

def evm_code(err, ref):
    """(16-bit rms EVM, zero reference flag)."""
    if ref == 0:
        return 0xFFFF, 1
    ratio = min((err << 32) // ref, (1 << 32) - 1)
    return math.isqrt(ratio), 0


# REPORT BEATS

def user_beat_a(user, flags, n, cr, ci, zero_ref=0):
    return ((user & 0x3F) << 58) | (zero_ref << 51) | (((flags >> 2) & 1) << 50) \
        | (((flags >> 1) & 1) << 49) | ((flags & 1) << 48) | ((n & 0x3FFF) << 34) \
        | (wrap16(ci) << 16) | wrap16(cr)


def user_beat_b(phi, tau, f, evm=0):
    return (wrap16(tau) << 48) | (wrap16(f) << 32) | (wrap16(phi) << 16) | (evm & 0xFFFF)


def header_beat(slice_number, slot, users, drops=0, tag_error=0, missed=0):
    return (0xA5 << 56) | ((slice_number & 7) << 53) | (tag_error << 52) | (missed << 51) \
        | ((slot & 0xFFFF) << 32) | ((users & 0xFF) << 24) | min(drops, 0xFFFF)


# SLOT ANALYSIS

def analyze_slot(bins, map_words, corr_words, lanes=2):
    """Analysis of one held slot.

    corr_words are the 256 words of the corrections memory at the start.
    Returns the reported users, the slice report user beats (four a user),
    the top report user beats (two a user), the final corrections, the
    corrections after every solve and every pass's sums and flushes.
    """
    if len(map_words) != 256 or len(corr_words) != 256:
        raise ValueError("map and corrections need 256 words each")
    corr = [word & ((1 << 64) - 1) for word in corr_words]
    passes = []
    corr_after_solve = []

    for index in range(FIT_PASSES):
        result = run_pass(bins, map_words, corr, lanes, evm_pass=False)
        passes.append(result)

        if index == 0:
            for user in sorted(result["own"]):
                corr[RECIP_BASE + user] = recip_word_for(result["own"][user])

        for user in sorted(result["own"]):
            touched = user in result["image"]
            rot_word, image_word = solve_user(
                result["own"][user], result["image"].get(user, 0), corr[RECIP_BASE + user],
                corr[ROTATION_BASE + user], corr[IMAGE_BASE + user], touched)
            corr[ROTATION_BASE + user] = rot_word
            corr[IMAGE_BASE + user] = image_word
        corr_after_solve.append(list(corr))

    result = run_pass(bins, map_words, corr, lanes, evm_pass=True)
    passes.append(result)

    users = sorted(result["own"])
    slice_beats = []
    res_beats = []
    evm = {}
    for user in users:
        sums = unpack_sums(OWN_EVM_FIELDS, result["own"][user])
        phi, tau, f, flags = unpack_rotation(corr[ROTATION_BASE + user])
        cr, ci, _, _ = unpack_image(corr[IMAGE_BASE + user])
        code, zero_ref = evm_code(sums["ERR"], sums["REF"])
        evm[user] = code
        slice_beats += [user_beat_a(user, flags, sums["N"], cr, ci),
                        user_beat_b(phi, tau, f),
                        sums["ERR"],
                        sums["REF"]]
        res_beats += [user_beat_a(user, flags, sums["N"], cr, ci, zero_ref),
                      user_beat_b(phi, tau, f, code)]

    return {"users": users,
            "slice_user_beats": slice_beats,
            "res_user_beats": res_beats,
            "corr_words": corr,
            "corr_after_solve": corr_after_solve,
            "passes": passes,
            "evm": evm}


# DATASET FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder):
    """(bins, map words, corrections words) of a folder under tests/cases."""
    bins = [[None] * BINS for _ in range(SYMBOLS)]
    for line in read_hex(f"{folder}/bins.hex"):
        tag = line >> 64
        beat = tag & 0x1FF
        symbol = (tag >> 9) & 0xF
        bins[symbol][2 * beat] = unpack_bin(line)
        bins[symbol][2 * beat + 1] = unpack_bin(line >> 32)
    return bins, read_hex(f"{folder}/map.hex"), read_hex(f"{folder}/corr.hex")
