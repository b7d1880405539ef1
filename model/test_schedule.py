# ============================================================================
# test_schedule.py
# Pass schedule counts and hazard check
# ============================================================================

import pytest

from model.icic_model import FILL_CYCLES, GUARD_CYCLES, pass_max
from model.schedule import array_schedule, carrier_program, draft_schedule, main, spec_cycles_per_symbol

BUDGET = GUARD_CYCLES - FILL_CYCLES


@pytest.mark.parametrize("macs", [3, 9, 10, 14])
def test_build_options_fit_without_hazards(macs):
    passes = pass_max(macs)
    result = array_schedule(macs, passes, latency=4)
    assert result["hazards"] == []
    assert result["cycles_per_carrier"] == pytest.approx((38 * passes + 1) / macs)
    assert result["cycles_per_symbol"] <= BUDGET


def test_rows_read_own_branch():
    program = carrier_program(2)
    assert len(program) == 76
    assert all(t // 5 == j // 5 for _, t, j in program)


def test_cycle_count_ten_units():
    result = array_schedule(10, 5, latency=4)
    assert result["cycles_per_symbol"] == 2808 * 191 // 10 + 191
    assert result["max_latency"] == 29


def test_hazard_found_beyond_latency_margin():
    assert array_schedule(10, 5, latency=29, ncar=40)["hazards"] == []
    assert array_schedule(10, 5, latency=30, ncar=40)["hazards"]


def test_specification_formula():
    assert [spec_cycles_per_symbol(m, pass_max(m)) for m in (3, 9, 10, 14)] == \
        [35581, 47441, 53371, 53371]


def test_draft_misses_guard_interval():
    draft = draft_schedule(10, 5, latency=4)
    assert draft["cycles_per_symbol"] + FILL_CYCLES > GUARD_CYCLES
    assert draft["cycles_per_carrier"] > 1.5 * 19.1


def test_command_line(capsys):
    assert main(["--macs", "10", "--passes", "5", "--ncar", "100"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert f"cycles_per_symbol {99 * 191 // 10 + 191}" in lines
