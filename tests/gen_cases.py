#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Stimulus and expected words for the top-level testbench
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.icic_model import DRAIN, IcicModel, RemoteSymbol, crc16_words  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"


def design_num_macs():
    """NUM_MACS as the top level sets it, so that the cases follow the build."""
    text = (ROOT / "rtl" / "icic.sv").read_text()
    match = re.search(r"parameter\s+int\s+NUM_MACS\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit("gen_cases: NUM_MACS not found in rtl/icic.sv")
    return int(match.group(1))


NUM_MACS = design_num_macs()

# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------
REG_ID = 0x00
REG_NCAR = 0x01
REG_PASSES = 0x02
REG_MODE = 0x03
REG_WINDOW = 0x04
REG_THR1 = 0x05
REG_THR2 = 0x06
REG_THR3 = 0x07
REG_TRACK = 0x08
REG_NOISE = 0x09
REG_STATUS = 0x10
REG_SYMBOLS = 0x11
REG_CRC_ERRORS = 0x12
REG_MISSED = 0x13
REG_LINK_DROPS = 0x14
REG_HDR_ERRORS = 0x15
REG_READ_DROPS = 0x16
REG_PASS_MAX = 0x17
REG_NUM_MACS = 0x18

MODE_MASTER = 1
MODE_LINK = 2


def header_word(kind, address=0, low=0, reserved=0):
    return (1 << 31) | (kind << 28) | ((address & 0xFF) << 20) | ((reserved & 0xF) << 16) | (low & 0xFFFF)


def symbol_word(index, address=0, reserved=0):
    return header_word(0, address, index, reserved)


def write_word(address, value):
    return header_word(1, address, value)


def read_word(address):
    return header_word(2, address)


def crc_word(crc):
    return header_word(4, 0, crc)


def carrier_word(re, im, pilot=False, polarity=False, reserved=False):
    return ((int(pilot) << 30) | (int(polarity) << 29) | (int(reserved) << 28)
            | ((int(re) & 0x3FFF) << 14) | (int(im) & 0x3FFF))


# ----------------------------------------------------------------------------
# Transmitted signal
# ----------------------------------------------------------------------------
def pilot_polarity(count):
    """Reference polarity per carrier from the PRBS x^11 + x^9 + 1, register all ones."""
    register = 0x7FF
    bits = np.zeros(count, dtype=bool)
    for k in range(count):
        bits[k] = bool(register & 1)
        feedback = (register ^ (register >> 2)) & 1
        register = (register >> 1) | (feedback << 10)
    return bits


class Broadcast:
    """Carriers of consecutive symbols: QPSK or 16-QAM data and boosted scattered pilots."""

    def __init__(self, rng, order=4):
        self.rng = rng
        self.order = order
        self.polarity = pilot_polarity(2809)

    def symbol(self, number, ncar):
        if self.order == 4:
            levels = np.array([-1.0, 1.0]) / np.sqrt(2.0)
        else:
            levels = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0)
        data = self.rng.choice(levels, ncar) + 1j * self.rng.choice(levels, ncar)
        pilot = (np.arange(ncar) % 12) == 3 * (number % 4)
        polarity = self.polarity[:ncar] & pilot
        reference = np.where(polarity, -4.0 / 3.0, 4.0 / 3.0)
        return np.where(pilot, reference, data), pilot, polarity


class Channel:
    """Two-path channel with Doppler, applied to OFDM symbols in time, with noise."""

    def __init__(self, rng, paths, snr_db, static_gain=None):
        self.rng = rng
        self.paths = paths            # (gain, delay in samples, Doppler in carrier spacings)
        self.snr_db = snr_db
        self.static_gain = static_gain
        self.time = 0

    def receive(self, carriers):
        ncar = len(carriers)
        if self.static_gain is not None:
            return self.static_gain * carriers
        nfft = 1 << int(np.ceil(np.log2(ncar * 1.4)))
        guard = nfft // 32
        bins = (np.arange(ncar) - ncar // 2) % nfft
        spectrum = np.zeros(nfft, dtype=complex)
        spectrum[bins] = carriers
        signal = np.fft.ifft(spectrum) * np.sqrt(nfft)
        samples = np.arange(nfft)
        received = np.zeros(nfft, dtype=complex)
        for gain, delay, doppler in self.paths:
            rotation = np.exp(2j * np.pi * doppler * (self.time + guard + samples) / nfft)
            received += gain * rotation * np.roll(signal, delay)
        self.time += nfft + guard
        output = np.fft.fft(received)[bins] / np.sqrt(nfft)
        sigma = np.sqrt(10.0 ** (-self.snr_db / 10.0) / 2.0)
        noise = sigma * (self.rng.standard_normal(ncar) + 1j * self.rng.standard_normal(ncar))
        return output + noise


def mobile_channel(rng, doppler, snr_db=28.0):
    phase = rng.uniform(0, 2 * np.pi, 2)
    paths = [(0.9 * np.exp(1j * phase[0]), 0, doppler * rng.uniform(0.5, 1.0)),
             (0.45 * np.exp(1j * phase[1]), int(rng.integers(2, 6)), -doppler * rng.uniform(0.5, 1.0))]
    return Channel(rng, paths, snr_db)


def carrier_words(received, pilot, polarity, scale=1400.0):
    re = np.clip(np.round(received.real * scale), -8192, 8191).astype(int)
    im = np.clip(np.round(received.imag * scale), -8192, 8191).astype(int)
    return [carrier_word(re[k], im[k], pilot[k], polarity[k]) for k in range(len(received))]


def carrier_parts(word):
    re = (word >> 14) & 0x3FFF
    im = word & 0x3FFF
    return re - ((re & 0x2000) << 1), im - ((im & 0x2000) << 1)


def faint_pilots(words):
    """Pilots at a tenth of their level and data five times louder, clipped."""
    for k, word in enumerate(words):
        factor = 0.1 if (word >> 30) & 1 else 5.0
        re, im = (int(np.clip(round(part * factor), -8192, 8191)) for part in carrier_parts(word))
        words[k] = carrier_word(re, im, (word >> 30) & 1, (word >> 29) & 1, (word >> 28) & 1)


# ----------------------------------------------------------------------------
# Stream entries
# ----------------------------------------------------------------------------
# car_in:  [63:60] op, [59:52] flags, [51:32] argument, [31:0] word
IN_WORD = 0x0
IN_RESET = 0x1
IN_WAIT_OUT = 0x2
IN_READY = 0x3
IN_FILL = 0x4
IN_TRAILER = 0x5
IN_FLAG_FIRST = 0x01
IN_FLAG_TIMED = 0x01

READY_ALWAYS = 0
READY_NEVER = 1
READY_RANDOM = 2

# car_out: [63:60] kind, [59:52] flags, [47:40] rel, [32] hdr, [31:0] data
OUT_WORD = 0x0
OUT_ALT = 0x1
OUT_MASK = 0x2
OUT_SEGMENT = 0x3
OUT_FLAG_ALT = 0x01
OUT_FLAG_MASK = 0x02
OUT_FLAG_FIRST = 0x04
OUT_FLAG_LAST = 0x08

# lnk_tx:  [63:60] kind, [31:0] word
TX_WORD = 0x0
TX_SEGMENT = 0x3

# partner: [95:92] op, [91:72] sync word, [71:52] delay, [51:32] parameter, [31:0] word
LINK_WORD = 0x0
LINK_STOP = 0x1
LINK_RESET = 0x2
LINK_CLOCK = 0x3
NO_SYNC = 0xFFFFF
FRAME_NORMAL = 0b1100
FRAME_BROKEN = 0b1000

END = 0xF


class Segment:
    """Words between two resets of the block, as the model sees them."""

    def __init__(self):
        self.local = []
        self.remote = []
        self.variant = None     # (position in remote, alternative RemoteSymbol)


class Case:
    """One bench run: car_in and partner schedules and the model inputs."""

    def __init__(self, name, seed, ncar=2809, order=4, static=False, doppler=0.08):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.broadcast = Broadcast(self.rng, order)
        if static:
            self.local_channel = Channel(self.rng, [], 0.0, static_gain=0.85 * np.exp(0.6j))
            self.remote_channel = Channel(self.rng, [], 0.0, static_gain=0.7 * np.exp(-1.1j))
        else:
            self.local_channel = mobile_channel(self.rng, doppler)
            self.remote_channel = mobile_channel(self.rng, doppler)
        self.ncar = ncar
        self.car_in = []
        self.partner = []
        self.words = 0
        self.segments = [Segment()]
        self.waits = []           # (entry, segment, local words before it)
        self.open_fields = {}     # symbol index: trailer bits the timing decides
        self.cycles = 2000
        self.figures = False
        self.clock_started = False
        self.master = True        # MODE bit 0 as it stands
        self.fill = 0             # zero carriers that the next symbol start adds
        self.fill_timed = False   # that fill runs unhindered and is checked to the cycle
        self.fill_empty = False   # the short symbol has no carrier of its own
        self.test_mode = False    # test_mode held at 1 from the start

    # -- car_in side ---------------------------------------------------------
    def local_word(self, word, gap=1, flags=0):
        self.car_in.append((IN_WORD, flags, gap, word))
        self.segments[-1].local.append(word)
        self.words += 1
        self.cycles += gap + 2
        return self.words - 1

    def write(self, address, value, gap=1):
        if address == REG_MODE:
            self.master = bool(value & MODE_MASTER)
        return self.local_word(write_word(address, value), gap)

    def read(self, address, gap=1):
        return self.local_word(read_word(address), gap)

    def wait_out(self):
        """Hold car_in until car_out has given every word of the words so far."""
        self.waits.append((len(self.car_in), len(self.segments) - 1, len(self.segments[-1].local)))
        self.car_in.append((IN_WAIT_OUT, 0, 0, 0))
        self.segments[-1].local.append(DRAIN)
        self.cycles += 4000

    def ready(self, policy, percent=50):
        self.car_in.append((IN_READY, 0, percent, policy))

    def after_trailer(self, index):
        """Offer the next word in the cycle in which the trailer of symbol index is on car_out."""
        self.car_in.append((IN_TRAILER, 0, 0, index))
        self.segments[-1].local.append(DRAIN)
        self.cycles += 2000

    def reset(self, cycles=12):
        self.car_in.append((IN_RESET, 0, cycles, 0))
        self.segments.append(Segment())
        self.master = True
        self.fill = 0
        self.fill_timed = False
        self.cycles += cycles + 200

    def leave_open(self, index, bits):
        self.open_fields[index] = self.open_fields.get(index, 0) | bits

    # -- partner side --------------------------------------------------------
    def start_clock(self):
        self.partner.append((LINK_CLOCK, NO_SYNC, 0, 0, 0))
        self.clock_started = True

    def link_word(self, word, sync=NO_SYNC, delay=0, frame=FRAME_NORMAL):
        self.partner.append((LINK_WORD, sync, delay, frame, word))

    def link_stop(self, sync, delay, trailing=4):
        self.partner.append((LINK_STOP, sync, delay, trailing, 0))

    def link_reset(self, sync, delay, words_in_reset):
        self.partner.append((LINK_RESET, sync, delay, words_in_reset, 0))

    # -- symbols -------------------------------------------------------------
    def gaps(self, count, pace):
        """Schedule gaps: 'burst' one word a cycle, 'guard' the shortest-guard rate, or a mean gap."""
        if pace == "burst":
            return [1] * count
        if pace == "guard":
            edges = [(j * 56133) // count for j in range(count + 1)]
            return [max(1, edges[j + 1] - edges[j]) for j in range(count)]
        mean = float(pace)
        return [int(g) for g in np.maximum(1, np.round(self.rng.uniform(0.4, 1.6, count) * mean))]

    def symbol(self, number, index=None, ncar=None, pace=20, remote="normal", delay=100, pause=0,
               cut=None, after_reset=None, given=None, timed_fill=False, inserts=None, measure=False,
               symbol_extra=(0, 0), tweak=None, shape=None):
        """One local symbol with the matching remote symbol.

        remote: None (partner silent), 'normal', or a dict of changes: index, crc_flip,
        carrier_flip (position, mask), garble (position), short (count), stop (after,
        restart offset from the header, optional delay in cycles), late (cycles), flush
        (position, words in reset), flush_before.
        cut: carriers given before a block reset, after which after_reset(case) runs and
        the rest arrives as stray carriers. given: carriers given before the next header
        (a short symbol). timed_fill: the zero fill of that short symbol is checked to
        the cycle, so no earlier symbol may still be in the block when it runs.
        inserts: {position: [words]} put before that carrier.
        shape changes the carrier words of both dies, tweak those of this die alone.
        """
        ncar = self.ncar if ncar is None else ncar
        index = number if index is None else index
        carriers, pilot, polarity = self.broadcast.symbol(number, ncar)
        local_words = carrier_words(self.local_channel.receive(carriers), pilot, polarity)
        remote_words = carrier_words(self.remote_channel.receive(carriers), pilot, polarity)
        if shape is not None:
            shape(local_words)
            shape(remote_words)
        if tweak is not None:
            tweak(local_words)
        gaps = self.gaps(ncar + 1, pace)
        gaps[0] += pause
        inserts = inserts or {}

        # Local words
        segment = self.segments[-1]
        # A start taken in the cycle after the open symbol's own start waits
        # one cycle for that symbol to open, so car_in_ready stays low one cycle
        # longer than the fill.
        if self.fill:
            low = self.fill + int(self.fill_empty and gaps[0] == 1) if self.fill_timed else 0
            self.car_in.append((IN_FILL, IN_FLAG_TIMED if self.fill_timed else 0, self.fill, low))
            self.fill = 0
            self.fill_timed = False
        header_at = self.local_word(symbol_word(index, *symbol_extra), gaps[0])
        positions = []
        for k, word in enumerate(local_words[:given]):
            if cut is not None and k == cut:
                segment.local.extend(local_words[cut:])
                self.reset()
                if after_reset is not None:
                    after_reset(self)
            for extra in inserts.get(k, []):
                self.local_word(extra, 1)
            flags = IN_FLAG_FIRST if (measure and k == 0) else 0
            positions.append(self.local_word(word, gaps[k + 1], flags))
        if measure:
            self.figures = True
        if given is not None and given < ncar and self.master:
            self.fill = ncar - given
            self.fill_timed = timed_fill
            self.fill_empty = given == 0

        if remote is None:
            return
        changes = {} if remote == "normal" else dict(remote)
        if not self.clock_started:
            self.start_clock()

        # Remote words as the partner sends them
        sent = [symbol_word(changes.get("index", index))] + list(remote_words)
        if "carrier_flip" in changes:
            position, mask = changes["carrier_flip"]
            crc = crc16_words(sent)
            sent[1 + position] ^= mask
        else:
            crc = crc16_words(sent)
        if "short" in changes:
            sent = sent[:1 + changes["short"]]
            crc = crc16_words(sent)
        if changes.get("crc_flip"):
            crc ^= changes["crc_flip"]
        sent.append(crc_word(crc))
        positions = positions or [header_at]
        positions += [positions[-1]] * (len(sent) - 2 - len(positions))
        syncs = [header_at] + positions[:len(sent) - 2] + [positions[-1]]
        late = changes.get("late", 0)

        received = list(sent)
        if "garble" in changes:
            del received[1 + changes["garble"]]
        for j, word in enumerate(sent):
            sync = syncs[0] if late else syncs[j]
            wait = delay + late
            if "stop" in changes and j == 1 + changes["stop"][0]:
                restart = changes["stop"]
                self.link_stop(header_at + restart[1], restart[2] if len(restart) > 2 else 0)
            if "flush" in changes and j == 1 + changes["flush"][0]:
                self.link_reset(sync, wait, changes["flush"][1])
            broken = "garble" in changes and j == 1 + changes["garble"]
            self.link_word(word, sync, wait, FRAME_BROKEN if broken else FRAME_NORMAL)

        giveup = None
        if "stop" in changes:
            giveup = changes["stop"][0]
        if "late" in changes:
            giveup = 0
        remote_symbol = RemoteSymbol(words=received, giveup_at=giveup,
                                     flush_before=changes.get("flush_before", False))
        segment.remote.append(remote_symbol)
        if "flush" in changes:
            alternative = RemoteSymbol(words=received, giveup_at=0)
            segment.variant = (len(segment.remote) - 1, alternative)
        self.cycles += (ncar + 2) * 12 + delay + late + 3000


# ----------------------------------------------------------------------------
# Expected words from the model
# ----------------------------------------------------------------------------
TRAILER_OPEN = (1 << 22) | (1 << 17)


def out_entry(kind, hdr, data, rel, flags=0):
    return (kind << 60) | (flags << 52) | ((rel & 0xFF) << 40) | (int(hdr) << 32) | (data & 0xFFFFFFFF)


def run_model(segment, remote):
    return IcicModel(num_macs=NUM_MACS).run(list(segment.local), list(remote) if remote else None)


def merge_variant(primary, alternative, flushed_index):
    """Entries for a symbol whose give-up point the flush timing decides.

    Carriers of that symbol are first the primary's and, from some carrier on, the
    alternative's. Its trailer is the alternative's with remote used and remote late
    left open. Read-back words take the alternative, which has the give-up counted.
    """
    if len(primary) != len(alternative):
        raise SystemExit("variant outputs differ in length")
    entries = []
    inside = None
    for (hdr, data, rel), (alt_hdr, alt_data, alt_rel) in zip(primary, alternative):
        kind = data >> 28 if hdr else None
        if hdr and kind == 1:
            inside = data & 0xFFFF
        if (hdr, data, rel) == (alt_hdr, alt_data, alt_rel):
            entries.append(out_entry(OUT_WORD, hdr, data, rel))
        elif not hdr and not alt_hdr and inside == flushed_index:
            entries.append(out_entry(OUT_WORD, hdr, data, rel, OUT_FLAG_ALT))
            entries.append(out_entry(OUT_ALT, alt_hdr, alt_data, alt_rel))
        elif hdr and kind == 2 and alt_data >> 28 == 2 and inside == flushed_index:
            if (data ^ alt_data) & ~(TRAILER_OPEN | (1 << 16)):
                raise SystemExit(f"variant trailers differ in fixed fields: {data:08x} {alt_data:08x}")
            entries.append(out_entry(OUT_WORD, alt_hdr, alt_data, alt_rel, OUT_FLAG_MASK))
            entries.append(out_entry(OUT_MASK, 1, ~TRAILER_OPEN & 0xFFFFFFFF, 0xFF))
        elif hdr and alt_hdr and kind == 3 and alt_data >> 28 == 3:
            entries.append(out_entry(OUT_WORD, alt_hdr, alt_data, alt_rel))
        else:
            raise SystemExit(f"variant outputs differ outside the flushed symbol: {data:08x} {alt_data:08x}")
        if hdr and kind == 2:
            inside = None
    return entries


def mark_symbols(entries):
    """Flag the first and last carrier of every symbol for the throughput figures."""
    last = None
    for position, entry in enumerate(entries):
        kind = entry >> 60
        hdr = (entry >> 32) & 1
        data = entry & 0xFFFFFFFF
        if kind != OUT_WORD:
            continue
        if hdr and data >> 28 == 1:
            last = None
            first = True
        elif hdr and data >> 28 == 2 and last is not None:
            entries[last] |= OUT_FLAG_LAST << 52
            last = None
        elif not hdr:
            if first:
                entries[position] |= OUT_FLAG_FIRST << 52
                first = False
            last = position


SLAVE_OPEN = 0x3 << 18


def open_trailers(entries, open_fields):
    """Leave trailer bits open where the timing decides them.

    A slave symbol uses no window, and the block specification names none for
    its trailer, so window A of a slave trailer is left open as well.
    """
    result = []
    master = True
    for entry in entries:
        kind = entry >> 60
        data = entry & 0xFFFFFFFF
        result.append(entry)
        if kind != OUT_WORD or not (entry >> 32) & 1:
            continue
        if data >> 28 == 1:
            master = bool((data >> 16) & 1)
        if data >> 28 == 2:
            bits = open_fields.get(data & 0xFFFF, 0) | (0 if master else SLAVE_OPEN)
            if bits and not (entry >> 52) & OUT_FLAG_MASK:
                result[-1] |= OUT_FLAG_MASK << 52
                result.append(out_entry(OUT_MASK, 1, ~bits & 0xFFFFFFFF, 0xFF))
    return result


def wait_counts(case):
    """Words that car_out gives in its segment before each wait, from the model on the prefix."""
    counts = {}
    for entry, number, length in case.waits:
        segment = case.segments[number]
        prefix = Segment()
        prefix.local = segment.local[:length]
        prefix.remote = segment.remote
        counts[entry] = len(run_model(prefix, prefix.remote).out)
    return counts


def expected(case):
    out_entries = []
    tx_entries = []
    for number, segment in enumerate(case.segments):
        result = run_model(segment, segment.remote)
        if segment.variant is None:
            out_entries += [out_entry(OUT_WORD, hdr, data, rel) for hdr, data, rel in result.out]
        else:
            position, alternative = segment.variant
            remote = list(segment.remote)
            remote[position] = alternative
            other = run_model(segment, remote)
            if other.tx != result.tx:
                raise SystemExit("variant forwards other words")
            flushed = alternative.words[0] & 0xFFFF
            out_entries += merge_variant(result.out, other.out, flushed)
        tx_entries += [(TX_WORD << 60) | word for word in result.tx]
        if number < len(case.segments) - 1:
            out_entries.append(OUT_SEGMENT << 60)
            tx_entries.append(TX_SEGMENT << 60)
    out_entries = open_trailers(out_entries, case.open_fields)
    if case.figures:
        mark_symbols(out_entries)
    out_entries.append(END << 60)
    tx_entries.append(END << 60)
    return out_entries, tx_entries


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_hex(path, entries, digits, first=None):
    lines = [f"// generated by {COMMAND}, do not edit"]
    lines.append(f"{(len(entries) if first is None else first):0{digits}x}")
    lines += [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def write_case(case, folder):
    out_entries, tx_entries = expected(case)
    counts = wait_counts(case)
    car_in = [(op, flags, arg, counts.get(position, word)) for position, (op, flags, arg, word) in enumerate(case.car_in)]
    in_entries = [(op << 60) | (flags << 52) | ((arg & 0xFFFFF) << 32) | (word & 0xFFFFFFFF)
                  for op, flags, arg, word in car_in]
    in_entries.append(END << 60)
    link_entries = [(op << 92) | (sync << 72) | ((delay & 0xFFFFF) << 52) | ((param & 0xFFFFF) << 32) | word
                    for op, sync, delay, param, word in case.partner]
    link_entries.append(END << 92)
    watchdog = (case.cycles + 255) // 256
    settings = (int(case.test_mode) << 57) | (int(case.figures) << 56) | (watchdog << 32) | len(in_entries)
    write_hex(folder / f"{case.name}_in.hex", in_entries, 16, settings)
    write_hex(folder / f"{case.name}_out.hex", out_entries, 16)
    write_hex(folder / f"{case.name}_tx.hex", tx_entries, 16)
    write_hex(folder / f"{case.name}_link.hex", link_entries, 24)
    return len(out_entries), len(tx_entries), case.cycles


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
LINKED = MODE_MASTER | MODE_LINK
STATUS_READS = (REG_STATUS, REG_SYMBOLS, REG_CRC_ERRORS, REG_MISSED, REG_LINK_DROPS,
                REG_HDR_ERRORS, REG_READ_DROPS)

# LINK_DROPS is left out where resets, broken frames or the timing of a give-up
# decide how many words the receiver drops.
LINK_READS = tuple(address for address in STATUS_READS if address != REG_LINK_DROPS)


def setup(case, ncar, mode=LINKED, first_gap=4):
    case.write(REG_NCAR, ncar, first_gap)
    case.write(REG_MODE, mode, 2)


def closing_reads(case, addresses=STATUS_READS):
    case.wait_out()
    for address in addresses:
        case.read(address, 8)
    case.wait_out()


def workload():
    case = Case("workload", seed=101, ncar=2809, order=16)
    case.write(REG_MODE, LINKED, 4)
    for number in range(4):
        case.symbol(number, 0x0100 + number, pace="guard", measure=True)

    # The transmitter stops behind the last symbol's CRC word
    case.write(REG_MODE, MODE_MASTER, 1)
    closing_reads(case)
    return case


def idle():
    case = Case("idle", seed=102)
    addresses = [REG_ID, REG_NCAR, REG_PASSES, REG_MODE, REG_WINDOW, REG_THR1, REG_THR2,
                 REG_THR3, REG_TRACK, REG_NOISE, REG_STATUS, REG_SYMBOLS, REG_CRC_ERRORS,
                 REG_MISSED, REG_LINK_DROPS, REG_HDR_ERRORS, REG_READ_DROPS, REG_PASS_MAX,
                 REG_NUM_MACS, 0x0A, 0x0F, 0x19, 0xFF]
    for address in addresses:
        case.read(address, 16)
    case.read(REG_ID, 5000)
    case.wait_out()
    return case


def reset_core():
    case = Case("reset_core", seed=103, ncar=48)
    setup(case, 48)
    for number in range(4):
        case.symbol(number, 0x0200 + number, pace=20)

    def restart(case):
        case.write(REG_NCAR, 48, 1)
        case.write(REG_MODE, LINKED, 1)
        case.read(REG_NCAR, 1)
        case.read(REG_HDR_ERRORS, 1)

    case.symbol(4, 0x0204, pace=20, cut=24, after_reset=restart)
    for number in range(5, 9):
        case.symbol(number, 0x0200 + number, pace=20 if number % 2 else "burst")
    closing_reads(case, LINK_READS)
    return case


def reset_link():
    case = Case("reset_link", seed=104, ncar=96)
    setup(case, 96)
    for number in range(3):
        case.symbol(number, 0x0300 + number, pace=20)
    # The receiver reset lands while symbol 3 streams on branch B
    case.symbol(3, 0x0303, pace=20, remote={"flush": (64, 3)})
    case.symbol(4, 0x0304, pace=20, remote={"flush_before": True})
    for number in range(5, 7):
        case.symbol(number, 0x0300 + number, pace=20)
    closing_reads(case, LINK_READS)
    return case


def crc_injection():
    case = Case("crc_injection", seed=105, ncar=64)
    setup(case, 64)
    faults = {3: {"crc_flip": 0x0400}, 7: {"carrier_flip": (10, 0x0000_2001)},
              11: {"garble": 20}, 15: {"short": 58}}
    for number in range(19):
        case.symbol(number, 0x0400 + number, pace="burst" if number % 3 == 0 else 20,
                    remote=faults.get(number, "normal"))
    closing_reads(case, LINK_READS)
    return case


def partner_stop():
    case = Case("partner_stop", seed=106, ncar=64)
    setup(case, 64)
    for number in range(3):
        case.symbol(number, 0x0500 + number, pace=20)
    # The partner stops after 30 carriers and restarts in the middle of
    # symbol 4, which therefore never gets its remote symbol
    case.symbol(3, 0x0503, pace=20, remote={"stop": (30, 65 + 1 + 32)})
    case.symbol(4, 0x0504, pace=20, remote=None)
    for number in range(5, 8):
        case.symbol(number, 0x0500 + number, pace=20)

    # The partner pauses after 850 of 1024 carriers of symbol 10, when branch A
    # already holds the whole symbol and symbol 11 has started. The solver then
    # waits with 174 carriers between the branches and gives up at once, long
    # before the partner resumes within the single-wait limit.
    ncar = 1024
    case.write(REG_NCAR, ncar, 1)
    for number in range(8, 10):
        case.symbol(number, 0x0500 + number, ncar=ncar, pace=20)
    case.wait_out()
    resume = 1 + ncar + 1 + 840
    case.symbol(10, 0x050A, ncar=ncar, pace=4, remote={"stop": (850, resume, 1000)})
    case.symbol(11, 0x050B, ncar=ncar, pace="burst")
    closing_reads(case)
    return case


def pairing():
    case = Case("pairing", seed=107, ncar=64)
    setup(case, 64)
    for number in range(3):
        case.symbol(number, 0x0600 + number, pace=20)
    case.symbol(3, 0x0603, pace=20, remote={"index": 0x0603 - 100})
    for number in range(4, 7):
        case.symbol(number, 0x0600 + number, pace=20)
    # The late remote symbol may arrive before or after the solver has left
    # symbol 7, so whether window B of its trailer is set is left open. Symbol
    # 8 starts late enough for its remote symbol to follow the late one.
    case.symbol(7, 0x0607, pace=20, remote={"late": 4500})
    case.leave_open(0x0607, 0x3 << 20)
    case.symbol(8, 0x0608, pace=20, pause=4000)
    for number in range(9, 11):
        case.symbol(number, 0x0600 + number, pace=20)
    closing_reads(case, LINK_READS)
    return case


def config():
    case = Case("config", seed=108, ncar=40)
    setup(case, 40)
    case.write(REG_PASSES, 2, 1)
    case.symbol(0, 0x0700, pace="burst")
    case.symbol(1, 0x0701, pace=20)
    case.symbol(2, 0x0702, pace="burst")
    case.write(REG_PASSES, 0, 1)
    case.write(REG_TRACK, 0x0031, 1)
    case.write(REG_NOISE, 100, 1)
    case.symbol(3, 0x0703, pace=20)
    case.write(REG_PASSES, 9, 1)
    case.write(REG_NCAR, 24, 1)
    case.read(REG_PASSES, 1)
    case.symbol(4, 0x0704, ncar=24, pace="burst")
    case.symbol(5, 0x0705, ncar=24, pace=20)
    case.write(REG_NCAR, 40, 1)
    case.write(REG_TRACK, 0x0042, 1)
    case.symbol(6, 0x0706, ncar=40, pace="burst")
    case.write(REG_NCAR, 3, 1)
    case.read(REG_NCAR, 1)
    case.symbol(7, 0x0707, ncar=8, pace=20)
    case.write(REG_MODE, MODE_MASTER, 1)
    case.write(REG_NCAR, 32, 1)
    case.symbol(8, 0x0708, ncar=32, pace="burst", remote=None)
    case.write(REG_MODE, 0, 1)
    case.symbol(9, 0x0709, ncar=32, pace=20, remote=None)
    case.write(REG_MODE, MODE_LINK, 1)
    case.symbol(10, 0x070A, ncar=32, pace="burst", remote=None)
    case.write(REG_MODE, LINKED, 1)
    for number in range(11, 15):
        case.symbol(number, 0x0700 + number, ncar=32, pace=20 if number % 2 else "burst")
    closing_reads(case, STATUS_READS + (REG_NCAR, REG_PASSES, REG_MODE, REG_TRACK, REG_NOISE))
    return case


def window_static():
    case = Case("window_static", seed=109, ncar=48, static=True)
    setup(case, 48)
    # Any slope metric above zero would select window 1
    case.write(REG_THR1, 1, 1)
    overrides = [0, 1 | (2 << 1), 1 | (3 << 1), 1 | (1 << 1), 0, 0, 1 | (2 << 1), 0, 0]
    for number, window in enumerate(overrides):
        case.write(REG_WINDOW, window, 1)
        case.symbol(number, 0x0800 + number, pace=20)

    # Small gains and loud data saturate the equalizer output at both limits
    for number in range(len(overrides), len(overrides) + 3):
        case.symbol(number, 0x0800 + number, pace=20, shape=faint_pilots)
    closing_reads(case, STATUS_READS + (REG_WINDOW, REG_THR1))
    return case


def backpressure():
    case = Case("backpressure", seed=110, ncar=48)
    setup(case, 48)
    case.ready(READY_RANDOM, 50)
    reads = {4 * j: [read_word(REG_SYMBOLS)] for j in range(10)}
    for number in range(6):
        case.symbol(number, 0x0900 + number, pace="burst" if number % 2 == 0 else 20,
                    inserts=reads if number == 3 else None)
    case.write(REG_MODE, 0, 1)
    # With car_out held, the replies of slave symbols 6 and 7 fill the queue,
    # and the read in symbol 8 is the seventeenth
    case.wait_out()
    case.ready(READY_NEVER)
    case.symbol(6, 0x0906, pace="burst", remote=None, inserts={4 * j: [read_word(REG_ID)] for j in range(8)})
    case.symbol(7, 0x0907, pace="burst", remote=None, inserts={4 * j: [read_word(REG_NCAR)] for j in range(8)})
    case.symbol(8, 0x0908, pace="burst", remote=None, inserts={0: [read_word(REG_MODE)]})
    case.ready(READY_RANDOM, 30)
    case.write(REG_MODE, LINKED, 1)

    # Symbols 9 and 10 take one read more than a symbol holds
    case.wait_out()
    nine = {4 * j: [read_word(REG_SYMBOLS)] for j in range(9)}
    for number in range(9, 13):
        case.symbol(number, 0x0900 + number, pace="burst" if number % 2 == 0 else 20,
                    inserts=nine if number in (9, 10) else None)

    # Eleven reads of different registers back to back in symbol 13: eight
    # replies follow its trailer in the order of the reads and three are
    # dropped. The read taken in the cycle of the trailer comes after the eight.
    case.wait_out()
    case.ready(READY_ALWAYS)
    eleven = [read_word(address) for address in
              (REG_ID, REG_NCAR, REG_PASSES, REG_MODE, REG_WINDOW, REG_THR1, REG_THR2, REG_THR3,
               REG_TRACK, REG_NOISE, REG_SYMBOLS)]
    case.symbol(13, 0x090D, pace=20, inserts={10: eleven})
    case.after_trailer(0x090D)
    case.read(REG_READ_DROPS, 0)
    closing_reads(case)
    return case


def headers():
    case = Case("headers", seed=111, ncar=32)
    for j in range(3):
        case.local_word(carrier_word(100 * j, -50 * j), 3)
    for kind in (3, 5, 7):
        case.local_word(header_word(kind, 0x12, 0x3456), 2)
    for address, value in ((REG_ID, 0x1234), (REG_STATUS, 0xFFFF), (0x0A, 0x5555), (0xFF, 0xAAAA),
                           (REG_PASS_MAX, 1), (REG_NUM_MACS, 3)):
        case.write(address, value, 2)
    for address in (0x0A, 0x19, 0xFF, REG_ID, REG_PASS_MAX, REG_NUM_MACS):
        case.read(address, 2)
    case.write(REG_NCAR, 5000, 1)
    case.read(REG_NCAR, 1)
    setup(case, 32, first_gap=1)
    case.read(REG_NCAR, 1)
    case.symbol(0, 0xFFFE, pace=20, symbol_extra=(0x5A, 0x3))
    case.symbol(1, 0xFFFF, pace="burst")
    case.symbol(2, 0x0000, pace=20, given=20)
    case.symbol(3, 0x0001, pace="burst")

    def reserved_bit(words):
        for k in range(len(words)):
            words[k] |= 1 << 28

    case.symbol(4, 0x0002, pace=20, tweak=reserved_bit)
    inserts = {5: [write_word(REG_THR1, 77), read_word(REG_THR1)], 17: [read_word(REG_SYMBOLS)]}
    case.symbol(5, 0x0003, pace="burst", inserts=inserts)
    case.local_word(carrier_word(1, 2), 5)
    case.local_word(carrier_word(3, 4, pilot=True), 5)
    for number in range(6, 9):
        case.symbol(number, number - 2, pace=20)

    # A start straight behind a start leaves the whole symbol to the zero fill
    case.symbol(9, 7, pace=20, given=0)
    case.symbol(10, 8, pace="burst")

    # With every earlier symbol out of the block the fill runs unhindered, and
    # car_in_ready is checked to the cycle
    case.symbol(11, 9, pace=20, pause=3000, given=12, timed_fill=True)
    case.symbol(12, 10, pace="burst")
    case.symbol(13, 11, pace=20, pause=3000, given=0, timed_fill=True)
    case.symbol(14, 12, pace="burst")
    closing_reads(case)
    return case


def test_mode():
    case = Case("test_mode", seed=112, ncar=24)
    case.test_mode = True
    setup(case, 24)
    # Symbols 0 and 1 build the history of branch B, so that 2 and 3 use the
    # remote symbols that the receiver captures on clk_core
    for number in range(4):
        case.symbol(number, 0x0A00 + number, pace=20 if number % 2 else "burst")
    case.write(REG_MODE, MODE_MASTER, 1)
    closing_reads(case)
    return case


CASES = [workload, idle, reset_core, reset_link, crc_injection, partner_stop, pairing, config,
         window_static, backpressure, headers, test_mode]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected words.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="folder for the files")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        if arguments.names and make.__name__ not in arguments.names:
            continue
        case = make()
        out_count, tx_count, cycles = write_case(case, folder)
        print(f"{case.name}: {len(case.car_in)} car_in entries, {out_count} car_out, {tx_count} lnk_tx, "
              f"watchdog {cycles} cycles")


if __name__ == "__main__":
    main()
