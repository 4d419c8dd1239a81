#!/usr/bin/env python3
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from corner_turn_model import (  # noqa: E402
    MISSING, Block, Burst, EgressFrame, ModelError, ResetCore, SetDelay, SetStart, Sizes,
    egress_beats_by_data_path, egress_beats_direct, egress_flag_word, link_word,
    second_stage_address, second_stage_sram, sample)


def rounds(sizes, first_time, count, flags=0, first_stream=0):
    bursts = []
    for position in range(first_stream, count * sizes.S):
        bursts.append(Burst(position % sizes.S, first_time + sizes.B * (position // sizes.S), flags, sizes.B))
    return bursts


def run_one_port(sizes, items, others_frames=None):
    """Drive port 0 with items and the other ports with clean traffic over the same frames."""
    block = Block(sizes)
    times = [item.time for item in items if isinstance(item, Burst)]
    first = min(times) // sizes.F * sizes.F
    last = (max(times) // sizes.F + 1) * sizes.F
    clean = rounds(sizes, first, (last - first) // sizes.B)
    sent = block.run([items, clean, clean, clean])
    return block, sent


class Formats(unittest.TestCase):

    def test_second_stage_addresses_fill_each_sram_once(self):
        for streams in (16, 24, 32, 40):
            sizes = Sizes(streams)
            seen = set()
            for slot in range(sizes.F):
                for pair in range(8):
                    for port in range(4):
                        for block in range(sizes.blocks):
                            sram = second_stage_sram(sizes, 0, slot)
                            address = second_stage_address(sizes, slot, pair, port, block)
                            self.assertLess(address, 256)
                            seen.add((sram, address))
            words = sizes.F // 2 * 4 * streams
            self.assertEqual(len(seen), 2 * words)
            self.assertEqual({address for _, address in seen}, set(range(words)))

    def test_first_stage_address_fits(self):
        table = {16: 256, 24: 192, 32: 256, 40: 160}
        for streams, used in table.items():
            sizes = Sizes(streams)
            stream_bits = 7 - (sizes.F.bit_length() - 1)
            self.assertLessEqual(streams, 1 << stream_bits)
            self.assertEqual(2 * sizes.F * streams, used)

    def test_link_word_layout(self):
        sizes = Sizes(32)
        codes = [[0] * sizes.F for _ in range(4 * sizes.S)]
        word = link_word(sizes, 10, 2, 3, 5, 1, 2, codes)
        for k in range(2):
            for a in range(8):
                channel = 16 * 3 + 2 * 5 + k
                self.assertEqual(word[8 * k + a], sample(2, 8 + a, 10 * sizes.F + 2, channel))

    def test_egress_beats_match_data_path(self):
        generator = random.Random(5)
        for streams in (16, 24, 32, 40):
            sizes = Sizes(streams)
            codes = [[generator.choice([0, sizes.B, MISSING, 1 % (sizes.B + 1)]) for _ in range(sizes.F)]
                     for _ in range(4 * streams)]
            flags = [generator.randrange(16) for _ in range(4 * streams)]
            frame = EgressFrame(0x1_2345_6789, codes, flags)
            for group in (0, 3):
                direct = egress_beats_direct(sizes, frame, group)
                path = egress_beats_by_data_path(sizes, frame, group)
                self.assertEqual(len(direct), sizes.beats_per_frame)
                self.assertEqual(direct, path)

    def test_egress_byte_mapping_of_review(self):
        # byte 8k+a of word q goes to egress byte 32k+8q+a
        sizes = Sizes(32)
        codes = [[0] * sizes.F for _ in range(4 * sizes.S)]
        frame = EgressFrame(3, codes, [0] * (4 * sizes.S))
        beats = egress_beats_direct(sizes, frame, 1)
        time, beat = beats[0]
        self.assertEqual(time, 12)
        for q in range(4):
            word = link_word(sizes, 3, 0, 1, 0, q, 0, codes)
            for k in range(2):
                for a in range(8):
                    self.assertEqual(beat[32 * k + 8 * q + a], word[8 * k + a])

    def test_flag_word(self):
        sizes = Sizes(32)
        flags = [(antenna * 7) % 16 for antenna in range(4 * sizes.S)]
        frame = EgressFrame(0, [[0] * sizes.F] * (4 * sizes.S), flags)
        word = egress_flag_word(frame, 2)
        for i in range(32):
            self.assertEqual((word >> (4 * i)) & 0xF, flags[64 + i])


class Rules(unittest.TestCase):

    def setUp(self):
        self.sizes = Sizes(32)

    def test_clean_traffic_has_no_missing_rows(self):
        sizes = self.sizes
        block, sent = run_one_port(sizes, rounds(sizes, 40, 8))
        self.assertEqual([frame.number for frame in sent], [10, 11, 12, 13])
        for frame in sent:
            self.assertTrue(all(code == 0 for antenna in frame.codes for code in antenna))
        self.assertEqual(block.partitions[0].missing_rows, 0)

    def test_first_frame_with_delay_has_missing_rows(self):
        sizes = self.sizes
        items = [SetDelay(5, sizes.B)] + rounds(sizes, 40, 8)
        block, sent = run_one_port(sizes, items)
        self.assertEqual(sent[0].codes[5][:sizes.B], [MISSING] * sizes.B)
        self.assertEqual(sent[0].flags[5] & 8, 8)
        self.assertEqual(sent[1].codes[5], [sizes.B] * sizes.F)
        self.assertEqual(block.partitions[0].missing_rows, sizes.B)

    def test_raised_delay_reads_missing_and_lowered_delay_overwrites(self):
        sizes = self.sizes
        items = rounds(sizes, 40, 4) + [SetDelay(7, sizes.B)] + rounds(sizes, 48, 4)
        block, sent = run_one_port(sizes, items)
        self.assertEqual(sent[2].codes[7], [MISSING] * sizes.B + [sizes.B] * sizes.B)
        self.assertEqual(block.partitions[0].overwritten_rows, 0)

        items = [SetDelay(7, sizes.B)] + rounds(sizes, 40, 4) + [SetDelay(7, 0)] + rounds(sizes, 48, 4)
        block, sent = run_one_port(sizes, items)
        self.assertEqual(block.partitions[0].overwritten_rows, sizes.B)
        self.assertEqual(sent[2].codes[7], [0] * sizes.F)

    def test_lost_round_costs_that_round_only(self):
        sizes = self.sizes
        bursts = rounds(sizes, 40, 8)
        lost = [burst for burst in bursts if burst.time != 46]
        block, sent = run_one_port(sizes, lost)
        partition = block.partitions[0]
        self.assertEqual(partition.error_bursts, 0)
        self.assertEqual(partition.missing_rows, sizes.S * sizes.B)
        self.assertEqual(sent[1].codes[0], [0, 0, MISSING, MISSING])
        self.assertEqual(sent[2].codes[0], [0] * sizes.F)

    def test_wrong_stream_at_round_end_costs_one_burst(self):
        sizes = self.sizes
        bursts = rounds(sizes, 40, 8)
        index = next(i for i, b in enumerate(bursts) if b.time == 44 and b.stream == sizes.S - 1)
        bursts[index] = Burst(3, 44, 0, sizes.B)
        block, _ = run_one_port(sizes, bursts)
        self.assertEqual(block.partitions[0].error_bursts, 1)
        self.assertEqual(block.partitions[0].missing_rows, sizes.B)

    def test_short_burst_rows_read_missing(self):
        sizes = self.sizes
        bursts = rounds(sizes, 40, 8)
        index = next(i for i, b in enumerate(bursts) if b.time == 44 and b.stream == 9)
        bursts[index] = Burst(9, 44, 0, 1)
        block, sent = run_one_port(sizes, bursts)
        self.assertEqual(block.partitions[0].error_bursts, 1)
        self.assertEqual(sent[1].codes[9], [MISSING, MISSING, 0, 0])

    def test_short_burst_over_own_frame_counts_overwrite(self):
        sizes = self.sizes
        bursts = rounds(sizes, 40, 8)
        index = next(i for i, b in enumerate(bursts) if b.time == 46 and b.stream == 9)
        bursts[index] = Burst(9, 46, 0, 1)
        items = bursts[:index - sizes.S] + [SetDelay(9, sizes.B)] + bursts[index - sizes.S:index] \
            + [SetDelay(9, 0)] + bursts[index:]
        block, sent = run_one_port(sizes, items)
        self.assertEqual(block.partitions[0].overwritten_rows, 1)
        self.assertEqual(sent[1].codes[9][2], MISSING)

    def test_drops_after_a_lock_move_the_position(self):
        sizes = self.sizes
        junk = [Burst(sizes.S + 1, 0, 0, sizes.B) for _ in range(2 * sizes.S)]
        block = Block(sizes)
        block.run([junk + rounds(sizes, 40, 2), [], [], []])
        self.assertEqual(block.partitions[0].position, (21, sizes.S - 1))
        self.assertEqual(block.partitions[0].error_bursts, 2 * sizes.S)

        block = Block(sizes)
        block.run([rounds(sizes, 40, 2) + junk, [], [], []])
        self.assertEqual(block.partitions[0].position, (23, sizes.S - 1))
        self.assertEqual([frame.number for frame in block.partitions[0].frames], [10, 11])

    def test_start_time_discards_without_count(self):
        sizes = self.sizes
        items = [SetStart(49)] + rounds(sizes, 40, 8)
        block, sent = run_one_port(sizes, items)
        self.assertEqual(block.partitions[0].frames[0].number, 12)
        self.assertEqual(sent[0].codes[0], [MISSING] * sizes.F)
        self.assertEqual(sent[2].codes[0], [0] * sizes.F)
        self.assertEqual(block.partitions[0].error_bursts, 0)
        self.assertEqual(block.partitions[0].missing_rows, 0)

    def test_late_port_is_gone_from_first_frame(self):
        sizes = self.sizes
        block = Block(sizes)
        clean = rounds(sizes, 40, 8)
        late = rounds(sizes, 44, 6)
        sent = block.run([clean, clean, late, clean])
        self.assertEqual(sent[0].number, 10)
        self.assertEqual(sent[0].codes[2 * sizes.S], [MISSING] * sizes.F)
        self.assertEqual(sent[0].flags[2 * sizes.S], 8)
        self.assertEqual(sent[1].codes[2 * sizes.S], [0] * sizes.F)

    def test_flags_are_or_of_rows(self):
        sizes = self.sizes
        bursts = rounds(sizes, 40, 4)
        bursts[3].flags = 0x1
        bursts[3 + sizes.S].flags = 0x4
        _, sent = run_one_port(sizes, bursts)
        self.assertEqual(sent[0].flags[3], 0x5)

    def test_short_bursts_after_reset_start_the_reader(self):
        sizes = self.sizes
        shorts = [Burst(burst.stream, burst.time, 0, 1) for burst in rounds(sizes, 40, 4)]
        block, sent = run_one_port(sizes, shorts + rounds(sizes, 48, 4))
        partition = block.partitions[0]
        self.assertEqual([frame.number for frame in partition.frames], [10, 11, 12, 13])
        self.assertEqual(partition.missing_rows, 2 * sizes.S * sizes.F)
        self.assertEqual(partition.error_bursts, 4 * sizes.S)
        self.assertEqual(sent[0].codes[0], [MISSING] * sizes.F)
        self.assertEqual(sent[2].codes[0], [0] * sizes.F)

    def test_core_reset_at_rest_loses_the_rows_written(self):
        sizes = self.sizes
        bursts = rounds(sizes, 40, 8)
        index = next(i for i, b in enumerate(bursts) if b.time == 44 and b.stream == 5) + 1
        block = Block(sizes)
        items = bursts[:index] + [ResetCore()] + bursts[index:]
        sent = block.run([items] * 4)
        self.assertEqual(sent[1].codes[5], [MISSING, MISSING, 0, 0])
        self.assertEqual(sent[1].codes[6], [0] * sizes.F)
        self.assertEqual(block.partitions[0].missing_rows, 6 * sizes.B)

    def test_timestamps_that_go_back_stall_the_reader(self):
        sizes = self.sizes
        block = Block(sizes)
        backwards = rounds(sizes, 80, 2) + rounds(sizes, 40, 2)
        block.run([backwards, [], [], []])
        self.assertEqual([frame.number for frame in block.partitions[0].frames], [20])
        self.assertEqual(block.partitions[0].reader_frame, 21)

    def test_resent_round_behind_the_reader_does_not_come_back(self):
        sizes = self.sizes
        items = rounds(sizes, 40, 1) + rounds(sizes, 40, 2)
        for first in (48, 56):
            bursts = rounds(sizes, first, 2)
            bursts[9] = Burst(9, first + 7, 0, sizes.B)
            items += rounds(sizes, first - 4, 2) + bursts
        items += rounds(sizes, 60, 2)
        block, sent = run_one_port(sizes, items)
        partition = block.partitions[0]
        self.assertEqual(partition.error_bursts, 2)
        self.assertEqual(partition.missing_rows, 8)
        frame = next(frame for frame in sent if frame.number == 14)
        self.assertEqual(frame.codes[9], [MISSING, MISSING, 0, 0])
        self.assertEqual(frame.codes[10], [MISSING, MISSING, 0, 0])
        self.assertEqual(frame.codes[11], [0] * sizes.F)

    def test_lock_on_own_sequence_keeps_rows_of_a_lagging_reader(self):
        sizes = self.sizes
        partition = Block(sizes).partitions[0]
        read_until = partition.read_until
        for burst in rounds(sizes, 40, 1):
            partition.burst(burst)
        # The link stops taking blocks, so the reader holds frame 10 at slot 2 while
        # the writer goes on to round 0 of frame 12.
        partition.read_until = lambda done: None
        fault = rounds(sizes, 48, 1)
        fault[3] = Burst(3, 48 + 7, 0, sizes.B)
        for burst in rounds(sizes, 42, 3) + fault:
            partition.burst(burst)
        self.assertEqual(partition.reader_frame, 10)
        self.assertEqual(partition.error_bursts, 1)
        partition.read_until = read_until
        partition.read_until(lambda: False)
        self.assertEqual([frame.number for frame in partition.frames], [10, 11, 12])
        self.assertEqual(partition.missing_rows, 2 * sizes.B)
        for stream in (3, 4):
            self.assertIsNone(partition.frames[2].rows[(0, stream)])
        self.assertEqual(partition.frames[2].rows[(0, 5)].frame, 12)

    def test_lost_round_ahead_of_a_lagging_reader_costs_that_round_only(self):
        sizes = self.sizes
        partition = Block(sizes).partitions[0]
        read_until = partition.read_until
        for burst in rounds(sizes, 40, 3):
            partition.burst(burst)
        # The reader holds frame 11 at slot 2, the port loses round 1 of frame 12
        # and relocks at frame 13, two frames ahead of the reader.
        partition.read_until = lambda done: None
        for burst in rounds(sizes, 46, 2) + rounds(sizes, 52, 1):
            partition.burst(burst)
        self.assertEqual(partition.reader_frame, 11)
        partition.read_until = read_until
        partition.read_until(lambda: False)
        self.assertEqual([frame.number for frame in partition.frames], [10, 11, 12, 13])
        self.assertEqual(partition.missing_rows, sizes.S * sizes.B)
        self.assertIsNone(partition.frames[2].rows[(2, 0)])
        self.assertEqual(partition.frames[2].rows[(0, 0)].frame, 12)

    def test_relock_back_after_a_bad_round_start_resumes_at_the_lock_point(self):
        sizes = self.sizes
        offset = 1 << 22
        for error in (1 << 21, -(1 << 20)):
            bursts = rounds(sizes, 48 + offset, 4)
            bursts[0] = Burst(0, 48 + offset + error, 0, sizes.B)
            clean = rounds(sizes, 40 + offset, 8)
            block = Block(sizes)
            sent = block.run([rounds(sizes, 40 + offset, 4) + bursts, clean, clean, clean])
            partition = block.partitions[0]
            first = offset // sizes.F + 10
            self.assertEqual([frame.number for frame in partition.frames], [first, first + 1, first + 2, first + 3])
            self.assertEqual(partition.error_bursts, 1)
            self.assertEqual(sent[2].codes[0], [MISSING, MISSING, 0, 0])
            self.assertEqual(sent[2].codes[1], [MISSING, MISSING, 0, 0])
            self.assertEqual(sent[2].codes[2], [0] * sizes.F)
            self.assertEqual(sent[3].codes[0], [0] * sizes.F)

    def test_relock_back_skips_writes_behind_the_reader(self):
        sizes = self.sizes
        block = Block(sizes)
        items = rounds(sizes, 40, 8) + rounds(sizes, 20, 20)
        block.run([items, [], [], []])
        partition = block.partitions[0]
        self.assertEqual([frame.number for frame in partition.frames], [10, 11, 12, 13, 14])
        self.assertEqual(partition.reader_frame, 15)
        self.assertEqual(partition.rows, {})
        self.assertEqual(partition.overwritten_rows, 0)

    def test_relock_ahead_clears_rows_of_the_same_tag_without_count(self):
        sizes = self.sizes
        items = [SetDelay(stream, sizes.B) for stream in range(sizes.S)]
        items += rounds(sizes, 40, 5) + rounds(sizes, 64, 4)
        block, sent = run_one_port(sizes, items)
        partition = block.partitions[0]
        self.assertEqual(partition.overwritten_rows, 0)
        self.assertEqual([frame.number for frame in partition.frames], [10, 11, 12, 16, 17])
        frame = next(frame for frame in sent if frame.number == 16)
        self.assertEqual(frame.codes[0], [MISSING, MISSING, sizes.B, sizes.B])


if __name__ == "__main__":
    unittest.main()
