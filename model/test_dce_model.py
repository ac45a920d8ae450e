"""Majalengka-DCE reference model tests"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dce_model as dce  # noqa: E402


class HashAndDelta(unittest.TestCase):
    def test_sets(self):
        self.assertEqual(dce.set_of(0), 0)
        self.assertEqual(dce.set_of(0x81), 0)
        self.assertEqual(dce.set_of(0x7F), 0x7F)
        self.assertEqual(dce.set_of(1 << 63), 1)
        self.assertEqual(dce.set_of(1 << 56), 1)
        self.assertEqual(dce.set_of((1 << 63) | (1 << 56)), 0)
        self.assertEqual(dce.set_of(0xFFFF_FFFF_FFFF_FFFF), 0x7F ^ 1)

    def test_zigzag(self):
        self.assertEqual(dce.zigzag(0, 1), 2)
        self.assertEqual(dce.zigzag(1, 0), 1)
        self.assertEqual(dce.zigzag(1 << 63, 0), 0xFFFF_FFFF_FFFF_FFFF)
        self.assertEqual(dce.zigzag(0, (1 << 63) - 1), 0xFFFF_FFFF_FFFF_FFFE)
        self.assertEqual(dce.unzigzag(1 << 63, 0xFFFF_FFFF_FFFF_FFFF), 0)

    def test_index_width(self):
        self.assertEqual([dce.index_width(depth) for depth in (8, 9, 16, 17, 24)], [3, 4, 4, 5, 5])
        self.assertRaises(dce.ModelError, dce.index_width, 7)
        self.assertRaises(dce.ModelError, dce.index_width, 25)


class Pages(unittest.TestCase):
    def test_one_value_delta(self):
        page = dce.Page([0x1122_3344_5566_7788], 0b111, 5, 3, 16)
        self.assertEqual(page.sizes, (64, 65, 69))
        self.assertEqual(page.form, dce.DELTA)
        self.assertEqual(page.beats, [0x1122_3344_5566_7788_0018_0028_0200_0004])

    def test_one_value_dictionary(self):
        page = dce.Page([0x1122_3344_5566_7788], 0b010, 0, 0, 16)
        self.assertEqual(page.form, dce.DICTIONARY)
        self.assertEqual(page.beats, [(0x1122_3344_5566_7788 << 65) | (1 << 64) | 0x0000_0000_0208_0005])

    def test_constant_page(self):
        expected = {8: 2112, 16: 2624, 24: 3136}
        for depth, frequency in expected.items():
            page = dce.Page([0x2A] * 512, 0b100, 0, 0, depth)
            self.assertEqual(page.sizes, (64, 5175, frequency))
            self.assertEqual(page.analysis.table, [((0x2A, 0), 0x2A, 512)])

    def test_alternating_one_set(self):
        page = dce.Page([0, 0x81] * 256, 0b111, 0, 0, 16)
        self.assertEqual(page.sizes, (4663, 5230, 2688))
        self.assertEqual(page.analysis.table, [((0, 0), 0, 256), ((0, 1), 0x81, 256)])
        self.assertEqual(page.form, dce.FREQUENCY)
        self.assertEqual(len(page.beats), 6)

    def test_stale_way_after_page_end(self):
        first, second = 0x81, 0x81 << 7
        self.assertEqual(dce.set_of(first), dce.set_of(second))
        lane = dce.LaneModel(2, 16)
        lane.set_mask(0b010)
        lane.value(second, True)
        for value, last in ((first, False), (second, False), (first, False), (second, True)):
            lane.value(value, last)
        row = dce.set_of(first)
        codes = lane.pages[1].analysis.codes
        self.assertEqual(codes, [("allocation", row, 0), ("allocation", row, 1), ("hit", row, 0), ("hit", row, 1)])
        self.assertEqual(lane.pages[1].sizes[1], 150)

    def test_constant_across_page_end(self):
        lane = dce.LaneModel(0, 16)
        lane.set_mask(0b100)
        for _ in range(1024):
            lane.value(0x1234, False)
        self.assertEqual(len(lane.pages), 2)
        for page in lane.pages:
            self.assertEqual(page.analysis.table[0][2], 512)
            self.assertEqual(page.sizes[2], 2624)
        self.assertEqual([page.sequence for page in lane.pages], [0, 1])

    def test_zero_after_reset(self):
        lane = dce.LaneModel(0, 16)
        lane.value(7, True)
        lane.reset_segment()
        lane.set_mask(0b010)
        lane.value(0, False)
        lane.value(0, True)
        page = lane.pages[-1]
        self.assertEqual(page.analysis.codes, [("allocation", 0, 0), ("hit", 0, 0)])
        self.assertEqual((page.sizes[1], page.sequence), (75, 0))

    def test_table_order(self):
        a, b, c = 1, 2, 3
        page = dce.Page([a, b, c, b, c, c], 0b100, 0, 0, 8)
        self.assertEqual([(entry[1], entry[2]) for entry in page.analysis.table], [(c, 3), (b, 2), (a, 1)])

    def test_table_admission(self):
        values = list(range(1, 9)) + [9, 9, 8]
        page = dce.Page(values, 0b100, 0, 0, 8)
        table = [(entry[1], entry[2]) for entry in page.analysis.table]
        self.assertEqual(table, [(9, 2), (8, 2), (1, 1), (2, 1), (3, 1), (4, 1), (5, 1), (6, 1)])
        self.assertEqual(page.sizes[2], 617)

    def test_largest_pages(self):
        values = list(range(512))
        page = dce.Page(values, 0b010, 0, 0, 16)
        self.assertEqual((page.sizes[1], len(page.beats)), (33280, 66))
        page = dce.Page(values, 0b100, 0, 0, 24)
        self.assertEqual((page.sizes[2], len(page.beats)), (33400, 66))

    def test_tie_goes_to_lower_form(self):
        base = 0x0123_4567_89AB_CDEF
        values = [base, base + (1 << 36), base]
        page = dce.Page(values, 0b011, 0, 0, 16)
        self.assertEqual(page.sizes[:2], (140, 140))
        self.assertEqual(page.form, dce.DELTA)

    def test_page_ends_at_512(self):
        lane = dce.LaneModel(0, 16)
        for index in range(513):
            lane.value(index, False)
        self.assertEqual([page.n for page in lane.pages], [512])
        self.assertEqual(lane.open_values, 1)


class Corruption(unittest.TestCase):
    def setUp(self):
        self.page = dce.Page([5, 9, 5, 0x81 << 20, 9], 0b010, 1, 4, 16)

    def test_clean_stream(self):
        dce.check_stream(self.page.beats, [self.page], 16)

    def test_flipped_literal_bit(self):
        beats = [self.page.beats[0] ^ (1 << 70)]
        self.assertRaises(dce.ModelError, dce.check_stream, beats, [self.page], 16)

    def test_flipped_padding_bit(self):
        beats = [self.page.beats[0] ^ (1 << 511)]
        self.assertRaises(dce.ModelError, dce.check_stream, beats, [self.page], 16)

    def test_wrong_value_count(self):
        beats = [self.page.beats[0] + (1 << 2)]
        self.assertRaises(dce.ModelError, dce.check_stream, beats, [self.page], 16)


class Configuration(unittest.TestCase):
    def test_errors(self):
        good = dce.form_mask_beat([7] * 8)
        for data in (0x00, 0x04, 0xFF, good | 1 << 32, 0x02 | 1 << 8, 0x03 | 1 << 136,
                     dce.form_mask_beat([7, 7, 7, 0, 7, 7, 7, 7])):
            self.assertRaises(dce.ModelError, dce.decode_configuration, data)
        self.assertEqual(dce.decode_configuration(dce.sequence_base_beat([0xFFFF] * 8))[1], [0xFFFF] * 8)

    def test_flag_and_settings(self):
        top = dce.TopModel(16)
        row = dce.row_beat([1, 2, 3, 4, 5, 6, 7, 8])
        top.beat(row, False, False)
        top.beat(dce.form_mask_beat([2] * 8), True, True)
        top.beat(dce.sequence_base_beat([40] * 8), True, False)
        top.beat(row, False, True)
        top.beat(0x02 | 1 << 8, True, False)
        self.assertTrue(top.error)
        top.beat(dce.form_mask_beat([4] * 8) | 1 << 40, True, False)
        top.beat(row, False, True)
        self.assertEqual([(page.n, page.mask, page.sequence) for page in top.lanes[0].pages],
                         [(2, 7, 0), (1, 2, 40)])
        top.beat(0x02, True, False)
        self.assertFalse(top.error)
        top.beat(0x07, True, False)
        top.reset()
        self.assertFalse(top.error)
        top.beat(row, False, True)
        self.assertEqual((top.lanes[3].pages[-1].mask, top.lanes[3].pages[-1].sequence), (7, 0))
        self.assertEqual(len(top.lanes[3].segments), 2)

    def test_beat_in_error_keeps_settings(self):
        top = dce.TopModel(16)
        row = dce.row_beat([9] * 8)
        top.beat(dce.form_mask_beat([2] * 8), True, False)
        top.beat(dce.sequence_base_beat([100] * 8), True, False)
        masks = [1] * 8
        masks[3] = 0
        for data in (dce.form_mask_beat(masks), dce.form_mask_beat([1] * 8) | 1 << 511,
                     dce.sequence_base_beat([7] * 8) | 1 << 136, 0x02 | 1 << 31):
            top.beat(data, True, False)
            self.assertTrue(top.error)
            top.beat(row, False, True)
            top.beat(0x02, True, False)
        self.assertEqual([(page.mask, page.sequence) for page in top.lanes[3].pages],
                         [(2, 100), (2, 101), (2, 102), (2, 103)])


if __name__ == "__main__":
    unittest.main()
