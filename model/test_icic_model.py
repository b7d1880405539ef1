# ============================================================================
# test_icic_model.py
# Arithmetic checks of the reference model
# ============================================================================

import re
from pathlib import Path

import numpy as np
import pytest

from model.icic_model import (
    WIN_C0, WIN_C1, WIN_C2, WIN_LAMBDA, Context, ROW_COLUMNS, bitlen, coefficients, conj16,
    equalize, leakage, mrc, mrc_weights, pass_max, pilot_measure, reciprocal, reliability,
    rnd, run_passes, sat16, sat32, select_window, setup, solve_symbol, track,
    window,
)

ROOT = Path(__file__).resolve().parent.parent


def pair(re_values, im_values):
    return (np.array(re_values, dtype=np.int64), np.array(im_values, dtype=np.int64))


def grid(values):
    """Complex pair shaped (2, 5, 1) from {(branch, d): (re, im)}."""
    re_part = np.zeros((2, 5, 1), dtype=np.int64)
    im_part = np.zeros((2, 5, 1), dtype=np.int64)
    for (b, d), (x, y) in values.items():
        re_part[b, d + 2, 0] = x
        im_part[b, d + 2, 0] = y
    return re_part, im_part


def entry(rows, t, col):
    for c, value in rows[t]:
        if c == col:
            return int(value[0][0]), int(value[1][0])
    raise KeyError(col)


def context(**kw):
    base = dict(index=0, ncar=8, passes=0, master=True, link_en=False, role_change=False,
                win_ovr_en=False, win_ovr_sel=0, thr1=64, thr2=256, thr3=1024,
                alpha=2, beta=4, noise=256)
    base.update(kw)
    return Context(**base)


# ----------------------------------------------------------------------------
# Primitives
# ----------------------------------------------------------------------------
def test_saturation_limits():
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768
    assert sat16(32767) == 32767
    assert sat16(-32768) == -32768
    assert sat32(1 << 31) == (1 << 31) - 1
    assert sat32(-(1 << 31) - 5) == -(1 << 31)


def test_rounding_half_up():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -1
    assert rnd(2047, 12) == 0
    assert rnd(2048, 12) == 1
    assert rnd(-2048, 12) == 0
    assert rnd(-2049, 12) == -1


def test_bitlen():
    values = [0, 1, 2, 3, 255, 256, (1 << 33) - 1, 1 << 33]
    assert bitlen(np.array(values)).tolist() == [0, 1, 2, 2, 8, 9, 33, 34]


def test_conj_saturates_16_bit_part():
    re_part, im_part = conj16(pair([5, -32768], [-32768, 7]))
    assert re_part.tolist() == [5, -32768]
    assert im_part.tolist() == [32767, -7]


def test_pass_max_formula():
    assert [pass_max(m) for m in (3, 9, 10, 14)] == [1, 4, 5, 7]
    assert pass_max(1) == 0
    assert pass_max(2) == 1
    assert pass_max(64) == 15


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
def test_window_tables_match_package():
    text = (ROOT / "rtl" / "icic_pkg.sv").read_text()

    def table(name):
        body = re.search(rf"function automatic logic (?:signed )?\[15:0\] {name}\(.*?endfunction",
                         text, re.S).group(0)
        values = {}
        for key, sign, number in re.findall(r"(2'd\d|default):\s+return (-?)16's?d(\d+);", body):
            values[key] = int(number) * (-1 if sign else 1)
        return [values.get(f"2'd{w}", values.get("default")) for w in range(4)]

    assert table("win_c0") == list(WIN_C0)
    assert table("win_c1") == list(WIN_C1)
    assert table("win_c2") == list(WIN_C2)
    assert table("win_lambda") == list(WIN_LAMBDA)


def test_window_tables_match_specification():
    assert WIN_C0 == (16384, 8847, 8192, 6881)
    assert WIN_C1 == (0, -3768, -4096, -4096)
    assert WIN_C2 == (0, 0, 0, 655)
    assert WIN_LAMBDA == (2608, 1638, 1311, 983)


def test_window_impulse():
    x = [100, 0, 0, 0, 0, 0, 0, 0]
    assert window(x, 0).tolist()[:3] == [400, 0, 0]
    assert window(x, 1).tolist()[:3] == [216, -92, 0]
    assert window(x, 2).tolist()[:3] == [200, -100, 0]
    assert window(x, 3).tolist()[:4] == [168, -100, 16, 0]


def test_window_edges_read_zero():
    x = [0, 0, 0, 0, 0, 0, 0, 100]
    assert window(x, 3).tolist()[-3:] == [16, -100, 168]


def test_window_rounding_and_limit():
    assert window([1, 0, 0, 0], 2).tolist()[:2] == [2, -1]
    assert window([8192, 0, 0, 0], 0).tolist()[0] == 32767
    assert window([-8192, 0, 0, 0], 0).tolist()[0] == -32768


def test_window_selection():
    ctx = context(thr1=10, thr2=20, thr3=30)
    assert [select_window(ctx, m, 1) for m in (0, 9, 10, 19, 20, 29, 30, 65535)] == \
        [0, 0, 1, 1, 2, 2, 3, 3]
    assert select_window(ctx, 65535, 0) == 0
    assert select_window(context(thr1=0), 0, 0) == 1
    assert select_window(context(win_ovr_en=True, win_ovr_sel=3), 0, 0) == 3


# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------
PILOT    = [0, 1, 0, 1]
POLARITY = [0, 0, 0, 1]
SAMPLES  = pair([1, 100, 7, 10], [1, -50, 7, 20])
STORED_G = pair([300] * 4, [0] * 4)
STORED_S = pair([5] * 4, [-5] * 4)


def test_pilot_measure():
    assert pilot_measure([100, -8192, -8192], [0, 1, 0]).tolist() == [400, 32767, -32768]


def test_tracker_history_0():
    g, s, metric = track(PILOT, POLARITY, SAMPLES, STORED_G, STORED_S, 0, 2, 4)
    assert g[0].tolist() == [0, 400, 400, -40]
    assert g[1].tolist() == [0, -200, -200, -80]
    assert s[0].tolist() == [0, 0, 0, 0]
    assert s[1].tolist() == [0, 0, 0, 0]
    assert metric == 0


def test_tracker_history_1():
    g, s, metric = track(PILOT, POLARITY, SAMPLES, STORED_G, STORED_S, 1, 2, 4)
    assert g[0].tolist() == [305, 400, 400, -40]
    assert g[1].tolist() == [-5, -200, -200, -80]
    assert s[0].tolist() == [5, 100, 100, -340]
    assert s[1].tolist() == [-5, -200, -200, -80]
    assert metric == 2


def test_tracker_history_2():
    g, s, metric = track(PILOT, POLARITY, SAMPLES, STORED_G, STORED_S, 2, 2, 4)
    assert g[0].tolist() == [305, 328, 328, 218]
    assert g[1].tolist() == [-5, -54, -54, -24]
    assert s[0].tolist() == [5, 10, 10, -17]
    assert s[1].tolist() == [-5, -18, -18, -10]
    assert metric == 0


def test_tracker_saturation():
    full = pair([32767], [32767])
    g, s, _ = track([1], [0], pair([-8192], [-8192]), full, full, 2, 0, 0)
    assert (g[0][0], s[0][0]) == (-32768, -32768)
    g, s, _ = track([0], [0], pair([0], [0]), full, full, 1, 0, 0)
    assert (g[0][0], s[0][0]) == (32767, 32767)


def test_tracker_metric_limit():
    n = 300
    low = pair([-32768] * n, [-32768] * n)
    g, s, metric = track([1] * n, [0] * n, pair([8191] * n, [8191] * n), low, low, 1, 0, 0)
    assert s[0][0] == 32767
    assert metric == 65535


# ----------------------------------------------------------------------------
# Solver setup
# ----------------------------------------------------------------------------
def test_leakage_term():
    q = leakage(pair([16384, -16384, 100], [0, 1, -1]), 2608)
    assert q[0].tolist() == [0, 0, -1]
    assert q[1].tolist() == [-2608, 2608, -15]


def test_row_structure():
    assert [len(row) for row in ROW_COLUMNS] == [3, 4, 5, 4, 3] * 2
    assert sum(len(row) for row in ROW_COLUMNS) == 38
    assert ROW_COLUMNS[0] == [0, 1, 2]
    assert ROW_COLUMNS[2] == [0, 1, 2, 3, 4]
    assert ROW_COLUMNS[6] == [5, 6, 7, 8]
    assert ROW_COLUMNS[9] == [7, 8, 9]


def test_coefficients_hann():
    g = pair([100, -3000, 16384, 7], [-40, 2000, -32768, 0])
    s = pair([1000, 0, -20000, 16384], [-1000, 50, 3, 0])
    minus, centre, plus = coefficients(g, s, 2)
    assert centre[0].tolist() == [50, -1500, 8192, 3]
    assert centre[1].tolist() == [-20, 1000, -16384, 0]
    assert plus[0].tolist() == [669, -4092, -2, 0]
    assert plus[1].tolist() == [-580, 8192, 1601, -1311]
    assert minus[0].tolist() == [81, -29, 750, -4096]
    assert minus[1].tolist() == [80, 10, -2101, 9503]


def test_coefficients_rectangular_match_gain_and_leakage():
    g = pair([300, -32768], [-32768, 5])
    s = pair([-7000, 40], [100, -1])
    minus, centre, plus = coefficients(g, s, 0)
    assert centre[0].tolist() == g[0].tolist() and centre[1].tolist() == g[1].tolist()
    assert plus[0].tolist() == [15, -1] and plus[1].tolist() == [1115, -6]
    assert minus[0].tolist() == [-15, 1] and minus[1].tolist() == [-1115, 6]


def coefficient_grid(minus, centre, plus):
    return grid(minus), grid(centre), grid(plus)


def test_setup_unshifted():
    a = coefficient_grid(
        {(0, -2): (1, 0), (0, -1): (1, -1), (0, 0): (-2, 1), (0, 1): (0, 2), (0, 2): (3, 0),
         (1, 0): (1, 1)},
        {(0, -2): (2, 1), (0, -1): (3, 4), (0, 0): (10, -2), (0, 1): (5, 0), (0, 2): (0, -4),
         (1, -1): (2, 0), (1, 0): (6, 1)},
        {(0, -2): (0, 1), (0, -1): (2, 0), (0, 0): (1, 3), (0, 1): (-1, -1), (0, 2): (2, 2),
         (1, -1): (0, -1), (1, 0): (-1, 2)})
    rows, c, s = setup(a, 0)
    assert s.tolist() == [[0], [0]]

    # diagonal
    assert [entry(rows, t, t) for t in range(10)] == [
        (16377, 0), (16353, 0), (16265, 0), (16353, 0), (16351, 0),
        (16384, 0), (16379, 0), (16340, 0), (16384, 0), (16384, 0)]

    # same-branch neighbours
    assert entry(rows, 0, 1) == (-5, 6)
    assert entry(rows, 1, 2) == (-18, -7)
    assert entry(rows, 2, 3) == (-1, -5)
    assert entry(rows, 3, 4) == (-19, -4)
    assert entry(rows, 1, 0) == (-5, -6)
    assert entry(rows, 2, 1) == (-18, 7)
    assert entry(rows, 3, 2) == (-1, 5)
    assert entry(rows, 4, 3) == (-19, 4)
    assert entry(rows, 6, 7) == (-1, -8)
    assert entry(rows, 7, 6) == (-1, 8)
    assert entry(rows, 7, 8) == (0, 0)
    assert entry(rows, 0, 2) == (-1, -2)
    assert entry(rows, 1, 3) == (0, -4)
    assert entry(rows, 2, 4) == (-3, 9)
    assert entry(rows, 2, 0) == (-1, 2)
    assert entry(rows, 3, 1) == (0, 4)
    assert entry(rows, 4, 2) == (-3, -9)
    assert entry(rows, 7, 5) == (0, 0)

    # no cross-branch entries
    assert all(column // 5 == t // 5 for t in range(10) for column, _ in rows[t])
    with pytest.raises(KeyError):
        entry(rows, 2, 7)

    # offsets weighted by beta_A 24169 and beta_B 8598, shifted right by 4
    assert [(int(v[0][0]), int(v[1][0])) for v in c] == [
        (0, 0), (3021, 0), (15105, 3021), (0, -3022), (0, 0),
        (0, 0), (0, 537), (3224, -538), (0, 0), (0, 0)]


def test_setup_shifted_floor():
    a = coefficient_grid(
        {(0, 0): (-17, 9), (0, 1): (-4000, 1)},
        {(0, 0): (16000, -9), (0, 1): (8000, 0), (1, 0): (3000, -4000)},
        {(0, -1): (7, -2), (0, 0): (-3, 5), (1, 0): (200, 100)})
    rows, c, s = setup(a, 65536)
    assert s.tolist() == [[15], [12]]
    assert entry(rows, 2, 2) == (8570, 0)
    assert entry(rows, 3, 3) == (13941, 0)
    assert entry(rows, 1, 1) == (16382, 0)
    assert entry(rows, 7, 7) == (10253, 0)
    assert entry(rows, 5, 5) == (16368, 0)
    assert entry(rows, 2, 3) == (1954, 2)
    assert entry(rows, 3, 2) == (1954, -1)
    assert entry(rows, 1, 2) == (-3, 0)
    assert entry(rows, 2, 1) == (-3, 1)
    assert entry(rows, 1, 3) == (1, 1)
    assert entry(rows, 3, 1) == (1, 0)
    assert entry(rows, 7, 8) == (0, 0)
    assert (int(c[1][0][0]), int(c[1][1][0])) == (0, 0)
    assert (int(c[2][0][0]), int(c[2][1][0])) == (910, 0)
    assert (int(c[3][0][0]), int(c[3][1][0])) == (-228, -1)
    assert (int(c[7][0][0]), int(c[7][1][0])) == (133, 177)


def test_setup_conj_saturates_centre():
    a = coefficient_grid({}, {(0, 0): (0, -32768)}, {})
    rows, c, s = setup(a, 0)
    assert s.tolist() == [[18], [0]]
    assert entry(rows, 2, 2) == (12288, 0)
    assert (int(c[2][0][0]), int(c[2][1][0])) == (0, 255)


# ----------------------------------------------------------------------------
# MRC taps and reciprocal
# ----------------------------------------------------------------------------
def test_reciprocal_corners():
    r, length = reciprocal([0, 1, 1 << 20, (1 << 21) - 1, 65535 << 2, 1065536])
    assert r.tolist() == [0, 65535, 65535, 32768, 32768, 64492]
    assert length.tolist() == [0, 1, 21, 21, 18, 21]


def test_mrc_single_branch():
    taps = mrc(pair([16000], [0]), pair([0], [0]), 65536)
    assert (taps[2][0][0], taps[2][1][0]) == (2097, 0)
    assert all(int(taps[t][0][0]) == 0 and int(taps[t][1][0]) == 0 for t in range(10) if t != 2)


def test_mrc_two_branches():
    taps = mrc(pair([3000], [-4000]), pair([-1200], [500]), 256 << 8)
    assert (taps[2][0][0], taps[2][1][0]) == (3762, 5016)
    assert (taps[7][0][0], taps[7][1][0]) == (-1505, -627)


def test_mrc_zero_denominator():
    taps = mrc(pair([0], [0]), pair([0], [0]), 0)
    assert all(int(taps[t][0][0]) == 0 and int(taps[t][1][0]) == 0 for t in range(10))
    beta = mrc_weights(pair([0], [0]), pair([0], [0]), 0)
    assert beta[0].tolist() == [0] and beta[1].tolist() == [0]


def test_mrc_tiny_denominator():
    taps = mrc(pair([1, 0], [0, 1]), pair([0, 0], [0, 0]), 0)
    assert taps[2][0].tolist() == [32767, 0]
    assert taps[2][1].tolist() == [0, -32768]


def test_mrc_large_denominator():
    low = pair([-32768], [-32768])
    taps = mrc(low, low, 65535 << 8)
    assert (taps[2][0][0], taps[2][1][0]) == (-255, 255)
    assert (taps[7][0][0], taps[7][1][0]) == (-255, 255)


def test_mrc_tap_range():
    taps = mrc(pair([1024, 1024], [0, 0]), pair([0, 0], [0, 0]), np.array([0, 256 << 8]))
    assert taps[2][0].tolist() == [32767, 30840]


def test_mrc_weights():
    beta = mrc_weights(pair([10, 3000, 0], [-2, -4000, -32768]), pair([6, 0, 0], [1, 0, 0]),
                       np.array([0, 65536, 0]))
    assert beta[0].tolist() == [24169, 32681, 32767]
    assert beta[1].tolist() == [8598, 0, 0]


# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------
def one(x, y):
    return (np.array([x], dtype=np.int64), np.array([y], dtype=np.int64))


def test_pass_row():
    rows = [[] for _ in range(10)]
    rows[0] = [(0, one(16000, 0)), (1, one(-300, 400)), (5, one(0, -1000))]
    c = [one(0, 0) for _ in range(10)]
    c[0] = one(100, -200)
    c[3] = one(-7, 9)
    taps = [one(0, 0) for _ in range(10)]
    taps[0] = one(1000, 2000)
    taps[1] = one(-500, 100)
    taps[5] = one(30000, -30000)
    new = run_passes(rows, c, taps, 1)
    assert (new[0][0][0], new[0][1][0]) == (-748, -92)
    assert (new[3][0][0], new[3][1][0]) == (-7, 9)
    assert (new[1][0][0], new[1][1][0]) == (0, 0)


def test_pass_saturates_in_column_order():
    big = one(32767, 0)
    rows = [[] for _ in range(10)]
    rows[0] = [(0, big), (1, big), (2, one(-32768, 0)), (3, one(-32768, 0))]
    c = [one(0, 0) for _ in range(10)]
    c[0] = big
    taps = [big for _ in range(10)]
    new = run_passes(rows, c, taps, 1)
    assert (new[0][0][0], new[0][1][0]) == (4, 0)


def test_zero_passes_keep_mrc():
    taps = [one(t, -t) for t in range(10)]
    assert run_passes([[]] * 10, [one(0, 0)] * 10, taps, 0) is taps


def test_flat_pass_settles_next_to_mrc():
    rows, c, _ = setup(coefficient_grid({}, {(0, 0): (16000, 0)}, {}), 65536)
    taps = mrc(pair([16000], [0]), pair([0], [0]), 65536)
    centre = [int(run_passes(rows, c, taps, p)[2][0][0]) for p in range(5)]
    assert centre == [2097, 2096, 2095, 2095, 2095]


# ----------------------------------------------------------------------------
# Equalizer and reliability
# ----------------------------------------------------------------------------
def test_equalizer_sum():
    taps = [one(0, 0) for _ in range(10)]
    taps[1] = one(1000, -500)
    taps[7] = one(-300, 200)
    y = grid({(0, -1): (2000, 3000), (1, 0): (-1000, 500), (0, 0): (9999, 9999)})
    out = equalize(taps, y)
    assert (out[0][0], out[1][0]) == (452, 201)


def test_equalizer_rounding():
    taps = [one(0, 0) for _ in range(10)]
    taps[2] = one(1, 0)
    for acc, expected in ((4096, 1), (4095, 0), (-4096, 0), (-4097, -1)):
        out = equalize(taps, grid({(0, 0): (acc, 0)}))
        assert out[0][0] == expected


def test_equalizer_saturates_in_tap_order():
    big = one(32767, 0)
    taps = [big, big, big, one(-32768, 0), one(-32768, 0)] + [one(0, 0)] * 5
    y = grid({(0, d): (32767, 0) for d in range(-2, 3)})
    out = equalize(taps, y)
    assert out[0][0] == 8


def test_reliability():
    assert reliability(pair([1000, 32767], [1000, 32767]), pair([1000, 0], [0, 0])).tolist() == [2, 255]


# ----------------------------------------------------------------------------
# Local-only carriers and convergence
# ----------------------------------------------------------------------------
def test_local_only_carriers_ignore_branch_b():
    rng = np.random.default_rng(7)
    n = 12

    def rand(scale):
        return pair(rng.integers(-scale, scale, n), rng.integers(-scale, scale, n))

    g_a, s_a, y_a = rand(12000), rand(4000), rand(20000)
    g_b, s_b, y_b = rand(12000), rand(4000), rand(20000)
    zero = pair([0] * n, [0] * n)
    remote = np.arange(n) < 5
    out = solve_symbol(g_a, s_a, 1, y_a, g_b, s_b, 2, y_b, remote, 256, 3)
    local = solve_symbol(g_a, s_a, 1, y_a, zero, zero, 2, zero, np.zeros(n, bool), 256, 3)
    assert out[0][5:].tolist() == local[0][5:].tolist()
    assert out[1][5:].tolist() == local[1][5:].tolist()
    assert out[0][:5].tolist() != local[0][:5].tolist()
    for t in range(5, 10):
        assert not np.any(out[3][t][0][5:]) and not np.any(out[3][t][1][5:])


def leaky_channel(seed, n):
    """Two branches of the leakage model with random gains and slopes."""
    rng = np.random.default_rng(seed)
    x = pair(rng.choice([-1, 1], n), rng.choice([-1, 1], n))
    branches = []
    for _ in range(2):
        g = pair(rng.integers(-12000, 12000, n), rng.integers(-12000, 12000, n))
        s = pair(rng.integers(-9000, 9000, n), rng.integers(-9000, 9000, n))
        q = leakage(s, WIN_LAMBDA[0])
        nxt = (np.append(x[0][1:], 0), np.append(x[1][1:], 0))
        prv = (np.insert(x[0][:-1], 0, 0), np.insert(x[1][:-1], 0, 0))
        diff = (nxt[0] - prv[0], nxt[1] - prv[1])
        y = (g[0] * x[0] - g[1] * x[1] + q[0] * diff[0] - q[1] * diff[1],
             g[0] * x[1] + g[1] * x[0] + q[0] * diff[1] + q[1] * diff[0])
        branches.append((g, s, q, (sat16(y[0]), sat16(y[1]))))
    return x, branches


def residual(passes, seed=3, n=400):
    """Mean squared error of the output against 4096*x."""
    x, ((g_a, s_a, _, y_a), (g_b, s_b, _, y_b)) = leaky_channel(seed, n)
    out = solve_symbol(g_a, s_a, 0, y_a, g_b, s_b, 0, y_b, np.ones(n, bool), 16, passes)
    err = (out[0] - 4096 * x[0]) ** 2 + (out[1] - 4096 * x[1]) ** 2
    return float(np.mean(err[3:-3]))


def test_passes_reduce_interference():
    errors = [residual(p) for p in (0, 1, 2, 4, 8)]
    assert all(later < earlier for earlier, later in zip(errors, errors[1:]))
    assert errors[-1] < 0.65 * errors[0]


def float_coefficients(g, s, w, n):
    """a[(i, j)] for j = -1, 0, +1 at every position, as complex numbers."""
    def part(value, factor):
        return float((int(value.real) * factor) >> 14) + 1j * float((int(value.imag) * factor) >> 14)

    def at(v, i):
        return v[i] if 0 <= i < n else 0j

    a = {}
    for i in range(n):
        q = -1j * part(s[i], WIN_LAMBDA[w])
        a[(i, 0)] = part(g[i], WIN_C0[w])
        a[(i, 1)] = part(at(g, i + 1), WIN_C1[w]) + q
        a[(i, -1)] = part(at(g, i - 1), WIN_C1[w]) - q
    return a


def normal_equations(a, k, sigma2):
    """R_b, p_b and mu_b of section 3.3 in floating point for carrier k of one branch."""
    def coefficient(i, j):
        return a.get((i, j), 0j)

    def d_term(i):
        return sum(abs(coefficient(i, j)) ** 2 for j in (-1, 0, 1))

    def e_term(i):
        return (np.conj(coefficient(i - 1, 0)) * coefficient(i, -1)
                + np.conj(coefficient(i - 1, 1)) * coefficient(i, 0))

    def f_term(i):
        return np.conj(coefficient(i - 2, 1)) * coefficient(i, -1)

    big = int(max(d_term(k + m) for m in range(-2, 3))) + sigma2
    e_eff = max(big.bit_length() + 1, 14)
    r = np.zeros((5, 5), complex)
    for m in range(-2, 3):
        t = m + 2
        r[t, t] = d_term(k + m) + sigma2
        if m < 2:
            r[t, t + 1] = e_term(k + m + 1)
            r[t + 1, t] = np.conj(e_term(k + m + 1))
        if m < 1:
            r[t, t + 2] = f_term(k + m + 2)
            r[t + 2, t] = np.conj(f_term(k + m + 2))
    p = np.array([0, np.conj(coefficient(k - 1, 1)), np.conj(coefficient(k, 0)),
                  np.conj(coefficient(k + 1, -1)), 0])
    return r, p, 2.0 ** -e_eff


def float_taps(branches, windows, k, n, sigma2, passes):
    """Richardson steps of section 3.3 in floating point for carrier k."""
    a = [float_coefficients(b[0][0] + 1j * b[0][1], b[1][0] + 1j * b[1][1], w, n)
         for b, w in zip(branches, windows)]
    centre = [a[b][(k, 0)] for b in range(2)]
    den = abs(centre[0]) ** 2 + abs(centre[1]) ** 2 + sigma2
    w = np.zeros(10, complex)
    for b in range(2):
        r, p, mu = normal_equations(a[b], k, sigma2)
        beta = abs(centre[b]) ** 2 / den
        taps = np.zeros(5, complex)
        taps[2] = np.conj(centre[b]) * 2 ** 25 / den
        for _ in range(passes):
            taps = taps - mu * (r @ taps - beta * p * 2 ** 25)
        w[5 * b:5 * b + 5] = taps
    return w


@pytest.mark.parametrize("windows", [(0, 0), (2, 1), (3, 3)])
def test_passes_follow_floating_point_step(windows):
    n = 60
    x, branches = leaky_channel(5, n)
    (g_a, s_a, _, y_a), (g_b, s_b, _, y_b) = branches
    for passes in (1, 5):
        out = solve_symbol(g_a, s_a, windows[0], y_a, g_b, s_b, windows[1], y_b, np.ones(n, bool), 16,
                           passes)
        fixed = out[3]
        compared = 0
        for k in range(3, n - 3):
            # Skip carriers whose float taps pass 16 bits at some pass, because sat16 departs there.
            steps = [float_taps(branches, windows, k, n, 16 << 8, p) for p in range(passes + 1)]
            if max(np.max(np.abs(np.concatenate([w.real, w.imag]))) for w in steps) > 32000:
                continue
            ref = steps[-1]
            got = np.array([fixed[t][0][k] + 1j * fixed[t][1][k] for t in range(10)])
            assert np.max(np.abs(got - ref)) <= 2 + 0.005 * np.max(np.abs(ref))
            compared += 1
        assert compared >= 40


# ----------------------------------------------------------------------------
# Step size bound
# ----------------------------------------------------------------------------
def random_branch(rng, n):
    """Gains and slopes of one branch: independent, flat or with a delay slope."""
    def parts(scale):
        return rng.integers(-scale, scale, n) + 1j * rng.integers(-scale, scale, n)

    shape = rng.integers(4)
    if shape == 0:
        g = parts(32768)
    elif shape == 1:
        g = np.full(n, parts(32768)[0])
    elif shape == 2:
        g = np.round(parts(23000)[0] * np.exp(1j * rng.uniform(-1, 1) * np.arange(n)))
    else:
        g = np.round(parts(32768) * rng.choice([0.1, 0.01]))
    slope = rng.choice([1, 0.1, 0.01])
    s = np.round(parts(32768) * slope)
    return g, s


NOISE_TERMS = (0, 256 << 8, 65535 << 8)


def step_eigenvalue_range(w, channels, seed):
    """Smallest mu_b times an eigenvalue of R_b for each sigma2, and the largest overall."""
    rng = np.random.default_rng(seed)
    n = 9
    low = {sigma2: np.inf for sigma2 in NOISE_TERMS}
    high = 0.0
    for _ in range(channels):
        g, s = random_branch(rng, n)
        a = float_coefficients(g, s, w, n)
        for sigma2 in NOISE_TERMS:
            for k in (0, 2, 4):
                r, _, _ = normal_equations(a, k, sigma2)
                eigenvalues = np.linalg.eigvalsh(r)
                mu = model_step(a, k, sigma2)
                low[sigma2] = min(low[sigma2], mu * eigenvalues[0])
                high = max(high, mu * eigenvalues[-1])
    return low, high


def model_step(a, k, sigma2):
    """mu_A = 2^-e_eff_A from the step shift of the model's setup, with branch B empty."""
    grids = []
    for j in (-1, 0, 1):
        values = {}
        for m in range(-2, 3):
            v = a.get((k + m, j), 0j)
            values[(0, m)] = (int(v.real), int(v.imag))
        grids.append(grid(values))
    _, _, s = setup(tuple(grids), sigma2)
    return 2.0 ** -(int(s[0][0]) + 14)


def branch_grids(branches, k):
    """Coefficient grids of both branches around carrier k, as setup takes them."""
    grids = []
    for j in (-1, 0, 1):
        values = {}
        for b, a in enumerate(branches):
            for m in range(-2, 3):
                v = a.get((k + m, j), 0j)
                values[(b, m)] = (int(v.real), int(v.imag))
        grids.append(grid(values))
    return tuple(grids)


def largest_pass_gain(w, channels, seed):
    """Largest eigenvalue magnitude of the model's T / 2^14 over random channels."""
    rng = np.random.default_rng(seed)
    n = 9
    worst = 0.0
    for _ in range(channels):
        branches = [float_coefficients(*random_branch(rng, n), w, n) for _ in range(2)]
        sigma2 = int(rng.choice(NOISE_TERMS))
        for k in (0, 2, 4):
            rows, _, _ = setup(branch_grids(branches, k), sigma2)
            t = np.zeros((10, 10), complex)
            for row, entries in enumerate(rows):
                for column, value in entries:
                    t[row, column] = int(value[0][0]) + 1j * int(value[1][0])
            worst = max(worst, np.max(np.abs(np.linalg.eigvals(t / 16384))))
    return worst


@pytest.mark.parametrize("w", range(4))
def test_pass_matrix_does_not_grow(w):
    # A row whose D + sigma2 shifts to zero keeps its tap, a mode of exactly 1
    assert largest_pass_gain(w, 150, 31 + w) <= 1 + 1e-9


@pytest.mark.parametrize("w", range(4))
def test_step_times_eigenvalues_in_range(w):
    low, high = step_eigenvalue_range(w, 300, 11 + w)

    # NOISE = 0 leaves the rows of positions beyond the symbol edge empty
    assert low[0] > -1e-9
    assert all(low[sigma2] > 0 for sigma2 in NOISE_TERMS[1:])
    assert high < 1.4
