#!/usr/bin/env python3
"""Reference model self-test"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fpr_model as model


def flat_row(value):
    return [value] * model.COLUMNS


class Arithmetic(unittest.TestCase):

    def test_column_at_unity_gain(self):
        # 400 over four samples is 800 in 1/8 LSB, less 80 of dark and 40 of baseline
        sums = flat_row(400)
        y, o, pixels = model.correct_row(sums, 2, flat_row(10), flat_row(0x80), flat_row(40), [0, 0])
        self.assertEqual(y[5], 680)
        self.assertEqual(o[5], 680)
        self.assertEqual(pixels[5], 85)

    def test_scaling_by_sample_count(self):
        self.assertEqual(model.scaled_sum([4095], 0), 32760)
        self.assertEqual(model.scaled_sum([4095] * 8, 3), 32760)
        self.assertEqual(model.scaled_sum([1, 2], 1), 12)

    def test_gain_rounds_half_up(self):
        self.assertEqual(model.gained(3, 0xC0), 5)
        self.assertEqual(model.gained(-3, 0xC0), -4)
        self.assertEqual(model.gained(-1, 0x40), 0)

    def test_saturation(self):
        self.assertEqual(model.offset_removed(32760, 0, -32768), 32767)
        self.assertEqual(model.offset_removed(0, 255, 32767), -32768)
        self.assertEqual(model.gained(32767, 255), 32767)
        self.assertEqual(model.gained(-32768, 255), -32768)
        self.assertEqual(model.corrected(-32768, 5000), -32768)

    def test_filter_taps_and_left_edge(self):
        y = [0] * model.COLUMNS
        y[0] = 100
        y[1] = 300
        weights = [512, -256]
        self.assertEqual(model.filter_sum(y, 0, weights), 0)
        self.assertEqual(model.filter_sum(y, 1, weights), 50)
        # 512 * 300 - 256 * 100 = 128000, and 128000 / 1024 = 125
        self.assertEqual(model.filter_sum(y, 2, weights), 125)
        self.assertEqual(model.filter_sum(y, 3, weights), -75)

    def test_pixel_clamps(self):
        self.assertEqual(model.pixel(-5), 0)
        self.assertEqual(model.pixel(3), 0)
        self.assertEqual(model.pixel(4), 1)
        self.assertEqual(model.pixel(32767), 4095)
        self.assertEqual(model.pixel(32755), 4094)


class Adaptation(unittest.TestCase):

    def test_update_by_hand(self):
        y = [0] * model.COLUMNS
        o = [0] * model.COLUMNS
        y[506:511] = [6, 10, 20, 30, 40]
        o[508:512] = [100, -100, 0, 5]
        # tap 1: 10 - 20 + 40 = 30, tap 2: 6 - 10 + 30 = 26, both rounded over MU = 2
        self.assertEqual(model.weight_update([0, 0], y, o, 2), [8, 7])
        self.assertEqual(model.weight_update([510, -512], y, o, 2), [511, -505])

    def test_unit_inputs_round_to_zero(self):
        # A truncating shift turns -1 into -1 and +1 into 0 at MU = 8
        self.assertEqual(model.round_shift(-1, 8), 0)
        self.assertEqual(model.round_shift(1, 8), 0)
        self.assertEqual(model.round_shift(-128, 8), 0)
        self.assertEqual(model.round_shift(-129, 8), -1)
        self.assertEqual(model.round_shift(128, 8), 1)

    def test_dark_panel_soak(self):
        weights = [0, 0, 0, 0]
        y = [0] * model.COLUMNS
        o = [0] * model.COLUMNS
        for line in range(3 * 192):
            value = 1 if line % 2 else -1
            y[500:512] = [value] * 12
            o[508:512] = [1, 1, 1, 1]
            weights = model.weight_update(weights, y, o, 8)
        self.assertEqual(weights, [0, 0, 0, 0])

    def test_mu_zero_is_plain_sum(self):
        y = [0] * model.COLUMNS
        o = [0] * model.COLUMNS
        y[507] = 3
        o[508] = -7
        self.assertEqual(model.weight_update([0], y, o, 0), [-3])


class Baselines(unittest.TestCase):

    def setUp(self):
        self.config = model.Config({"ADAPT": 0x20A, "SCAN_CFG": 0x100})
        self.engine = model.Engine(2)

    def gate_off(self, level):
        # Two samples of level / 8 give a scaled sum of level
        self.engine.gate_off_line(self.config, flat_row(level // 4))

    def test_refine_by_hand(self):
        self.assertEqual(model.refine(0, 800, 2), 200)
        self.assertEqual(model.refine(200, 800, 2), 350)
        self.assertEqual(model.refine(350, 0, 0), 0)
        self.assertEqual(model.refine(-32768, 32760, 0), 32760)

    def test_swap_and_source(self):
        engine = self.engine
        self.gate_off(800)
        self.assertEqual(engine.refining[0], 200)
        self.assertEqual(engine.applied[0], 0)
        self.assertFalse(engine.baseline_ready)
        engine.frame_start()
        self.assertTrue(engine.baseline_ready)
        self.assertEqual(engine.copy_select, 1)
        self.assertEqual(engine.applied[0], 200)
        # The first gate-off line after the swap refines from the applied copy
        self.gate_off(1000)
        self.assertEqual(engine.refining[0], 400)
        self.gate_off(1000)
        self.assertEqual(engine.refining[0], 550)
        engine.frame_start()
        self.assertEqual(engine.copy_select, 0)
        self.assertEqual(engine.applied[0], 550)

    def test_no_swap_without_refine(self):
        engine = self.engine
        engine.frame_start()
        engine.frame_start()
        self.assertFalse(engine.baseline_ready)
        self.assertEqual(engine.copy_select, 0)

    def test_timed_out_gate_off_does_not_count(self):
        engine = self.engine
        engine.gate_off_line(self.config, flat_row(200), present=100)
        self.assertEqual(engine.refining[99], 200)
        self.assertEqual(engine.refining[100], 0)
        engine.frame_start()
        self.assertFalse(engine.baseline_ready)
        self.assertEqual(engine.timeout_count, 1)

    def test_reset_clears(self):
        engine = self.engine
        self.gate_off(800)
        engine.frame_start()
        engine.core_reset()
        self.assertEqual(engine.applied[0], 0)
        self.assertEqual(engine.refining[0], 0)
        self.assertFalse(engine.baseline_ready)


class Sequence(unittest.TestCase):

    def kinds(self, registers, frames):
        config = model.Config(registers)
        count = 0
        sequence = []
        for _ in range(frames):
            frame = list(model.frame_lines(config, count))
            sequence.append(frame)
            count = 0
            for kind, _line in frame:
                count = 0 if kind == "gate_off" else count + 1
        return sequence

    def test_interval_16_at_group_4(self):
        frame = self.kinds({"SCAN_CFG": 0x222, "GATE_OFF_INTERVAL": 16}, 1)[0]
        self.assertEqual(len(frame), 192 + 12)
        self.assertEqual(frame[16], ("gate_off", None))
        self.assertEqual(frame[-1], ("gate_off", None))

    def test_interval_counted_across_frames(self):
        frames = self.kinds({"SCAN_CFG": 0x222, "GATE_OFF_INTERVAL": 300}, 2)
        self.assertNotIn(("gate_off", None), frames[0])
        index = frames[1].index(("gate_off", None))
        self.assertEqual(frames[1][index - 1], ("image", 107))

    def test_interval_zero_and_group_codes(self):
        frame = self.kinds({"SCAN_CFG": 0x223, "GATE_OFF_INTERVAL": 0}, 1)[0]
        self.assertEqual(len(frame), 192)
        self.assertEqual(model.Config({"SCAN_CFG": 0x000}).off_samples_log2, 1)

    def test_effective_minimums(self):
        config = model.Config({"SETTLE": 0x0005_0003, "BURST_TIMEOUT": 10, "AFE_QUIET": 0})
        self.assertEqual(config.settle, 16)
        self.assertEqual(config.extension, 5)
        self.assertEqual(config.burst_timeout, 1024)
        self.assertEqual(config.afe_quiet, 1)

    def test_gate_driver_opens_group(self):
        for registers, group in (({"SCAN_CFG": 0x220}, 1), ({"SCAN_CFG": 0x221}, 2),
                                 ({"SCAN_CFG": 0x222}, 4)):
            config = model.Config(registers)
            driver = model.GateDriver()
            strobes = 0
            for line in range(config.lines_per_frame):
                starts, mask = model.image_line_strobes(config, line)
                for start in starts:
                    driver.shift(start)
                    strobes += 1
                rows = list(range(line * group, (line + 1) * group))
                self.assertEqual(driver.conducting(mask), rows)
            for _ in range(config.group):
                driver.shift(0)
                strobes += 1
            self.assertEqual(sum(driver.stages), 0)
            self.assertEqual(strobes, model.frame_strobe_count(config))


class Decisions(unittest.TestCase):

    def setUp(self):
        self.config = model.Config({"CTRL": 3, "REF_THRESHOLD": 64, "SCAN_CFG": 0x200})
        self.engine = model.Engine(2)
        self.engine.baseline_ready = True
        self.darks = flat_row(0)
        self.gains = flat_row(0x80)

    def line(self, reference, present=model.COLUMNS, load_during=None):
        sums = flat_row(0)
        sums[507] = 100
        sums[508] = reference
        return self.engine.image_line(self.config, 0, sums, self.darks, self.gains, present,
                                      load_during)

    def test_threshold_is_strict(self):
        self.assertFalse(self.line(8)["pulse"])
        self.assertTrue(self.line(9)["pulse"])

    def test_carry_over_timeout(self):
        self.assertTrue(self.line(20)["pulse"])
        timed_out = self.line(0, present=300)
        self.assertTrue(timed_out["extended"])
        self.assertTrue(timed_out["timed_out"])
        self.assertEqual(timed_out["pixels"][300], 0)
        self.assertTrue(self.line(0)["extended"])
        self.assertFalse(self.line(0)["extended"])

    def test_needs_ready_and_enable(self):
        self.engine.baseline_ready = False
        self.assertFalse(self.line(20)["pulse"])
        self.engine.baseline_ready = True
        self.config.extend_enable = False
        self.assertFalse(self.line(20)["pulse"])

    def test_update_then_load_wins(self):
        # MU = 10 and y(507) = 800 over threshold give +1 on tap 1
        self.line(20)
        self.assertEqual(self.engine.weights, [1, 0])
        self.line(20, load_during=[0x3FF, 5])
        self.assertEqual(self.engine.weights, [1, 0])
        self.config.adapt_enable = False
        self.assertTrue(self.line(0)["loaded"])
        self.assertEqual(self.engine.weights, [-1, 5])


if __name__ == "__main__":
    unittest.main(verbosity=2)
