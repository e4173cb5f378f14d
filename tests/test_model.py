#!/usr/bin/env python3
# Reference model tests

import dataclasses
import math
import os
import random
import sys
import time
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import demod_model as reference
from model.demod_model import LaneConfig, run_lane
from model.signal import make_stream, raised_cosine


def say(text):
    print("  " + text, flush=True)


def circular(a, b, span):
    error = (a - b) % span
    return error - span if error >= span / 2 else error


def output_symbols(result):
    symbols = []
    for tdata, tkeep, tuser in result.pairs:
        for j, (i, q) in enumerate(reference.unpack_pair(tdata)):
            symbols.append((i, q, (tkeep >> (2 * j)) & 3, (tuser >> j) & 1))
    return symbols


def symbol_errors(result, info, psk8):
    # Align the output with the sent symbols at every frame start, since slips move the count
    sent = info["symbols"]
    starts = info["frame_starts"]
    shift = None
    errors = 0
    compared = 0
    for j, (i, q, keep, start) in enumerate(output_symbols(result)):
        if start:
            shift = j - min(starts, key=lambda f: abs(f - j))
        if not keep or shift is None or not 0 <= j - shift < len(sent):
            continue
        compared += 1
        errors += reference.decision(i, q, psk8) != sent[j - shift]
    return errors, compared


def lane(psk8, symbols, seed, window=32, phase_estimates=2, frame_length=1024, **signal):
    words, info = make_stream(psk8, symbols, frame_length, seed, **signal)
    config = LaneConfig(psk8=psk8, window=window, frame_length=frame_length,
                        phase_estimates=phase_estimates)
    return run_lane(config, words), info, words


def fake_estimates(offsets):
    return [reference.BlockEstimate(0, 0, 0, d) for d in offsets]


class Units(unittest.TestCase):
    def test_arg(self):
        for width in (reference.PHASE_WIDTH, reference.TIMING_WIDTH):
            worst = 0
            radius = (1 << (width - 1)) - 1
            for step in range(720):
                angle = step / 720
                x = round(radius * math.cos(2 * math.pi * angle))
                y = round(radius * math.sin(2 * math.pi * angle))
                theta = reference.cordic_arg(x, y, width)
                worst = max(worst, abs(circular(theta, angle * 4096, 4096)))
            say("arg width %d: worst error %.2f of 4096" % (width, worst))
            self.assertLess(worst, 1.0)
        self.assertEqual(reference.cordic_arg(0, 0, reference.PHASE_WIDTH), 1136)
        self.assertEqual(reference.cordic_arg(-(1 << 21), -(1 << 21), 22), 2560)

    def test_cos_sin(self):
        worst = 0
        for residual in range(1024):
            cos_a, sin_a = reference.cordic_cos_sin(residual)
            angle = 2 * math.pi * residual / 4096
            worst = max(worst, abs(cos_a - 2047 * math.cos(angle)), abs(sin_a - 2047 * math.sin(angle)))
        say("cosine and sine: worst error %.2f of 2047" % worst)
        self.assertLess(worst, 8)

    def test_derotate_quadrants(self):
        for quadrant in range(4):
            i, q = reference.derotate(0, 600, quadrant * 1024)
            expected = reference.quarter_turns(0, 600, quadrant)
            self.assertLessEqual(abs(i - expected[0]) + abs(q - expected[1]), 2)
        self.assertEqual(reference.derotate(2047, 2047, 3584), (-2, 2047))
        self.assertEqual(reference.derotate(-2047, -2047, 3584), (2, -2047))

    def test_farrow(self):
        generator = random.Random(5)
        worst = 0
        for _ in range(3000):
            x = [generator.randint(-300, 300) for _ in range(4)]
            mu = generator.randrange(1024)
            t = mu / 1024
            exact = (x[0] * -t * (t - 1) * (t - 2) / 6 + x[1] * (t + 1) * (t - 1) * (t - 2) / 2
                     - x[2] * (t + 1) * t * (t - 2) / 2 + x[3] * (t + 1) * t * (t - 1) / 6)
            worst = max(worst, abs(reference.farrow(*x, mu) - 2 * exact))
        say("Farrow against Lagrange: worst error %.2f half-LSB" % worst)
        self.assertLess(worst, 3)
        for value in (-512, 0, 17, 511):
            self.assertEqual(reference.farrow(value, value, value, value, 0), 2 * value)
        self.assertEqual(reference.farrow(-512, 511, 511, -512, 512), 1278)
        self.assertEqual(reference.farrow(511, -512, -512, 511, 512), -1279)

    def test_power_terms(self):
        for psk8, points in ((False, 4), (True, 8)):
            for s in range(points):
                angle = (2 * s + 1) / 8 if not psk8 else s / 8
                angle += 0.01
                i = round(512 * math.cos(2 * math.pi * angle))
                q = round(512 * math.sin(2 * math.pi * angle))
                v_i, v_q = reference.power_term(i, q, psk8)
                magnitude = math.hypot(v_i, v_q)
                phase = math.atan2(v_q, v_i) / (2 * math.pi)
                expected = points * 0.01 + (0.5 if not psk8 else 0.0)
                self.assertAlmostEqual(magnitude, 1024, delta=40)
                self.assertLess(abs(circular(phase, expected, 1.0)), 0.006)
        say("power terms: magnitude near 1024, QPSK half turn present")

    def test_output_round(self):
        self.assertEqual([reference.output_round(v) for v in (-2047, -4, -5, 3, 4, 512, 2047)],
                         [-127, 0, -1, 0, 1, 64, 127])


class Timing(unittest.TestCase):
    def sweep(self, snr_db, seed):
        errors = []
        for step in range(100):
            offset = step * 0.02
            words, _ = make_stream(step % 2 == 1, 330, 1024, seed + step, timing_offset=offset,
                                   snr_db=snr_db)
            samples = [s for word in words for s in word]
            estimates, slips = reference.timing_estimates(samples, len(words) // reference.BLOCK_WORDS)
            self.assertEqual(slips[0], 0)
            errors += [circular(e.offset / 1024, offset, 2.0) for e in estimates]
        return errors

    def tolerance(self):
        # Allow the timing error at which the peak ISI of 8PSK uses half of its decision margin
        margin = 0.5 * math.sin(math.pi / 8)
        error = 0.0
        while True:
            t = (error + 0.005) / 2
            peak = sum(abs(raised_cosine(k + t, 0.35)) for k in range(-30, 31) if k)
            if peak / raised_cosine(t, 0.35) > margin:
                return error
            error += 0.005

    def test_offset_sweep(self):
        tolerance = self.tolerance()
        say("derived tolerance %.3f samples" % tolerance)
        for snr_db in (None, 12):
            errors = self.sweep(snr_db, 200)
            mean = sum(errors) / len(errors)
            worst = max(abs(e) for e in errors)
            say("Es/N0 %s: %d blocks, mean error %+.4f, worst %.4f samples"
                % ("clean" if snr_db is None else "%d dB" % snr_db, len(errors), mean, worst))
            self.assertLess(worst, tolerance)

            # A sign error or a fixed shift shows up as a mean error
            self.assertLess(abs(mean), 0.01)

    def test_slip_decision(self):
        self.assertEqual(reference.slip_decision(5, None), 0)
        self.assertEqual(reference.slip_decision(10, 2040), 1)
        self.assertEqual(reference.slip_decision(2040, 10), -1)
        self.assertEqual(reference.slip_decision(1500, 500), 0)
        self.assertEqual(reference.slip_decision(1524, 500), 0)
        self.assertEqual(reference.slip_decision(1525, 500), -1)
        self.assertEqual(reference.offset_from_theta(4095), 0)
        self.assertEqual(reference.offset_from_theta(4094), 2047)

    def test_first_block_offset(self):
        result, info, _ = lane(True, 1500, 31, timing_offset=1.5)
        first = result.trace["blocks"][0]
        say("first block offset %d, slip %d" % (first["offset"], first["slip"]))
        self.assertLess(abs(first["offset"] - 1536), 40)
        self.assertEqual(first["slip"], 0)
        self.assertEqual(result.counters["backward_slips"] + result.counters["forward_slips"], 0)
        errors, compared = symbol_errors(result, info, True)
        self.assertGreater(compared, 1000)
        self.assertEqual(errors, 0)


class Strobe(unittest.TestCase):
    samples = [(0, 0)] * 8192

    def test_slip_table(self):
        # Drive the level from 2 down past empty and up past full
        slips = [0, 1, 1, 1, 0, -1, -1, -1, -1, -1, -1, 1]
        levels = [2, 1, 0, 0, 0, 1, 2, 3, 4, 4, 4, 3]
        estimates = fake_estimates([512] * len(slips))
        symbols, counters, level, trace = reference.run_strobe(self.samples, estimates, slips,
                                                               64 * len(slips) - 2)
        for k, cycle in enumerate(trace):
            if k and cycle["block"] == trace[k - 1]["block"]:
                continue
            b = cycle["block"]
            plain = trace[k - 1]["position"] + 4 if k else 0
            self.assertGreaterEqual(plain, 256 * b)
            self.assertLess(plain - 4, 256 * b)
            limit = (slips[b] == 1 and levels[b - 1] == 0) or (slips[b] == -1 and levels[b - 1] == 4)
            moved = 0 if limit else 2 * slips[b]
            self.assertEqual(cycle["position"], plain + moved)
            self.assertEqual(cycle["level"], levels[b])
            self.assertEqual(cycle["drop"], limit and slips[b] == 1)
            self.assertEqual(len(cycle["symbols"]), 1 if cycle["drop"] else 2)
        self.assertEqual(counters, dict(forward_slips=4, backward_slips=6, empty_drops=1, full_drops=2))
        self.assertEqual(level, 3)
        self.assertEqual(len(symbols), 2 * len(trace) - 1)
        say("slip table: positions, levels, drops and counters as specified")

    def test_block_boundary_after_odd_slips(self):
        # A backward slip leaves the pair straddling the next boundary, and the estimate still
        # changes only between cycles
        slips = [0, -1, 1, -1]
        estimates = fake_estimates([0, 2000, 30, 1990])
        _, _, _, trace = reference.run_strobe(self.samples, estimates, slips, 250)
        for k in range(1, len(trace)):
            cycle, previous = trace[k], trace[k - 1]
            if cycle["block"] != previous["block"]:
                self.assertGreaterEqual(previous["position"] + 4, 256 * cycle["block"])
                self.assertLess(previous["position"], 256 * cycle["block"])
        switch = [c for c in trace if c["slip"]]
        self.assertEqual([c["slip"] for c in switch], [-1, 1, -1])
        self.assertEqual(switch[0]["position"], 254)
        self.assertEqual(switch[1]["position"], 516)
        self.assertEqual(switch[2]["position"], 766)
        say("block switches at the first cycle with P >= 256b, also after odd slips")

    def test_drift_limits(self):
        for drift, psk8 in ((0.004, False), (-0.004, True)):
            result, info, _ = lane(psk8, 4200, 41, timing_offset=1.0, timing_drift=drift)
            counters = result.counters
            wraps = abs(drift) * len(result.trace["cycles"])
            say("drift %+.3f: %s, level %d" % (drift, counters, result.status["level"]))
            if drift > 0:
                self.assertAlmostEqual(counters["forward_slips"], wraps, delta=1.5)
                self.assertEqual(counters["backward_slips"], 0)
                self.assertEqual(counters["empty_drops"], counters["forward_slips"] - 2)
                self.assertEqual(counters["full_drops"], 0)
                self.assertEqual(result.status["level"], 0)
            else:
                self.assertAlmostEqual(counters["backward_slips"], wraps, delta=1.5)
                self.assertEqual(counters["forward_slips"], 0)
                self.assertEqual(counters["full_drops"], counters["backward_slips"] - 2)
                self.assertEqual(counters["empty_drops"], 0)
                self.assertEqual(result.status["level"], 4)

    def test_drain(self):
        words, _ = make_stream(False, 900, 1024, 3, timing_offset=0.6)
        config = LaneConfig()
        for count in (0, 101, 102, 103, 117, 118, 119, 200, 428):
            result = run_lane(config, words[:count])
            cycles = max(0, count - 102)
            symbols = 2 * cycles
            pairs = symbols // 2
            expected = 0
            while 2 * expected + 32 - 16 + 1 <= 2 * pairs:
                expected += 1
            self.assertEqual(len(result.pairs), expected)
        say("output pairs drain exactly to the last complete window")


class Phase(unittest.TestCase):
    def test_unwrap_alternating(self):
        unwrap = reference.PhaseUnwrap(8)
        phases = [unwrap.step(t) for t in [0, 4] * 5000]
        self.assertEqual(set(phases), {0, 1})
        unwrap = reference.PhaseUnwrap(8)
        phases = [unwrap.step(t) for t in [4095, 2, 4093] * 3000]
        self.assertEqual(set(phases), {512})
        say("alternating estimates across the wrap give a steady reference")

    def test_unwrap_steady(self):
        for points in (4, 8):
            generator = random.Random(points)
            for start in range(0, 4096, 256):
                theta_primes = [(start + generator.randint(-30, 30)) % 4096 for _ in range(4000)]
                phases = reference.unwrap_phases(theta_primes, points)
                steady = phases[0]
                self.assertLessEqual(max(abs(circular(p, steady, 4096)) for p in phases),
                                     2 * 30 // points + 1)
        say("steady phase: reference stays within rounding over 4000 estimates")

    def test_unwrap_frequency(self):
        for points in (4, 8):
            for rate in (0.0007, -0.0011):
                truth = [rate * e for e in range(20000)]
                theta_primes = [round(points * t * 4096) % 4096 for t in truth]
                phases = reference.unwrap_phases(theta_primes, points)
                worst = max(abs(circular(p, (t - truth[0]) * 4096 + phases[0], 4096))
                            for p, t in zip(phases, truth))
                self.assertLessEqual(worst, 1)
        say("frequency offset: unwrapped through 22 turns without a jump")

    def test_phase_range(self):
        for psk8 in (False, True):
            points = 8 if psk8 else 4
            worst_phase = 0
            rotations = set()
            for step in range(48):
                carrier = step / 48 + 0.003
                result, info, _ = lane(psk8, 560, 70 + step, frame_length=128, carrier_phase=carrier,
                                       timing_offset=0.7)
                trace = result.trace
                rotations.update(rotation for _, rotation in trace["hits"])
                settled = trace["phi"][40:]
                worst_phase = max([worst_phase] + [abs(circular(p / 4096, carrier, 1 / points))
                                                   for p in settled])
                for i, q in trace["derotated"][40:]:
                    angle = math.atan2(q, i) / (2 * math.pi)
                    grid = 1 / points
                    centre = 1 / (2 * points) if not psk8 else 0.0
                    self.assertLess(abs(circular(angle - centre, 0, grid)), 0.02)
                errors, compared = symbol_errors(result, info, psk8)
                self.assertGreater(compared, 200)
                self.assertEqual(errors, 0)
            say("M = %d: 48 carrier phases, worst estimate error %.4f turn, rotations %s, no symbol errors"
                % (points, worst_phase, sorted(rotations)))
            self.assertLess(worst_phase, 0.005)
            self.assertEqual(rotations, set(range(points)))

    def test_qpsk_off_axes(self):
        result, _, _ = lane(False, 800, 11, carrier_phase=0.01, timing_offset=0.5)
        angles = [math.degrees(math.atan2(q, i)) % 90 for i, q in result.trace["derotated"][40:]]
        worst = max(abs(a - 45) for a in angles)
        say("QPSK at 0.01 turn: derotated points within %.1f degrees of the diagonals" % worst)
        self.assertLess(worst, 8)

    def test_window_lengths(self):
        for window in (16, 17, 18, 19, 64):
            for estimates in (1, 2):
                result, info, _ = lane(window % 2 == 0, 1700, window, window=window,
                                       phase_estimates=estimates, timing_offset=0.9,
                                       carrier_phase=0.2, carrier_freq=0.0004)
                trace = result.trace
                terms = trace["power"]
                half = window // 2
                for j in range(0, len(trace["window"]), 37):
                    first, last = max(0, j - half), j - half + window
                    expected = (sum(t[0] for t in terms[first:last]), sum(t[1] for t in terms[first:last]))
                    self.assertEqual(trace["window"][j], expected)
                pairs_in = len(trace["symbols"]) // 2
                self.assertEqual(len(result.pairs), reference.output_pair_count(pairs_in, window))
                self.assertLessEqual(2 * (len(result.pairs) - 1) + window - half + 1, 2 * pairs_in)
                self.assertGreater(2 * len(result.pairs) + window - half + 1, 2 * pairs_in)
                if estimates == 1:
                    self.assertTrue(all(trace["phi"][2 * i] == trace["phi"][2 * i + 1]
                                        for i in range(len(result.pairs))))
                errors, compared = symbol_errors(result, info, window % 2 == 0)
                self.assertGreater(compared, 1000)
                self.assertEqual(errors, 0)
            say("N = %d: window sums, drain count and symbols right for 1 and 2 estimates" % window)


class FrameSync(unittest.TestCase):
    def frames(self, psk8, count, frame_length, rotation, broken, seed):
        points = 8 if psk8 else 4
        generator = random.Random(seed)
        decisions = []
        ends = []
        for frame in range(count):
            for i in range(reference.MARKER_LENGTH):
                point = reference.marker_point(i, psk8)
                if frame in broken:
                    point = generator.randrange(points)
                decisions.append((point + rotation) % points)
            ends.append(len(decisions) - 1)
            decisions.extend(generator.randrange(points) for _ in range(frame_length - reference.MARKER_LENGTH))
        return decisions, ends

    def run_frames(self, config, decisions):
        frame = reference.FrameSync(config)
        return [frame.step(j, s) for j, s in enumerate(decisions)], frame

    def test_correlator(self):
        generator = random.Random(9)
        for psk8 in (False, True):
            points = 8 if psk8 else 4
            correlator = reference.MarkerCorrelator(psk8)
            history = [None] * 32
            for _ in range(3000):
                s = generator.randrange(points)
                history = history[1:] + [s]
                self.assertEqual(correlator.push(s), reference.marker_counts(history, psk8))
        say("bit-parallel correlator matches the plain count")

    def test_lock_flywheel_loss(self):
        for psk8 in (False, True):
            points = 8 if psk8 else 4
            for rotation in range(points):
                config = LaneConfig(psk8=psk8, frame_length=200, lock_misses=3)
                broken = {3, 6, 7, 8}
                decisions, ends = self.frames(psk8, 12, 200, rotation, broken, rotation)
                steps, frame = self.run_frames(config, decisions)
                hits = [j for j, step in enumerate(steps) if step[3] is not None]
                self.assertEqual(hits, [ends[f] for f in range(12) if f not in broken])
                self.assertTrue(all(steps[j][3] == rotation for j in hits))

                # Frame 3 is bridged by the flywheel, and frames 6 to 8 lose the lock at frame 8
                starts = [j for j, step in enumerate(steps) if step[1]]
                self.assertEqual(starts, [ends[f] + 1 for f in (0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11)])
                keeps = [step[0] for step in steps]
                self.assertFalse(any(keeps[:ends[0] + 1]))
                self.assertTrue(all(keeps[ends[0] + 1:ends[8] + 1]))
                self.assertFalse(any(keeps[ends[8] + 1:ends[9] + 1]))
                self.assertTrue(all(keeps[ends[9] + 1:]))
                self.assertEqual(steps[ends[0] + 1][2], rotation)
                self.assertEqual(frame.markers, 8)
            say("M = %d: lock, flywheel and loss in every rotation" % points)

    def test_rotation_applies_after_marker(self):
        config = LaneConfig(psk8=True, frame_length=100, lock_misses=2)
        decisions, ends = self.frames(True, 3, 100, 5, set(), 4)
        steps, _ = self.run_frames(config, decisions)
        self.assertEqual(steps[ends[0]][2], 0)
        self.assertEqual(steps[ends[0] + 1][2], 5)
        for c in range(8):
            i, q = reference.ambiguity_rotate(1000, 0, c, True)
            angle = math.degrees(math.atan2(q, i)) % 360
            self.assertAlmostEqual(angle, (-45 * c) % 360, delta=0.1)
            self.assertAlmostEqual(math.hypot(i, q), 1000, delta=1.5)
        for c in range(4):
            self.assertEqual(reference.ambiguity_rotate(300, 100, c, False), reference.quarter_turns(300, 100, c))
        say("rotation taken at a marker end applies from the next symbol")

    def test_decisions(self):
        for psk8, points in ((False, 4), (True, 8)):
            for s in range(points):
                centre = (2 * s + 1) / 8 if not psk8 else s / 8
                for offset in (-0.9, 0.0, 0.9):
                    angle = 2 * math.pi * (centre + offset / (2 * points))
                    i, q = round(1000 * math.cos(angle)), round(1000 * math.sin(angle))
                    self.assertEqual(reference.decision(i, q, psk8), s)
        say("decisions for every point")


class EndToEnd(unittest.TestCase):
    def test_clean_streams(self):
        cases = (
            (False, dict(timing_offset=0.3, timing_drift=0.0004, carrier_freq=0.002)),
            (True, dict(timing_offset=1.7, timing_drift=-0.0004, carrier_phase=0.6, carrier_freq=-0.001)),
            (False, dict(timing_offset=1.2, snr_db=16, carrier_freq=-0.0015)),
            (True, dict(timing_offset=0.4, timing_drift=0.0003, snr_db=22, carrier_freq=0.0008)),
        )
        for psk8, signal in cases:
            started = time.time()
            result, info, words = lane(psk8, 7000, 17, **signal)
            errors, compared = symbol_errors(result, info, psk8)
            turns = abs(signal.get("carrier_freq", 0)) * 7000
            say("%s %s: %d words, %d pairs, %d errors in %d symbols, %.1f carrier turns, %s (%.1f s)"
                % ("8PSK" if psk8 else "QPSK", signal, len(words), len(result.pairs), errors, compared,
                   turns, result.counters, time.time() - started))
            self.assertGreater(compared, 6000)
            self.assertLessEqual(errors, 2 if signal.get("snr_db") else 0)
            self.assertEqual(result.status["locked"], 1)
            self.assertEqual(result.counters["empty_drops"] + result.counters["full_drops"], 0)


class SpectrumInversion(unittest.TestCase):
    def conjugated(self, words):
        return [[reference.conjugate(sample) for sample in word] for word in words]

    def pair(self, psk8, words, **settings):
        # Run the plain stream at 0 and its conjugate at 1
        config = LaneConfig(psk8=psk8, frame_length=128, phase_estimates=1, **settings)
        inverted = dataclasses.replace(config, spectrum_invert=1)
        return config, inverted, run_lane(config, words), run_lane(inverted, self.conjugated(words))

    def overdriven(self):
        # Put the QPSK points on the axes 5.5 dB above nominal, so the peaks clip at Q = -512
        words, _ = make_stream(False, 900, 128, 172, amplitude=480, timing_offset=0.7, carrier_phase=0.125,
                               snr_db=25)
        return words

    def test_settings_word(self):
        layouts = (LaneConfig(), LaneConfig(psk8=True, window=24, threshold=30, frame_length=128, lock_misses=2))
        for config in layouts:
            word = config.settings_word()
            inverted = dataclasses.replace(config, spectrum_invert=1).settings_word()
            self.assertEqual(word >> 34, 0)
            self.assertEqual(inverted ^ word, 1 << 34)
            self.assertEqual(word, int(config.psk8) | config.window << 1 | config.threshold << 8
                             | config.frame_length << 14 | config.lock_misses << 30)
        self.assertEqual(LaneConfig().settings_word(), 0xC1001C40)
        self.assertEqual(dataclasses.replace(layouts[1], spectrum_invert=1).settings_word(), 0x480201E31)
        self.assertEqual(LaneConfig.clamped(spectrum_invert=1).spectrum_invert, 1)
        with self.assertRaises(ValueError):
            LaneConfig(spectrum_invert=2)
        say("settings word: SPECTRUM_INVERT in bit 34, release 1.2 layout below it")

    def test_conjugate_gives_plain_output(self):
        for psk8, seed in ((False, 21), (True, 22)):
            words, _ = make_stream(psk8, 1200, 128, seed, timing_offset=0.9, carrier_phase=0.17, snr_db=22)
            self.assertNotIn(-512, [q for word in words for _, q in word])
            _, _, plain, inverted = self.pair(psk8, words)
            self.assertEqual(inverted.trace["delayed"], plain.trace["delayed"])
            self.assertEqual(inverted.pairs, plain.pairs)
            self.assertEqual(inverted.counters, plain.counters)
            self.assertEqual(inverted.status, plain.status)
            self.assertEqual(plain.status["locked"], 1)
            say("M = %d: conjugate at 1 gives the %d transfers of the plain stream at 0"
                % (8 if psk8 else 4, len(plain.pairs)))

    def test_saturation(self):
        words = self.overdriven()
        samples = [sample for word in words for sample in word]
        conjugate = [sample for word in self.conjugated(words) for sample in word]
        lowest = [n for n, (_, q) in enumerate(samples) if q == -512]
        self.assertGreater(len(lowest), 20)

        # Negate Q exactly, except -512, which becomes +511
        for (i, q), (i_conj, q_conj) in zip(samples, conjugate):
            self.assertEqual(i_conj, i)
            self.assertEqual(q_conj, 511 if q == -512 else -q)

        # The lane at 1 fed with the conjugate is the lane at 0 fed with -511 in place of -512
        config, inverted_config, plain, inverted = self.pair(False, words)
        raised = [[(i, -511 if q == -512 else q) for i, q in word] for word in words]
        expected = run_lane(config, raised)
        delayed = inverted.trace["delayed"]
        inside = [n for n in lowest if n < len(delayed)]
        self.assertGreater(len(inside), 20)
        self.assertTrue(all(delayed[n] == (samples[n][0], -511) for n in inside))
        self.assertEqual(delayed, expected.trace["delayed"])
        self.assertEqual(inverted.trace["blocks"], expected.trace["blocks"])
        self.assertEqual(inverted.pairs, expected.pairs)
        self.assertEqual((inverted.counters, inverted.status), (expected.counters, expected.status))
        self.assertEqual(inverted.status["locked"], 1)

        # The received -512 itself is conjugated to +511
        direct = run_lane(inverted_config, words).trace["delayed"]
        self.assertTrue(all(direct[n] == (samples[n][0], 511) for n in inside))
        changed = sum(1 for a, b in zip(plain.pairs, inverted.pairs) if a != b)
        self.assertGreater(changed, 0)
        say("%d samples at Q = -512: conjugated to +511, interpolated as -511, %d of %d transfers changed"
            % (len(lowest), changed, len(plain.pairs)))

    def test_timing_reads_received_samples(self):
        # Compare the estimates of a drifting stream and its conjugate, slips included
        words, _ = make_stream(False, 6000, 128, 23, timing_offset=0.2, timing_drift=0.004, snr_db=20)
        blocks = len(words) // reference.BLOCK_WORDS
        samples = [sample for word in words for sample in word]
        conjugate = [sample for word in self.conjugated(words) for sample in word]
        self.assertNotIn(-512, [q for _, q in samples])
        estimates, slips = reference.timing_estimates(samples, blocks)
        self.assertEqual(reference.timing_estimates(conjugate, blocks), (estimates, slips))
        self.assertGreater(sum(1 for slip in slips if slip), 3)
        _, _, plain, inverted = self.pair(False, words[:800])
        self.assertEqual(inverted.trace["blocks"], plain.trace["blocks"])

        # Feed a stream with Q = -512 at 1, where a conjugation ahead of the estimator would show
        words = self.overdriven()
        config = LaneConfig(frame_length=128, phase_estimates=1)
        received = run_lane(config, words).trace["blocks"]
        inverted = run_lane(dataclasses.replace(config, spectrum_invert=1), words).trace["blocks"]
        self.assertEqual(inverted, received)
        conjugate = [sample for word in self.conjugated(words) for sample in word]
        moved, _ = reference.timing_estimates(conjugate, len(received))
        self.assertNotEqual([estimate.c_sum for estimate in moved], [block["c_sum"] for block in received])
        say("timing estimates: %d blocks and %d slips equal for the conjugate, taken from the received "
            "samples at 1" % (blocks, sum(1 for slip in slips if slip)))


TEST_CLASSES = (Units, Timing, Strobe, Phase, FrameSync, EndToEnd, SpectrumInversion)


def closing_line(result):
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed), flush=True)


class Summary(unittest.TestSuite):
    def run(self, result, debug=False):
        super().run(result, debug)
        print()
        closing_line(result)
        return result


def load_tests(loader, tests, pattern):
    suite = Summary()
    for test_class in TEST_CLASSES:
        suite.addTests(loader.loadTestsFromTestCase(test_class))
    return suite


if __name__ == "__main__":
    loader = unittest.TestLoader()
    suite = unittest.TestSuite(loader.loadTestsFromTestCase(c) for c in TEST_CLASSES)
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    closing_line(result)
    sys.exit(0 if result.wasSuccessful() else 1)
