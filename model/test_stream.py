# ============================================================================
# test_stream.py
# Input parsing, registers and read-back of the model
# ============================================================================

import numpy as np

from model.icic_model import (
    DRAIN, REG_HDR_ERRORS, REG_ID, REG_MODE, REG_NCAR, REG_NUM_MACS, REG_PASS_MAX,
    REG_PASSES, REG_READ_DROPS, REG_STATUS, REG_SYMBOLS, REG_THR1, REG_TRACK,
    REG_WINDOW, IcicModel, carrier_word, crc16_words, read_word, symbol_word,
    write_word,
)

NCAR = 8


def flat_symbol(index, value=2000, ncar=NCAR):
    """Every carrier a pilot of the same value, so G is flat and S zero."""
    return [symbol_word(index)] + [carrier_word(value, 0, pilot=True)] * ncar


def data_symbol(index, seed, ncar=NCAR):
    rng = np.random.default_rng(seed)
    words = [symbol_word(index)]
    for k in range(ncar):
        words.append(carrier_word(int(rng.integers(-4000, 4000)), int(rng.integers(-4000, 4000)),
                                  pilot=k % 4 == 0, polarity=bool(rng.integers(2))))
    return words


def setup_words(ncar=NCAR, mode=1, passes=None):
    words = [write_word(REG_NCAR, ncar), write_word(REG_MODE, mode)]
    if passes is not None:
        words.append(write_word(REG_PASSES, passes))
    return words


def replies(out):
    return [(data >> 20) & 0xFF for hdr, data, rel in out if hdr and data >> 28 == 3]


def reply_values(out):
    return {(data >> 20) & 0xFF: data & 0xFFFF for hdr, data, rel in out if hdr and data >> 28 == 3}


def kinds(out):
    """Word kinds in order: H header, C carrier, T trailer, R read-back."""
    names = {1: "H", 2: "T", 3: "R"}
    return "".join(names[data >> 28] if hdr else "C" for hdr, data, rel in out)


# ----------------------------------------------------------------------------
# Output words
# ----------------------------------------------------------------------------
def test_flat_symbol_end_to_end():
    res = IcicModel().run(setup_words(passes=0) + flat_symbol(0x1234))
    assert res.out[0] == (1, (1 << 28) | (1 << 16) | 0x1234, 0)
    assert res.out[1:9] == [(0, 4092 << 16, 61)] * NCAR
    assert res.out[9] == (1, (2 << 28) | 0x1234, 0)
    assert len(res.out) == 10


def test_trailer_fields():
    words = setup_words() + [write_word(REG_WINDOW, 0b101)] + data_symbol(7, 1)
    for _ in range(9):
        words.append(read_word(REG_ID))
    res = IcicModel().run(words)
    trailer = res.out[9][1]
    assert trailer >> 28 == 2
    assert (trailer >> 24) & 0xF == 1
    assert (trailer >> 18) & 3 == 2
    assert (trailer >> 20) & 3 == 0
    assert (trailer >> 16) & 0x43 == 0
    assert trailer & 0xFFFF == 7


# ----------------------------------------------------------------------------
# Input parsing
# ----------------------------------------------------------------------------
def test_stray_carriers_and_unknown_headers():
    words = setup_words() + [carrier_word(1, 1), carrier_word(2, 2)]
    for kind in range(3, 8):
        words.append((1 << 31) | (kind << 28))
    words += data_symbol(1, 2)
    words += [carrier_word(3, 3), DRAIN, read_word(REG_HDR_ERRORS)]
    res = IcicModel().run(words)
    assert reply_values(res.out)[REG_HDR_ERRORS] == 8
    assert len(res.symbols) == 1
    assert res.registers[REG_HDR_ERRORS] == 8


def test_short_symbol_completed_with_zeros():
    body = data_symbol(3, 4)
    words = setup_words(mode=3) + body[:4] + data_symbol(4, 5)
    res = IcicModel().run(words)
    first = res.symbols[0]
    assert first.short
    assert first.words == body[1:4] + [0] * 5
    assert res.registers[REG_HDR_ERRORS] == 1
    assert kinds(res.out) == "H" + "C" * NCAR + "T" + "H" + "C" * NCAR + "T"
    sent = [symbol_word(3)] + body[1:4] + [0] * 5
    assert res.tx[:10] == sent + [(0xC << 28) | crc16_words(sent)]


def test_reserved_bits_ignored():
    plain = data_symbol(2, 9)
    marked = [plain[0] | (0xF << 16)] + [w | (1 << 28) for w in plain[1:]]
    a = IcicModel().run(setup_words() + plain)
    b = IcicModel().run(setup_words() + marked)
    assert [w for w in a.out[1:-1]] == [w for w in b.out[1:-1]]


def test_open_symbol_left_out():
    words = setup_words(mode=3) + data_symbol(1, 1) + data_symbol(2, 2)[:5] + [read_word(REG_ID)]
    res = IcicModel().run(words)
    assert kinds(res.out) == "H" + "C" * NCAR + "T"
    assert res.open_symbol.index == 2
    assert len(res.tx) == NCAR + 2 + 5


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def test_register_reset_values():
    addresses = [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A,
                 0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18, 0x19, 0xFF]
    res = IcicModel(num_macs=14).run([read_word(a) for a in addresses])
    values = [data & 0xFFFF for _, data, _ in res.out]
    assert values == [0x1C1C, 2809, 7, 1, 0, 16384, 32768, 65535, 0x21, 256, 0,
                      0, 0, 0, 0, 0, 0, 0, 7, 14, 0, 0]
    assert [(data >> 20) & 0xFF for _, data, _ in res.out] == addresses
    assert all(hdr == 1 and rel == 0 and data >> 28 == 3 for hdr, data, rel in res.out)


def test_register_writes_and_limits():
    words = [write_word(REG_NCAR, 3), read_word(REG_NCAR),
             write_word(REG_NCAR, 5000), read_word(REG_NCAR),
             write_word(REG_PASSES, 9), read_word(REG_PASSES),
             write_word(REG_MODE, 0xFFFF), read_word(REG_MODE),
             write_word(REG_WINDOW, 0xFFFF), read_word(REG_WINDOW),
             write_word(REG_TRACK, 0xFFFF), read_word(REG_TRACK),
             write_word(REG_THR1, 0xBEEF), read_word(REG_THR1),
             write_word(REG_ID, 0), read_word(REG_ID),
             write_word(REG_PASS_MAX, 0), read_word(REG_PASS_MAX),
             write_word(REG_NUM_MACS, 0), read_word(REG_NUM_MACS),
             write_word(0x40, 0x55), read_word(0x40)]
    res = IcicModel().run(words)
    values = [data & 0xFFFF for _, data, _ in res.out]
    assert values == [8, 2809, 9, 3, 7, 0xFF, 0xBEEF, 0x1C1C, 5, 10, 0]


def test_passes_limited_in_context():
    res = IcicModel().run(setup_words(passes=9) + data_symbol(1, 1))
    assert res.symbols[0].ctx.passes == 5


def test_config_write_acts_at_next_symbol_start():
    words = setup_words() + data_symbol(1, 1)[:3]
    words += [write_word(REG_NCAR, 12), write_word(REG_MODE, 0), write_word(REG_PASSES, 1)]
    words += data_symbol(1, 1)[3:] + data_symbol(2, 2, ncar=12)
    res = IcicModel().run(words)
    first, second = res.symbols
    assert (first.ctx.ncar, first.master, first.ctx.passes) == (NCAR, True, 5)
    assert (second.ctx.ncar, second.master, second.ctx.passes) == (12, False, 1)
    assert not first.short and res.registers[REG_HDR_ERRORS] == 0
    assert kinds(res.out) == "H" + "C" * NCAR + "T" + "HT"
    assert res.out[NCAR + 2][1] == (1 << 28) | 2


def test_symbols_counter_wraps():
    words = setup_words()
    for i in range(3):
        words += data_symbol(i, i)
    words += [read_word(REG_SYMBOLS)]
    res = IcicModel().run(words)
    assert reply_values(res.out)[REG_SYMBOLS] == 3
    assert res.symbols[2].seq == 2


def test_status_history_valid_after_drain():
    words = setup_words(mode=1) + data_symbol(1, 1) + data_symbol(2, 2) + [read_word(REG_STATUS)]
    words += [DRAIN, read_word(REG_STATUS), write_word(REG_MODE, 3), read_word(REG_STATUS)]
    res = IcicModel().run(words)
    values = [data & 0xFFFF for hdr, data, _ in res.out if hdr and data >> 28 == 3]
    assert values == [0, 1, 9]


# ----------------------------------------------------------------------------
# Read-back placement and limits
# ----------------------------------------------------------------------------
def test_read_back_placement():
    s0 = data_symbol(1, 1)
    s1 = data_symbol(2, 2)
    words = setup_words() + [read_word(REG_THR1)] + s0[:4] + [read_word(REG_NCAR)] + s0[4:]
    words += [read_word(REG_MODE), DRAIN, read_word(REG_TRACK)] + s1 + [read_word(REG_WINDOW)]
    res = IcicModel().run(words)
    assert kinds(res.out) == "R" + "H" + "C" * NCAR + "TRRR" + "H" + "C" * NCAR + "TR"
    assert replies(res.out) == [REG_THR1, REG_NCAR, REG_MODE, REG_TRACK, REG_WINDOW]


def test_reads_per_symbol_limit():
    words = setup_words() + data_symbol(1, 1) + [read_word(REG_ID)] * 10
    words += [DRAIN, read_word(REG_READ_DROPS)]
    res = IcicModel().run(words)
    assert kinds(res.out) == "H" + "C" * NCAR + "T" + "R" * 9
    assert (res.out[NCAR + 1][1] >> 24) & 0xF == 2
    assert res.out[-1][1] & 0xFFFF == 2


def test_reply_queue_limit():
    s2 = data_symbol(3, 3)
    words = setup_words() + data_symbol(1, 1) + [read_word(REG_ID)] * 8
    words += data_symbol(2, 2) + [read_word(REG_ID)] * 8
    words += s2[:1] + [read_word(REG_ID)] + s2[1:2] + [read_word(REG_ID)] + s2[2:]
    res = IcicModel().run(words)
    trailers = [data for hdr, data, _ in res.out if hdr and data >> 28 == 2]
    assert [(t >> 24) & 0xF for t in trailers] == [0, 0, 1]
    assert kinds(res.out).count("R") == 17
    assert res.registers[REG_READ_DROPS] == 1


def test_dropped_read_count_saturates():
    words = setup_words() + data_symbol(1, 1) + [read_word(REG_ID)] * 30
    res = IcicModel().run(words)
    assert (res.out[NCAR + 1][1] >> 24) & 0xF == 15
    assert res.registers[REG_READ_DROPS] == 22


def test_reads_after_drain_are_not_limited():
    words = setup_words() + data_symbol(1, 1) + [DRAIN] + [read_word(REG_ID)] * 20
    res = IcicModel().run(words)
    assert kinds(res.out).count("R") == 20
    assert (res.out[NCAR + 1][1] >> 24) & 0xF == 0


# ----------------------------------------------------------------------------
# Roles and windows
# ----------------------------------------------------------------------------
def test_slave_symbols():
    words = setup_words(mode=1) + data_symbol(1, 1) + data_symbol(2, 2)
    words += [write_word(REG_MODE, 2), write_word(REG_WINDOW, 0b111)] + data_symbol(3, 3)
    words += [write_word(REG_MODE, 0)] + data_symbol(4, 4)
    words += [write_word(REG_MODE, 1)] + data_symbol(5, 5)
    res = IcicModel().run(words)
    assert kinds(res.out) == ("H" + "C" * NCAR + "T") * 2 + "HT" * 2 + "H" + "C" * NCAR + "T"
    slave_header = res.out[2 * (NCAR + 2)]
    assert slave_header == (1, (1 << 28) | 3, 0)
    assert res.out[2 * (NCAR + 2) + 1] == (1, (2 << 28) | 3, 0)
    assert res.tx == data_symbol(3, 3) + [(0xC << 28) | crc16_words(data_symbol(3, 3))]
    assert [s.hist_a_before for s in res.symbols] == [0, 1, 0, 0, 0]
    assert [s.hist_a_after for s in res.symbols] == [1, 2, 0, 0, 1]
    assert [s.master for s in res.symbols] == [True, True, False, False, True]
    assert res.symbols[2].g_a is None and res.symbols[3].y_a is None
    assert res.symbols[4].win_a == 3


def test_slave_symbols_leave_history_a_invalid():
    words = setup_words(mode=0) + data_symbol(1, 1) + data_symbol(2, 2) + data_symbol(3, 3)
    words += [DRAIN, read_word(REG_STATUS)]
    res = IcicModel().run(words)
    assert reply_values(res.out)[REG_STATUS] == 0
    assert res.registers[REG_STATUS] == 0


def test_static_channel_window_change_keeps_slope_zero():
    words = setup_words()
    for i in range(5):
        if i == 2:
            words.append(write_word(REG_WINDOW, 0b111))
        if i == 4:
            words.append(write_word(REG_WINDOW, 0b011))
        body = [symbol_word(i)]
        for k in range(NCAR):
            polarity = (k + i) % 3 == 0
            value = -1500 if polarity else 1500
            body.append(carrier_word(value, 700 if not polarity else -700, pilot=True, polarity=polarity))
        words += body
    res = IcicModel().run(words)
    assert [s.win_a for s in res.symbols] == [0, 0, 3, 3, 1]
    for sym in res.symbols:
        assert sym.metric_a == 0
        assert not np.any(sym.s_a[0]) and not np.any(sym.s_a[1])
        assert sym.g_a[0].tolist() == [6000] * NCAR
    assert res.symbols[2].y_a[0].tolist() != res.symbols[1].y_a[0].tolist()
