"""Self-test of the reference model and the committed test cases."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gic_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = ("workload", "closure", "merge", "grow", "delays", "depth", "framend", "gradeframe", "storm", "crowd",
         "interleave", "shortline")
WIDTH = model.LINE_WIDTH


def flat_frame(lines, level=200):
    return [[[level] * WIDTH for _ in range(lines)] for _ in range(4)]


def paint(frame, y, x, value, planes=range(4)):
    for k in planes:
        frame[k][y][x] = value


BINARY = [(0x10, 60), (0x11, 0xFFFF), (0x12, 40)]


def brute_window(plane, y, x, delay, bg, window):
    half = (window - 1) // 2
    rows = []
    for r in range(y - delay - 2, y - delay + 3):
        row = []
        for c in range(x - half, x + half + 1):
            inside = 0 <= r < len(plane) and 0 <= c < WIDTH
            row.append(plane[r][c] if inside else bg)
        rows.append(row)
    return rows


class EnergyTest(unittest.TestCase):

    def test_single_dark_pixel(self):
        frame = flat_frame(8)
        paint(frame, 3, 500, 50)
        settings = model.Settings.from_registers({})
        maps = model.classify_frame(frame, settings, 5, keep_energy=True)
        # centre 4d, its four neighbours d each
        self.assertEqual(maps.energy[3][500], (1200, 1200, 1200, 1200))
        self.assertEqual(maps.energy[3][501][0], 600 + 150 + 150 + 150)
        self.assertEqual(maps.energy[3][503][0], 0)
        self.assertEqual(maps.energy[3][502][0], 150)

    def test_against_window_definition(self):
        rng = random.Random(7)
        for window in (3, 5, 7):
            frame = [[[int(rng.random() * 256) for _ in range(WIDTH)] for _ in range(9)] for _ in range(4)]
            delays = (0, 3, 1, 2)
            settings = model.Settings.from_registers({0x13: 77, 0x1A: sum(d << (2 * k) for k, d in enumerate(delays))})
            maps = model.classify_frame(frame, settings, window, keep_energy=True)
            for y in range(7):
                for x in (0, 1, 2, 3, 517, 1020, 1021, 1022, 1023):
                    for k in range(4):
                        pixels = brute_window(frame[k], y, x, delays[k], 77, window)
                        self.assertEqual(maps.energy[y][x][k], model.window_energy(pixels, window), (window, y, x, k))

    def test_centre_pixel_of_sharpest_plane(self):
        frame = flat_frame(10)
        for k, level in enumerate((10, 90, 150, 30)):
            paint(frame, 5 - k, 300, level, planes=[k])
        settings = model.Settings.from_registers({0x1A: 0b11100100})
        maps = model.classify_frame(frame, settings, 5, keep_energy=True)
        # plane 0 has the deepest speck, so the most energy
        self.assertEqual(maps.sharpest[5][300], 0)
        self.assertEqual(maps.inf[5][300], 10)
        self.assertTrue(maps.core[5][300])


    def test_ties_go_to_the_lowest_plane(self):
        frame = flat_frame(8, level=128)
        paint(frame, 3, 600, 28, planes=[1, 3])
        paint(frame, 3, 600, 228, planes=[0, 2])
        settings = model.Settings.from_registers({0x13: 128})
        maps = model.classify_frame(frame, settings, 5, keep_energy=True)
        self.assertEqual(len(set(maps.energy[3][600])), 1)
        self.assertEqual((maps.sharpest[3][600], maps.inf[3][600]), (0, 228))
        self.assertTrue(maps.halo[3][600])


class DepthTest(unittest.TestCase):

    def test_interpolation(self):
        self.assertEqual(model.interpolate_depth((100, 300, 200, 0), 1, 64), 64 + 10)
        self.assertEqual(model.interpolate_depth((0, 200, 300, 100), 2, 64), 128 - 10)
        self.assertEqual(model.interpolate_depth((0, 500, 500, 0), 1, 64), 96)
        self.assertEqual(model.interpolate_depth((0, 100, 400, 400), 2, 64), 128 + 32)
        self.assertEqual(model.interpolate_depth((300, 400, 300, 0), 1, 64), 64)

    def test_not_valid(self):
        self.assertIsNone(model.interpolate_depth((400, 300, 200, 100), 0, 0))
        self.assertIsNone(model.interpolate_depth((0, 100, 200, 300), 3, 0))
        self.assertIsNone(model.interpolate_depth((100, 132, 100, 0), 1, 64))
        self.assertEqual(model.interpolate_depth((100, 133, 100, 0), 1, 64), 64)

    def test_flat_core_has_no_depth(self):
        frame = flat_frame(16)
        for y in range(4, 12):
            for x in range(100, 110):
                paint(frame, y, x, 30)
        result = model.run_case([frame], [[]])
        self.assertEqual(len(result.records), 1)
        self.assertEqual(model.unpack_record(result.records[0])["depth_mean"], 0)
        self.assertEqual(result.defects[0].depth_cnt, 0)


class RecordTest(unittest.TestCase):

    def test_packing(self):
        word = model.pack_record(1, 2, 1, 0x123, 0x456, 0x2AB, 0x155, 0xBEEF, 0x1234, 0x9A, 0x3C)
        self.assertEqual(f"{word:024x}", "d123456aad55beef12349a3c")
        self.assertEqual(model.unpack_record(word)["x_min"], 0x2AB)
        with self.assertRaises(ValueError):
            model.pack_record(0, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0)

    def test_grading_boundaries(self):
        settings = model.Settings.from_registers({})
        defect = model.Defect(frame=0, core_area=16, halo_area=32, depth_sum=300, depth_cnt=4, darkest=119)
        self.assertEqual(model.grade(defect, settings), (0, 1, 75, 81))
        defect.halo_area = 33
        self.assertEqual(model.grade(defect, settings)[0], 1)
        defect.darkest = 120
        self.assertEqual(model.grade(defect, settings)[0], 0)
        for core, size in ((15, 0), (63, 1), (64, 2), (255, 2), (256, 3)):
            defect.core_area = core
            self.assertEqual(model.grade(defect, settings)[1], size)
        defect.darkest = 230
        self.assertEqual(model.grade(defect, settings)[3], 0)

    def test_depth_mean_saturates(self):
        settings = model.Settings.from_registers({})
        defect = model.Defect(frame=0, core_area=1, depth_sum=0xFFFFFF, depth_cnt=1)
        self.assertEqual(model.grade(defect, settings)[2], 255)


class SegmentTest(unittest.TestCase):

    def run_binary(self, picture, frames=1):
        frame = flat_frame(len(picture) + 3)
        for y, text in enumerate(picture):
            for x, char in enumerate(text):
                if char == "#":
                    paint(frame, y, 10 + x, 20)
                elif char == "h":
                    paint(frame, y, 10 + x, 150)
        return model.run_case([frame] * frames, [BINARY])

    def test_u_shape_around_another(self):
        result = self.run_binary([
            "####################",
            "#      #     #    #",
            "#  ##  #     #    #",
            "#  ##  #     #    #",
            "# ##########      #",
            "                  #",
            "                 ###",
        ])
        self.assertEqual(len(result.records), 1)
        fields = model.unpack_record(result.records[0])
        self.assertEqual((fields["x_min"], fields["x_max"], fields["y_min"], fields["y_max"]), (10, 29, 0, 6))
        self.assertEqual(fields["core_area"], 20 + 4 + 6 + 6 + 12 + 1 + 3)

    def test_diagonal_is_not_connected(self):
        result = self.run_binary(["#  ", " # ", "  h"])
        self.assertEqual(len(result.records), 3)

    def test_halo_and_core_areas(self):
        result = self.run_binary(["hh##hh"])
        fields = model.unpack_record(result.records[0])
        self.assertEqual((fields["core_area"], fields["halo_area"], fields["darkest"]), (2, 4, 20))

    def test_open_on_last_line(self):
        result = self.run_binary(["#", "#", "#"])
        self.assertEqual(len(result.records), 1)
        self.assertEqual(model.unpack_record(result.records[0])["y_max"], 2)

    def test_components_agree_with_streaming(self):
        rng = random.Random(11)
        for trial in range(20):
            foreground = [[x < 300 and rng.random() < 0.45 for x in range(WIDTH)] for _ in range(6)]
            budget = model.LabelBudget()
            dropped = model.segment_frame(foreground, 0, budget)
            roots = set(model.label_pixels(foreground).values())
            # Every component is opened once and closed once
            self.assertEqual(dropped, [])
            self.assertEqual(budget.in_use, 0)
            self.assertEqual(budget.closed, len(roots), trial)


class LabelTest(unittest.TestCase):

    def speck_frame(self, dots_line, height=1):
        frame = flat_frame(16)
        for i in range(256):
            for y in range(3, 3 + height):
                paint(frame, y, 4 * i + 1, 20)
        for j in range(170):
            paint(frame, dots_line, 6 * j, 20)
        return frame

    def test_exhaustion_drops(self):
        result = model.run_case([self.speck_frame(4)], [BINARY])
        self.assertEqual(result.drop_count, 170)
        self.assertEqual(len(result.records), 256)

    def test_late_dots_find_labels(self):
        result = model.run_case([self.speck_frame(12)], [BINARY])
        self.assertEqual(result.drop_count, 0)
        self.assertEqual(len(result.records), 256 + 170)

    def test_undecided_while_labels_return(self):
        result = model.run_case([self.speck_frame(6)], [BINARY])
        self.assertIsNone(result.drop_count)
        self.assertTrue(result.notes)

    def test_dropped_run_disconnects_below(self):
        frame = flat_frame(16)
        for i in range(256):
            for y in range(3, 6):
                paint(frame, y, 4 * i + 1, 20)
        for m in range(85):
            paint(frame, 4, 12 * m + 3, 20)
        paint(frame, 5, 3, 20)
        paint(frame, 6, 3, 20)
        result = model.run_case([frame], [BINARY])
        self.assertEqual(result.drop_count, 85 + 2)
        self.assertEqual(len(result.records), 256)

    def test_labels_return_between_frames(self):
        frame = flat_frame(12)
        for x in range(0, 1000, 10):
            for y in range(0, 10):
                paint(frame, y, x, 20)
        result = model.run_case([frame] * 4, [BINARY])
        self.assertEqual(result.drop_count, 0)
        self.assertEqual(len(result.records), 4 * 100)


    def test_two_lines_before_first_processing_line(self):
        # 200 defects close at the end of frame 0; two input lines later
        # frame 1 opens 200 more, so up to 104 old labels may still be held.
        frame = flat_frame(12)
        for x in range(0, 1000, 5):
            for y in range(0, 10):
                paint(frame, y, x, 20)
        result = model.run_case([frame] * 2, [BINARY])
        self.assertIsNone(result.drop_count)


class FrameSettingsTest(unittest.TestCase):

    def test_own_frame_grading(self):
        frame = flat_frame(12)
        for y in range(2, 6):
            for x in range(40, 45):
                paint(frame, y, x, 20)
        result = model.run_case([frame, frame], [[], [(0x17, 0), (0x18, 0), (0x19, 0)]])
        sizes = sorted((model.unpack_record(r)["parity"], model.unpack_record(r)["size"]) for r in result.records)
        self.assertEqual(sizes, [(0, 1), (1, 3)])

    def test_plane_delay(self):
        aligned = flat_frame(14)
        delayed = flat_frame(14)
        delays = (1, 3, 0, 2)
        for y in range(5, 8):
            for x in range(200, 204):
                for k in range(4):
                    aligned[k][y][x] = 30 + 10 * k
                    delayed[k][y - delays[k]][x] = 30 + 10 * k
        word = sum(d << (2 * k) for k, d in enumerate(delays))
        first = model.run_case([aligned], [[]])
        second = model.run_case([delayed], [[(0x1A, word)]])
        self.assertEqual(first.records, second.records)
        self.assertEqual(len(first.records), 1)


class ShortLineTest(unittest.TestCase):

    def block_frame(self, level=200):
        frame = flat_frame(12, level)
        for y in range(3, 7):
            for x in range(500, 520):
                paint(frame, y, x, 20)
        return frame

    def test_cut_through_a_defect(self):
        lengths = [WIDTH] * 12
        lengths[4] = 510
        result = model.run_case([self.block_frame()], [BINARY], lengths=[lengths])
        self.assertEqual(len(result.records), 1)
        fields = model.unpack_record(result.records[0])
        self.assertEqual((fields["x_min"], fields["x_max"], fields["core_area"]), (500, 519, 80 - 10))

    def test_cut_splits_a_defect(self):
        frame = flat_frame(12)
        for y in range(3, 7):
            for x in range(500, 503):
                paint(frame, y, x, 20)
        lengths = [WIDTH] * 12
        lengths[4] = lengths[5] = 500
        result = model.run_case([frame], [BINARY], lengths=[lengths])
        self.assertEqual(len(result.records), 2)

    def test_completion_with_the_frame_bg_level(self):
        # Each frame is flat at its own BG_LEVEL, so any other completion value is halo
        frames = [flat_frame(12, 200), flat_frame(12, 150)]
        lengths = [[WIDTH] * 12, [WIDTH] * 12]
        lengths[0][5] = 300
        lengths[1][0] = 1
        lengths[1][11] = 700
        result = model.run_case(frames, [BINARY, [(0x13, 150)]], lengths=lengths)
        self.assertEqual(result.records, [])

        # A dark pixel beyond the cut is never seen
        paint(frames[1], 6, 600, 100, planes=[2])
        self.assertEqual(len(model.run_case(frames, [BINARY, [(0x13, 150)]], lengths=lengths).records), 1)
        lengths[1][6] = 40
        self.assertEqual(model.run_case(frames, [BINARY, [(0x13, 150)]], lengths=lengths).records, [])

    def test_full_lines_change_nothing(self):
        frame = self.block_frame()
        full = model.run_case([frame], [BINARY], lengths=[[WIDTH] * 12])
        self.assertEqual(full.records, model.run_case([frame], [BINARY]).records)

    def test_lengths_checked(self):
        for length in (0, WIDTH + 1):
            lengths = [WIDTH] * 12
            lengths[2] = length
            with self.assertRaises(ValueError):
                model.run_case([self.block_frame()], [BINARY], lengths=[lengths])
        with self.assertRaises(ValueError):
            model.run_case([self.block_frame()], [BINARY], lengths=[[WIDTH] * 11])


class CommittedCasesTest(unittest.TestCase):

    def test_cases_match_model(self):
        for name in CASES:
            folder = os.path.join(ROOT, "tests", "cases", name)
            with self.subTest(case=name):
                frames, groups, info, expected = model.read_case(folder)
                window = info[5]
                result = model.run_case(frames, groups, window, model.read_lengths(folder, info))
                drops = 0xFFFFFFFF if result.drop_count is None else result.drop_count
                self.assertEqual(info[1], len(expected))
                self.assertEqual(info[2], drops)
                self.assertEqual([f"{r:024x}" for r in result.records], [f"{r:024x}" for r in expected])
                self.assertEqual(expected, sorted(expected))


if __name__ == "__main__":
    unittest.main()
