import unittest

import morph_model as mm


def flat_rows(height, value):
    word = mm.pack_beat([value] * 4)
    return [[word] * mm.ROW_BEATS for _ in range(height)]


def set_pixel(rows, y, x, value):
    beat = x // 4
    pixels = mm.unpack_beat(rows[y][beat])
    pixels[x % 4] = value
    rows[y][beat] = mm.pack_beat(pixels)


def output_pixels(beats, height):
    image = []
    for y in range(height):
        row = []
        for data, _, _ in beats[y * mm.ROW_BEATS:(y + 1) * mm.ROW_BEATS]:
            row.extend(mm.unpack_beat(data))
        image.append(row)
    return image


def config(stage_ops, mode=0, threshold=0, height=0):
    """stage_ops: list of (op, [(rx, ry), ...]) for the first stages."""
    registers = mm.default_registers()
    registers[0][mm.TOPHAT_CONTROL] = mode
    registers[0][mm.TOPHAT_THRESHOLD] = threshold
    registers[0][mm.TOPHAT_HEIGHT] = height
    for stage, (op, chords) in enumerate(stage_ops):
        registers[1 + stage][mm.STAGE_CONTROL] = mm.stage_control(op, (1 << len(chords)) - 1)
        for chord, (rx, ry) in enumerate(chords):
            registers[1 + stage][1 + chord] = mm.chord_register(rx, ry)
    return mm.EngineConfig(registers)


def dark_cells(image):
    return {(y, x) for y, row in enumerate(image) for x, value in enumerate(row) if value < 100}


class PixelFunction(unittest.TestCase):
    def test_dark_pixel_eroded_by_3x3(self):
        rows = flat_rows(7, 200)
        set_pixel(rows, 3, 100, 10)
        beats = mm.stripe_output(rows, config([(mm.EROSION, [(1, 1)])]))
        image = output_pixels(beats, 7)
        expected = {(y, x) for y in (2, 3, 4) for x in (99, 100, 101)}
        self.assertEqual(dark_cells(image), expected)
        self.assertEqual(image[2][99], 10)

    def test_dilation_shrinks_dark_pixel_away(self):
        rows = flat_rows(5, 200)
        set_pixel(rows, 2, 64, 10)
        beats = mm.stripe_output(rows, config([(mm.DILATION, [(1, 0)])]))
        self.assertEqual(dark_cells(output_pixels(beats, 5)), set())

    def test_chord_union_is_a_cross(self):
        rows = flat_rows(9, 200)
        set_pixel(rows, 4, 130, 0)
        beats = mm.stripe_output(rows, config([(mm.EROSION, [(2, 0), (0, 2)])]))
        expected = {(4, x) for x in range(128, 133)} | {(y, 130) for y in range(2, 7)}
        self.assertEqual(dark_cells(output_pixels(beats, 9)), expected)

    def test_outside_is_neutral(self):
        rows = flat_rows(3, 50)
        set_pixel(rows, 0, 0, 250)
        beats = mm.stripe_output(rows, config([(mm.DILATION, [(3, 1)])]))
        image = output_pixels(beats, 3)
        self.assertEqual(image[0][:5], [250, 250, 250, 250, 50])
        self.assertEqual(image[1][3], 250)
        self.assertEqual(image[2][0], 50)

    def test_no_chord_enabled(self):
        rows = flat_rows(2, 77)
        registers = mm.default_registers()
        registers[1][mm.STAGE_CONTROL] = mm.stage_control(mm.EROSION, 0)
        beats = mm.stripe_output(rows, mm.EngineConfig(registers))
        self.assertTrue(all(data == 0xFFFFFFFF for data, _, _ in beats))
        registers[1][mm.STAGE_CONTROL] = mm.stage_control(mm.DILATION, 0)
        beats = mm.stripe_output(rows, mm.EngineConfig(registers))
        self.assertTrue(all(data == 0 for data, _, _ in beats))

    def test_white_top_hat_and_mask(self):
        rows = flat_rows(5, 100)
        set_pixel(rows, 2, 9, 180)
        opening = config([(mm.EROSION, [(1, 1)]), (mm.DILATION, [(1, 1)])], mode=1, threshold=79)
        beats = mm.stripe_output(rows, opening)
        image = output_pixels(beats, 5)
        self.assertEqual(image[2][9], 80)
        self.assertEqual(sum(1 for row in image for v in row if v), 1)
        self.assertEqual(beats[2 * 64 + 2][1], 1 << 2)
        self.assertEqual(beats[0][1], 1)
        black = config([(mm.DILATION, [(1, 1)])], mode=2, threshold=200)
        image = output_pixels(mm.stripe_output(rows, black), 5)
        self.assertEqual(image[1][8], 80)
        self.assertEqual(image[2][9], 0)

    def test_fill_beats_are_neutral_and_zero(self):
        rows = flat_rows(3, 90)
        rows[1] = rows[1][:10]
        beats = mm.stripe_output(rows, config([(mm.EROSION, [(5, 1)])]))
        self.assertEqual(beats[64 + 10], (0, 0, 0))
        self.assertEqual(beats[127], (0, 0, 1))
        image = output_pixels(beats, 3)
        self.assertEqual(image[1][39], 90)
        self.assertEqual(image[0][100], 90)


class DirectDefinition(unittest.TestCase):
    """The separable passes against the neighbourhood definition, with fill beats."""

    def direct(self, image, widths, op, chords):
        pick = min if op == mm.EROSION else max
        neutral = 255 if op == mm.EROSION else 0
        height = len(image)
        out = []
        for y in range(height):
            row = []
            for x in range(mm.WIDTH):
                values = [neutral]
                for rx, ry in chords:
                    for dy in range(-ry, ry + 1):
                        for dx in range(-rx, rx + 1):
                            yy, xx = y + dy, x + dx
                            if 0 <= yy < height and 0 <= xx < widths[yy]:
                                values.append(image[yy][xx])
                row.append(pick(values))
            out.append(row)
        return out

    def test_random_cases(self):
        import random
        rng = random.Random(3)
        for trial in range(6):
            height = rng.randint(1, 6)
            widths = [4 * rng.choice((64, 64, rng.randint(1, 64))) for _ in range(height)]
            image = [[rng.randrange(256) for _ in range(mm.WIDTH)] for _ in range(height)]
            op = rng.choice((mm.EROSION, mm.DILATION))
            chords = [(rng.randint(0, 5), rng.randint(0, 3)) for _ in range(rng.randint(1, 4))]
            registers = config([(op, chords)])
            got = mm.apply_stage(image, widths, registers.stages[0])
            want = self.direct(image, widths, op, chords)
            for y in range(height):
                self.assertEqual(got[y][:widths[y]], want[y][:widths[y]], (trial, y))


class StreamFormat(unittest.TestCase):
    def feed_row(self, engine, beats, tuser=0, tlast_at=63):
        for beat in range(beats):
            engine.beat(beat, int(beat == tlast_at), int(tuser and beat == 0))

    def test_height_and_early_tlast(self):
        engine = mm.Engine()
        engine.active[0][mm.TOPHAT_HEIGHT] = 2
        self.feed_row(engine, 64, tuser=1)
        self.feed_row(engine, 10, tlast_at=9)
        self.assertEqual(len(engine.output), 128)
        self.assertEqual(engine.sticky, mm.EARLY_TLAST)
        self.assertEqual(engine.output[64 + 10], (0, 0, 0))

    def test_late_tlast_drops_until_tlast(self):
        engine = mm.Engine()
        engine.active[0][mm.TOPHAT_HEIGHT] = 2
        self.feed_row(engine, 64, tuser=1, tlast_at=-1)
        self.feed_row(engine, 5, tlast_at=4)
        self.feed_row(engine, 64)
        self.assertEqual(engine.sticky, mm.LATE_TLAST)
        self.assertEqual(len(engine.output), 128)
        self.assertEqual(engine.output[64][0], mm.pack_beat([0, 0, 0, 0]))

    def test_tuser_mid_stripe_and_missing_tuser(self):
        engine = mm.Engine()
        engine.active[0][mm.TOPHAT_HEIGHT] = 3
        self.feed_row(engine, 64, tuser=1)
        self.feed_row(engine, 20, tlast_at=-1)
        self.feed_row(engine, 64, tuser=1)
        self.assertEqual(len(engine.output), 128)
        self.assertEqual(engine.sticky, mm.EARLY_TUSER)
        self.feed_row(engine, 64)
        self.feed_row(engine, 64)
        self.feed_row(engine, 64)
        self.assertEqual(engine.sticky, mm.EARLY_TUSER | mm.MISSING_TUSER)
        self.assertEqual(len(engine.output), 128 + 3 * 64)
        engine.flush()
        self.assertEqual(len(engine.output), 128 + 4 * 64)
        self.assertTrue(engine.sticky & mm.FLUSHED)

    def test_lag_check(self):
        big = [(mm.EROSION, [(0, 15)])] * 4
        self.assertFalse(config(big, mode=1).lag_accepted())
        self.assertTrue(config(big, mode=0).lag_accepted())
        edge = [(mm.EROSION, [(0, 15)])] * 3 + [(mm.DILATION, [(0, 13)])]
        self.assertTrue(config(edge, mode=2).lag_accepted())
        over = [(mm.EROSION, [(0, 15)])] * 3 + [(mm.DILATION, [(0, 14)])]
        self.assertFalse(config(over, mode=2).lag_accepted())


class Ring(unittest.TestCase):
    def test_write_read_commit_pending(self):
        engine = mm.Engine()
        response, _ = engine.frame(mm.frame(mm.OP_WRITE, 2, 1, 0xFFFF))
        self.assertEqual(response, mm.frame(mm.OP_WRITE, 5, 1, 0xFFFF) | 1 << 28)
        response, _ = engine.frame(mm.frame(mm.OP_READ, 2, 1))
        self.assertEqual(response & 0xFFFF, 0x0F1F)
        response, _ = engine.frame(mm.frame(mm.OP_COMMIT, 0, 0))
        self.assertEqual(response >> 28, 0x3 << 1 | 1)
        self.assertIsNone(engine.frame(mm.frame(mm.OP_WRITE, 0, 2, 5))[0])
        self.assertIsNone(engine.frame(mm.frame(mm.OP_COMMIT, 0, 0))[0])
        response, mask = engine.frame(mm.frame(mm.OP_READ, 0, 15))
        self.assertEqual(response & mask & 3, 3)
        engine.settle()
        self.assertEqual(engine.frame(mm.frame(mm.OP_READ, 0, 2))[0] & 0xFFFF, 0)
        self.assertEqual(engine.frame(mm.frame(mm.OP_READ, 6, 2))[0], mm.frame(mm.OP_READ, 1, 2))

    def test_ring_reset_before_launch_cancels(self):
        engine = mm.Engine()
        engine.frame(mm.frame(mm.OP_WRITE, 1, mm.STAGE_CONTROL, mm.stage_control(mm.EROSION, 1)))
        engine.frame(mm.frame(mm.OP_COMMIT, 0, 0))
        engine.ring_reset(cancels_commit=True)
        self.assertEqual(engine.active[1][mm.STAGE_CONTROL], 0)
        self.assertEqual(engine.sticky, mm.COMMIT_CANCELLED)
        self.assertEqual(engine.frame(mm.frame(mm.OP_READ, 0, mm.STATUS))[0] & 0xFFFF, mm.COMMIT_CANCELLED)
        engine.core_reset()
        self.assertEqual(engine.sticky, 0)

    def test_flush_acts_while_pending(self):
        engine = mm.Engine()
        engine.beat(0, 0, 1)
        engine.frame(mm.frame(mm.OP_COMMIT, 0, 0))
        response, _ = engine.frame(mm.frame(mm.OP_WRITE, 0, mm.TOPHAT_FLUSH))
        self.assertIsNotNone(response)
        self.assertEqual(len(engine.output), 64)
        self.assertFalse(engine.refused)

    def test_shadow_keeps_only_built_chords(self):
        engine = mm.Engine(chords=3)
        engine.frame(mm.frame(mm.OP_WRITE, 1, mm.STAGE_CONTROL, 0xF1))
        for stage in range(4):
            engine.frame(mm.frame(mm.OP_WRITE, 1 + stage, mm.STAGE_CONTROL, 0xF1))
            engine.frame(mm.frame(mm.OP_WRITE, 1 + stage, 4, mm.chord_register(0, 15)))
        engine.frame(mm.frame(mm.OP_WRITE, 0, mm.TOPHAT_CONTROL, 1))
        self.assertEqual(engine.frame(mm.frame(mm.OP_READ, 1, mm.STAGE_CONTROL))[0] & 0xFFFF, 0x71)
        self.assertEqual(engine.frame(mm.frame(mm.OP_READ, 1, 4))[0] & 0xFFFF, 0)
        engine.frame(mm.frame(mm.OP_COMMIT, 0, 0))
        self.assertFalse(engine.sticky & mm.LAG_REFUSED)


class HeightZero(unittest.TestCase):
    def test_tuser_ends_stripe_quietly_unless_row_is_partial(self):
        engine = mm.Engine()
        for beat in range(64):
            engine.beat(beat, int(beat == 63), int(beat == 0))
        engine.beat(0, 0, 1)
        self.assertEqual(engine.sticky, 0)
        engine.beat(1, 0, 1)
        self.assertEqual(engine.sticky, mm.EARLY_TUSER)
        self.assertEqual(len(engine.output), 128)


if __name__ == "__main__":
    unittest.main()
