import cmath
import math
import os
import random

import pytest

import gen_cases
import ula_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def case_by_name(name):
    for make_case in gen_cases.CASES:
        case = make_case()
        if case.name == name:
            return case
    raise KeyError(name)


def image_error(case, result):
    # Image coefficient error of the first user against its truth, in Q1.15.
    user = case.users[0]
    index = result["users"].index(user.user)
    beat_a = result["slice_user_beats"][4 * index]
    fitted = complex(model.to_signed(beat_a, 16), model.to_signed(beat_a >> 16, 16))
    return abs(fitted - user.image * 32768), result["evm"][user.user]


# TABLES AND WORDS

def test_tables():
    assert model.COS_TABLE[0] == 16384
    assert model.SIN_TABLE[256] == 16384
    assert model.COS_TABLE[512] == -16384
    assert model.table_c(0x003F) == 16384
    assert model.table_s(0x4000) == 16384
    assert model.table_r(2) == 333772
    assert model.table_r(450) == 1483


def test_bank_map():
    seen = set()
    for symbol in range(model.SYMBOLS):
        for word in range(model.WORDS):
            bank, address = model.bank_address(symbol, word)
            assert 0 <= bank <= 8 and 0 <= address <= 255
            assert (bank, address) not in seen
            seen.add((bank, address))
            if word < 77:
                assert bank in (0, 1, 2, 3, 8)
            else:
                assert bank in (4, 5, 6, 7, 8)
            if word != 76:
                assert bank != model.bank_address(symbol, 152 - word)[0]
    assert len(seen) == 2142


def test_word_round_trips():
    assert model.unpack_rotation(model.pack_rotation(-1, 300, -7, 5)) == (0xFFFF, 300, 0xFFF9, 5)
    assert model.unpack_image(model.pack_image(-1200, 900, 17, -2)) == (-1200, 900, 17, 0xFFFE)
    pairs = [(16384, -14), (32767, 28), (0, 0)]
    assert model.unpack_recip(model.pack_recip(pairs)) == pairs
    values = {"N": 5, "K": -900, "S": 40, "KK": 123456, "SS": 300, "E": -77, "EK": -123456789, "ES": 9999}
    assert model.unpack_sums(model.OWN_FIT_FIELDS, model.pack_sums(model.OWN_FIT_FIELDS, values)) == values


def test_sums_wrap_per_field():
    full = model.pack_sums(model.IMAGE_FIELDS, {"NI": (1 << 14) - 1, "CR": -1})
    one = model.pack_sums(model.IMAGE_FIELDS, {"NI": 1, "CR": 1})
    total = model.unpack_sums(model.IMAGE_FIELDS, model.add_sums(model.IMAGE_FIELDS, full, one))
    assert total == {"NI": 0, "CR": 0, "CI": 0, "P": 0}


# SOLVER AND EVM

def test_recip():
    assert model.recip(0) == (0, 0)
    assert model.recip(1) == (32767, -14)
    rng = random.Random(5)
    for _ in range(1000):
        denominator = rng.randrange(1, 1 << 48)
        value, exponent = model.recip(denominator)
        assert (1 << 14) <= value <= (1 << 15) - 1
        assert abs(value * denominator / 2 ** (29 + exponent) - 1) < 2.0 ** -13


def test_evm_code():
    assert model.evm_code(5, 0) == (0xFFFF, 1)
    assert model.evm_code(100, 100) == (0xFFFF, 0)
    assert model.evm_code(1, 100) == (6553, 0)
    assert model.evm_code(0, 100) == (0, 0)


def test_solve_holds_frequency():
    # One data symbol: D_f = 0, so f is kept and flag bit 0 is set.
    own = model.pack_sums(model.OWN_FIT_FIELDS, {"N": 12, "K": 6, "S": 48, "KK": 650, "SS": 192,
                                                 "E": 1200, "EK": 900, "ES": 4800})
    recip_word = model.recip_word_for(own)
    assert model.unpack_recip(recip_word)[0] == (0, 0)
    rot, image = model.solve_user(own, 0, recip_word, model.pack_rotation(10, 2, 33),
                                  model.pack_image(5, -5, 10, 33), False)
    phi, tau, f, flags = model.unpack_rotation(rot)
    assert f == 33 and flags == 0b101
    assert model.unpack_image(image) == (5, -5, phi, f)


# PER-BIN ARITHMETIC

def step_for(point, angle=0.0, kind=4):
    y = point * cmath.exp(1j * angle)
    return model.bin_step(0, 400, (round(y.real), round(y.imag)), (0, 0), (1, kind), (2, 0),
                          (16384, 0), (16384, 0), 0, 0)


def test_bin_on_grid():
    step = step_for(complex(15 * 1024, -3 * 1024))
    assert (step["a"], step["b"], step["er"], step["ei"], step["eps"]) == (15, -3, 0, 0, 0)
    assert step["own_sums"] == {"N": 1, "K": 94, "S": 0, "KK": 94 * 94, "SS": 0,
                                "E": 0, "EK": 0, "ES": 0}
    assert step["image_sums"] is None


def test_phase_error_sign():
    # A bin turned by +0.01 rad reads about +104 binary angle units.
    step = step_for(complex(5 * 1024, 7 * 1024), angle=0.01)
    assert abs(step["eps"] - 0.01 * 65536 / (2 * math.pi)) < 4


# SLOT ANALYSIS

def test_lanes_do_not_change_results():
    map_words, corr_words, bins, reference = gen_cases.build(case_by_name("channel_image"))
    for lanes in (1, 3):
        result = model.analyze_slot(bins, map_words, corr_words, lanes)
        assert result["slice_user_beats"] == reference["slice_user_beats"]
        assert result["corr_words"] == reference["corr_words"]


def test_image_pairing(monkeypatch):
    case = case_by_name("image_one_user")
    _, _, _, result = gen_cases.build(case)
    good_error, good_evm = image_error(case, result)
    assert good_error < 20

    # Pairing bin i with 611 - i must fit the image worse.
    monkeypatch.setattr(model, "IMAGE_SUM", 611)
    case = case_by_name("image_one_user")
    _, _, _, result = gen_cases.build(case)
    bad_error, bad_evm = image_error(case, result)
    assert bad_error > 10 * good_error
    assert bad_evm > 1.5 * good_evm


def test_special_users():
    _, _, _, result = gen_cases.build(case_by_name("one_symbol_user"))
    beat_a = result["slice_user_beats"][0]
    assert result["users"][0] == 5 and (beat_a >> 48) & 7 == 0b001
    _, _, _, result = gen_cases.build(case_by_name("kind0_only_user"))
    assert result["users"] == [8]
    _, _, _, result = gen_cases.build(case_by_name("empty"))
    assert result["users"] == [] and result["res_user_beats"] == []


def without_dmrs_kind(map_words):
    # The same map with every DMRS entry written as kind 0, as maps were before DMRS had a kind of its own.
    words = []
    for word in map_words:
        for entry in range(3):
            if (word >> (10 * entry + 6)) & 7 == model.DMRS_KIND:
                word &= ~(7 << (10 * entry + 6))
        words.append(word)
    return words


def test_dmrs_image_source():
    case = case_by_name("dmrs_image")
    map_words, corr_words, bins, result = gen_cases.build(case)
    old_map = without_dmrs_kind(map_words)
    assert sum(old != new for old, new in zip(old_map, map_words)) == 1
    old = model.analyze_slot(bins, old_map, corr_words)
    assert result["users"] == old["users"] == [10, 11]

    # User 10's DMRS in symbol 4 adds nothing to its own sums, whatever its kind
    assert result["evm"][10] == old["evm"][10]
    assert (result["slice_user_beats"][0] >> 34) & 0x3FFF == 13 * 12

    # As kind 0 the DMRS image stays in user 11, about 0.05 / sqrt(14) rms
    evm = result["evm"][11] / 65536
    old_evm = old["evm"][11] / 65536
    left = math.sqrt(old_evm ** 2 - evm ** 2)
    assert evm < 0.011
    assert old_evm > 1.4 * evm
    assert 0.010 < left < 0.016


@pytest.mark.parametrize("make_case", gen_cases.CASES, ids=lambda make_case: make_case().name)
def test_datasets_current(make_case):
    case = make_case()
    folder = os.path.join(CASES_DIR, case.name)
    if not os.path.isdir(folder):
        pytest.skip("dataset not written")
    map_words, corr_words, bins, result = gen_cases.build(case)

    def read(name):
        return model.read_hex(os.path.join(folder, name))

    assert read("map.hex") == map_words
    assert read("corr.hex")[:model.RECIP_BASE] == corr_words[:model.RECIP_BASE]
    assert read("bins.hex") == [(tag << 64) | data for tag, data in model.stream_beats(bins)]
    assert read("slice_users.hex") == result["slice_user_beats"]
    assert read("res_users.hex") == result["res_user_beats"]
    with open(os.path.join(folder, "meta.txt")) as handle:
        assert handle.readline().split() == ["users", str(len(result["users"]))]


def test_load_case():
    folder = os.path.join(CASES_DIR, "channel_image")
    if not os.path.isdir(folder):
        pytest.skip("dataset not written")
    bins, map_words, corr_words = model.load_case(folder)
    result = model.analyze_slot(bins, map_words, corr_words)
    assert result["res_user_beats"] == model.read_hex(os.path.join(folder, "res_users.hex"))
