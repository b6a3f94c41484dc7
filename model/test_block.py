"""Ingress classification, activation store, tile walk and drain order of the block model."""

import unittest

from model.block import ACCEPTED, GEOMETRY_ERROR, REFUSED, Block, run

ONE = 0x3F80
TWO = 0x4000
INF_BF16 = 0x7F80
NAN = 0x7FC00000


def line_of(first):
    """Sixteen distinct small BF16 integers first .. first + 15."""
    return [integer_bf16(first + column) for column in range(16)]


def integer_bf16(value):
    """BF16 pattern of a positive integer below 256."""
    exponent = value.bit_length() - 1
    return (127 + exponent) << 7 | (value << (7 - exponent)) & 0x7F


def widen(bf16):
    return bf16 << 16


class Ingress(unittest.TestCase):

    def test_reset_channels(self):
        block = Block()
        self.assertEqual((block.activation_channel, block.delta_channel, block.egress_channel), (0, 1, 2))

    def test_other_tags_are_counted(self):
        block = Block()
        for tag in (2, 3, 31):
            block.wavelet(tag, 0x12345678)
        self.assertEqual(block.counts()["dropped_other"], 3)
        self.assertFalse(block.line)

    def test_count_saturates(self):
        block = Block()
        for _ in range(300):
            block.wavelet(7, 0)
        self.assertEqual(block.counts()["dropped_other"], 255)

    def test_equal_channels_load_activations(self):
        block = Block()
        block.set_channels(3, 3, 4)
        block.start(1, 1)
        for _ in range(8):
            block.wavelet(3, ONE << 16 | ONE)
        self.assertEqual(block.store[0], [ONE] * 16)
        self.assertEqual(block.drain(), [(4, 0)] * 16)

    def test_data_layout(self):
        block = Block()
        block.set_channels(9, 10, 11)
        block.start(1, 1, row_base=0x1234)
        for index in range(8):
            block.wavelet(9, integer_bf16(2 * index + 2) << 16 | integer_bf16(2 * index + 1))
        self.assertEqual(block.store[0], line_of(1))
        block.wavelet(10, 0x1234 << 16 | ONE)
        self.assertEqual(block.drain(), [(11, widen(value)) for value in line_of(1)])

    def test_zero_deltas_dropped_uncounted(self):
        block = Block()
        block.load_line([INF_BF16] * 16)
        block.start(1, 1)
        # both zeros and subnormals, inside and outside the tile, against infinite activations
        for value in (0x0000, 0x8000, 0x0001, 0x0040, 0x807F):
            block.delta(0, value)
            block.delta(5, value)
        self.assertEqual(block.counts()["dropped_outside"], 0)
        self.assertEqual(block.drain(), [(2, 0)] * 16)

    def test_zero_delta_does_not_wait(self):
        block = Block()
        block.delta(0, 0x8000)
        self.assertFalse(block.waiting)

    def test_outside_tile_counted(self):
        block = Block()
        block.load_line([ONE] * 16)
        block.start(2, 1, row_base=10)
        block.delta(9, ONE)
        block.delta(12, ONE)
        block.delta(11, ONE)
        self.assertEqual(block.counts()["dropped_outside"], 2)
        words = [data for _, data in block.drain()]
        self.assertEqual(words, [0] * 16 + [0x3F800000] * 16)


class ActivationStore(unittest.TestCase):

    def test_line_written_at_pointer(self):
        block = Block()
        block.load_line(line_of(1))
        block.load_line(line_of(100))
        self.assertEqual(block.store[0], line_of(1))
        self.assertEqual(block.store[1], line_of(100))
        self.assertEqual(block.load_pointer, 2)

    def test_partial_line(self):
        block = Block()
        for _ in range(3):
            block.activation(ONE, ONE)
        self.assertTrue(block.counts()["line_partly_filled"])
        self.assertEqual(block.load_pointer, 0)
        self.assertEqual(block.store[0], [0] * 16)

    def test_pointer_wraps(self):
        block = Block()
        block.set_load_pointer(255)
        block.load_line(line_of(5))
        block.load_line(line_of(6))
        self.assertEqual(block.store[255], line_of(5))
        self.assertEqual(block.store[0], line_of(6))
        self.assertEqual(block.load_pointer, 1)

    def test_full_circle(self):
        block = Block()
        for index in range(257):
            block.load_line([integer_bf16(index % 255 + 1)] * 16)
        self.assertEqual(block.load_pointer, 1)
        self.assertEqual(block.store[0], [integer_bf16(2)] * 16)
        self.assertEqual(block.store[1], [integer_bf16(2)] * 16)
        self.assertEqual(block.store[255], [integer_bf16(1)] * 16)

    def test_load_pointer_discards_partial_line(self):
        block = Block()
        for _ in range(3):
            block.activation(TWO, TWO)
        block.set_load_pointer(7)
        self.assertFalse(block.counts()["line_partly_filled"])
        block.load_line(line_of(20))
        self.assertEqual(block.store[7], line_of(20))
        self.assertEqual(block.load_pointer, 8)


class TileWalk(unittest.TestCase):

    def setUp(self):
        self.block = Block()
        self.block.set_load_pointer(5)
        self.block.load_line(line_of(1))
        self.block.load_line(line_of(17))

    def test_bank_rows_and_columns(self):
        # R = 2, G = 2: row 11 is tile row 1, bank rows 2 and 3
        self.block.start(2, 2, row_base=10, group_base=5)
        self.block.delta(11, TWO)
        tile = self.block.tile
        self.assertEqual(tile.bank_row(11, 0), 2)
        self.assertEqual(tile.bank_row(11, 1), 3)
        self.assertEqual(tile.word(11, 0), 0x40000000)
        self.assertEqual(tile.word(11, 16), 0x42080000)
        self.assertEqual(tile.word(11, 31), 0x42800000)

        words = [data for _, data in self.block.drain()]
        self.assertEqual(len(words), 64)
        self.assertEqual(words[:32], [0] * 32)
        expected = [widen(integer_bf16(value)) + (1 << 23) for value in range(1, 33)]
        self.assertEqual(words[32:], expected)

    def test_updates_add_up(self):
        self.block.start(1, 1, row_base=3, group_base=6)
        for _ in range(3):
            self.block.delta(3, ONE)
        self.block.delta(3, 0xBF80)
        words = [data for _, data in self.block.drain()]
        self.assertEqual(words, [widen(value) + (1 << 23) for value in line_of(17)])

    def test_update_order(self):
        # With every activation 1, (1 + 2^-24) + 2^-24 stays at 1 because of
        # ties to even, while 2^-24 + 2^-24 + 1 reaches 1 + 2^-23.
        self.block.load_line([ONE] * 16)
        forward = Block(store=self.block.store)
        backward = Block(store=self.block.store)
        for block, deltas in ((forward, (ONE, 0x3380, 0x3380)), (backward, (0x3380, 0x3380, ONE))):
            block.start(1, 1, group_base=7)
            for delta in deltas:
                block.delta(0, delta)
        self.assertEqual(forward.drain(), [(2, 0x3F800000)] * 16)
        self.assertEqual(backward.drain(), [(2, 0x3F800001)] * 16)

    def test_special_values(self):
        self.block.load_line([INF_BF16, 0x0000, 0x8000, 0x0001] + [ONE] * 12)
        self.block.start(1, 1, group_base=7)
        self.block.delta(0, 0xC000)
        words = [data for _, data in self.block.drain()]
        self.assertEqual(words[:5], [0xFF800000, 0, 0, 0, 0xC0000000])

        self.block.start(1, 1, group_base=7)
        self.block.delta(0, INF_BF16)
        words = [data for _, data in self.block.drain()]
        self.assertEqual(words[:5], [0x7F800000, NAN, NAN, NAN, 0x7F800000])

    def test_largest_tiles(self):
        self.block.start(128, 1, row_base=65408, group_base=5)
        self.block.delta(65535, ONE)
        words = self.block.drain()
        self.assertEqual(len(words), 2048)
        self.assertEqual([data for _, data in words[-16:]], [widen(value) for value in line_of(1)])

        self.block.start(1, 128, group_base=128)
        self.assertEqual(len(self.block.drain()), 2048)


class Commands(unittest.TestCase):

    def test_geometry_refused(self):
        block = Block()
        for geometry in ((0, 1, 0, 0), (1, 0, 0, 0), (129, 1, 0, 0), (43, 3, 0, 0),
                         (1, 2, 0, 255), (2, 1, 65535, 0)):
            self.assertEqual(block.start(*geometry), GEOMETRY_ERROR, geometry)
            self.assertIsNone(block.tile)
        self.assertTrue(block.geometry_error)
        self.assertFalse(block.command_refused)

    def test_geometry_limits_accepted(self):
        for geometry in ((128, 1, 0, 0), (1, 128, 0, 128), (1, 1, 65535, 255), (42, 3, 0, 0)):
            block = Block()
            self.assertEqual(block.start(*geometry), ACCEPTED, geometry)

    def test_start_refused_while_open(self):
        block = Block()
        self.assertEqual(block.start(1, 1), ACCEPTED)
        self.assertEqual(block.start(2, 1), REFUSED)
        self.assertTrue(block.command_refused)
        self.assertEqual(block.tile.rows, 1)

    def test_drain_refused_without_tile(self):
        block = Block()
        self.assertIsNone(block.drain())
        self.assertTrue(block.command_refused)

    def test_drained_bank_is_clear(self):
        block = Block()
        block.load_line([ONE] * 16)
        block.start(1, 1)
        block.delta(0, ONE)
        block.drain()
        block.start(1, 1)
        self.assertEqual(block.drain(), [(2, 0)] * 16)

    def test_delta_waits_for_tile(self):
        block = Block()
        block.load_line([ONE] * 16)
        block.delta(1, TWO)
        # the line behind the waiting delta is loaded only after it
        block.load_line([TWO] * 16)
        block.wavelet(9, 0)
        self.assertEqual(block.store[1], [0] * 16)
        self.assertEqual(block.counts()["dropped_other"], 0)

        block.start(2, 1)
        self.assertEqual(block.store[1], [TWO] * 16)
        self.assertEqual(block.counts()["dropped_other"], 1)
        words = [data for _, data in block.drain()]
        self.assertEqual(words, [0] * 16 + [0x40000000] * 16)

    def test_waiting_delta_outside_new_tile(self):
        block = Block()
        block.delta(40, TWO)
        block.start(2, 1, row_base=10)
        self.assertEqual(block.counts()["dropped_outside"], 1)

    def test_egress_channel(self):
        block = Block()
        block.start(1, 1)
        block.set_channels(0, 1, 17)
        self.assertEqual({tag for tag, _ in block.drain()}, {17})

    def test_register_writes(self):
        events = [
            ("write", 0x004, 0x00050403),
            ("write", 0x010, 0x00000002),
        ] + [("wavelet", 3, ONE << 16 | ONE)] * 8 + [
            ("write", 0x008, 0x00000102),
            ("write", 0x00C, 0x0002000A),
            ("write", 0x014, 1),
            # geometry is latched at the START
            ("write", 0x008, 0x00000101),
            ("write", 0x014, 3),
            ("wavelet", 4, 0x000B << 16 | TWO),
            ("write", 0x014, 2),
        ]
        block = Block()
        tiles = run(events, block)
        self.assertEqual(len(tiles), 1)
        self.assertEqual(tiles[0], [(5, 0)] * 16 + [(5, 0x40000000)] * 16)
        self.assertIsNone(block.tile)

    def test_core_reset(self):
        block = Block()
        block.set_channels(4, 5, 6)
        block.load_line(line_of(1))
        block.activation(ONE, ONE)
        block.wavelet(20, 0)
        block.start(1, 1)
        block.reset()
        self.assertIsNone(block.tile)
        self.assertEqual(block.counts(), {"line_partly_filled": False, "load_pointer": 0,
                                          "dropped_other": 0, "dropped_outside": 0})
        self.assertEqual(block.store[0], line_of(1))
        # channel numbers reload from CHANNELS
        self.assertEqual((block.activation_channel, block.delta_channel, block.egress_channel), (4, 5, 6))

    def test_fabric_reset_keeps_core(self):
        block = Block()
        block.set_channels(4, 5, 6)
        block.fabric_reset()
        self.assertEqual(block.channels, 0x00020100)
        self.assertEqual((block.activation_channel, block.delta_channel, block.egress_channel), (4, 5, 6))
        # a core reset now loads the register's reset value
        block.reset()
        self.assertEqual((block.activation_channel, block.delta_channel, block.egress_channel), (0, 1, 2))


if __name__ == "__main__":
    unittest.main()
