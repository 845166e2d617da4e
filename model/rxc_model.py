# ============================================================================
# rxc_model.py
# Transaction-level reference model of one slice
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

PAGE_BYTES = 4096
LINE_BYTES = 64
SLOT_BYTES = 128
SEGMENT_LIMIT = 16
HEADER_LIMIT = 128
QUEUE_DEPTH = 8
QUEUE_THRESHOLD = 4
SEQUENCE_MASK = (1 << 32) - 1

FULL = 0
SEGMENTS = 1
OUT_OF_SEQUENCE = 2
IDLE = 3
INIT = 4


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Write:
    line: int
    data: bytes
    strobe: int
    page: int
    header: bool

    @property
    def address(self):
        return self.line * LINE_BYTES


@dataclass
class Completion:
    page: int
    bytes: int
    segments: int
    flow: int
    reason: int
    slice: int = 0
    error: bool = False

    def pack(self):
        value = self.page & ((1 << 52) - 1)
        value |= self.bytes << 52
        value |= self.segments << 65
        value |= self.flow << 70
        value |= self.slice << 78
        value |= self.reason << 81
        value |= int(self.error) << 84
        return value


@dataclass
class Flow:
    synced: bool = False
    expected: int = 0
    open: bool = False
    page: int = 0
    bytes: int = 0
    segments: int = 0
    stamp: int = 0


@dataclass
class PendingCompletion:
    completion: Completion
    record: list


@dataclass
class Counters:
    segments: int = 0
    dropped: int = 0
    out_of_sequence: int = 0
    write_errors: int = 0
    completions: int = 0


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

class Slice:

    def __init__(self, index=0, hdr_base=0, hdr_bits=0, idle_timeout=0):
        self.index = index
        self.hdr_base = hdr_base & ~0x7FF
        self.hdr_bits = hdr_bits
        self.idle_timeout = idle_timeout
        self.reset()

    def reset(self):
        self.flows = [Flow() for _ in range(256)]
        self.queue = deque()
        self.egress = deque()
        self.pending = deque()
        self.issued = [0, 0]
        self.answered = [0, 0]
        self.outstanding = [deque(), deque()]
        self.page_errors = set()
        self.sent = []
        self.writes = []
        self.memory = {}
        self.in_use = {}
        self.tick = 0
        self.counters = Counters()

    # Pages

    def page_count(self):
        return len(self.queue)

    def add_page(self, page):
        if len(self.queue) >= QUEUE_DEPTH:
            raise RuntimeError("page offered to a full queue")
        self.queue.append(page)

    def can_accept(self):
        return len(self.queue) >= QUEUE_THRESHOLD

    def _pop_page(self):
        if not self.queue:
            raise RuntimeError("page needed with an empty queue")
        return self.queue.popleft()

    # Addresses

    def header_address(self, page, slot, offset):
        block_bits = min(self.hdr_bits, 20)
        high = (self.hdr_base >> (11 + block_bits)) << (11 + block_bits)
        block = (page & ((1 << block_bits) - 1)) << 11
        return high + block + slot * SLOT_BYTES + offset

    @staticmethod
    def payload_address(page, offset):
        return page * PAGE_BYTES + offset

    # Writes

    def _emit(self, start, data, page, header):
        position = 0
        while position < len(data):
            address = start + position
            line = address // LINE_BYTES
            first = address % LINE_BYTES
            count = min(LINE_BYTES - first, len(data) - position)
            line_data = bytearray(LINE_BYTES)
            line_data[first:first + count] = data[position:position + count]
            strobe = ((1 << count) - 1) << first
            write = Write(line, bytes(line_data), strobe, page, header)
            self.egress.append(("write", write))
            self.writes.append(write)
            for byte in range(count):
                key = address + byte
                if key in self.in_use:
                    raise RuntimeError("byte %#x written twice" % key)
                self.in_use[key] = page
                self.memory[key] = data[position + byte]
            position += count

    def _close(self, flow_index, reason):
        flow = self.flows[flow_index]
        completion = Completion(flow.page, flow.bytes, flow.segments,
                                flow_index, reason, self.index)
        self.egress.append(("completion", completion))
        flow.open = False
        flow.bytes = 0
        flow.segments = 0

    def _open(self, flow_index):
        flow = self.flows[flow_index]
        flow.open = True
        flow.page = self._pop_page()
        flow.bytes = 0
        flow.segments = 0

    # Segment processing

    def segment(self, flow_index, hdr_len, seq, data):
        if not self.can_accept():
            raise RuntimeError("segment offered with fewer than four pages")
        self.counters.segments += 1
        flow = self.flows[flow_index]

        if hdr_len > HEADER_LIMIT or hdr_len > len(data):
            self.counters.dropped += 1
            return False
        header = data[:hdr_len]
        payload = data[hdr_len:]

        if flow.synced and seq != flow.expected:
            self.counters.out_of_sequence += 1
            if flow.open:
                self._close(flow_index, OUT_OF_SEQUENCE)

        if not flow.open:
            self._open(flow_index)

        slot = flow.segments
        flow.segments += 1
        self._emit(self.header_address(flow.page, slot, 0), header,
                   flow.page, True)

        position = 0
        while position < len(payload):
            if not flow.open:
                self._open(flow_index)
            count = min(PAGE_BYTES - flow.bytes, len(payload) - position)
            start = self.payload_address(flow.page, flow.bytes)
            self._emit(start, payload[position:position + count],
                       flow.page, False)
            flow.bytes += count
            position += count
            if flow.bytes == PAGE_BYTES:
                self._close(flow_index, FULL)

        flow.synced = True
        flow.expected = (seq + len(payload)) & SEQUENCE_MASK
        flow.stamp = self.tick
        if flow.open and flow.segments == SEGMENT_LIMIT:
            self._close(flow_index, SEGMENTS)
        self._advance_egress()
        return True

    # Idle sweep and flow initialization

    def advance(self, ticks):
        self.tick += ticks
        if self.idle_timeout == 0:
            return
        for flow_index, flow in enumerate(self.flows):
            if flow.open and self.tick - flow.stamp >= self.idle_timeout:
                self._close(flow_index, IDLE)
        self._advance_egress()

    def flow_init(self, flow_index):
        flow = self.flows[flow_index]
        if flow.open:
            self._close(flow_index, INIT)
        flow.synced = False
        self._advance_egress()

    # Egress, responses and release

    def _advance_egress(self):
        while self.egress and self.egress[0][0] == "completion":
            completion = self.egress.popleft()[1]
            self.pending.append(PendingCompletion(completion, list(self.issued)))
        self._release()

    def _release(self):
        while self.pending:
            head = self.pending[0]
            if any(self.answered[m] < head.record[m] for m in range(2)):
                return
            self.pending.popleft()
            completion = head.completion
            completion.error = completion.page in self.page_errors
            self.page_errors.discard(completion.page)
            self.in_use = {key: page for key, page in self.in_use.items()
                           if page != completion.page}
            self.counters.completions += 1
            self.sent.append(completion)

    def writes_waiting(self):
        return sum(1 for kind, _ in self.egress if kind == "write")

    def issue(self, master):
        self._advance_egress()
        if not self.egress:
            return None
        write = self.egress.popleft()[1]
        self.issued[master] += 1
        self.outstanding[master].append(write.page)
        self._advance_egress()
        return write

    def respond(self, master, error=False):
        if not self.outstanding[master]:
            raise RuntimeError("response with no write outstanding")
        page = self.outstanding[master].popleft()
        self.answered[master] += 1
        if error:
            self.counters.write_errors += 1
            self.page_errors.add(page)
        self._release()

    def drain(self, masters=(0, 1)):
        turn = 0
        while self.egress:
            if self.issue(masters[turn % len(masters)]) is None:
                break
            turn += 1
        for master in range(2):
            while self.outstanding[master]:
                self.respond(master)

    # Expected results

    def completions(self):
        return list(self.sent)

    def memory_bytes(self, address, length):
        return bytes(self.memory.get(address + i, 0) for i in range(length))


# ----------------------------------------------------------------------------
# Page hand-out of one group
# ----------------------------------------------------------------------------

def choose_slice(page_counts):
    best = None
    for index, count in enumerate(page_counts):
        if count >= QUEUE_DEPTH:
            continue
        if best is None or count < page_counts[best]:
            best = index
    return best


class Group:

    def __init__(self, slices):
        self.slices = slices
        self.ring = deque()

    def offer(self, pages):
        self.ring.extend(pages)

    def distribute(self):
        taken = []
        while self.ring:
            target = choose_slice([s.page_count() for s in self.slices])
            if target is None:
                break
            page = self.ring.popleft()
            self.slices[target].add_page(page)
            taken.append((page, target))
        return taken
