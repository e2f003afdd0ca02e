# Reference model checks

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpc_model as dpc  # noqa: E402
import gen_cases  # noqa: E402


def half(cls, signature=0, poison=0):
    return dpc.Half(cls, signature, poison, 0)


def line(tag, halves, invalidate=False):
    la = dpc.unhash_line(3, 0x21, tag)
    return dpc.Line(la, list(halves), 0x12, 1, invalidate)


def stored(tag, state, signature=(0x11111111, 0x22222222), poison=(0, 0), stamp=0):
    return dpc.Stored(tag, list(signature), list(poison), state, stamp)


class HashTest(unittest.TestCase):
    def test_worked_example(self):
        # h = 0x789 ^ 0x456 ^ 0x123 = 0x2FC, bank = 0xC ^ 0xF ^ 0x2
        self.assertEqual(dpc.hash_line(0x123456789), (0x1, 0x2F, 0x123456))
        self.assertEqual(dpc.unhash_line(0x1, 0x2F, 0x123456), 0x123456789)

    def test_line_address_drops_offset(self):
        self.assertEqual(dpc.line_address(0xFF_FFFF_FFC0), dpc.LINE_MASK)
        self.assertEqual(dpc.line_address(0x12_3456_78FF), 0x12345678FF >> 6)

    def test_round_trip(self):
        for la in (0, 1, 0xFFF, 0x1000, 0x2AAAAAAAA, dpc.LINE_MASK, 0x0F0F0F0F0):
            bank, index, tag = dpc.hash_line(la)
            self.assertEqual(dpc.unhash_line(bank, index, tag), la)

    def test_page_stride_spreads_banks(self):
        banks = {dpc.hash_line(step << 12)[0] for step in range(16)}
        self.assertEqual(banks, set(range(16)))


class ParityTest(unittest.TestCase):
    def test_signature_bits(self):
        self.assertEqual(dpc.signature(0), 0)
        self.assertEqual(dpc.signature(0x01), 0x1)
        self.assertEqual(dpc.signature(0x03), 0x0)
        self.assertEqual(dpc.signature(0x07 << 248), 0x80000000)

    def test_datacheck_is_odd_parity(self):
        self.assertEqual(dpc.datacheck(0), 0xFFFFFFFF)
        self.assertEqual(dpc.datacheck(0x0100), 0xFFFFFFFD)

    def test_error_per_byte(self):
        data = 0x0123_4567_89AB_CDEF
        check = dpc.datacheck(data)
        self.assertFalse(dpc.parity_error(data, check))
        self.assertTrue(dpc.parity_error(data, check ^ (1 << 31)))
        self.assertTrue(dpc.parity_error(data ^ (1 << 200), check))


class DecodeTest(unittest.TestCase):
    def test_request_rows(self):
        fill = dpc.decode_request(dpc.READ_NO_SNP, 6, 0x1000, 1, 2)
        self.assertEqual((fill.kind, fill.request_class, fill.expect), (dpc.FILL, dpc.FILL, {0, 1}))
        self.assertIsNone(dpc.decode_request(dpc.READ_NO_SNP, 5, 0x1000, 1, 2))
        self.assertIsNone(dpc.decode_request(0x01, 6, 0x1000, 1, 2))
        for opcode in (0x15, 0x17, 0x1B, 0x42):
            self.assertEqual(dpc.decode_request(opcode, 6, 0, 1, 2).request_class, dpc.COPY_BACK)
        for opcode in (0x19, 0x1D, 0x20):
            self.assertEqual(dpc.decode_request(opcode, 6, 0, 1, 2).request_class, dpc.FULL_WRITE)
        self.assertEqual(dpc.decode_request(0x1A, 3, 0x20, 1, 2).expect, {0, 1})
        self.assertEqual(dpc.decode_request(0x18, 6, 0x20, 1, 2).expect, {0, 1})
        self.assertEqual(dpc.decode_request(0x1C, 4, 0x20, 1, 2).expect, {1})
        self.assertEqual(dpc.decode_request(0x21, 5, 0x1F, 1, 2).expect, {0})

    def test_snoop_opcodes(self):
        created = {op for op in range(32) if dpc.decode_snoop(op, 0, 1, 2) is not None}
        self.assertEqual(created, {1, 2, 3, 4, 5, 7, 8, 9} | set(range(0x11, 0x18)))

    def test_beat_rows(self):
        rows = [
            (dpc.TAP_FIL, 0x4, 0b010, dpc.FILL),
            (dpc.TAP_FIL, 0xB, 0b000, dpc.FILL),
            (dpc.TAP_FIL, 0x2, 0b000, None),
            (dpc.TAP_WBK, 0x2, 0b110, dpc.DIRTY),
            (dpc.TAP_WBK, 0x2, 0b001, dpc.CLEAN),
            (dpc.TAP_WBK, 0x2, 0b010, dpc.CLEAN),
            (dpc.TAP_WBK, 0x2, 0b000, dpc.CANCELLED),
            (dpc.TAP_WBK, 0x3, 0b000, dpc.REQUEST_CLASS),
            (dpc.TAP_WBK, 0xC, 0b000, dpc.REQUEST_CLASS),
            (dpc.TAP_WBK, 0x7, 0b000, dpc.CANCELLED),
            (dpc.TAP_WBK, 0x4, 0b000, None),
            (dpc.TAP_SNP, 0x1, 0b100, dpc.DIRTY),
            (dpc.TAP_SNP, 0x6, 0b000, dpc.CLEAN),
            (dpc.TAP_SNP, 0x1, 0b001, dpc.CLEAN),
            (dpc.TAP_SNP, 0x1, 0b010, dpc.DIRTY),
            (dpc.TAP_SNP, 0x6, 0b011, dpc.DIRTY),
            (dpc.TAP_SNP, 0x5, 0b000, dpc.PARTIAL),
            (dpc.TAP_SNP, 0x2, 0b000, None),
        ]
        for tap, opcode, resp, expected in rows:
            with self.subTest(tap=tap, opcode=opcode, resp=resp):
                self.assertEqual(dpc.beat_class(tap, opcode, resp), expected)

    def test_request_class_of_write_data(self):
        self.assertEqual(dpc.half_class(dpc.REQUEST_CLASS, dpc.COPY_BACK), dpc.DIRTY)
        self.assertEqual(dpc.half_class(dpc.REQUEST_CLASS, dpc.FULL_WRITE), dpc.FULL_WRITE)
        self.assertEqual(dpc.half_class(dpc.REQUEST_CLASS, dpc.PARTIAL), dpc.PARTIAL)
        self.assertEqual(dpc.half_class(dpc.DIRTY, dpc.PARTIAL), dpc.PARTIAL)


class BankOperationTest(unittest.TestCase):
    def test_fill_hit_checks_poison_then_stores(self):
        entry = stored(0x100, dpc.STATE_DIRTY, poison=(0x8, 0))
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.FILL, 0xA, 0), half(dpc.FILL, 0xB, 0)]), 1, True)
        self.assertEqual(events, [dpc.LOG_POISON])
        self.assertEqual((entry.signature, entry.poison, entry.state, entry.stamp), ([0xA, 0xB], [0, 0], dpc.STATE_CLEAN, 1))
        self.assertEqual((counts["LINES"], counts["FILLS"]), (1, 1))

    def test_clean_hit_compares(self):
        entry = stored(0x100, dpc.STATE_CLEAN)
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.CLEAN, 0x11111111), half(dpc.CLEAN, 0x22222222)]), 0, True)
        self.assertEqual(events, [])
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.CLEAN, 0x11111111), half(dpc.CLEAN, 0x22222223)]), 0, True)
        self.assertEqual(events, [dpc.LOG_MISMATCH])
        self.assertEqual(entry.signature, [0x11111111, 0x22222222])

    def test_clean_hit_with_poison_and_mismatch_gives_two_events(self):
        entry = stored(0x100, dpc.STATE_DIRTY, poison=(0x1, 0))
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.CLEAN, 0), half(dpc.CLEAN, 0x22222222)]), 0, True)
        self.assertEqual(events, [dpc.LOG_MISMATCH, dpc.LOG_POISON])

    def test_clean_not_compared_when_unknown_or_blocked(self):
        entry = stored(0x100, dpc.UNKNOWN)
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.CLEAN, 0), half(dpc.CLEAN, 0)]), 0, True)
        self.assertEqual((counts["UNKNOWN_SIG"], events), (1, []))
        entry = stored(0x100, dpc.STATE_CLEAN)
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.CLEAN, 0), half(dpc.CLEAN, 0)]), 0, False)
        self.assertEqual((counts["UNKNOWN_SIG"], events), (1, []))

    def test_dirty_hit_checks_poison_and_stores(self):
        entry = stored(0x100, dpc.STATE_CLEAN, poison=(0, 0x4))
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.DIRTY, 1, 0), half(dpc.DIRTY, 2, 0x4)]), 2, True)
        self.assertEqual(events, [])
        self.assertEqual((entry.signature, entry.poison, entry.state), ([1, 2], [0, 0x4], dpc.STATE_DIRTY))

    def test_full_write_skips_poison_check(self):
        entry = stored(0x100, dpc.STATE_CLEAN, poison=(0xF, 0xF))
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.FULL_WRITE, 5), half(dpc.FULL_WRITE, 6)]), 0, True)
        self.assertEqual(events, [])
        self.assertEqual((entry.poison, entry.state), ([0, 0], dpc.STATE_DIRTY))

    def test_partial_ors_poison_and_makes_unknown(self):
        entry = stored(0x100, dpc.STATE_CLEAN, poison=(0x1, 0))
        counts, events, written = dpc.bank_operation(entry, line(0x100, [half(dpc.PARTIAL, 9, 0x2), None]), 0, True)
        self.assertEqual(events, [])
        self.assertEqual((entry.signature, entry.poison, entry.state), ([0x11111111, 0x22222222], [0x3, 0], dpc.UNKNOWN))

    def test_unknown_stays_with_one_signed_half(self):
        entry = stored(0x100, dpc.UNKNOWN)
        dpc.bank_operation(entry, line(0x100, [half(dpc.FILL, 1), half(dpc.CLEAN, 0x22222222)]), 0, True)
        self.assertEqual(entry.state, dpc.UNKNOWN)
        dpc.bank_operation(entry, line(0x100, [half(dpc.FILL, 1), half(dpc.FILL, 2)]), 0, True)
        self.assertEqual(entry.state, dpc.STATE_CLEAN)

    def test_miss_rows(self):
        entry = stored(0x100, dpc.STATE_CLEAN)
        counts, events, written = dpc.bank_operation(entry, line(0x101, [half(dpc.CLEAN), half(dpc.CLEAN)]), 0, True)
        self.assertEqual((counts["TAG_MISS"], entry.tag), (1, 0x100))
        counts, events, written = dpc.bank_operation(entry, line(0x102, [half(dpc.DIRTY, 7, 0x1), half(dpc.CLEAN, 8, 0x2)]), 3, True)
        self.assertEqual(counts["TAG_MISS"], 1)
        self.assertEqual((entry.tag, entry.signature[0], entry.poison, entry.state, entry.stamp),
                         (0x102, 7, [0x1, 0], dpc.UNKNOWN, 3))

    def test_fill_conflict_two_epochs(self):
        for age, conflict in ((0, True), (1, True), (2, False), (3, False)):
            with self.subTest(age=age):
                entry = stored(0x100, dpc.STATE_DIRTY, poison=(0, 0x1), stamp=3)
                counts, events, written = dpc.bank_operation(entry, line(0x101, [half(dpc.FILL, 1), half(dpc.FILL, 2)]),
                                                    (3 + age) % 4, True)
                self.assertEqual(counts["FILL_CONFLICT"], int(conflict))
                self.assertEqual(entry.tag, 0x100 if conflict else 0x101)
        entry = stored(0x100, dpc.STATE_DIRTY, stamp=0)
        counts, events, written = dpc.bank_operation(entry, line(0x101, [half(dpc.FILL, 1), half(dpc.FILL, 2)]), 0, True)
        self.assertEqual((counts["FILL_CONFLICT"], entry.tag, entry.state), (0, 0x101, dpc.STATE_CLEAN))

    def test_written_only_when_the_word_changes(self):
        entry = stored(0x100, dpc.STATE_CLEAN)
        self.assertFalse(dpc.bank_operation(entry, line(0x100, [half(dpc.CLEAN, 0x11111111), None]), 0, True)[2])
        self.assertTrue(dpc.bank_operation(entry, line(0x100, [half(dpc.DIRTY, 1), half(dpc.DIRTY, 2)]), 0, True)[2])
        entry = stored(0x100, dpc.STATE_DIRTY, poison=(1, 0))
        self.assertFalse(dpc.bank_operation(entry, line(0x101, [half(dpc.FILL, 1), half(dpc.FILL, 2)]), 0, True)[2])
        self.assertFalse(dpc.bank_operation(entry, line(0x101, [None, None], invalidate=True), 0, True)[2])
        self.assertTrue(dpc.bank_operation(entry, line(0x100, [None, None], invalidate=True), 0, True)[2])

    def test_invalidation(self):
        entry = stored(0x100, dpc.STATE_CLEAN)
        counts, events, written = dpc.bank_operation(entry, line(0x101, [None, None], invalidate=True), 0, True)
        self.assertEqual((entry.state, counts["LINES"]), (dpc.STATE_CLEAN, 0))
        dpc.bank_operation(entry, line(0x100, [None, None], invalidate=True), 0, True)
        self.assertEqual(entry.state, dpc.INVALID)


class PipelineTest(unittest.TestCase):
    def setUp(self):
        self.model = dpc.Model(8)
        self.driver = dpc.Driver(self.model)
        self.target = dpc.address_of(4, 0x10, 0x77)

    def beat(self, tap, data, txnid, srcid, part, opcode, resp=0, check=None):
        if check is None:
            check = dpc.datacheck(data)
        self.driver.tap_beat(tap, data, check, 0, txnid, srcid, part << 1, opcode, resp)

    def store_line(self, data):
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.target, 1, 0x40)
        self.beat(dpc.TAP_FIL, data[0], 1, 0x40, 0, dpc.COMP_DATA)
        self.driver.next_cycle()
        self.beat(dpc.TAP_FIL, data[1], 1, 0x40, 1, dpc.COMP_DATA)
        self.driver.next_cycle()
        self.driver.idle(20)

    def test_mismatch_flag_nine_cycles_after_last_beat(self):
        self.store_line((0x10, 0x20))
        self.driver.tap_req(dpc.WRITE_EVICT_FULL, 6, self.target, 2, 5)
        self.beat(dpc.TAP_WBK, 0x10, 2, 5, 0, dpc.COPY_BACK_WR_DATA, dpc.RESP_SC)
        self.driver.next_cycle()
        last = self.model.now
        self.beat(dpc.TAP_WBK, 0x21, 2, 5, 1, dpc.COPY_BACK_WR_DATA, dpc.RESP_SC)
        self.driver.next_cycle()
        while not self.model.data_flag:
            self.driver.next_cycle()
        self.assertEqual(self.model.now - last, 9)

    def test_parity_flag_three_cycles_after_beat(self):
        beat_cycle = self.model.now
        self.beat(dpc.TAP_SNP, 0x55, 9, 9, 0, dpc.SNP_RESP_DATA, dpc.RESP_SC, check=0)
        self.driver.next_cycle()
        while not self.model.data_flag:
            self.driver.next_cycle()
        self.assertEqual(self.model.now - beat_cycle, 3)
        self.assertEqual(self.model.counters["PARITY_SNP"], 1)

    def test_key_hit_replaces_and_counts_retry(self):
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.target, 3, 5)
        self.driver.next_cycle()
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, dpc.address_of(5, 0x10, 0x77), 3, 5)
        self.driver.next_cycle()
        self.driver.idle(20)
        self.assertEqual(self.model.counters["RETRIED"], 1)
        self.assertEqual(sum(1 for entry in self.model.tracker if entry), 1)

    def test_last_free_entry_goes_to_req(self):
        for number in range(7):
            self.driver.tap_req(dpc.READ_NO_SNP, 6, dpc.address_of(number, 1, 1), 0x10 + number, 0x40)
            self.driver.next_cycle()
        self.driver.tap_req(dpc.READ_NO_SNP, 6, dpc.address_of(9, 1, 1), 0x20, 0x40)
        self.driver.tap_snp(0x01, dpc.address_of(10, 1, 1), 0x21, 5)
        self.driver.next_cycle()
        self.driver.idle(4)
        self.assertEqual(self.model.counters["TRACKER_FULL"], 1)
        self.assertEqual(self.model.tracker[7].keys[0].kind, dpc.FILL)

    def test_write_slot_and_same_index_hold(self):
        self.model.trace = []
        bank = self.model.banks[6]
        lines = [dpc.Line(dpc.unhash_line(6, index, 5), [half(dpc.FILL, 1), half(dpc.FILL, 2)], 1)
                 for index in (0x10, 0x11, 0x10)]
        start = self.model.now
        self.model.t4_at[start] = [(0, lines[0]), (1, lines[1]), (2, lines[2])]
        self.driver.idle(12)
        issues = [int(text.split()[0]) - start for text in self.model.trace if "issue" in text]
        # Reads in cycles 1 and 2 write in cycles 4 and 5, so the held line reads in cycle 6
        self.assertEqual(issues, [1, 2, 6])

    def test_fill_attached_to_write_ranks_below_and_waits(self):
        write_data = (0x0F, 0xF0)
        self.driver.tap_req(dpc.WRITE_NO_SNP_FULL, 6, self.target, 7, 5)
        self.driver.next_cycle()
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.target, 8, 0x40)
        self.driver.next_cycle()
        for part in (0, 1):
            self.beat(dpc.TAP_FIL, 0x55, 8, 0x40, part, dpc.COMP_DATA)
            self.driver.next_cycle()
        self.driver.idle(3)
        entry = self.model.tracker[0]
        self.assertIsNotNone(entry, "the fill's halves completed the entry before the write's")
        self.beat(dpc.TAP_WBK, write_data[0], 7, 5, 0, dpc.NON_COPY_BACK_WR_DATA)
        self.driver.next_cycle()
        self.beat(dpc.TAP_FIL, 0x77, 8, 0x40, 0, dpc.COMP_DATA)
        self.beat(dpc.TAP_WBK, write_data[1], 7, 5, 1, dpc.NON_COPY_BACK_WR_DATA)
        self.driver.next_cycle()
        self.driver.idle(12)
        self.assertIsNone(self.model.tracker[0])
        stored = self.model.banks[4].array[0x10]
        self.assertEqual(stored.signature, [dpc.signature(d) for d in write_data])
        self.assertEqual(stored.state, dpc.STATE_DIRTY)

    def test_snoop_half_completes_the_write_it_outranks(self):
        self.driver.tap_req(dpc.WRITE_EVICT_FULL, 6, self.target, 7, 5)
        self.driver.next_cycle()
        self.driver.tap_snp(0x11, self.target, 8, 6)
        self.driver.next_cycle()
        self.beat(dpc.TAP_WBK, 0x0F, 7, 5, 0, dpc.COPY_BACK_WR_DATA, dpc.RESP_SC)
        self.beat(dpc.TAP_SNP, 0xF0, 8, 6, 1, dpc.SNP_RESP_DATA_FWDED, dpc.RESP_SC)
        self.driver.next_cycle()
        self.driver.idle(12)
        kept = [(entry.keys[0].kind, entry.keys[0].expect) for entry in self.model.tracker if entry is not None]
        self.assertEqual(kept, [(dpc.SNOOP, {0})])
        self.assertEqual((self.model.counters["LINES"], self.model.counters["TAG_MISS"]), (1, 1))

    def test_newer_key_wins_between_equal_ranks(self):
        entry = dpc.Entry.start(dpc.decode_request(dpc.WRITE_BACK_FULL, 6, self.target, 1, 5))
        entry.keys[1] = dpc.Key(dpc.SNOOP, 2, 6, dpc.SNOOP, frozenset())
        self.assertTrue(entry.takes(1, dpc.Half(dpc.DIRTY, 0, 0, 0)))
        self.assertFalse(entry.takes(0, dpc.Half(dpc.DIRTY, 0, 0, 1)))
        entry = dpc.Entry.start(dpc.decode_request(dpc.WRITE_BACK_FULL, 6, self.target, 1, 5))
        entry.keys[1] = dpc.Key(dpc.FILL, 3, 0x40, dpc.FILL, frozenset((0, 1)))
        self.assertTrue(entry.takes(0, dpc.Half(dpc.FILL, 0, 0, 1)))
        self.assertFalse(entry.takes(1, dpc.Half(dpc.DIRTY, 0, 0, 0)))

    def test_snoop_second_key_kept_when_entry_completes(self):
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.target, 3, 5)
        self.driver.next_cycle()
        self.driver.tap_snp(0x07, self.target, 4, 6)
        self.driver.next_cycle()
        for part in (0, 1):
            self.beat(dpc.TAP_WBK, 0x10 + part, 3, 5, part, dpc.COPY_BACK_WR_DATA, dpc.RESP_UC_PD)
            self.driver.next_cycle()
        self.driver.idle(3)
        entry = self.model.tracker[0]
        self.assertIsNotNone(entry)
        self.assertEqual((entry.keys[0].kind, entry.keys[0].txnid, entry.keys[1], entry.age, entry.closed),
                         (dpc.SNOOP, 4, None, 0, True))
        self.assertTrue(entry.no_half())
        for part in (0, 1):
            self.beat(dpc.TAP_SNP, 0x30 + part, 4, 6, part, dpc.SNP_RESP_DATA, dpc.RESP_UC_PD)
            self.driver.next_cycle()
        self.driver.idle(20)
        stored = self.model.banks[4].array[0x10]
        self.assertEqual(stored.signature, [dpc.signature(0x30), dpc.signature(0x31)])
        self.assertEqual((self.model.counters["LINES"], self.model.counters["ORPHAN"]), (2, 0))

    def test_entry_kept_in_completion_cycle_takes_no_further_key(self):
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.target, 1, 0x40)
        self.beat(dpc.TAP_FIL, 0x10, 1, 0x40, 0, dpc.COMP_DATA)
        self.driver.next_cycle()
        self.beat(dpc.TAP_FIL, 0x20, 1, 0x40, 1, dpc.COMP_DATA)
        self.driver.next_cycle()
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.target, 2, 5)
        self.driver.next_cycle()
        self.driver.tap_snp(0x07, self.target, 3, 6)
        self.driver.next_cycle()
        self.driver.idle(2)
        kept = [entry for entry in self.model.tracker if entry is not None]
        self.assertEqual(sorted(entry.keys[0].kind for entry in kept), [dpc.SNOOP, dpc.WRITE])
        self.assertTrue(all(entry.keys[1] is None for entry in kept))

    def test_snoop_entry_lives_one_tick_period_and_expires_one_tick_before_a_fill(self):
        period = 16
        for offset in range(period):
            with self.subTest(offset=offset):
                model = dpc.Model(8, dpc.Variant(tick_offset=offset))
                model.config = 4 | (20 << 8)
                driver = dpc.Driver(model)
                driver.tap_req(dpc.READ_NO_SNP, 6, self.target, 1, 0x40)
                driver.tap_snp(0x02, dpc.address_of(5, 0x10, 0x77), 2, 6)
                driver.next_cycle()
                start = model.now
                seen = {}
                while len(seen) < 2 and model.now < start + 5 * period:
                    driver.next_cycle()
                    for name in ("SNOOP_NO_DATA", "TIMEOUT"):
                        if model.counters[name] and name not in seen:
                            seen[name] = model.now
                self.assertGreater(seen["SNOOP_NO_DATA"] - start, period)
                self.assertLessEqual(seen["SNOOP_NO_DATA"] - start, 2 * period + 3)
                self.assertEqual(seen["TIMEOUT"] - seen["SNOOP_NO_DATA"], period)

    def test_invalidation_in_b1_blocks_clean_compare(self):
        la = dpc.unhash_line(6, 0x20, 0x55)
        other = dpc.unhash_line(6, 0x21, 0x56)
        stored = self.model.banks[6].array[0x20]
        stored.tag, stored.signature, stored.state = 0x55, [1, 2], dpc.STATE_CLEAN
        clean = dpc.Line(la, [half(dpc.CLEAN, 1), half(dpc.CLEAN, 2)], 9, 1)
        start = self.model.now
        self.model.t4_at[start] = [(1, clean)]
        self.model.t4_at[start + 1] = [(0, dpc.Line(other, [None, None], 0, 0, invalidate=True))]
        self.driver.idle(12)
        self.assertEqual(self.model.counters["UNKNOWN_SIG"], 1)

    def test_refused_invalidation_not_counted(self):
        self.model.trace = []
        for number in range(6):
            la = dpc.unhash_line(6, 0x30 + number, 0x60)
            self.model.t4_at[self.model.now + number // 3].append(
                (number % 3, dpc.Line(la, [None, None], 0, number % 3, invalidate=True)))
        self.driver.idle(20)
        self.assertTrue(any("refuses" in text for text in self.model.trace))
        self.assertEqual(self.model.counters["QUEUE_FULL"], 0)
        self.assertFalse(self.model.lost)

    def test_set_wins_over_clear_and_write_over_increment(self):
        self.model.parity_at[self.model.now].append(dpc.Event(dpc.LOG_PARITY, 0, 0, 0, 1))
        self.model.counts_at[self.model.now]["ORPHAN"] += 1
        self.model.write_register(dpc.REGISTERS["CONTROL"], dpc.CONTROL_CLEAR_DATA_FLAG)
        self.model.write_register(dpc.REGISTERS["ORPHAN"], 0)
        self.driver.next_cycle()
        self.assertTrue(self.model.data_flag)
        self.assertEqual(self.model.counters["ORPHAN"], 0)

    def test_log_keeps_sixteen_records(self):
        for number in range(18):
            self.beat(dpc.TAP_FIL, number, number, 0x40, 0, dpc.COMP_DATA, check=0)
            self.driver.next_cycle()
        self.driver.idle(5)
        status = self.model.read_register(dpc.REGISTERS["STATUS"])
        self.assertEqual((status >> 8) & 0x1F, 16)
        self.assertTrue(status & 0x10)
        first = self.driver.reg_read(dpc.REGISTERS["LOG0"])
        self.driver.reg_read(dpc.REGISTERS["LOG1"])
        self.assertEqual((first >> 11) & 0xFFF, 0)
        self.assertEqual((self.driver.reg_read(dpc.REGISTERS["LOG0"]) >> 11) & 0xFFF, 1)


class CollisionTest(unittest.TestCase):
    def setUp(self):
        self.model = dpc.Model(8)
        self.driver = dpc.Driver(self.model)
        self.x = dpc.address_of(4, 0x10, 0x77)
        self.y = dpc.address_of(5, 0x20, 0x78)

    def beat(self, tap, data, key, part, opcode, resp=0):
        self.driver.tap_beat(tap, data, dpc.datacheck(data), 0, key[0], key[1], part << 1, opcode, resp)

    def step(self, cycles=1):
        for _ in range(cycles):
            self.driver.next_cycle()

    def fill(self, addr, key, data):
        self.driver.tap_req(dpc.READ_NO_SNP, 6, addr, *key)
        for part in (0, 1):
            self.beat(dpc.TAP_FIL, data[part], key, part, dpc.COMP_DATA)
            self.step()
        self.driver.idle(20)

    def clean_copy(self, addr, key, data):
        self.driver.tap_req(dpc.WRITE_EVICT_FULL, 6, addr, *key)
        for part in (0, 1):
            self.beat(dpc.TAP_WBK, data[part], key, part, dpc.COPY_BACK_WR_DATA, dpc.RESP_SC)
            self.step()
        self.driver.idle(20)

    def counters(self, *names):
        return tuple(self.model.counters[name] for name in names)

    def live(self):
        return [(n, e.keys[0].kind, e.keys[0].txnid) for n, e in enumerate(self.model.tracker) if e is not None]

    # MC-1: the snoop's key hit takes the entry that req_ would attach to, and req_ allocates
    def test_snoop_key_hit_wins_entry_that_req_would_attach_to(self):
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.step(2)
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x11, 0x40)
        self.driver.tap_snp(0x01, self.y, 0x31, 6)
        self.beat(dpc.TAP_SNP, 0x51, (0x31, 6), 0, dpc.SNP_RESP_DATA, dpc.RESP_UC_PD)
        self.step()
        self.beat(dpc.TAP_SNP, 0x52, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_UC_PD)
        self.beat(dpc.TAP_FIL, 0x61, (0x11, 0x40), 0, dpc.COMP_DATA)
        self.step()
        self.beat(dpc.TAP_FIL, 0x62, (0x11, 0x40), 1, dpc.COMP_DATA)
        self.step()
        self.driver.idle(30)
        self.assertEqual(self.counters("RETRIED", "ORPHAN", "LINES", "FILLS"), (1, 0, 2, 1))
        self.assertFalse(self.model.data_flag or self.model.poison_flag)

    # MC-1: the snoop's key hit takes req_'s reclaim pick, and req_ is refused
    def test_snoop_key_hit_wins_reclaim_and_req_is_refused(self):
        model = dpc.Model(4)
        self.model, self.driver = model, dpc.Driver(model)
        for number in range(2):
            self.driver.tap_req(dpc.READ_NO_SNP, 6, dpc.address_of(number, 1, 1), 0x10 + number, 0x40)
            self.step()
        for number in range(2):
            self.driver.tap_snp(0x01, dpc.address_of(8 + number, 1, 1), 0x30 + number, 6)
            self.step()
        self.step(2)
        self.assertEqual([kind for _, kind, _ in self.live()], [dpc.FILL, dpc.FILL, dpc.SNOOP, dpc.SNOOP])
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x20, 0x40)
        self.driver.tap_snp(0x01, self.y, 0x31, 6)
        self.step(3)
        self.assertEqual(self.live(), [(0, dpc.FILL, 0x10), (1, dpc.FILL, 0x11), (2, dpc.SNOOP, 0x31),
                                       (3, dpc.SNOOP, 0x30)])
        self.assertEqual(self.model.tracker[2].la, dpc.line_address(self.y))
        self.assertEqual(self.counters("RETRIED", "SNOOP_NO_DATA", "TRACKER_FULL"), (1, 0, 1))

    # MC-2: a snoop reusing the key kept for a silent snoop takes the entry with nothing counted
    def test_snoop_reusing_kept_snoop_key_renews_entry(self):
        self.driver.tap_req(dpc.WRITE_UNIQUE_PTL, 3, self.x, 0x21, 5)
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.beat(dpc.TAP_WBK, 0x71, (0x21, 5), 0, dpc.NON_COPY_BACK_WR_DATA)
        self.step()
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.step(3)
        for part in (0, 1):
            self.beat(dpc.TAP_SNP, 0x81 + part, (0x31, 6), part, dpc.SNP_RESP_DATA, dpc.RESP_UC_PD)
            self.step()
        self.driver.idle(30)
        self.assertEqual(self.counters("RETRIED", "SNOOP_NO_DATA", "ORPHAN", "LINES"), (0, 0, 0, 2))
        stored = self.model.banks[4].array[0x10]
        self.assertEqual((stored.signature, stored.state), ([dpc.signature(0x81), dpc.signature(0x82)], dpc.STATE_DIRTY))

    # MC-2: req_ reusing the first key of an entry kept for its snoop goes on to allocation
    def test_request_reusing_key_of_entry_kept_for_snoop_allocates(self):
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.x, 0x21, 5)
        self.step()
        self.driver.tap_snp(0x07, self.x, 0x31, 6)
        self.step()
        for part in (0, 1):
            self.beat(dpc.TAP_WBK, 0x71 + part, (0x21, 5), part, dpc.COPY_BACK_WR_DATA, dpc.RESP_UC_PD)
            self.step()
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.y, 0x21, 5)
        self.step(3)
        self.assertEqual(self.live(), [(0, dpc.SNOOP, 0x31), (1, dpc.WRITE, 0x21)])
        for part in (0, 1):
            self.beat(dpc.TAP_WBK, 0x91 + part, (0x21, 5), part, dpc.COPY_BACK_WR_DATA, dpc.RESP_UC_PD)
            self.beat(dpc.TAP_SNP, 0x81 + part, (0x31, 6), part, dpc.SNP_RESP_DATA, dpc.RESP_UC_PD)
            self.step()
        self.driver.idle(30)
        self.assertEqual(self.counters("RETRIED", "ORPHAN", "TIMEOUT", "LINES"), (0, 0, 0, 3))
        self.assertEqual(self.model.banks[4].array[0x10].signature, [dpc.signature(0x81), dpc.signature(0x82)])
        self.assertEqual(self.model.banks[5].array[0x20].signature, [dpc.signature(0x91), dpc.signature(0x92)])

    # MC-3: a key hit that replaces an entry drops the beat written into it in that cycle
    def test_replace_drops_beat_of_same_cycle(self):
        self.fill(self.x, (0x10, 0x40), (0x41, 0x42))
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x11, 0x40)
        self.step()
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.beat(dpc.TAP_FIL, 0x61, (0x11, 0x40), 0, dpc.COMP_DATA)
        self.step()
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.beat(dpc.TAP_FIL, 0x62, (0x11, 0x40), 1, dpc.COMP_DATA)
        self.step()
        self.driver.idle(40)
        self.assertEqual(self.counters("RETRIED", "ORPHAN"), (1, 1))
        self.assertEqual(self.model.banks[4].array[0x10].state, dpc.INVALID)
        self.assertFalse(self.model.data_flag or self.model.poison_flag)

    # MC-3: a reclaim takes a snoop entry whose first beat arrives in that cycle, and the beat is dropped
    def test_reclaim_drops_beat_of_same_cycle(self):
        model = dpc.Model(4)
        self.model, self.driver = model, dpc.Driver(model)
        for number in range(3):
            self.driver.tap_req(dpc.READ_NO_SNP, 6, dpc.address_of(number, 1, 1), 0x10 + number, 0x40)
            self.step()
        self.driver.tap_snp(0x01, self.y, 0x31, 6)
        self.step(2)
        self.beat(dpc.TAP_SNP, 0x81, (0x31, 6), 0, dpc.SNP_RESP_DATA, dpc.RESP_UC_PD)
        self.step()
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x20, 0x40)
        self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_UC_PD)
        self.step(3)
        self.assertEqual(self.live()[3], (3, dpc.FILL, 0x20))
        self.driver.idle(5)
        self.assertEqual(self.counters("SNOOP_NO_DATA", "ORPHAN", "TRACKER_FULL"), (1, 1, 0))

    # MC-4: a write that cannot join the fill's entry takes its own, and both lines are stored unknown
    def test_line_in_two_entries_stored_unknown(self):
        write_data = (0xA1, 0xA2)
        self.fill(self.x, (0x10, 0x40), (0x41, 0x42))
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.step(2)
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x11, 0x40)
        self.step(2)
        self.driver.tap_req(dpc.WRITE_UNIQUE_FULL, 6, self.x, 0x21, 5)
        self.beat(dpc.TAP_WBK, write_data[0], (0x21, 5), 0, dpc.NON_COPY_BACK_WR_DATA)
        self.step()
        self.beat(dpc.TAP_WBK, write_data[1], (0x21, 5), 1, dpc.NON_COPY_BACK_WR_DATA)
        self.beat(dpc.TAP_FIL, 0x61, (0x11, 0x40), 0, dpc.COMP_DATA)
        self.step()
        self.beat(dpc.TAP_FIL, 0x62, (0x11, 0x40), 1, dpc.COMP_DATA)
        self.step()
        self.driver.idle(20)
        self.assertEqual(self.model.banks[4].array[0x10].state, dpc.UNKNOWN)
        self.clean_copy(self.x, (0x22, 5), write_data)
        self.assertEqual(self.counters("UNKNOWN_SIG", "MISMATCH", "FILLS"), (1, 0, 1))
        self.assertFalse(self.model.data_flag)

    # MC-4: two snooped nodes of one line are not split
    def test_snoops_of_two_nodes_not_split(self):
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.step()
        self.driver.tap_snp(0x01, self.x, 0x32, 7)
        self.step(3)
        self.assertFalse(any(entry.split for entry in self.model.tracker if entry is not None))

    # MC-5: a snoop key attached after the fill's half has arrived makes the line unknown, and its
    # half 1 after completion follows as a line of its own
    def test_snoop_attached_after_data_makes_line_unknown(self):
        snoop_data = (0xB1, 0xB2)
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x11, 0x40)
        self.beat(dpc.TAP_FIL, 0x62, (0x11, 0x40), 1, dpc.COMP_DATA)
        self.step(3)
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.step(2)
        for part in (0, 1):
            self.beat(dpc.TAP_SNP, snoop_data[part], (0x31, 6), part, dpc.SNP_RESP_DATA, dpc.RESP_I_PD)
            self.step()
        self.driver.idle(20)
        self.clean_copy(self.x, (0x22, 5), snoop_data)
        self.assertEqual(self.counters("ORPHAN", "LINES", "UNKNOWN_SIG", "MISMATCH"), (0, 3, 1, 0))
        self.assertFalse(self.model.data_flag)

    # MC-5 and MC-10: a write key attached after a fill's or a write's half leaves the line known
    def test_write_attached_after_fill_or_write_half_not_split(self):
        firsts = (("fill", dpc.READ_NO_SNP, dpc.TAP_FIL, dpc.COMP_DATA),
                  ("write", dpc.WRITE_UNIQUE_FULL, dpc.TAP_WBK, dpc.NON_COPY_BACK_WR_DATA))
        for name, opcode, tap, data_opcode in firsts:
            with self.subTest(first=name):
                self.model = dpc.Model(8)
                self.driver = dpc.Driver(self.model)
                self.driver.tap_req(opcode, 6, self.x, 0x11, 0x40)
                self.beat(tap, 0x61, (0x11, 0x40), 0, data_opcode)
                self.step(3)
                self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.x, 0x21, 5)
                self.step(2)
                entry = self.model.tracker[0]
                self.assertEqual((entry.keys[1].kind, entry.split), (dpc.WRITE, False))
                self.beat(tap, 0x62, (0x11, 0x40), 1, data_opcode)
                self.step()
                for part in (0, 1):
                    self.beat(dpc.TAP_WBK, 0x91 + part, (0x21, 5), part, dpc.COPY_BACK_WR_DATA, dpc.RESP_UC_PD)
                    self.step()
                self.driver.idle(20)
                self.assertEqual(self.model.banks[4].array[0x10].state, dpc.STATE_DIRTY)
                self.clean_copy(self.x, (0x22, 5), (0x91, 0x92))
                self.assertEqual(self.counters("LINES", "UNKNOWN_SIG", "MISMATCH"), (3, 0, 0))
                self.assertFalse(self.model.data_flag)

    # MC-10: a copy-back attached after a snoop's older half, while a newer snoop's line is already
    # stored, makes the line unknown
    def test_write_attached_after_snoop_half_makes_line_unknown(self):
        older = (0xA1, 0xA2)
        newer = (0xB1, 0xB2)
        self.driver.tap_snp(0x11, self.x, 0x31, 6)
        self.beat(dpc.TAP_SNP, older[1], (0x31, 6), 1, dpc.SNP_RESP_DATA_FWDED, dpc.RESP_UC_PD)
        self.step(3)
        self.driver.tap_snp(0x01, self.x, 0x32, 7)
        for part in (0, 1):
            self.beat(dpc.TAP_SNP, newer[part], (0x32, 7), part, dpc.SNP_RESP_DATA, dpc.RESP_UC_PD)
            self.step()
        self.step(2)
        self.assertEqual(self.model.banks[4].array[0x10].signature, [dpc.signature(h) for h in newer])
        self.driver.tap_req(dpc.WRITE_EVICT_FULL, 6, self.x, 0x21, 5)
        self.step(2)
        entry = self.model.tracker[7]
        self.assertEqual((entry.keys[0].kind, entry.keys[1].kind, entry.split), (dpc.SNOOP, dpc.WRITE, True))
        for part in (0, 1):
            self.beat(dpc.TAP_WBK, newer[part], (0x21, 5), part, dpc.COPY_BACK_WR_DATA, dpc.RESP_SC)
            self.step()
        self.driver.idle(20)
        self.assertEqual(self.model.banks[4].array[0x10].state, dpc.UNKNOWN)
        self.clean_copy(self.x, (0x22, 5), newer)
        self.assertEqual(self.counters("LINES", "UNKNOWN_SIG", "MISMATCH", "ORPHAN"), (4, 1, 0, 0))
        self.assertFalse(self.model.data_flag)


    def snoop_with_write_attached(self, snoop_key, write_key, data):
        self.driver.tap_snp(0x01, self.x, *snoop_key)
        self.step()
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.x, *write_key)
        self.beat(dpc.TAP_SNP, data[0], snoop_key, 0, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
        self.step()

    # MC-8: the line completes without the second write key, which keeps the entry with nothing present
    def test_second_write_key_does_not_hold_back_line(self):
        self.snoop_with_write_attached((0x31, 6), (0x21, 5), (0x81, 0x82))
        self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
        self.step(3)
        entry = self.model.tracker[7]
        self.assertEqual((entry.keys[0].kind, entry.keys[0].txnid, entry.keys[0].expect, entry.keys[1]),
                         (dpc.WRITE, 0x21, {0, 1}, None))
        self.assertEqual((entry.age, entry.closed, entry.no_half()), (0, True, True))
        self.driver.idle(20)
        stored = self.model.banks[4].array[0x10]
        self.assertEqual((stored.signature, stored.state), ([dpc.signature(0x81), dpc.signature(0x82)], dpc.STATE_DIRTY))
        self.assertEqual(self.counters("LINES", "TIMEOUT"), (1, 0))

    # MC-8: a write half written before completion goes with the line, and the other half follows alone
    def test_kept_write_awaits_only_its_unwritten_half(self):
        self.snoop_with_write_attached((0x31, 6), (0x21, 5), (0x81, 0x82))
        self.beat(dpc.TAP_WBK, 0x91, (0x21, 5), 0, dpc.COPY_BACK_WR_DATA, dpc.RESP_UC_PD)
        self.step()
        self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
        self.step(3)
        self.assertEqual(self.model.tracker[7].keys[0].expect, {1})
        self.driver.idle(20)
        stored = self.model.banks[4].array[0x10]
        self.assertEqual(stored.signature, [dpc.signature(0x91), dpc.signature(0x82)])
        self.beat(dpc.TAP_WBK, 0x92, (0x21, 5), 1, dpc.COPY_BACK_WR_DATA, dpc.RESP_UC_PD)
        self.step()
        self.driver.idle(20)
        self.assertFalse(any(self.model.tracker))
        self.assertEqual(stored.signature, [dpc.signature(0x91), dpc.signature(0x92)])
        self.assertEqual(self.counters("LINES", "ORPHAN"), (2, 0))

    # MC-8: the entry kept for a write starts at age zero and expires on the third tick, unlike a snoop
    def test_kept_write_expires_after_three_ticks(self):
        period = 16
        for offset in range(period):
            with self.subTest(offset=offset):
                model = dpc.Model(8, dpc.Variant(tick_offset=offset))
                model.config = 4 | (20 << 8)
                self.model, self.driver = model, dpc.Driver(model)
                self.snoop_with_write_attached((0x31, 6), (0x21, 5), (0x81, 0x82))
                self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
                self.step()
                completion = model.now + 1
                while not model.counters["TIMEOUT"] and model.now < completion + 5 * period:
                    self.step()
                self.assertGreater(model.now - completion, 2 * period)
                self.assertLessEqual(model.now - completion, 3 * period + 3)
                self.assertEqual(self.counters("LINES", "SNOOP_NO_DATA"), (1, 0))

    # MC-8: a snoop second key that sent one half when the line completed is kept for the other
    def test_snoop_kept_for_its_unwritten_half(self):
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x11, 0x40)
        self.step()
        self.driver.tap_snp(0x11, self.x, 0x31, 6)
        self.step(2)
        self.beat(dpc.TAP_FIL, 0x61, (0x11, 0x40), 0, dpc.COMP_DATA)
        self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA_FWDED, dpc.RESP_UC_PD)
        self.step(3)
        entry = self.model.tracker[0]
        self.assertEqual((entry.keys[0].kind, entry.keys[0].expect, entry.pure_snoop()), (dpc.SNOOP, {0}, True))
        self.beat(dpc.TAP_SNP, 0x81, (0x31, 6), 0, dpc.SNP_RESP_DATA_FWDED, dpc.RESP_UC_PD)
        self.step()
        self.beat(dpc.TAP_FIL, 0x62, (0x11, 0x40), 1, dpc.COMP_DATA)
        self.step()
        self.driver.idle(20)
        self.assertEqual(self.model.banks[4].array[0x10].signature, [dpc.signature(0x81), dpc.signature(0x82)])
        self.assertEqual(self.counters("LINES", "ORPHAN", "SNOOP_NO_DATA"), (2, 1, 0))

    # MC-8: a snoop reusing the first key in the completion cycle drops the kept write as a retry
    def test_snoop_reusing_first_key_drops_kept_write(self):
        self.model.trace = []
        self.snoop_with_write_attached((0x31, 6), (0x21, 5), (0x81, 0x82))
        self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
        self.step()
        self.driver.tap_snp(0x01, self.y, 0x31, 6)
        self.step(3)
        self.assertEqual(self.live(), [(7, dpc.SNOOP, 0x31)])
        self.assertEqual(self.model.tracker[7].la, dpc.line_address(self.y))
        for part in (0, 1):
            self.beat(dpc.TAP_WBK, 0x91 + part, (0x21, 5), part, dpc.COPY_BACK_WR_DATA, dpc.RESP_UC_PD)
            self.step()
        self.driver.idle(30)
        self.assertEqual(self.counters("RETRIED", "ORPHAN", "LINES"), (1, 2, 1))
        self.assertIn("lost la %09X" % dpc.line_address(self.x), [text.split(" ", 1)[1] for text in self.model.trace])

    # MC-8: the line of a dropped second key reaches the bank before its invalidation, in every variant
    def test_dropped_second_key_line_stored_before_invalidation(self):
        for variant in gen_cases.variants():
            with self.subTest(variant=variant.name):
                self.model = dpc.Model(8, variant)
                self.driver = dpc.Driver(self.model)
                self.model.trace = []
                self.fill(self.x, (0x11, 0x40), (0x61, 0x62))
                self.snoop_with_write_attached((0x31, 6), (0x21, 5), (0x81, 0x82))
                self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
                self.step()
                self.driver.tap_snp(0x01, self.y, 0x31, 6)
                self.step()
                self.driver.idle(40)
                decided = [text.split(" ", 1)[1] for text in self.model.trace if " B2 la " in text]
                x_la = "la %09X" % dpc.line_address(self.x)
                order = [text.split("[", 1)[1].split("]", 1)[0] for text in decided if x_la in text]
                self.assertEqual(order, ["'fill', 'fill'", "'dirty', 'dirty'", "None, None"])
                self.assertEqual(self.model.banks[4].array[0x10].state, dpc.INVALID)
                self.assertEqual(self.counters("RETRIED", "LINES"), (1, 2))

    # MC-8: req_ reusing the first key is passed over only where that key's beat completes the entry
    def test_request_reusing_first_key_after_second_key_completes_replaces(self):
        self.model.trace = []
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x11, 0x40)
        self.step()
        self.driver.tap_snp(0x11, self.x, 0x31, 6)
        self.beat(dpc.TAP_FIL, 0x61, (0x11, 0x40), 0, dpc.COMP_DATA)
        self.step(2)
        self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA_FWDED, dpc.RESP_UC_PD)
        self.step()
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.y, 0x11, 0x40)
        self.step(3)
        self.assertEqual(self.live(), [(0, dpc.FILL, 0x11)])
        self.assertEqual(self.model.tracker[0].la, dpc.line_address(self.y))
        self.driver.idle(20)
        self.assertEqual(self.counters("RETRIED", "LINES"), (1, 1))
        self.assertIn("lost la %09X" % dpc.line_address(self.x), [text.split(" ", 1)[1] for text in self.model.trace])

    # MC-8: the counterexample of the message model gives no flag
    def test_clean_snoop_behind_retried_copy_back_not_flagged(self):
        self.driver.tap_snp(0x01, self.x, 0x31, 6)
        self.step()
        for part in (0, 1):
            self.beat(dpc.TAP_SNP, 0xA1 + part, (0x31, 6), part, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
            self.step()
        self.snoop_with_write_attached((0x31, 6), (0x21, 5), (0xB1, 0xB2))
        self.beat(dpc.TAP_SNP, 0xB2, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
        self.step()
        self.driver.tap_snp(0x01, self.x, 0x32, 7)
        self.step()
        for part in (0, 1):
            self.beat(dpc.TAP_SNP, 0xB1 + part, (0x32, 7), part, dpc.SNP_RESP_DATA, dpc.RESP_SC)
            self.step()
        self.driver.idle(30)
        self.assertEqual(self.counters("LINES", "MISMATCH", "RETRIED"), (3, 0, 0))
        self.assertFalse(self.model.data_flag)

    # MC-8: req_ reusing the first key as the entry is kept for a write goes on to allocation
    def test_request_reusing_first_key_of_entry_kept_for_write_allocates(self):
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.x, 0x11, 0x40)
        self.step()
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.x, 0x21, 5)
        self.step()
        for part in (0, 1):
            self.beat(dpc.TAP_FIL, 0x61 + part, (0x11, 0x40), part, dpc.COMP_DATA)
            self.step()
        self.driver.tap_req(dpc.READ_NO_SNP, 6, self.y, 0x11, 0x40)
        self.step(3)
        self.assertEqual(self.live(), [(0, dpc.WRITE, 0x21), (1, dpc.FILL, 0x11)])
        for part in (0, 1):
            self.beat(dpc.TAP_FIL, 0x71 + part, (0x11, 0x40), part, dpc.COMP_DATA)
            self.beat(dpc.TAP_WBK, 0x91 + part, (0x21, 5), part, dpc.COPY_BACK_WR_DATA, dpc.RESP_UC_PD)
            self.step()
        self.driver.idle(30)
        self.assertEqual(self.counters("RETRIED", "ORPHAN", "LINES", "FILLS"), (0, 0, 3, 2))
        self.assertEqual(self.model.banks[4].array[0x10].signature, [dpc.signature(0x91), dpc.signature(0x92)])

    # MC-8: a req_ hit on the write key itself in the completion cycle still replaces, counting nothing
    def test_request_reusing_write_key_in_completion_cycle_replaces(self):
        self.snoop_with_write_attached((0x31, 6), (0x21, 5), (0x81, 0x82))
        self.beat(dpc.TAP_SNP, 0x82, (0x31, 6), 1, dpc.SNP_RESP_DATA, dpc.RESP_SC_PD)
        self.step()
        self.driver.tap_req(dpc.WRITE_BACK_FULL, 6, self.y, 0x21, 5)
        self.step(3)
        self.assertEqual([(entry.la, entry.closed) for entry in self.model.tracker if entry is not None],
                         [(dpc.line_address(self.y), False)])
        self.driver.idle(20)
        self.assertEqual(self.counters("RETRIED", "LINES"), (0, 1))


class GeneratorTest(unittest.TestCase):
    def test_case_depending_on_tick_phase_is_refused(self):
        case = gen_cases.Case("snoop_waits_for_data", 8)
        target = gen_cases.Target(2, 0x10, 0x99)
        data = gen_cases.line_data("late")
        case.tap_snp(0x01, target, (1, 5))
        case.next_cycle()
        case.idle(190)
        for part in (0, 1):
            case.tap_beat(dpc.TAP_SNP, data[part], (1, 5), part, dpc.SNP_RESP_DATA, dpc.RESP_SC)
            case.next_cycle()
        case.finish(counters=dict(LINES=1, TAG_MISS=1))
        with self.assertRaises(gen_cases.CaseError):
            gen_cases.evaluate(case, gen_cases.variants())

    def test_wrong_expectation_is_refused(self):
        case = gen_cases.Case("orphan_count", 8)
        case.tap_beat(dpc.TAP_FIL, 0, (1, 0x40), 0, dpc.COMP_DATA)
        case.next_cycle()
        case.finish(counters=dict(ORPHAN=2))
        with self.assertRaises(gen_cases.CaseError):
            gen_cases.evaluate(case, gen_cases.variants()[:1])


if __name__ == "__main__":
    unittest.main()
