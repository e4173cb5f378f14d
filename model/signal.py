# Test stream synthesizer

import cmath
import math
import random

from model.demod_model import MARKER, MARKER_LENGTH, WORD_SAMPLES

PULSE_SPAN = 8
NOISE_SPAN = 8


def sinc(t):
    return 1.0 if abs(t) < 1e-12 else math.sin(math.pi * t) / (math.pi * t)


def raised_cosine(t, rolloff):
    edge = 2.0 * rolloff * t
    if abs(abs(edge) - 1.0) < 1e-9:
        return math.pi / 4.0 * sinc(t)
    return sinc(t) * math.cos(math.pi * rolloff * t) / (1.0 - edge * edge)


def root_raised_cosine(t, rolloff):
    if abs(t) < 1e-12:
        return 1.0 - rolloff + 4.0 * rolloff / math.pi
    if rolloff and abs(abs(4.0 * rolloff * t) - 1.0) < 1e-9:
        return rolloff / math.sqrt(2.0) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                           + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
    return ((math.sin(math.pi * t * (1 - rolloff)) + 4 * rolloff * t * math.cos(math.pi * t * (1 + rolloff)))
            / (math.pi * t * (1 - (4 * rolloff * t) ** 2)))


def constellation(psk8):
    if psk8:
        return [cmath.exp(1j * math.pi * s / 4) for s in range(8)]
    return [cmath.exp(1j * math.pi * (2 * s + 1) / 4) for s in range(4)]


def frame_symbols(psk8, n_symbols, frame_length, generator):
    points = 8 if psk8 else 4
    symbols = []
    markers = []
    frame_starts = []
    while len(symbols) < n_symbols:
        markers.append(len(symbols))
        for i in range(MARKER_LENGTH):
            symbols.append(((MARKER >> (MARKER_LENGTH - 1 - i)) & 1) * points // 2)
        frame_starts.append(len(symbols))
        symbols.extend(generator.randrange(points) for _ in range(frame_length - MARKER_LENGTH))
    symbols = symbols[:n_symbols]
    markers = [m for m in markers if m < n_symbols]
    frame_starts = [f for f in frame_starts if f < n_symbols]
    return symbols, markers, frame_starts


def quantize(value):
    return max(-512, min(511, math.floor(value + 0.5)))


def coloured_noise(count, variance, rolloff, generator):
    # Shape white noise with the receive filter, so the noise at the strobe has the stated power
    taps = [root_raised_cosine(n / 2.0, rolloff) for n in range(-2 * NOISE_SPAN, 2 * NOISE_SPAN + 1)]
    energy = math.sqrt(sum(t * t for t in taps))
    taps = [t / energy for t in taps]
    sigma = math.sqrt(variance / 2.0)
    white = [complex(generator.gauss(0.0, sigma), generator.gauss(0.0, sigma))
             for _ in range(count + len(taps))]
    return [sum(t * white[n + m] for m, t in enumerate(taps)) for n in range(count)]


def make_stream(psk8, n_symbols, frame_length, seed, amplitude=256, timing_offset=0.0,
                timing_drift=0.0, carrier_phase=0.0, carrier_freq=0.0, snr_db=None, rolloff=0.35):
    if n_symbols < 1:
        raise ValueError("a stream needs at least one symbol")
    generator = random.Random(seed)
    symbols, markers, frame_starts = frame_symbols(psk8, n_symbols, frame_length, generator)
    points = constellation(psk8)

    # Symbol instants in samples
    period = 2.0 + timing_drift
    times = [timing_offset + period * k for k in range(n_symbols)]
    sample_count = int(math.floor(times[-1])) + 3
    sample_count += -sample_count % WORD_SAMPLES

    # Shape the pulses at the true instants
    # The samples come after the channelizer's matched filter, so the whole response is raised cosine.
    values = []
    for n in range(sample_count):
        centre = int(round((n - timing_offset) / period))
        value = 0j
        for k in range(max(0, centre - PULSE_SPAN), min(n_symbols, centre + PULSE_SPAN + 1)):
            value += points[symbols[k]] * raised_cosine((n - times[k]) / period, rolloff)
        values.append(amplitude * value)

    # Add noise, then turn the carrier
    if snr_db is not None:
        noise = coloured_noise(sample_count, amplitude * amplitude / 10.0 ** (snr_db / 10.0),
                               rolloff, generator)
        values = [v + e for v, e in zip(values, noise)]
    for n in range(sample_count):
        turn = carrier_phase + carrier_freq * n / 2.0
        values[n] *= cmath.exp(2j * math.pi * turn)

    # Quantize into accepted words
    samples = [(quantize(v.real), quantize(v.imag)) for v in values]
    words = [samples[w:w + WORD_SAMPLES] for w in range(0, sample_count, WORD_SAMPLES)]
    info = dict(symbols=symbols, markers=markers, frame_starts=frame_starts, times=times,
                points=8 if psk8 else 4)
    return words, info
