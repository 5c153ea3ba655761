import unittest

import numpy as np

import cpr_model as cpr


def constant_segment(cycles, value=45, positions=4):
    valid = np.ones(cycles, dtype=bool)
    bus = np.full((cycles, positions), value)
    return valid, bus, bus.copy(), bus.copy(), bus.copy()


class Arithmetic(unittest.TestCase):
    def test_shift_rounds_down(self):
        self.assertEqual(-1 >> 6, -1)
        self.assertEqual(-5 >> 2, -2)
        self.assertEqual(-64009 >> 8, -251)

    def test_matrix_rounding(self):
        self.assertEqual(cpr.matrix_output((1024, 0), (0, 0), (45, -45), (7, 3)), (90, -90))
        self.assertEqual(cpr.matrix_output((1024, 0), (0, 0), (-64, 63), (0, 0)), (-127, 126))

    def test_fourth_power_of_nominal_point(self):
        # a = 0, b = 16200, u = 0, v = 253, c = -64009, d = 0
        self.assertEqual(cpr.fourth_power((90, 90)), (-251, 0))

    def test_derotation_rounding(self):
        self.assertEqual(cpr.derotate((90, 90), (2047, 5)), (90, 90))
        self.assertEqual(cpr.derotate((-90, 0), (2047, 0)), (-90, 0))


class Tables(unittest.TestCase):
    def test_arctangent_entries(self):
        table = cpr.atan_table()
        self.assertEqual([table[0], table[1], table[128], table[254], table[255]],
                         [1, 4, 303, 510, 511])

    def test_rotation_entries(self):
        table = cpr.rotation_table()
        self.assertEqual(table[0], 0x0005_07FF)
        self.assertEqual(table[128], 0x05AB_05A4)
        self.assertEqual(table[255], 0x07FF_0008)

    def test_alternate_rotation_entries(self):
        table = cpr.rotation_table(5.0)
        self.assertEqual(table[0], 0x00B7_07F7)
        # cos is -171 here, a negative 12-bit field
        self.assertEqual(table[255], 0x07F8_0F55)

    def test_image_layout(self):
        image = cpr.table_image()
        self.assertEqual(len(image), 1024)
        self.assertEqual(image[0:256], image[256:512])
        self.assertEqual(image[512], 0x0005_07FF)
        self.assertEqual(image[768], 0x0005_07FF)


class Estimate(unittest.TestCase):
    def setUp(self):
        self.atan = cpr.atan_table()

    def test_negated_sum_at_zero_offset(self):
        # X = 5020 shifts by 7 to nx = 627, q = 0, g = 1, A4 = 1
        self.assertEqual(cpr.raw_estimate((-5020, 0), self.atan), 0)

    def test_swapped_octant(self):
        # (X, Y) = (0, 5020) swaps, g = 1024 - 1
        self.assertEqual(cpr.raw_estimate((0, -5020), self.atan), 255)

    def test_third_quadrant(self):
        # q limited to 255, g = 511, then 2048 - g and its negation give A4 = 2559
        self.assertEqual(cpr.raw_estimate((5020, 5020), self.atan), 639)

    def test_empty_window(self):
        self.assertEqual(cpr.raw_estimate((0, 0), self.atan), 0)

    def test_phase_jump(self):
        self.assertEqual(cpr.phase_jump(0, 1023), 4095)
        self.assertEqual(cpr.phase_jump(4095, 2), 2)
        self.assertEqual(cpr.phase_jump(1000, 10), 1034)
        self.assertEqual(cpr.phase_jump(0, 512), 3584)
        self.assertEqual(cpr.phase_jump(0, 511), 511)

    def test_rotation_quadrants(self):
        table = cpr.rotation_table()
        self.assertEqual(cpr.rotation_factor(0, table), (2047, 5))
        self.assertEqual(cpr.rotation_factor(1024, table), (-5, 2047))
        self.assertEqual(cpr.rotation_factor(2048, table), (-2047, -5))
        self.assertEqual(cpr.rotation_factor(3072 + 1023, table), (2047, -8))


class Decisions(unittest.TestCase):
    def test_error_and_quadrant(self):
        self.assertEqual(cpr.decide((-3, 7), 90), (-87, 83))
        self.assertEqual(cpr.decide((0, -1), 90), (90, -89))
        self.assertEqual([cpr.quadrant(y) for y in ((0, 0), (-1, 0), (-1, -1), (0, -1))],
                         [0, 1, 2, 3])

    def test_gray_decoding(self):
        self.assertEqual(cpr.decode(1, 3), 0b11)
        self.assertEqual(cpr.decode(0, 1), 0b10)
        self.assertEqual(cpr.decode(2, 1), 0b01)
        self.assertEqual(cpr.decode(3, 3), 0b00)


class Update(unittest.TestCase):
    def test_single_update(self):
        model = cpr.CprModel(lane_positions=1)
        update = model.tap_update(((5, -3), (0, 0)), ((2047, 5), (2047, 5)), ((45, 45), (0, 0)))
        # e' = (5, -3), g = (5 - 3j)(45 - 45j) = 90 - 360j
        self.assertEqual(update["xx"], (90, -360))
        model.accumulate(update)
        self.assertEqual(model.accumulators["xx"], [(1024 << 12) + 360, -1440])

    def test_small_negative_update_rounds_down(self):
        model = cpr.CprModel(lane_positions=1)
        model.step = 15
        model.accumulate({"xx": (-1, 0), "xy": (0, 0), "yx": (0, 0), "yy": (0, 0)})
        self.assertEqual(model.accumulators["xx"][0], (1024 << 12) - 1)

    def test_accumulator_saturates(self):
        model = cpr.CprModel(lane_positions=1)
        model.step = 0
        model.accumulators["xy"] = [(1 << 23) - 100, -(1 << 23) + 100]
        model.accumulate({"xx": (0, 0), "xy": (1, -1), "yx": (0, 0), "yy": (0, 0)})
        self.assertEqual(model.accumulators["xy"], [(1 << 23) - 1, -(1 << 23)])


class Registers(unittest.TestCase):
    def test_tap_write_and_readback(self):
        model = cpr.CprModel(lane_positions=1)
        self.assertEqual(model.write(cpr.ADDR_TAP_XY, 0x0019_0FD8), cpr.SLVERR)
        model.write(cpr.ADDR_CONTROL, 0)
        self.assertEqual(model.write(cpr.ADDR_TAP_XY, 0x0019_0FD8), cpr.OKAY)
        self.assertEqual(model.accumulators["xy"], [-40 << 12, 25 << 12])
        self.assertEqual(model.read(cpr.ADDR_TAP_XY), (0x0019_FFD8, cpr.OKAY))
        self.assertEqual(model.read(cpr.ADDR_TAP_XX), (0x0000_0400, cpr.OKAY))

    def test_reset_values(self):
        model = cpr.CprModel(lane_positions=1)
        self.assertEqual(model.read(cpr.ADDR_ID)[0], 0x53430001)
        self.assertEqual(model.read(cpr.ADDR_CONTROL)[0], 3)
        self.assertEqual(model.read(cpr.ADDR_STEP)[0], 6)
        self.assertEqual(model.read(cpr.ADDR_DECISION_LEVEL)[0], 0x5A)
        self.assertEqual(model.read(0x050), (0, cpr.DECERR))


class Segments(unittest.TestCase):
    def test_nominal_input_gives_ninety(self):
        model = cpr.CprModel(lane_positions=1)
        results = model.run_segment(*constant_segment(12))
        for cycle in results:
            self.assertEqual(cycle.soft, (((90, 90),) * 4, ((90, 90),) * 4))
            self.assertEqual(cycle.bits, ((0,) * 4, (0,) * 4))
            self.assertEqual(cycle.phase, (0, 0))
        self.assertEqual(model.taps(), {"xx": (1024, 0), "xy": (0, 0), "yx": (0, 0), "yy": (1024, 0)})

    def test_two_positions_per_lane(self):
        model = cpr.CprModel(lane_positions=2)
        results = model.run_segment(*constant_segment(6, positions=8))
        self.assertEqual(results[3].soft[1], ((90, 90),) * 8)

    def test_bubbles_and_counters(self):
        model = cpr.CprModel(lane_positions=1)
        valid, *buses = constant_segment(10)
        valid[[2, 3, 7]] = False
        results = model.run_segment(valid, *buses)
        self.assertEqual([cycle.cycle for cycle in results], [0, 1, 4, 5, 6, 8, 9])
        self.assertEqual([cycle.subsampled for cycle in results], [0, 1, 2, 3, 0, 1, 2])
        self.assertEqual(model.read(cpr.ADDR_TAKEN_COUNT)[0], 7)

        model.write(cpr.ADDR_CONTROL, 2)
        self.assertEqual(model.run_segment(*constant_segment(5)), [])
        self.assertEqual(model.read(cpr.ADDR_DROP_COUNT)[0], 5)

    def test_quadrant_link_survives_a_stop(self):
        model = cpr.CprModel(lane_positions=1)
        valid, xi, xq, yi, yq = constant_segment(4)
        xq[:, 3] = -45
        first = model.run_segment(valid, xi, xq, yi, yq)
        self.assertEqual(first[0].bits[0], (0b00, 0b00, 0b00, 0b10))
        self.assertEqual(first[-1].bits[0], (0b01, 0b00, 0b00, 0b10))

        model.write(cpr.ADDR_CONTROL, 0)
        model.write(cpr.ADDR_CONTROL, 3)
        second = model.run_segment(*constant_segment(1))
        # position 0 in quadrant 0 follows position 3 of the last cycle in quadrant 3
        self.assertEqual(second[0].bits[0], (0b01, 0b00, 0b00, 0b00))

    def test_update_reaches_the_matrix_after_35_cycles(self):
        model = cpr.CprModel(lane_positions=1)
        model.write(cpr.ADDR_CONTROL, 0)
        model.write(cpr.ADDR_STEP, 0)
        model.write(cpr.ADDR_CONTROL, 3)
        valid, xi, xq, yi, yq = constant_segment(60)

        # Nominal symbols have zero error, so only cycle 10 updates the taps.
        # Its neighbours are bubbles to keep its window to itself, and
        # cycle 10 is the ninth taken cycle, so position 0 is subsampled.
        valid[[8, 9, 11, 12]] = False
        xi[10, 0] = 20
        results = {cycle.cycle: cycle for cycle in model.run_segment(valid, xi, xq, yi, yq)}
        self.assertEqual(results[10].subsampled, 0)
        reset_taps = results[0].taps
        self.assertEqual(results[44].taps, reset_taps)
        self.assertNotEqual(results[45].taps, reset_taps)


if __name__ == "__main__":
    unittest.main()
