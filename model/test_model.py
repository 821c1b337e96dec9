#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-checks of the reference model and case files
# ============================================================================

import cmath
import filecmp
import math
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases as gen  # noqa: E402
import svt_model as svt  # noqa: E402

CASE_FOLDER = os.path.join(HERE, "..", "tests", "cases")


def to_complex(value, fraction):
    return complex(value[0], value[1]) / (1 << fraction)


def norm(vector):
    return math.sqrt(sum(abs(x) ** 2 for x in vector))


# ============================================================================
# Helpers and deal
# ============================================================================

class HelperTest(unittest.TestCase):
    def test_clrsb(self):
        self.assertEqual(svt.clrsb(0, 29), 28)
        self.assertEqual(svt.clrsb(-1, 29), 28)
        self.assertEqual(svt.clrsb(1, 29), 27)
        self.assertEqual(svt.clrsb(-2, 29), 27)
        self.assertEqual(svt.clrsb((1 << 27), 29), 0)
        self.assertEqual(svt.clrsb(-(1 << 27), 29), 1)
        self.assertEqual(svt.clrsb(-(1 << 27) - 1, 29), 0)
        self.assertEqual(svt.clrsb(-(1 << 28), 29), 0)

    def test_clz(self):
        self.assertEqual(svt.clz(1 << 14, 28), 13)
        self.assertEqual(svt.clz((1 << 28) - 1, 28), 0)
        self.assertEqual(svt.clz(1, 20), 19)

    def test_isqrt(self):
        rng = gen.Random(11)
        for value in list(range(2000)) + [rng.below(1 << 24) for _ in range(5000)]:
            self.assertEqual(svt.isqrt(value), math.isqrt(value))

    def test_shift_rounds_down(self):
        self.assertEqual(svt.cshift((-1, -17), 4), (-1, -2))
        self.assertEqual(svt.cshift((3, 5), -2), (12, 20))

    def test_deal(self):
        seen = {p: set() for p in range(8)}
        for group in range(256):
            partition = svt.partition_of(group)
            local = svt.local_of(group)
            self.assertEqual(svt.group_of(partition, local), group)
            seen[partition].add(local)
        for locals_ in seen.values():
            self.assertEqual(locals_, set(range(32)))

    def test_deal_spacing(self):
        sequence = list(range(249)) * 2
        last = {}
        for index, group in enumerate(sequence):
            partition = svt.partition_of(group)
            if partition in last:
                self.assertGreaterEqual(index - last[partition], 7)
            last[partition] = index

    def test_words(self):
        rng = gen.Random(12)
        for _ in range(200):
            y = [(rng.between(-2048, 2047), rng.between(-2048, 2047)) for _ in range(4)]
            xa = (rng.between(-2048, 2047), rng.between(-2048, 2047))
            xb = (rng.between(-2048, 2047), rng.between(-2048, 2047))
            sta_a = rng.below(8) if rng.chance(50) else None
            sta_b = rng.below(8) if rng.chance(50) else None
            tone = rng.below(4096)
            segment = rng.below(16)
            word = svt.pack_tone(y, xa, xb, sta_a, sta_b, tone, segment)
            self.assertLess(word, 1 << 168)
            self.assertEqual(svt.unpack_tone(word), (y, xa, xb, sta_a, sta_b, tone, segment))
        vector = [(-2048, 2047), (1, -1), (0, 5), (-7, 0)]
        word = svt.pack_vector(vector, 5, 201, 31)
        self.assertLess(word, 1 << 112)
        self.assertEqual(svt.unpack_vector(word), (vector, 5, 201, 31))
        self.assertEqual(svt.pack_tone([(0, 0)] * 4, (0, 0), (0, 0), 3, None, 0x123, 9) >> 144,
                         0xB | (0x123 << 8) | (9 << 20))


# ============================================================================
# Arithmetic against floating point
# ============================================================================

def float_group(h, tones, mu):
    """NLMS step of one station alone, in floating point."""
    g = [0j] * 4
    p = 0.0
    for y, x in tones:
        for k in range(4):
            g[k] += (y[k] - h[k] * x) * x.conjugate()
        p += abs(x) ** 2
    return [h[k] + mu * g[k] / (p + 2 ** -8) for k in range(4)]


class ArithmeticTest(unittest.TestCase):
    def run_group(self, model, channel, station, group, mu, rng, spread=4):
        model.axi_write(svt.ADDR_MU, mu)
        tones = []
        vectors = []
        for position in range(16):
            x = gen.qam16(rng)
            y = gen.receive(rng, [(channel, x)], spread)
            word = svt.pack_tone(y, x, (0, 0), station, None, 16 * group + position, 0)
            vectors += model.tone(word)
            model.advance(3)
            tones.append(([to_complex(v, 11) for v in y], to_complex(x, 11)))
        model.advance(200)
        return tones, vectors

    def test_nlms_and_power_step(self):
        rng = gen.Random(21)
        for trial in range(40):
            model = svt.SvtModel()
            model.axi_write(svt.ADDR_CTRL, 1)
            channel = gen.random_channel(rng, 200, 1024)
            station = rng.below(8)
            group = rng.below(249)
            partition = model.partitions[svt.partition_of(group)]
            entry = partition.entries[station][svt.local_of(group)]
            mu = rng.between(16, 255)
            for _ in range(3):
                h_before = [to_complex(x, 21) for x in entry.h]
                tones, vectors = self.run_group(model, channel, station, group, mu, rng)
                h_after = [to_complex(x, 21) for x in entry.h]
                expected = float_group(h_before, tones, mu / 256)
                for k in range(4):
                    self.assertLess(abs(h_after[k] - expected[k]), 2 ** -9,
                                    f"trial {trial} antenna {k}")

                # One power step on a rank-one channel gives the channel's direction
                self.assertEqual(len(vectors), 1)
                v12, sta, grp, age = svt.unpack_vector(vectors[0])
                self.assertEqual((sta, grp), (station, group))
                v = [to_complex(x, 14) for x in entry.v]
                self.assertLess(abs(norm(v) - 1), 2 ** -9)
                h_dl = [(x * complex(1, 0)).conjugate() for x in h_after]
                scale = norm(h_dl)
                projection = sum(a.conjugate() * b for a, b in zip(h_dl, v)) / scale
                self.assertGreater(abs(projection), 1 - 2 ** -8)
                self.assertEqual([svt.cshift(x, 3) for x in entry.v], v12)
            self.assertEqual(entry.age, 3)
            self.assertEqual(age, 3)

    def test_convergence(self):
        rng = gen.Random(22)
        model = svt.SvtModel()
        model.axi_write(svt.ADDR_CTRL, 1)
        channel = gen.random_channel(rng)
        entry = model.partitions[svt.partition_of(7)].entries[4][svt.local_of(7)]
        for _ in range(12):
            self.run_group(model, channel, 4, 7, 0x80, rng, spread=2)
        for k in range(4):
            self.assertLess(abs(to_complex(entry.h[k], 21) - to_complex(channel[k], 11)), 2 ** -8)

    def test_calibration_applied(self):
        rng = gen.Random(23)
        model = svt.SvtModel()
        cal = [cmath.rect(1.0, 0.4 * k + 0.3) for k in range(4)]
        for k, c in enumerate(cal):
            model.axi_write(svt.ADDR_CAL + 4 * k, svt.cal_word(round(c.real * 1024),
                                                               round(c.imag * 1024)))
        model.axi_write(svt.ADDR_CTRL, 1)
        channel = gen.random_channel(rng)
        entry = model.partitions[0].entries[1][0]
        self.run_group(model, channel, 1, 0, 0xFF, rng)
        h_dl = [(to_complex(entry.h[k], 21) * cal[k]).conjugate() for k in range(4)]
        v = [to_complex(x, 14) for x in entry.v]
        projection = sum(a.conjugate() * b for a, b in zip(h_dl, v)) / norm(h_dl)
        self.assertGreater(abs(projection), 1 - 2 ** -8)

    def test_downlink_gain(self):
        # Uplink column (1, j, 0, 0) with unit calibration: the vector must
        # be the conjugate direction, so the station sees full gain.
        rng = gen.Random(24)
        model = svt.SvtModel()
        model.axi_write(svt.ADDR_CTRL, 1)
        channel = [(512, 0), (0, 512), (0, 0), (0, 0)]
        entry = model.partitions[svt.partition_of(5)].entries[2][svt.local_of(5)]
        vectors = []
        for _ in range(6):
            vectors += self.run_group(model, channel, 2, 5, 0xFF, rng, spread=0)[1]
        self.assertTrue(vectors)
        v12 = svt.unpack_vector(vectors[-1])[0]
        h = [to_complex(x, 11) for x in channel]
        v = [to_complex(x, 11) for x in v12]
        gain = abs(sum(a * b for a, b in zip(h, v)))
        self.assertGreater(gain, 0.9 * norm(h))

    def test_small_step_becomes_valid(self):
        # MU of 1/16 and a weak new station: the entry must turn valid and
        # keep growing towards the channel instead of restarting from zero.
        rng = gen.Random(25)
        model = svt.SvtModel()
        model.axi_write(svt.ADDR_CTRL, 1)
        channel = [(512, 0)] * 4
        entry = model.partitions[svt.partition_of(9)].entries[6][svt.local_of(9)]
        magnitudes = []
        vectors = []
        for _ in range(24):
            vectors += self.run_group(model, channel, 6, 9, 16, rng, spread=0)[1]
            magnitudes.append(abs(to_complex(entry.h[0], 21)))
        self.assertTrue(entry.valid)
        self.assertTrue(vectors)
        self.assertGreater(magnitudes[-1], 4 * magnitudes[0])
        self.assertLess(abs(magnitudes[-1] - 0.25), 0.1)

    def test_floor_and_zero_step(self):
        stats = svt.Stats()
        h = [(0, 0)] * 4
        g = [(1000, -1000)] * 4
        cal = [(1024, 0)] * 4
        result = svt.refresh(h, g, 5000, 0, cal, [(0, 0)] * 4, 0, False, stats)
        self.assertEqual(result[0], h)
        self.assertIsNone(result[3])
        self.assertEqual(result[2], 1)
        self.assertEqual(stats.floor_t_zero, 1)
        h = [(1 << 20, 0), (0, 1 << 19), (0, 0), (-(1 << 18), 0)]
        result = svt.refresh(h, [(0, 0)] * 4, 0, 0, cal, [(0, 0)] * 4, 0, False, stats)
        self.assertEqual(result[0], h)
        self.assertIsNotNone(result[3])

    def test_stated_widths(self):
        """Extreme and random inputs keep every stated width."""
        rng = gen.Random(24)
        stats = svt.Stats()
        extremes = (-2048, -2047, -1, 0, 1, 2047)
        for trial in range(3000):
            model = svt.SvtModel()
            model.stats = stats
            model.axi_write(svt.ADDR_CTRL, 1)
            model.axi_write(svt.ADDR_MU, rng.choice((0, 1, 0x40, 0xFF)))
            cal = [(rng.choice(extremes), rng.choice(extremes)) if rng.chance(50)
                   else (rng.between(-2048, 2047), rng.between(-2048, 2047)) for _ in range(4)]
            for k, c in enumerate(cal):
                model.axi_write(svt.ADDR_CAL + 4 * k, svt.cal_word(*c))
            for station in (0, 1):
                entry = model.partitions[0].entries[station][0]
                entry.valid = rng.chance(70)
                entry.h = [(rng.choice((-(1 << 23), (1 << 23) - 1, rng.between(-(1 << 23),
                            (1 << 23) - 1))), rng.between(-(1 << 23), (1 << 23) - 1))
                           for _ in range(4)]
                entry.v = [(rng.between(-(1 << 14), (1 << 14) - 1),
                            rng.between(-(1 << 14), (1 << 14) - 1)) for _ in range(4)]
                entry.age = rng.below(256)
            magnitude = rng.choice((1, 8, 16, 32, 64, 2048))
            for position in range(16):
                def point():
                    if rng.chance(30):
                        return (rng.choice(extremes), rng.choice(extremes))
                    return (rng.between(-magnitude, magnitude - 1),
                            rng.between(-magnitude, magnitude - 1))
                y = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(4)]
                word = svt.pack_tone(y, point(), point(), 0, 1, position, 0)
                model.tone(word)
                model.advance(3)
        self.assertEqual(stats.overflow, [])
        self.assertLess(stats.sh_min, 0)
        print(f"\nd needs up to {stats.d_bits} bits, sh in [{stats.sh_min}, {stats.sh_max}], "
              f"floors {stats.floor_t_zero} + {stats.floor_shift}, "
              f"saturations h {stats.sat_h} E {stats.sat_e} v {stats.sat_v}")


# ============================================================================
# Group rules and registers
# ============================================================================

class RulesTest(unittest.TestCase):
    def setUp(self):
        self.model = svt.SvtModel()
        self.model.axi_write(svt.ADDR_CTRL, 1)
        self.rng = gen.Random(31)
        self.channels = [gen.random_channel(self.rng) for _ in range(8)]

    def send(self, group, sta_a, sta_b, positions=range(16)):
        vectors = []
        for position in positions:
            x = gen.qam16(self.rng)
            y = gen.receive(self.rng, [(self.channels[sta_a or 0], x)])
            word = svt.pack_tone(y, x, gen.qam16(self.rng), sta_a, sta_b,
                                 16 * group + position, 0)
            vectors += self.model.tone(word)
            self.model.advance(3)
        self.model.advance(200)
        return [svt.unpack_vector(v)[1:] for v in vectors]

    def counters(self):
        return dict(self.model.counters)

    def test_normal_group(self):
        self.assertEqual(self.send(9, 1, 2), [(1, 9, 1), (2, 9, 1)])
        self.assertEqual(self.send(9, 2, 1), [(2, 9, 2), (1, 9, 2)])
        self.assertEqual(self.counters()["groups"], 2)

    def test_missing_last_tone(self):
        self.send(20, 1, 2, range(15))
        self.assertEqual(self.send(gen.same_partition(20, 5), 3, 4), [(3, 41, 1), (4, 41, 1)])
        self.assertEqual(self.counters()["aborts"], 1)

    def test_other_stations_dropped(self):
        self.send(30, 3, 4, range(8))
        self.assertEqual(self.send(30, 5, 6, range(8, 16)), [(3, 30, 1), (4, 30, 1)])
        self.assertEqual(self.counters()["dropped"], 8)

    def test_conflict(self):
        self.assertEqual(self.send(40, 5, 5), [(5, 40, 1)])
        self.assertEqual(self.counters()["conflicts"], 16)

    def test_restart(self):
        self.send(60, 1, 2, range(10))
        self.assertEqual(self.send(60, 3, 4), [(3, 60, 1), (4, 60, 1)])
        self.assertEqual(self.counters()["aborts"], 1)
        self.assertEqual(self.counters()["dropped"], 0)

    def test_enable_cleared(self):
        self.send(70, 4, 7, range(8))
        self.model.axi_write(svt.ADDR_CTRL, 0)
        self.assertEqual(self.counters()["aborts"], 1)
        self.assertEqual(self.send(70, 4, 7, range(8, 16)), [])
        self.assertEqual(self.counters()["dropped"], 8)
        self.model.axi_write(svt.ADDR_CTRL, 1)
        self.assertEqual(self.send(70, 4, 7), [(4, 70, 1), (7, 70, 1)])
        self.assertEqual(self.counters()["tones"], 24)

    def test_flush_marks_open_group(self):
        self.send(24, 1, 2)
        self.send(24, 1, 2, range(8))
        self.model.advance(40)
        self.model.axi_write(svt.ADDR_FLUSH, 0b10)
        self.assertEqual(self.send(24, 1, 2, range(8, 16)), [(2, 24, 2)])
        self.assertEqual(self.send(24, 1, 2), [(1, 24, 1), (2, 24, 3)])

    def test_flush_meets_pair_decision(self):
        local = svt.local_of(24)
        vectors = {}
        channel = {}
        for after in (False, True):
            self.setUp()
            self.send(24, 1, 2)
            if not after:
                self.model.flush(0b100, timed=True)
            self.send(24, 1, 2, range(1))
            if after:
                self.model.flush(0b100, timed=True)
            vectors[after] = self.send(24, 1, 2, range(1, 16))
            entries = self.model.partitions[svt.partition_of(24)].entries
            channel[after] = entries[1][local].h
            self.assertEqual(entries[2][local].valid, not after)
        self.assertEqual(vectors[False], [(1, 24, 2), (2, 24, 1)])
        self.assertEqual(vectors[True], [(1, 24, 2)])
        self.assertNotEqual(channel[False], channel[True])

    def test_reads_in_core_reset(self):
        model = self.model
        self.send(9, 1, 2)
        model.reset(core=True, axi=False)
        model.core_held = True
        self.assertEqual(model.axi_read(svt.ADDR_STATUS), 0b10)
        for address in gen.RESET_READS_ZERO:
            self.assertEqual(model.axi_read(address), 0)
        self.assertEqual(model.axi_read(svt.ADDR_CTRL), 1)
        with self.assertRaises(svt.ModelError):
            self.send(9, 1, 2)
        model.core_held = False
        self.assertEqual(model.axi_read(svt.ADDR_STATUS), 0)

    def test_unsettled_flush_refused(self):
        self.send(24, 1, 2)
        self.model.advance(-190)
        with self.assertRaises(svt.ModelError):
            self.model.axi_write(svt.ADDR_FLUSH, 0xFF)

    def test_registers(self):
        model = self.model
        model.axi_write(svt.ADDR_CTRL, 0)
        self.assertEqual(model.axi_read(svt.ADDR_MU), 0x40)
        model.axi_write(svt.ADDR_MU, 0xABCD, 0b0010)
        self.assertEqual(model.axi_read(svt.ADDR_MU), 0x40)
        model.axi_write(svt.ADDR_MU + 2, 0x1F0)
        self.assertEqual(model.axi_read(svt.ADDR_MU + 1), 0xF0)
        model.axi_write(0x300, 5)
        self.assertEqual(model.axi_read(0x300), 0)
        model.axi_write(svt.ADDR_TONES, 5)
        self.assertEqual(model.axi_read(svt.ADDR_TONES), 0)
        for antenna in range(3):
            model.axi_write(svt.ADDR_CAL + 0x30 + 4 * antenna, 0xFFFF_FFFF)
            self.assertEqual(model.axi_read(svt.ADDR_CAL + 0x30 + 4 * antenna), 0x400)
        model.axi_write(svt.ADDR_CAL + 0x3C, 0x0001_0002)
        self.assertEqual([model.axi_read(svt.ADDR_CAL + 0x30 + 4 * k) for k in range(4)],
                         [0x0FFF_0FFF] * 3 + [0x0001_0002])
        model.reset(core=False, axi=True)
        self.assertEqual(model.axi_read(svt.ADDR_CAL + 0x30), 0x400)
        self.assertEqual(model.axi_read(svt.ADDR_MU), 0x40)


# ============================================================================
# Case files
# ============================================================================

class CaseFileTest(unittest.TestCase):
    def test_regenerated_files_match(self):
        with tempfile.TemporaryDirectory() as folder:
            for name, build in gen.CASES.items():
                build().save(folder)
                for suffix in (".stim", ".expect"):
                    committed = os.path.join(CASE_FOLDER, name + suffix)
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name + suffix), committed,
                                                shallow=False), name + suffix)

    def test_file_format(self):
        for name in gen.CASES:
            with open(os.path.join(CASE_FOLDER, name + ".stim")) as stim:
                lines = stim.read().splitlines()
            self.assertEqual(lines[0] + "\n", gen.HEADER)
            events = [int(line, 16) for line in lines[1:]]
            self.assertTrue(all(len(line) == 64 for line in lines[1:]))
            self.assertEqual(events[-1] >> 192, gen.OP_END)
            segments = 0
            for event in events:
                op = event >> 192
                self.assertLessEqual(op, gen.OP_MARK)
                self.assertEqual((event >> 168) & 0xFF, 0)
                self.assertEqual(event >> 200, 0)
                if op == gen.OP_SEGMENT:
                    segments += 1
                if op == gen.OP_TONE:
                    self.assertGreaterEqual((event >> 176) & 0xFFFF, 1)
            with open(os.path.join(CASE_FOLDER, name + ".expect")) as expect:
                lines = expect.read().splitlines()
            self.assertEqual(lines[0] + "\n", gen.HEADER)
            previous = 0
            for line in lines[1:]:
                self.assertEqual(len(line), 32)
                value = int(line, 16)
                segment = value >> 120
                self.assertEqual((value >> 112) & 0xFF, 0)
                self.assertGreaterEqual(segment, previous)
                self.assertLessEqual(segment, segments)
                previous = segment


if __name__ == "__main__":
    unittest.main()
