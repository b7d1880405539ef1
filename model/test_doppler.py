# ============================================================================
# test_doppler.py
# Output SNR of the model on Doppler channels
# ============================================================================

import numpy as np
import pytest

from model.icic_model import (
    REG_MODE, REG_NCAR, REG_PASSES, REG_WINDOW, IcicModel, RemoteSymbol, carrier_word,
    symbol_word, with_crc, write_word,
)

FFT_SIZE = 1024
GUARD    = FFT_SIZE // 8
NCAR     = 703
FIRST    = (FFT_SIZE - NCAR) // 2
SYMBOLS  = 6
SETTLED  = 3
LEVEL    = 1500
PILOT    = 4 / 3


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------
def pilots(symbol):
    return np.arange(NCAR) % 12 == (3 * symbol) % 12


def received(rng, data, polarity, doppler, gain, noise):
    """FFT outputs of one branch, a single path turning at doppler carrier spacings."""
    out = []
    for symbol, x in enumerate(data):
        sent = x.copy()
        marked = pilots(symbol)
        sent[marked] = np.where(polarity[marked], -PILOT, PILOT)
        spectrum = np.zeros(FFT_SIZE, complex)
        spectrum[FIRST:FIRST + NCAR] = sent
        time = np.fft.ifft(spectrum) * np.sqrt(FFT_SIZE)
        time = np.concatenate([time[-GUARD:], time])
        n = symbol * (FFT_SIZE + GUARD) + np.arange(FFT_SIZE + GUARD)
        line = gain * np.exp(2j * np.pi * doppler * n / FFT_SIZE) * time
        line += noise * (rng.normal(size=line.size) + 1j * rng.normal(size=line.size)) / np.sqrt(2)
        out.append(np.fft.fft(line[GUARD:])[FIRST:FIRST + NCAR] / np.sqrt(FFT_SIZE))
    return out


def words(symbol, carriers, polarity):
    marked = pilots(symbol)
    result = [symbol_word(symbol)]
    for k, value in enumerate(carriers * LEVEL * np.sqrt(2)):
        result.append(carrier_word(int(np.clip(round(value.real), -8192, 8191)),
                                   int(np.clip(round(value.imag), -8192, 8191)),
                                   pilot=bool(marked[k]), polarity=bool(polarity[k])))
    return result


def doppler_case(seed=1):
    rng = np.random.default_rng(seed)
    data = [(rng.choice([-1, 1], NCAR) + 1j * rng.choice([-1, 1], NCAR)) / np.sqrt(2)
            for _ in range(SYMBOLS)]
    polarity = rng.integers(0, 2, NCAR).astype(bool)
    branch_a = received(rng, data, polarity, 0.02, np.exp(0.4j), 10 ** (-45 / 20))
    branch_b = received(rng, data, polarity, -0.012, 0.8 * np.exp(-1.9j), 10 ** (-45 / 20))
    return data, polarity, branch_a, branch_b


# ----------------------------------------------------------------------------
# Output SNR
# ----------------------------------------------------------------------------
def output_snr(case, window, passes):
    """SNR in dB of the data carriers after the history is valid, gain fitted."""
    data, polarity, branch_a, branch_b = case
    stream = [write_word(REG_NCAR, NCAR), write_word(REG_MODE, 3),
              write_word(REG_WINDOW, 1 | (window << 1))]
    if passes is not None:
        stream.append(write_word(REG_PASSES, passes))
    remote = []
    for symbol in range(SYMBOLS):
        stream += words(symbol, branch_a[symbol], polarity)
        remote.append(RemoteSymbol(with_crc(words(symbol, branch_b[symbol], polarity))))
    res = IcicModel().run(stream, remote)

    signal = 0.0
    error = 0.0
    for record in res.symbols[SETTLED:]:
        assert record.use_remote and record.win_a == window
        out = np.array([complex(re, im) for re, im, _ in record.carriers])
        keep = ~pilots(record.index)
        sent = data[record.index][keep]
        got = out[keep]
        scale = np.vdot(sent, got) / np.vdot(sent, sent)
        signal += np.sum(np.abs(scale * sent) ** 2)
        error += np.sum(np.abs(got - scale * sent) ** 2)
    return 10 * np.log10(signal / error)


# The window's attenuation near the symbol edges, not the leakage, limits windows 1 to 3.
WINDOWED = pytest.mark.xfail(
    strict=True,
    reason="windows 1 to 3 reach only about 14, 8 and 5 dB even with exact taps "
           "(ETAWAH-ICIC inter-carrier interference canceller, section 3.1)")


@pytest.fixture(scope="module")
def case():
    return doppler_case()


@pytest.mark.parametrize("window", [0, pytest.param(1, marks=WINDOWED), pytest.param(2, marks=WINDOWED),
                                    pytest.param(3, marks=WINDOWED)])
def test_doppler_output_snr(case, window):
    snr = [output_snr(case, window, passes) for passes in (0, 1, 2)]
    default = output_snr(case, window, None)
    assert snr[0] < snr[1] < snr[2]
    assert default > snr[0]
    assert default >= 15
