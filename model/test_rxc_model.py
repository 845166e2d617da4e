# ============================================================================
# test_rxc_model.py
# Directed cases of the slice reference model
# ============================================================================

import pytest

from rxc_model import (FULL, IDLE, INIT, OUT_OF_SEQUENCE, PAGE_BYTES,
                       SEGMENTS, Completion, Group, Slice, choose_slice)


def make_slice(pages=8, first_page=0x100, hdr_bits=8, **settings):
    s = Slice(hdr_bits=hdr_bits, **settings)
    for page in range(first_page, first_page + pages):
        s.add_page(page)
    return s


def segment_bytes(hdr_len, payload_len, fill=0):
    header = bytes((0x80 + i) & 0xFF for i in range(hdr_len))
    payload = bytes((fill + i) & 0xFF for i in range(payload_len))
    return header, payload


def refill(s, first_page):
    page = first_page
    while s.page_count() < 8:
        s.add_page(page)
        page += 1
    return page


# ----------------------------------------------------------------------------
# Segments and pages
# ----------------------------------------------------------------------------

def test_sixteen_segments_close_a_page():
    s = make_slice()
    sequence = 1000
    for number in range(16):
        header, payload = segment_bytes(54, 100, number)
        s.segment(3, 54, sequence, header + payload)
        sequence += 100
    s.drain()
    sent = s.completions()
    assert sent == [Completion(0x100, 1600, 16, 3, SEGMENTS, 0, False)]
    assert s.flows[3].open is False


def test_headers_of_200_and_64_byte_payloads_stay_in_their_slots():
    s = make_slice(hdr_bits=8, hdr_base=0x4000_0000)
    sequence = 0
    next_page = 0x200
    for payload_len in [200] * 20 + [64] * 20:
        header, payload = segment_bytes(66, payload_len, payload_len)
        s.segment(7, 66, sequence, header + payload)
        sequence += payload_len
        next_page = refill(s, next_page)
    s.drain()
    sent = s.completions()
    assert [c.reason for c in sent] == [SEGMENTS, SEGMENTS]
    assert [c.bytes for c in sent] == [3200, 4 * 200 + 12 * 64]
    for completion in sent:
        for slot in range(completion.segments):
            address = s.header_address(completion.page, slot, 0)
            assert s.memory_bytes(address, 66) == segment_bytes(66, 0)[0]
    assert s.flows[7].segments == 8


def test_101_byte_payloads_are_placed_without_gaps():
    s = make_slice()
    sequence = 5
    expected = bytearray()
    for number in range(12):
        header, payload = segment_bytes(40, 101, 7 * number)
        s.segment(1, 40, sequence, header + payload)
        expected += payload
        sequence += 101
    s.drain()
    assert s.memory_bytes(0x100 * PAGE_BYTES, len(expected)) == bytes(expected)
    lines = [w for w in s.writes if not w.header]
    assert all(w.strobe != 0 for w in lines)
    assert sum(bin(w.strobe).count("1") for w in lines) == 1212
    assert s.flows[1].bytes == 1212


def test_idle_flow_is_closed_after_the_timeout():
    s = make_slice(idle_timeout=4)
    sequence = 0
    next_page = 0x300
    for number in range(10):
        header, payload = segment_bytes(66, 1448, number)
        s.segment(9, 66, sequence, header + payload)
        sequence += 1448
        next_page = refill(s, next_page)
    s.advance(3)
    s.drain()
    assert [c.reason for c in s.completions()] == [FULL, FULL, FULL]
    s.advance(1)
    s.drain()
    last = s.completions()[-1]
    assert (last.reason, last.bytes) == (IDLE, 2192)
    assert s.flows[9].synced is True


def test_timeout_of_zero_never_closes():
    s = make_slice(idle_timeout=0)
    header, payload = segment_bytes(54, 300)
    s.segment(2, 54, 0, header + payload)
    s.advance(1 << 20)
    s.drain()
    assert s.completions() == []


def test_out_of_sequence_segment_flips_the_page():
    s = make_slice()
    header, payload = segment_bytes(54, 500)
    s.segment(4, 54, 1000, header + payload)
    s.segment(4, 54, 1500, header + payload)
    s.segment(4, 54, 9000, header + payload)
    s.drain()
    assert s.completions() == [Completion(0x100, 1000, 2, 4, OUT_OF_SEQUENCE)]
    assert s.counters.out_of_sequence == 1
    assert (s.flows[4].page, s.flows[4].bytes) == (0x101, 500)
    assert s.flows[4].expected == 9500
    assert s.memory_bytes(0x101 * PAGE_BYTES, 500) == payload


def test_first_segment_of_a_flow_is_never_out_of_sequence():
    s = make_slice()
    header, payload = segment_bytes(54, 10)
    s.segment(4, 54, 0xFFFF_FFFA, header + payload)
    assert s.counters.out_of_sequence == 0
    assert s.flows[4].expected == 4


def test_payload_across_a_page_boundary_is_split():
    s = make_slice()
    header, payload = segment_bytes(54, 1460)
    sequence = 0
    for _ in range(3):
        s.segment(6, 54, sequence, header + payload)
        sequence += 1460
    s.drain()
    assert s.completions() == [Completion(0x100, 4096, 3, 6, FULL)]
    assert (s.flows[6].page, s.flows[6].bytes, s.flows[6].segments) == (0x101, 284, 0)
    tail = payload[1460 - 284:]
    assert s.memory_bytes(0x101 * PAGE_BYTES, 284) == tail
    assert all(w.page == 0x100 for w in s.writes
               if not w.header and w.address < 0x101 * PAGE_BYTES)


def test_header_errors_drop_the_segment():
    s = make_slice()
    header, payload = segment_bytes(129, 100)
    assert s.segment(5, 129, 0, header + payload) is False
    assert s.segment(5, 60, 0, bytes(40)) is False
    assert s.segment(5, 40, 0, bytes(40)) is True
    assert s.counters.dropped == 2
    assert s.counters.segments == 3
    assert (s.flows[5].segments, s.flows[5].bytes) == (1, 0)


def test_header_only_segment_takes_a_slot():
    s = make_slice()
    s.segment(5, 0, 0, b"")
    s.segment(5, 0, 0, b"")
    assert s.flows[5].segments == 2
    assert s.writes == []


def test_header_block_follows_the_page_number():
    s = Slice(hdr_base=0x1234_5678_0000_0000, hdr_bits=4)
    assert s.header_address(0x3A, 2, 5) == 0x1234_5678_0000_0000 + 0xA * 2048 + 256 + 5
    s = Slice(hdr_base=0x1_1000_0000, hdr_bits=24)
    assert s.header_address(0xFF_FFFF, 0, 0) == 0x1_0000_0000 + 0xF_FFFF * 2048


def test_completion_record_fields():
    record = Completion(0xABCDE, 4096, 16, 0x5A, OUT_OF_SEQUENCE, 6, True).pack()
    assert record & ((1 << 52) - 1) == 0xABCDE
    assert (record >> 52) & 0x1FFF == 4096
    assert (record >> 65) & 0x1F == 16
    assert (record >> 70) & 0xFF == 0x5A
    assert (record >> 78) & 0x7 == 6
    assert (record >> 81) & 0x7 == OUT_OF_SEQUENCE
    assert (record >> 84) & 1 == 1
    assert record >> 85 == 0


# ----------------------------------------------------------------------------
# Release against write responses
# ----------------------------------------------------------------------------

def test_completion_waits_for_both_masters():
    s = make_slice()
    header, payload = segment_bytes(64, 4096 - 64)
    s.segment(0, 64, 0, header + payload[:4000])
    header, payload = segment_bytes(64, 200)
    s.segment(0, 64, 4000, header + payload)
    first = s.issue(1)
    while s.writes_waiting():
        s.issue(0)
    assert first.page == 0x100
    while s.outstanding[0]:
        s.respond(0)
    assert s.completions() == []
    s.respond(1)
    assert [c.reason for c in s.completions()] == [FULL]


def test_error_marks_only_its_own_page():
    s = make_slice()
    header, payload = segment_bytes(54, 300)
    s.segment(0, 54, 0, header + payload)
    s.segment(1, 54, 0, header + payload)
    s.segment(0, 54, 77, header + payload)
    s.segment(1, 54, 77, header + payload)
    masters = {}
    while s.writes_waiting():
        write = s.issue(len(masters) % 2)
        masters[len(masters)] = write
    errors = 0
    for master in range(2):
        while s.outstanding[master]:
            page = s.outstanding[master][0]
            bad = page == 0x101 and errors == 0
            errors += bad
            s.respond(master, error=bad)
    sent = {c.page: c for c in s.completions()}
    assert sent[0x101].error is True
    assert sent[0x100].error is False
    assert s.counters.write_errors == 1


def test_two_responses_in_one_cycle():
    s = make_slice()
    header, payload = segment_bytes(64, 64)
    s.segment(0, 64, 0, header + payload)
    s.flow_init(0)
    s.issue(0)
    s.issue(1)
    s.respond(0)
    s.respond(1)
    assert [c.reason for c in s.completions()] == [INIT]


def test_completions_of_one_flow_keep_page_order():
    s = make_slice()
    header, payload = segment_bytes(54, 100)
    for sequence in (0, 500, 900, 1300):
        s.segment(2, 54, sequence, header + payload)
    while s.writes_waiting():
        s.issue(1)
    for _ in range(len(s.outstanding[1])):
        s.respond(1)
    assert [c.page for c in s.completions()] == [0x100, 0x101, 0x102]


def test_response_without_a_write_is_an_error():
    s = make_slice()
    with pytest.raises(RuntimeError):
        s.respond(0)


# ----------------------------------------------------------------------------
# Page hand-out
# ----------------------------------------------------------------------------

def test_page_goes_to_the_emptiest_lowest_slice():
    assert choose_slice([3, 1, 1, 5]) == 1
    assert choose_slice([8, 8, 7, 8]) == 2
    assert choose_slice([8, 8, 8, 8]) is None


def test_group_hands_each_page_to_exactly_one_slice():
    slices = [Slice(index=i) for i in range(4)]
    group = Group(slices)
    group.offer(range(40))
    taken = group.distribute()
    assert len(taken) == 32
    assert [target for _, target in taken[:4]] == [0, 1, 2, 3]
    assert sorted(page for page, _ in taken) == list(range(32))
    assert list(group.ring) == list(range(32, 40))


def test_slice_stalls_below_four_pages():
    s = make_slice(pages=3)
    with pytest.raises(RuntimeError):
        s.segment(0, 0, 0, b"")


# ----------------------------------------------------------------------------
# Cases from the model checks
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("gap", [0, 1, 2, 3, 4])
def test_same_flow_segments_after_a_gap(gap):
    # A gap of 2 or 3 cycles between two segments of one flow is the window
    # that the pipeline's bypass must cover; the outcome is the sequential one.
    s = make_slice()
    header, payload = segment_bytes(32, 64)
    s.segment(8, 32, 0, header + payload)
    s.advance(0)
    for _ in range(gap):
        s.advance(0)
    s.segment(8, 32, 64, header + payload)
    assert (s.flows[8].page, s.flows[8].bytes, s.flows[8].segments) == (0x100, 128, 2)
    s.drain()
    assert s.memory_bytes(0x100 * PAGE_BYTES, 128) == payload + payload


def test_flow_init_after_a_paused_segment():
    s = make_slice()
    header, payload = segment_bytes(32, 96)
    s.segment(8, 32, 0, header + payload)
    s.flow_init(8)
    s.drain()
    assert s.completions() == [Completion(0x100, 96, 1, 8, INIT)]
    assert s.flows[8].synced is False and s.flows[8].open is False


def test_idle_close_after_a_paused_segment_that_crossed_a_page():
    s = make_slice(idle_timeout=2)
    header, payload = segment_bytes(32, 4000)
    s.segment(8, 32, 0, header + payload)
    header, payload = segment_bytes(32, 200)
    s.segment(8, 32, 4000, header + payload)
    s.advance(2)
    s.drain()
    assert [(c.page, c.reason, c.bytes) for c in s.completions()] == [
        (0x100, FULL, 4096), (0x101, IDLE, 104)]


def test_exact_fill_at_segment_end_opens_no_page():
    s = make_slice(idle_timeout=1)
    header, payload = segment_bytes(0, 2048)
    s.segment(3, 0, 0, header + payload)
    s.segment(3, 0, 2048, header + payload)
    assert s.flows[3].open is False
    assert s.page_count() == 7
    s.advance(5)
    s.segment(3, 0, 123, b"\x01")
    s.drain()
    assert [(c.page, c.reason) for c in s.completions()] == [(0x100, FULL)]
    assert (s.flows[3].page, s.flows[3].bytes) == (0x101, 1)
