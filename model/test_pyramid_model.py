import unittest

import numpy as np

import pyramid_model as model


def frame_of(image, stream=0):
    return model.Frame([model.pack_line(row) for row in image], stream)


def channel(data, index):
    return (data >> (8 * index)) & 0xFF


class HandComputedCases(unittest.TestCase):

    def test_steps(self):
        self.assertEqual(model.STEPS, [round(4096 * 2 ** (s / 8)) for s in range(8)])

    def test_full_hd_count(self):
        self.assertEqual(model.grid_size(480, 270, 7), (262, 147))
        self.assertEqual(model.location_count(480, 270), 610009)

    def test_smallest_frame_count(self):
        # Wa 16, Ha 2: scale 0 is 16 x 2, the others one row of 14, 13, 12, 11, 10, 9, 9
        self.assertEqual(model.location_count(16, 2), 32 + 14 + 13 + 12 + 11 + 10 + 9 + 9)

    def test_isqrt(self):
        values = [0, 1, 3, 4, 15, 16, 24, 25, 65535, 65536, 130050]
        self.assertEqual(list(model.isqrt(values)), [0, 1, 1, 2, 3, 4, 4, 5, 255, 256, 360])

    def test_flat_image(self):
        image = np.full((8, 64), 77)
        octave_map = model.aggregate(image)
        self.assertTrue((octave_map[..., 0] == 77).all())
        self.assertTrue((octave_map[..., 1:] == 0).all())
        for data, *_ in model.frame_locations(frame_of(image)):
            self.assertEqual(data, 77)

    def test_vertical_edge(self):
        # Pixels 7 and 8 see gx = 400, gy = 0: magnitude isqrt(10000) = 100, bin 0.
        image = np.zeros((8, 64), dtype=np.int64)
        image[:, 8:] = 100
        channels = model.pixel_channels(image)
        self.assertEqual(list(channels[3, 6:10, 1]), [0, 100, 100, 0])
        self.assertEqual(list(channels[3, 6:10, 2]), [0, 100, 100, 0])
        octave_map = model.aggregate(image)
        # Column 1 holds pixel 7 and column 2 pixel 8: S = 4 x 100, M = 408 >> 4 = 25
        self.assertEqual(list(octave_map[0, :4, 1]), [0, 25, 25, 0])
        self.assertEqual(list(octave_map[0, :4, 2]), [0, 25, 25, 0])
        self.assertEqual(list(octave_map[0, :4, 0]), [0, 0, 100, 100])

    def test_orientation_bins(self):
        # A horizontal edge (gy > 0, gx = 0) gives bin 2; a diagonal one gives bin 1 or 4.
        image = np.zeros((8, 64), dtype=np.int64)
        image[4:, :] = 40
        channels = model.pixel_channels(image)
        self.assertEqual(channels[3, 20, 1], 40)
        self.assertEqual(channels[3, 20, 4], 40)
        rising = np.add.outer(np.arange(8), np.arange(64)) * 2
        falling = np.add.outer(np.arange(8), -np.arange(64)) * 2 + 200
        # gx = gy = 16 (or -16, 16): magnitude isqrt(512 >> 4) = 5, 256 gy < 443 ax gives k = 1
        self.assertEqual(model.pixel_channels(rising)[3, 20, 3], 5)
        self.assertEqual(model.pixel_channels(falling)[3, 20, 6], 5)

    def test_bilinear_unity_gain(self):
        # Scale 1, xo 1, yo 0: xs = 4467, x0 = 1, fx = 69 & 63 = 5, fy = 0.
        octave_map = np.zeros((2, 16, 8), dtype=np.int64)
        octave_map[0, 1, 0] = 100
        octave_map[0, 2, 0] = 200
        values = model.resample_row(octave_map, 1, 0, [model.UNITY_GAIN] * 64)
        # acc = 59 x 64 x 100 + 5 x 64 x 200 = 441,600; t = 1725; out = (1725 + 8) >> 4 = 108
        self.assertEqual(values[1, 0], 108)

    def test_gain_and_saturation(self):
        octave_map = np.full((2, 16, 8), 200, dtype=np.int64)
        gains = [model.UNITY_GAIN] * 64
        gains[0] = 0x200
        gains[1] = 0xFFF
        gains[2] = 0
        values = model.resample_row(octave_map, 0, 0, gains)
        self.assertEqual(list(values[0, :4]), [100, 255, 0, 200])

    def test_output_order(self):
        # Ha 3: row 1 takes y0 = 0 of every scale; row 2 takes y0 = 1 of scales 0 to 7
        # (scale s has yo = 1 at y0 = 1), then the last row y0 = 2 of scale 0 only.
        order = model.output_rows(16, 3)
        self.assertEqual(order[:8], [(s, 0) for s in range(8)])
        self.assertEqual(order[8:16], [(s, 1) for s in range(8)])
        self.assertEqual(order[16:], [(0, 2)])

    def test_single_row_map(self):
        self.assertEqual(model.output_rows(16, 1), [(s, 0) for s in range(8)])

    def test_end_of_frame_flag(self):
        locations = model.frame_locations(frame_of(np.full((8, 64), 5), stream=1))
        self.assertEqual(len(locations), 110)
        self.assertEqual([location[5] for location in locations].count(1), 1)
        self.assertEqual(locations[-1][5], 1)
        self.assertTrue(all(location[4] == 1 for location in locations))


class FramingCases(unittest.TestCase):

    def line(self, beats, eol=True, eof=False, sof=False, value=1, stream=0):
        out = [model.Beat(value) for _ in range(beats)]
        out[0].sof = int(sof)
        out[0].stream = stream
        out[-1].eol = int(eol)
        out[-1].eof = int(eof)
        return out

    def test_normal_frame(self):
        beats = self.line(16, sof=True, stream=1) + self.line(16) + self.line(16, eof=True)
        result = model.split_frames(beats)
        self.assertEqual(len(result.frames), 1)
        self.assertEqual(result.frames[0].image.shape, (3, 64))
        self.assertEqual(result.frames[0].stream, 1)
        self.assertEqual(result.status, set())

    def test_short_first_line(self):
        beats = self.line(3, sof=True, value=0x01010101) + self.line(16, eof=True)
        result = model.split_frames(beats)
        image = result.frames[0].image
        self.assertEqual(image.shape, (2, 64))
        self.assertEqual(image[0, 11], 1)
        self.assertEqual(image[0, 12], 0)
        self.assertEqual(result.status, {"short_line"})

    def test_long_later_line(self):
        beats = self.line(16, sof=True) + self.line(20, value=2) + self.line(16, eof=True)
        result = model.split_frames(beats)
        self.assertEqual(result.frames[0].image.shape, (3, 64))
        self.assertEqual(result.status, {"long_line"})

    def test_eof_on_dropped_beat(self):
        beats = self.line(16, sof=True) + self.line(18, eof=True)
        result = model.split_frames(beats)
        self.assertEqual(result.frames[0].image.shape, (2, 64))

    def test_sof_inside_and_outside(self):
        beats = [model.Beat(9)] + self.line(16, sof=True) + self.line(16, sof=True, eof=True)
        result = model.split_frames(beats)
        self.assertEqual(len(result.frames), 1)
        self.assertEqual(result.status, {"sof_in_frame", "beat_outside_frame"})

    def test_missing_eof(self):
        beats = self.line(16, sof=True)
        for _ in range(2048):
            beats += self.line(16)
        result = model.split_frames(beats)
        self.assertEqual(result.frames[0].image.shape, (2048, 64))
        self.assertEqual(result.status, {"missing_eof", "beat_outside_frame"})

    def test_stall_points(self):
        beats = self.line(16, sof=True)
        for _ in range(7):
            beats += self.line(16)
        beats[-1].eof = 1
        beats += self.line(16, sof=True)
        allowed = model.split_frames(beats).stall_allowed
        self.assertEqual([index for index, flag in enumerate(allowed) if flag], [64, 128])


if __name__ == "__main__":
    unittest.main()
