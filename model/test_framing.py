# ============================================================================
# test_framing.py
# Model link framing, transmitter stops and receiver alignment
# ============================================================================

from collections import defaultdict

import pytest

from model.icic_model import carrier_word, symbol_word, with_crc
from model.link import (
    DROPPED, FRAME, TRAIL_PAIRS, WARM_PAIRS, LinkReceiver, LinkTransmitter, edges, phases,
    run_transmitter, word_beats,
)

START = 2


def symbol(index, ncar=4):
    return with_crc([symbol_word(index)] + [carrier_word(300 * index + k, -17 * k) for k in range(ncar)])


def stream(indices, ncar=4):
    return sum((symbol(i, ncar) for i in indices), [])


def running_phases(trace):
    """Phases of lnk_tx_clk from its first rising edge to its last falling edge."""
    runs = phases(trace)
    while runs and runs[0][0] == 0:
        runs.pop(0)
    while runs and runs[-1][0] == 0:
        runs.pop()
    return runs


def check_phases(trace, stops=0):
    """Every high phase lasts two periods, every low phase two, or four or more across a stop."""
    runs = running_phases(trace)
    assert all(length == 2 for level, length in runs if level)
    long_lows = [length for level, length in runs if not level and length != 2]
    assert all(length >= 4 for length in long_lows)
    assert len(long_lows) <= stops
    assert trace[-1][:3] == (0, 0, 0)


def rising_before_first_word(found):
    rises = [edge for edge in found if edge[1]]
    return next(i for i, edge in enumerate(rises) if edge[3])


def capture(trace, receiver=None):
    """Feeds every edge to a receiver and gives it back with the beats sent per word."""
    receiver = receiver or LinkReceiver()
    launched = defaultdict(set)
    for _, rising, data, frame, tag in edges(trace):
        receiver.edge(rising, data, frame)
        if tag is not None:
            launched[tag[0]].add(tag[1])
    return receiver, launched


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------
def test_frame_pattern():
    assert FRAME == (1, 1, 0, 1)
    assert word_beats(0xC1234567) == [(0xC1, 1), (0x23, 1), (0x45, 0), (0x67, 1)]


def test_words_back_to_back():
    words = stream([1, 2])
    trace = run_transmitter(LinkTransmitter(), {START: {"link_en": True, "words": words},
                                                60: {"link_en": False}}, 400)
    found = edges(trace)
    beats = [(rising, frame) for _, rising, _, frame, tag in found if tag is not None]
    assert beats == [(True, 1), (False, 1), (True, 0), (False, 1)] * len(words)
    receiver, _ = capture(trace)
    assert receiver.log == words
    check_phases(trace)


def test_word_taken_only_with_exact_pattern():
    cases = {
        (1, 1, 0, 1): [0x11223344],
        (1, 1, 0, 0): [DROPPED],
        (1, 1, 1, 1): [DROPPED, DROPPED],
        (1, 0, 0, 1): [DROPPED, DROPPED],
        (0, 1, 0, 1): [DROPPED, DROPPED],
        (0, 0, 0, 1): [DROPPED],
        (0, 0, 0, 0): [],
    }
    for frames, log in cases.items():
        receiver = LinkReceiver()
        for position, frame in enumerate(frames + (0, 0)):
            receiver.edge(position % 2 == 0, (0x11223344 >> (24 - 8 * position)) & 0xFF if position < 4 else 0,
                          frame)
        receiver.edge(True, 0, 0)
        assert receiver.log == log, frames


# ----------------------------------------------------------------------------
# Stops and starts
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("clear", range(40, 48))
def test_mode_clear_keeps_every_phase(clear):
    """MODE bit 1 cleared in each of the four phases of lnk_tx_clk, twice over."""
    transmitter = LinkTransmitter()
    trace = run_transmitter(transmitter, {START: {"link_en": True}, clear: {"link_en": False}}, 140)
    check_phases(trace)
    assert running_phases(trace)[-1] == (1, 2)
    assert transmitter.halt and transmitter.parked


@pytest.mark.parametrize("clear", range(40, 44))
@pytest.mark.parametrize("width", [1, 2, 3, 5])
def test_mode_pulse_keeps_every_phase(clear, width):
    transmitter = LinkTransmitter()
    schedule = {START: {"link_en": True}, clear: {"link_en": False}, clear + width: {"link_en": True},
                clear + 60: {"link_en": False}}
    trace = run_transmitter(transmitter, schedule, clear + 140)
    runs = running_phases(trace)
    assert all(length == 2 for level, length in runs if level)
    assert all(length == 2 or length >= 4 for level, length in runs if not level)
    assert trace[-1][:3] == (0, 0, 0)


@pytest.mark.parametrize("clear", range(4, 20))
def test_trailing_periods(clear):
    trace = run_transmitter(LinkTransmitter(), {START: {"link_en": True, "words": [symbol_word(3)]},
                                                clear: {"link_en": False}}, 200)
    found = edges(trace)
    fourth = max(i for i, edge in enumerate(found) if edge[4] == (0, 4))
    assert sum(1 for edge in found[fourth + 1:] if edge[1]) == TRAIL_PAIRS
    check_phases(trace)


@pytest.mark.parametrize("clear", range(40, 44))
def test_two_idle_pairs_after_mode_stop(clear):
    schedule = {START: {"link_en": True, "words": [symbol_word(1)]}, clear: {"link_en": False},
                120: {"link_en": True, "words": [symbol_word(2)]}, 200: {"link_en": False}}
    trace = run_transmitter(LinkTransmitter(), schedule, 300)
    found = edges(trace)
    assert rising_before_first_word(found) == WARM_PAIRS
    assert rising_before_first_word([edge for edge in found if edge[0] >= 120]) == WARM_PAIRS
    check_phases(trace, stops=1)


def test_two_idle_pairs_after_word_wakes_a_stopped_transmitter():
    schedule = {START: {"link_en": True}, 30: {"link_en": False}, 100: {"words": [symbol_word(5)]}}
    trace = run_transmitter(LinkTransmitter(), schedule, 220)
    later = [edge for edge in edges(trace) if edge[0] >= 100]
    assert rising_before_first_word(later) == WARM_PAIRS
    receiver, _ = capture(trace)
    assert receiver.log == [symbol_word(5)]
    check_phases(trace, stops=1)


# ----------------------------------------------------------------------------
# rst_n of the transmitting die
# ----------------------------------------------------------------------------
PRE = stream(range(3))
POST = stream([7, 8])
TARGETS = {"start": 12, "carrier": 14, "crc": 17}


def reset_trace(cut, restart=40):
    schedule = {START: {"link_en": True, "words": PRE},
                cut: {"rst_n": False, "link_en": False},
                cut + 16: {"rst_n": True},
                cut + restart: {"link_en": True, "words": POST}}
    return run_transmitter(LinkTransmitter(), schedule, cut + restart + 8 * len(POST) + 120)


def test_reset_in_every_beat():
    """rst_n at every cycle of a stream: the receiver takes each word sent whole and drops the cut one."""
    cuts = defaultdict(set)
    for cut in range(START + 1, START + 8 * len(PRE) + 40):
        trace = reset_trace(cut)
        receiver, launched = capture(trace)
        whole = [number for number in sorted(launched) if len(launched[number]) == 4]
        partial = [number for number in sorted(launched) if len(launched[number]) < 4]
        sent = PRE + POST
        assert receiver.words == [sent[number] for number in whole]
        assert receiver.drops == len(partial) <= 1
        for kind, number in TARGETS.items():
            if number in launched and (number + 1 == len(PRE) or number + 1 not in launched):
                cuts[kind].add(len(launched[number]))

        # quiet within four cycles, and every phase kept
        assert all(level == (0, 0, 0, None) for level in trace[cut + 3:cut + 16])
        check_phases(trace, stops=1)
    assert all(cuts[kind] == {1, 2, 3, 4} for kind in TARGETS)


def test_cut_word_waits_for_the_restart():
    """A cut after two beats leaves a half word in the capture registers until the restart."""
    start = TARGETS["start"]
    for cut in range(START + 1, START + 8 * len(PRE)):
        trace = reset_trace(cut)
        receiver, launched = capture(trace)
        if len(launched[start]) == 2 and start + 1 not in launched:
            break
    receiver = LinkReceiver()
    for cycle, rising, data, frame, _ in edges(trace):
        if cycle >= cut + 40:
            break
        receiver.edge(rising, data, frame)
    assert (receiver.rise[1], receiver.fall[1]) == (1, 1)
    assert receiver.log == PRE[:start]
    for cycle, rising, data, frame, _ in edges(trace):
        if cycle >= cut + 40:
            receiver.edge(rising, data, frame)
    assert receiver.log == PRE[:start] + [DROPPED] + POST


# ----------------------------------------------------------------------------
# Reset of the receiving die
# ----------------------------------------------------------------------------
def test_receiver_release_in_every_beat():
    words = stream(range(4))
    trace = run_transmitter(LinkTransmitter(), {START: {"link_en": True, "words": words}}, 8 * len(words) + 60)
    found = edges(trace)
    seen = set()
    for release in range(4, 4 + 2 * 16):
        receiver = LinkReceiver()
        receiver.assert_reset()
        captured = defaultdict(set)
        for position, (_, rising, data, frame, tag) in enumerate(found):
            if position == release:
                receiver.release_reset()
            was_live = not receiver.in_reset
            receiver.edge(rising, data, frame)
            if was_live and tag is not None:
                captured[tag[0]].add(tag[1])
        whole = [number for number in sorted(captured) if len(captured[number]) == 4]
        assert receiver.words == [words[number] for number in whole]
        # the last two beats of a word count one, and its second beat one more
        partial = [len(beats) for beats in captured.values() if len(beats) < 4]
        assert partial in ([], [1], [3])
        assert receiver.drops == sum((beats + 1) // 2 for beats in partial)
        seen.update(partial)
    assert seen == {1, 3}
