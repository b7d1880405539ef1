# ============================================================================
# link.py
# Link framing, transmitter timing and receiver alignment
# ============================================================================

from model import icic_model
from model.icic_model import HDR_SYMBOL, RemoteSymbol, header_type

# ----------------------------------------------------------------------------
# Framing (interface specification, section 5.1)
# ----------------------------------------------------------------------------
FRAME = (1, 1, 0, 1)
WARM_PAIRS = 2
TRAIL_PAIRS = 4
STOP_STAGES = 6

PAIR_START, IDLE_SECOND, WORD_1, WORD_2, WORD_3 = range(5)


class Dropped:
    """Marker in a receiver log: one count of a partial word dropped."""

    def __repr__(self):
        return "DROPPED"


DROPPED = Dropped()


def word_beats(word):
    """Lane byte and frame of each beat of a word, first beat first."""
    return [((word >> shift) & 0xFF, frame) for shift, frame in zip((24, 16, 8, 0), FRAME)]


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------
class LinkTransmitter:
    """Lanes and forwarded clock of the transmitter in func mode.

    step() stands for one rising edge of clk_core. It takes MODE bit 1 and
    rst_n as they are before that edge and the words that ingest offers to
    the TX FIFO, and returns (lnk_tx_clk, lnk_tx_d, lnk_tx_frame) after it.
    The FIFO takes one word an edge. tag names the beat on the lanes as
    (word number, beat 1 to 4), or None for an idle or cleared beat, with
    words numbered from 0 in the order offered.

    The clock gate of the transmitter follows its wake term one cycle late,
    as in the block, so that an edge lost to the gate shows on lnk_tx_clk.
    The CRC path from car_in is left out.
    """

    def __init__(self):
        self.sync = [1, 1]
        self.stop_seq = [0] * STOP_STAGES
        self.halt = True
        self.div = 0
        self.gate = False
        self.fifo = {}
        self.wptr = 0
        self.offered = []
        self.numbered = 0
        self.link_en_lane = False
        self.stop_lane = False
        self.wptr_lane = 0
        self.fwd = 0
        self._clear_lanes()

    def _clear_lanes(self):
        self.beat = PAIR_START
        self.phase = 0
        self.loaded = False
        self.rptr = 0
        self.trail = 0
        self.warm = 0
        self.lane = 0
        self.frame = 0
        self.tag = None
        self.dout = (None, 0)

    @property
    def parked(self):
        """The last rising lane clock edge found nothing to send."""
        return self.beat == PAIR_START and not self.loaded and not self.trail and not self.warm

    def step(self, link_en, rst_n=True, words=()):
        for word in words:
            self.offered.append((self.numbered, word))
            self.numbered += 1

        # rst_n clears the stop synchronizer and opens the gate at once
        if not rst_n:
            self.sync = [0, 0]
            self.gate = True
        stop_req = not self.sync[1]

        wake = (link_en or bool(self.offered) or self.wptr != self.rptr or not self.halt
                or stop_req or any(self.stop_seq))
        if self.gate:
            self._edge(bool(link_en), rst_n, stop_req)
        self.gate = True if not rst_n else bool(wake or link_en)
        return self.fwd, self.lane, self.frame

    def _edge(self, link_en, rst_n, stop_req):
        div_next = 0 if self.halt else 1 - self.div
        rising = div_next and not self.div
        falling = self.div and not div_next
        lane_avail = self.wptr_lane != self.rptr

        # The divider stops only behind a park, so lnk_tx_clk is low by then
        halt_next = self.stop_seq[2] or (self.parked and not self.link_en_lane and not lane_avail)

        # lane side, on the copies taken at the edges before
        if rising:
            self._lane_edge(lane_avail)
        if falling:
            self.fwd = self.phase

        # copies for the lane side, taken where the lane clock does not rise
        if self.div or self.halt:
            self.link_en_lane = link_en
            self.stop_lane = stop_req
            self.wptr_lane = self.wptr

        # FIFO write
        if stop_req:
            self.wptr = 0
            self.offered = []
        elif self.offered:
            self.fifo[self.wptr] = self.offered.pop(0)
            self.wptr += 1

        self.stop_seq = [stop_req] + [stage and stop_req for stage in self.stop_seq[:-1]]
        self.halt = bool(halt_next)
        self.div = div_next
        if rst_n:
            self.sync = [1, self.sync[0]]

        # lane clear behind the stop sequence
        if self.stop_seq[-1]:
            self._clear_lanes()
            self.fwd = 0

    def _lane_edge(self, lane_avail):
        if self.stop_lane:
            self._clear_lanes()
            return
        last_beat = self.beat == WORD_3
        read_en = lane_avail and (not self.loaded or last_beat)
        run_on = self.link_en_lane or lane_avail or self.loaded or self.trail
        number, word = self.dout
        loaded = read_en or (self.loaded and not last_beat)
        if read_en:
            self.dout = self.fifo[self.rptr]
            self.rptr += 1

        if self.beat == PAIR_START:
            if self.loaded and self.warm == WARM_PAIRS:
                self._launch(WORD_1, 1, number, 1, word)
            elif run_on:
                self._launch(IDLE_SECOND, 1)
                self.warm = min(self.warm + 1, WARM_PAIRS)
            else:
                self._launch(PAIR_START, 0)
                self.warm = 0
        elif self.beat == IDLE_SECOND:
            self._launch(PAIR_START, 0)
            self.trail = max(self.trail - 1, 0)
        elif self.beat == WORD_1:
            self._launch(WORD_2, 0, number, 2, word)
        elif self.beat == WORD_2:
            self._launch(WORD_3, 1, number, 3, word)
        else:
            self._launch(PAIR_START, 0, number, 4, word)
            self.trail = TRAIL_PAIRS
        self.loaded = loaded

    def _launch(self, beat, phase, number=None, position=None, word=0):
        self.beat = beat
        self.phase = phase
        if position is None:
            self.lane, self.frame, self.tag = 0, 0, None
        else:
            self.lane, self.frame = word_beats(word)[position - 1]
            self.tag = (number, position)


def run_transmitter(transmitter, schedule, cycles):
    """Runs a transmitter for a number of cycles.

    schedule maps a cycle to a dict of changes: link_en, rst_n and words
    (offered in that cycle). Returns one (lnk_tx_clk, lnk_tx_d,
    lnk_tx_frame, tag) a cycle.
    """
    state = {"link_en": False, "rst_n": True}
    trace = []
    for cycle in range(cycles):
        change = dict(schedule.get(cycle, {}))
        words = change.pop("words", ())
        state.update(change)
        clock, data, frame = transmitter.step(state["link_en"], state["rst_n"], words)
        trace.append((clock, data, frame, transmitter.tag))
    return trace


def edges(trace):
    """Beats as the partner captures them: (cycle, rising, data, frame, tag) at each edge."""
    found = []
    clock = 0
    for cycle, (level, data, frame, tag) in enumerate(trace):
        if level != clock:
            found.append((cycle, bool(level), data, frame, tag))
            clock = level
    return found


def phases(trace):
    """Lengths in clk_core periods of the phases of lnk_tx_clk: (level, cycles) in order."""
    runs = []
    for level, *_ in trace:
        if runs and runs[-1][0] == level:
            runs[-1][1] += 1
        else:
            runs.append([level, 1])
    return [tuple(run) for run in runs]


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------
class LinkReceiver:
    """Capture and word alignment of the receiver, one call per edge of its clock.

    log holds each word written into the RX FIFO and a DROPPED entry for each
    count that a partial word adds to LINK_DROPS. A word is taken at the
    rising edge after its last beat. The FIFO's own limit is left out here
    (see fill_while_held).
    """

    def __init__(self):
        self.log = []
        self.in_reset = False
        self.release = None
        self._clear()

    def _clear(self):
        self.rise = (0, 0)
        self.fall = (0, 0)
        self.half = None

    def assert_reset(self):
        self.in_reset = True
        self.release = None
        self._clear()

    def release_reset(self):
        """The reset synchronizer lets go after the second rising edge from here."""
        self.release = 2

    def edge(self, rising, data, frame):
        if self.in_reset:
            if rising and self.release is not None:
                self.release -= 1
                self.in_reset = self.release > 0
            return
        if rising:
            self._take_pair()
            self.rise = (data, frame)
        else:
            self.fall = (data, frame)

    def _take_pair(self):
        (rise_data, rise_frame), (fall_data, fall_frame) = self.rise, self.fall
        start = rise_frame and fall_frame
        end = fall_frame and not rise_frame
        idle = not rise_frame and not fall_frame
        if self.half is not None:
            self.log.append((self.half << 16) | (rise_data << 8) | fall_data if end else DROPPED)
        elif not start and not idle:
            self.log.append(DROPPED)
        self.half = (rise_data << 8) | fall_data if start else None

    @property
    def words(self):
        return [entry for entry in self.log if entry is not DROPPED]

    @property
    def drops(self):
        return sum(1 for entry in self.log if entry is DROPPED)


def remote_symbols(log):
    """A receiver log split into remote symbols at each symbol start.

    Words ahead of the first start stay with it as strays, and each DROPPED
    entry adds to the frame drops of the symbol it falls in.
    """
    symbols = [RemoteSymbol([])]
    started = False
    for entry in log:
        if entry is DROPPED:
            symbols[-1].frame_drops += 1
            continue
        if entry >> 31 and header_type(entry) == HDR_SYMBOL:
            if started:
                symbols.append(RemoteSymbol([]))
            started = True
        symbols[-1].words.append(entry)
    if not started and not symbols[0].words and not symbols[0].frame_drops:
        return []
    return symbols


def fill_while_held(words, capacity=None):
    """Remote symbols as the receiver keeps them while the first start waits.

    words are the partner's words from the held start on, all sent before
    the start is decided. The receiver keeps capacity words (RX_HELD_WORDS
    by default) and drops and counts every later one. Returns the kept words
    split at each start, with the dropped count on the last symbol.
    """
    if capacity is None:
        capacity = icic_model.RX_HELD_WORDS
    kept = list(words[:capacity])
    symbols = remote_symbols(kept)
    symbols[-1].full_drops = max(len(words) - capacity, 0)
    return symbols
