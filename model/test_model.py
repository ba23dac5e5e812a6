import unittest

from kowari_model import (
    ARM, ARRANGEMENTS, BUILT, BURST_LENGTH, CLIPPED, CONTROL, FEEDBACK, ID, INIT, MU_REPLICA, PREAMBLE_SEED, PSK_POINTS,
    REPLICA, STATUS, BurstArithmetic, BurstConfig, KowariDfe, Taps, UnknownState, add_saturated, pack_output, pack_pair,
    preamble_symbols, rot, run_burst, slice_8psk, slice_qpsk,
)
from make_cases import PULSE_WIDTHS_PS, LateLastTap
from scene import Path, Scene, echo

NO_OUTBOUND = Path(0.0, 0.0, delay=10)


def config(length, preamble, mod_8psk=True, mu=(128, 128, 64), seed=0x1234):
    return BurstConfig(mod_8psk, *mu, length, preamble, seed)


class Rotation(unittest.TestCase):
    def test_known_values(self):
        self.assertEqual(rot((1000, 0), 0), (1000, 0))
        self.assertEqual(rot((1000, 0), 1), (707, 707))
        self.assertEqual(rot((0, 1000), 2), (-1000, 0))
        self.assertEqual(rot((100, -50), 3), (-35, 106))
        self.assertEqual(rot((300, 200), 4), (-300, -200))
        self.assertEqual(rot((-1, 0), 1), (-1, -1))
        self.assertEqual(rot((1000, 0), -1), rot((1000, 0), 7))
        self.assertEqual(rot((1000, 0), 7), (707, -707))

    def test_turns_match_the_points(self):
        for code, point in enumerate(PSK_POINTS):
            self.assertEqual(rot((256, 0), code), point)

    def test_round_trip_within_rounding(self):
        for value in ((12345, -6789), (-32768, 32767), (5, 3)):
            for code in range(8):
                back = rot(rot(value, code), -code)
                # 181/256 is slightly under 1/sqrt(2), so two steps lose up to 3e-4
                allowed = 2 + 3e-4 * max(abs(value[0]), abs(value[1]))
                self.assertLessEqual(abs(back[0] - value[0]), allowed)
                self.assertLessEqual(abs(back[1] - value[1]), allowed)


class Slicer(unittest.TestCase):
    def test_points_at_each_code(self):
        for code, (i, q) in enumerate(PSK_POINTS):
            for scale in (1, 4, 100):
                self.assertEqual(slice_8psk(i * scale, q * scale), code)
                if code & 1:
                    self.assertEqual(slice_qpsk(i * scale, q * scale), code)

    def test_points_turned_by_twenty_degrees(self):
        for code in range(8):
            for turn in (-20, 20):
                value = (2048 * echo(1.0, 45 * code + turn)).real, (2048 * echo(1.0, 45 * code + turn)).imag
                self.assertEqual(slice_8psk(round(value[0]), round(value[1])), code)

    def test_boundaries(self):
        self.assertEqual(slice_8psk(256, 106), 1)  # t0 = 0 holds
        self.assertEqual(slice_8psk(256, 105), 0)
        self.assertEqual(slice_8psk(0, 0), 4)  # all four tests hold at the origin
        self.assertEqual(slice_qpsk(0, 0), 1)
        self.assertEqual(slice_qpsk(-1, 0), 3)
        self.assertEqual(slice_qpsk(0, -1), 7)


class Preamble(unittest.TestCase):
    def test_first_symbols(self):
        self.assertEqual(preamble_symbols(1, 6, True), [1, 0, 0, 0, 0, 3])
        self.assertEqual(preamble_symbols(1, 6, False), [3, 1, 1, 1, 1, 7])

    def test_full_period(self):
        state_symbols = preamble_symbols(0x2B41, 32767 + 20, True)
        self.assertEqual(state_symbols[:20], state_symbols[32767:])
        self.assertNotEqual(state_symbols[:20], state_symbols[1000:1020])

    def test_preamble_symbols_fill_the_decision_line(self):
        # With all-zero samples y is the b1 term alone, which must follow the preamble symbol before it
        setting = config(12, 8, mu=(0, 0, 0), seed=0x1234)
        taps = Taps.initial()
        taps.feedback[0] = (8192, 0)
        result = run_burst(taps, setting, [0] * 24, [0] * 43)
        known = preamble_symbols(0x1234, 8, True)
        self.assertNotEqual([s.decision for s in result.symbols[:8]], known)
        self.assertEqual([s.used for s in result.symbols[:8]], known)
        self.assertEqual([s.used for s in result.symbols[8:]], [s.decision for s in result.symbols[8:]])
        for n in range(1, 9):
            bi, bq = rot((8192, 0), known[n - 1])
            self.assertEqual(result.symbols[n].y, ((-(bi >> 4)) >> 2, (-(bq >> 4)) >> 2))

    def test_arithmetic_variant_is_used(self):
        class Silent(BurstArithmetic):
            def known_symbol(self, n):
                return None

        setting = config(12, 8, mu=(0, 0, 0))
        result = run_burst(Taps.initial(), setting, [0] * 24, [0] * 43, arithmetic_type=Silent)
        self.assertEqual([s.used for s in result.symbols], [s.decision for s in result.symbols])


class Formats(unittest.TestCase):
    def test_saturating_add(self):
        self.assertEqual(add_saturated((32760, -32760), (100, -100)), (32767, -32768))

    def test_output_packing(self):
        self.assertEqual(pack_output((-1, 1)), (1 << 10) | 0x3FF)
        self.assertEqual(pack_output((-512, 511)), (511 << 10) | 0x200)

    def test_saturations_are_counted(self):
        # one symbol: the cursor gives -2.0 on the sample and a0 adds -(a0 >>> 4) on code 0
        setting = config(1, 1, mu=(0, 255, 0), seed=0x1238)
        pairs = [pack_pair((-128, 0), (-128, 0))] * 13
        references = [0] * 32
        taps = Taps.initial()

        # x = -4 and the update of -512 takes a0 past -2.0
        taps.replica[0] = (-32700, 0)
        result = run_burst(taps, setting, pairs, references)
        self.assertEqual(result.symbols[0].y_saturated, (False, False))
        self.assertEqual(result.saturations, {("replica", "I", -1): 1})
        self.assertEqual(result.taps.replica[0], (-32768, 0))

        # x = -4091, so y clips to -512 and no coefficient saturates
        taps.replica[0] = (32700, 0)
        result = run_burst(taps, setting, pairs, references)
        self.assertEqual(result.symbols[0].y, (-512, 0))
        self.assertEqual(result.symbols[0].y_saturated, (True, False))
        self.assertEqual(result.saturations, {})


class Adaptation(unittest.TestCase):
    def test_noiseless_channel_converges(self):
        path = Path(0.85, 0.3, {0: 1.0, 2: echo(0.2, -60), 5: echo(0.1, 100)})
        outbound = Path(0.3, 1.1, {0: 1.0, 1: echo(0.25, -30)}, delay=10)
        scene = Scene(7, outbound, 0.0)
        taps = Taps.initial()
        for preamble in (255, 32):
            setting = config(768, preamble)
            burst = scene.burst(setting, path)
            result = run_burst(taps, setting, burst.pairs, burst.references)
            taps = result.taps
        wrong = sum(s.decision != sent for s, sent in zip(result.symbols, burst.symbols))
        self.assertEqual(wrong, 0)
        tail = result.symbols[-200:]
        mean_square = sum(s.error[0] ** 2 + s.error[1] ** 2 for s in tail) / len(tail)
        self.assertLess(mean_square, 0.003 * 256 ** 2)

    def test_replica_learns_the_echo(self):
        # The outbound path reaches s[2n] as 0.25 p(r[n-5]) exactly, so a[5] must grow to +0.25.
        scene = Scene(3, Path(0.25, 0.0, delay=5), 0.0)
        setting = config(600, 600, mu=(0, 128, 0))
        burst = scene.burst(setting, Path(1.0, 0.0))
        result = run_burst(Taps.initial(), setting, burst.pairs, burst.references)
        replica = result.taps.replica
        self.assertAlmostEqual(replica[5][0] / 16384, 0.25, delta=0.02)
        self.assertLess(abs(replica[5][1]), 0.02 * 16384)
        others = max(abs(component) for j, tap in enumerate(replica) if j != 5 for component in tap)
        self.assertLess(others, 0.02 * 16384)
        first = sum(abs(s.error[0]) + abs(s.error[1]) for s in result.symbols[:50])
        last = sum(abs(s.error[0]) + abs(s.error[1]) for s in result.symbols[-50:])
        self.assertLess(last, first / 4)


class Lanes(unittest.TestCase):
    def test_six_lane_map(self):
        self.assertEqual(BUILT.lanes, 6)
        self.assertEqual(BUILT.sample_lanes, [list(range(0, 12)), list(range(12, 24))])
        replica = [(REPLICA, j) for j in range(32)]
        feedback = [(FEEDBACK, j) for j in range(1, 17)]
        self.assertEqual(BUILT.symbol_lanes, [replica[:12], replica[12:24], replica[24:] + feedback[:4], feedback[4:]])
        self.assertEqual(BUILT.symbol_lanes[2][8], (FEEDBACK, 1))

    def test_nine_lane_map(self):
        nine = ARRANGEMENTS[9]
        self.assertEqual(len(nine.sample_lanes), 3)
        self.assertEqual(nine.sample_lanes[1], list(range(8, 16)))
        self.assertEqual(nine.symbol_lanes[4][0], (FEEDBACK, 1))
        self.assertEqual(nine.symbol_lanes[5], [(FEEDBACK, j) for j in range(9, 17)])

    def test_truncation_per_lane(self):
        # Each pair of taps below shares a lane at one lane count and not at the other, so the
        # shift as a lane sum enters the combiner keeps or drops their sum.
        setting = config(17, 0, mu=(0, 0, 0))
        pairs = [pack_pair((1, 0), (1, 0))] * 29
        taps = Taps([(0, 0)] * 24, [(0, 0)] * 32, [(0, 0)] * 16)
        taps.feedforward[11] = taps.feedforward[12] = (512, 0)
        taps.replica[11] = taps.replica[12] = (0, 8)
        taps.replica[31] = (4, 0)
        taps.feedback[0] = (1000, 0)   # b1
        taps.feedback[1] = (4, 0)      # b2
        taps.feedback[2] = (8, 0)      # b3
        taps.feedback[3] = taps.feedback[4] = (0, 8)  # b4 and b5
        expected = {6: (-1, 0), 9: (1, -2)}
        for lanes, arrangement in ARRANGEMENTS.items():
            with self.subTest(lanes=lanes):
                arithmetic = BurstArithmetic(setting, pairs, [0] * 48, arrangement)
                arithmetic.used = [0] * 16  # symbol 16 with a decision line full of code 0
                self.assertEqual(arithmetic.partial_sum(taps, 16), expected[lanes])
                self.assertEqual(arithmetic.b1_term(taps, 16), (62, 0))


class Schedule(unittest.TestCase):
    def setUp(self):
        scene = Scene(11, Path(0.3, 1.1, delay=10), 0.02)
        self.setting = config(40, 40)
        self.frozen = config(40, 40, mu=(0, 0, 0))
        self.burst = scene.burst(self.setting, Path(0.8, 0.3, {0: 1.0, 2: echo(0.2, 50)}))

    def outputs(self, setting, gaps=None, arrangement=BUILT):
        return run_burst(Taps.initial(), setting, self.burst.pairs, self.burst.references, gaps, arrangement).outputs

    def test_one_slot_delay(self):
        # symbol n sees the updates of symbols up to n-2 when no slot is empty
        adapting = self.outputs(self.setting)
        frozen = self.outputs(self.frozen)
        self.assertEqual(adapting[:2], frozen[:2])
        self.assertNotEqual(adapting[2], frozen[2])

    def test_two_slot_delay_at_nine_lanes(self):
        nine = ARRANGEMENTS[9]
        adapting = self.outputs(self.setting, arrangement=nine)
        frozen = self.outputs(self.frozen, arrangement=nine)
        self.assertEqual(adapting[:3], frozen[:3])
        self.assertNotEqual(adapting[3], frozen[3])

    def test_empty_slot_brings_the_update_forward(self):
        adapting = self.outputs(self.setting, {1: 1})
        frozen = self.outputs(self.frozen)
        self.assertEqual(adapting[:1], frozen[:1])
        self.assertNotEqual(adapting[1], frozen[1])

    def test_empty_slots_alone_change_nothing_when_frozen(self):
        self.assertEqual(self.outputs(self.frozen, {1: 3, 20: 1, 39: 2}), self.outputs(self.frozen))

    def test_drain_lands_every_update(self):
        one = config(1, 1)
        for arrangement, drain_slots in ((BUILT, 1), (ARRANGEMENTS[9], 2)):
            self.assertEqual(arrangement.drain_slots, drain_slots)
            result = run_burst(Taps.initial(), one, self.burst.pairs[:13], self.burst.references[:32],
                               arrangement=arrangement)
            self.assertEqual(result.taps_at_drain, Taps.initial())
            self.assertNotEqual(result.taps, Taps.initial())

    def test_last_drain_slot(self):
        # the last drain slot reads every update but the last live slot's
        two = config(2, 2)
        for lanes, arrangement in ARRANGEMENTS.items():
            with self.subTest(lanes=lanes):
                result = run_burst(Taps.initial(), two, self.burst.pairs[:14], self.burst.references[:33],
                                   arrangement=arrangement)
                self.assertNotEqual(result.taps_at_last, result.taps)
                if arrangement.drain_slots == 1:
                    self.assertEqual(result.taps_at_last, result.taps_at_drain)
                else:
                    self.assertEqual(result.taps_at_drain, Taps.initial())
                    self.assertNotEqual(result.taps_at_last, Taps.initial())

    def test_late_last_tap_at_nine_lanes(self):
        # the first write-back lands in slot 2 and is first read back in slot 3
        nine = ARRANGEMENTS[9]
        on_time = self.outputs(self.setting, arrangement=nine)
        late = run_burst(Taps.initial(), self.setting, self.burst.pairs, self.burst.references, arrangement=nine,
                         arithmetic_type=LateLastTap).outputs
        self.assertEqual(late[:3], on_time[:3])
        self.assertNotEqual(late[3:], on_time[3:])


class CaseTiming(unittest.TestCase):
    def test_sample_reset_pulse(self):
        # released between 2.0 and 2.5 clk_core periods after the fall at either lane count
        for lanes, period_ps in ((6, 8510.6), (9, 7272.7)):
            with self.subTest(lanes=lanes):
                self.assertGreaterEqual(PULSE_WIDTHS_PS[lanes], 2.0 * period_ps)
                self.assertLess(PULSE_WIDTHS_PS[lanes], 2.5 * period_ps)


class Registers(unittest.TestCase):
    def test_reset_and_fields(self):
        block = KowariDfe()
        self.assertEqual(block.read(STATUS), 0x0005)
        self.assertEqual(block.read(BURST_LENGTH), 0x0040)
        self.assertEqual(block.read(PREAMBLE_SEED), 0x0001)
        block.write(CONTROL, 0xFFFF)
        block.write(BURST_LENGTH, 0xFFFF)
        self.assertEqual(block.read(CONTROL), 0x0001)
        self.assertEqual(block.read(BURST_LENGTH), 0x0FFF)
        block.write(BURST_LENGTH, 0)
        self.assertEqual(block.captured_config().length, 4096)
        self.assertEqual(block.read(0x2A), 0)

    def test_id_gives_the_lane_count(self):
        self.assertEqual(KowariDfe().read(ID), 0xDF06)
        self.assertEqual(KowariDfe(ARRANGEMENTS[9]).read(ID), 0xDF09)

    def test_initial_set(self):
        taps = Taps.initial()
        self.assertEqual(taps.feedforward[12], (16384, 0))
        self.assertEqual(taps.feedforward[:12] + taps.feedforward[13:], [(0, 0)] * 23)
        self.assertEqual(taps.replica + taps.feedback, [(0, 0)] * 48)

    def test_init_waits_for_arm(self):
        block = KowariDfe()
        block.write(INIT, 7)
        self.assertEqual(block.read(STATUS), 0x0015)
        self.assertIsNone(block.banks[7])
        block.write(STATUS, 0xFFFF)
        block.write(ARM, 1)
        self.assertEqual(block.read(STATUS), 0x0000)
        self.assertEqual(block.banks[7], Taps.initial())

    def test_writes_on_a_header_edge_land_behind_its_burst(self):
        block = KowariDfe()
        block.write(STATUS, 0xFFFF)
        block.write(ARM, 1)
        block.write(INIT, 3)
        block.write(MU_REPLICA, 128)
        block.write(BURST_LENGTH, 8)
        block.burst(3, [0] * 20, [1] * 39)
        trained = block.taps_of(3)
        self.assertNotEqual(trained, Taps.initial())

        # the burst runs on the trained set at the old step size, and INIT runs after its drain
        held = run_burst(trained, block.captured_config(), [0] * 20, [1] * 39)
        block.write_on_header_edge(MU_REPLICA, 0)
        block.write_on_header_edge(INIT, 3)
        self.assertEqual(block.read(STATUS), 0x0000)
        result = block.burst(3, [0] * 20, [1] * 39)
        self.assertEqual(result.outputs, held.outputs)
        self.assertEqual(result.taps, held.taps)
        self.assertNotEqual(result.taps, trained)
        self.assertEqual(block.taps_of(3), Taps.initial())
        self.assertEqual(block.read(MU_REPLICA), 0)


class ClippedStatus(unittest.TestCase):
    # With a0 at 32700 on reference code 0, x = 16 s - 2043 for cursor sample s, so -128 clips and 0 gives -511.
    def armed_block(self, clipped_status):
        block = KowariDfe(clipped_status=clipped_status)
        block.write(STATUS, 0xFFFF)
        block.write(ARM, 1)
        block.write(BURST_LENGTH, 2)
        taps = Taps.initial()
        taps.replica[0] = (32700, 0)
        block.banks[3] = taps
        return block

    def burst(self, block, cursors, cut_after=None):
        pairs = [pack_pair((0, 0), (0, 0))] * 14
        for n, cursor in enumerate(cursors):
            pairs[6 + n] = pack_pair(cursor, (0, 0))
        return block.burst(3, pairs, [0] * 33, cut_after=cut_after)

    def test_off_by_default(self):
        block = self.armed_block(False)
        result = self.burst(block, [(-128, 0), (0, 0)])
        self.assertEqual(result.symbols[0].y_saturated, (True, False))
        self.assertEqual(block.read(STATUS), 0x0000)
        block.write(STATUS, CLIPPED)
        self.assertEqual(block.read(STATUS), 0x0000)

    def test_set_held_and_cleared(self):
        block = self.armed_block(True)
        result = self.burst(block, [(0, 0), (0, 0)])
        self.assertEqual(result.symbols[0].y, (-511, 0))
        self.assertEqual(block.read(STATUS), 0x0000)
        self.burst(block, [(0, 0), (-128, 0)])
        self.assertEqual(block.read(STATUS), CLIPPED)
        self.burst(block, [(0, 0), (0, 0)])
        self.assertEqual(block.read(STATUS), CLIPPED)
        for data in (0x0000, 0x000E, 0xFFBF):
            block.write(STATUS, data)
            self.assertEqual(block.read(STATUS), CLIPPED)
        block.write(STATUS, CLIPPED)
        self.assertEqual(block.read(STATUS), 0x0000)

    def test_either_reset_clears_it(self):
        block = self.armed_block(True)
        self.burst(block, [(-128, 0), (0, 0)])
        block.ring_overflow()
        self.assertEqual(block.read(STATUS), CLIPPED | 0x0003)
        block.smp_reset()
        self.assertEqual(block.read(STATUS), 0x000B)
        block.write(STATUS, 0xFFFF)
        block.write(ARM, 1)
        self.burst(block, [(-128, 0), (0, 0)])
        block.core_reset()
        self.assertEqual(block.read(STATUS), 0x0005)

    def test_cut_burst_counts_its_outputs_alone(self):
        block = self.armed_block(True)
        self.burst(block, [(0, 0), (-128, 0)], cut_after=1)
        self.assertEqual(block.read(STATUS), 0x0000)


class Ring(unittest.TestCase):
    def armed_block(self):
        block = KowariDfe()
        block.write(STATUS, 0xFFFF)
        block.write(ARM, 1)
        return block

    def test_room_and_overflow(self):
        block = self.armed_block()
        self.assertEqual(block.ring_room(), 260)
        block.blast(260)
        self.assertEqual(block.read(STATUS), 0x0000)
        self.assertEqual(block.ring_read_pointer(), 4)
        block.blast(1)
        self.assertEqual(block.read(STATUS), 0x0003)

        # the halt empties the ring, and the pointers keep their place
        block.write(STATUS, 0xFFFF)
        block.write(ARM, 1)
        self.assertEqual(block.ring_room(), 260)
        self.assertEqual(block.ring_read_pointer(), 260)
        block.blast(259)
        block.blast(1)
        block.blast(1)
        self.assertEqual(block.read(STATUS), 0x0003)
        self.assertEqual(block.ring_read_pointer(), 8)

    def test_halted_ring_drops_pairs(self):
        block = KowariDfe()
        block.blast(300)
        self.assertEqual(block.read(STATUS), 0x0005)
        self.assertEqual(block.ring_room(), 260)

    def test_bursts_move_the_pointers_and_resets_clear_them(self):
        block = self.armed_block()
        block.pass_pairs(500)
        block.pass_pairs(30)
        self.assertEqual(block.ring_read_pointer(), 18)
        block.smp_reset()
        self.assertEqual(block.ring_read_pointer(), 0)

    def test_burst_needs_an_empty_ring(self):
        block = self.armed_block()
        block.blast(10)
        with self.assertRaises(UnknownState):
            block.pass_pairs(20)


if __name__ == "__main__":
    unittest.main()
