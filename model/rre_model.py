#!/usr/bin/env python3
# Pinios-RRE reference model

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

MASK24 = (1 << 24) - 1
MASK64 = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15

BEAT_BYTES = 32
HOST_BLOCK = 256
QP_COUNT = 256
TAG_COUNT = 128

REQ_READ = 0
REQ_CONFIG_WRITE = 1
REQ_CONFIG_READ = 2

FIRST = 0
MIDDLE = 1
LAST = 2
ONLY = 3
READBACK = 4

REG_QP_CONTEXT = 0x00
REG_CREDIT_LIMIT = 0x01
REG_STATUS = 0x02
CREDIT_LIMIT_RESET = 64

MTU_BYTES = {1: 256, 2: 512, 3: 1024, 4: 2048, 5: 4096}


def mtu_bytes(code):
    return MTU_BYTES.get(code, 256)


def mix(z):
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def context_fields(value):
    return {
        "enable": value & 1,
        "mtu_code": (value >> 1) & 7,
        "msn": (value >> 4) & MASK24,
        "destination_qp": (value >> 28) & MASK24,
        "reserved": value >> 52,
    }


def context_value(enable=1, mtu_code=1, msn=0, destination_qp=0, reserved=0):
    return ((enable & 1)
            | (mtu_code & 7) << 1
            | (msn & MASK24) << 4
            | (destination_qp & MASK24) << 28
            | (reserved & 0xFFF) << 52)


class HostMemory:
    def __init__(self, seed=0, error_beats=()):
        self.seed = seed
        self.error_beats = set()
        for address in error_beats:
            self.add_error(address)

    def add_error(self, address):
        if address % BEAT_BYTES:
            raise ValueError(f"error beat {address:#x} is not beat-aligned")
        self.error_beats.add(address & MASK64)

    def word(self, index):
        return mix((index + GOLDEN * (self.seed + 1)) & MASK64)

    def read(self, address, length):
        data = bytearray()
        index = (address & MASK64) >> 3
        skip = address & 7
        while len(data) < length + skip:
            data += self.word(index).to_bytes(8, "little")
            index = (index + 1) & (MASK64 >> 3)
        return bytes(data[skip:skip + length])

    def has_error(self, start, end):
        # look for an errored beat holding a byte of [start, end)
        if end <= start:
            return False
        first = start & ~(BEAT_BYTES - 1)
        return any(first <= beat < end for beat in self.error_beats)


@dataclass
class Fetch:
    qp: int
    order: int
    start: int
    end: int
    packet_psn: int

    @property
    def araddr(self):
        return self.start & ~(BEAT_BYTES - 1)

    @property
    def beats(self):
        return ((self.end - 1) >> 5) - (self.start >> 5) + 1

    @property
    def arlen(self):
        return self.beats - 1


@dataclass
class Packet:
    kind: int
    qp: int
    rsp_qp: int
    psn: int
    msn: int
    length: int
    error: int = 0
    address: int = 0
    value: int = 0
    request: int = 0
    index: int = 0
    memory: HostMemory = field(default=None, repr=False, compare=False)

    @property
    def empty(self):
        if self.kind == READBACK:
            return BEAT_BYTES - 8
        return -self.length % BEAT_BYTES

    @property
    def beat_count(self):
        if self.kind == READBACK or self.length == 0:
            return 1
        return (self.length + BEAT_BYTES - 1) // BEAT_BYTES

    @property
    def payload(self):
        if self.kind == READBACK:
            return self.value.to_bytes(8, "little")
        return self.memory.read(self.address, self.length)

    def beats(self):
        # yield rsp_data, rsp_sop, rsp_eop and rsp_empty, with undefined bytes
        # as zero
        data = self.payload
        count = self.beat_count
        for beat in range(count):
            chunk = data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]
            last = beat == count - 1
            yield (chunk.ljust(BEAT_BYTES, b"\0"), beat == 0, last,
                   self.empty if last else 0)

    def line(self):
        text = (f"P {self.kind} {self.rsp_qp:06x} {self.psn:06x} "
                f"{self.msn:06x} {self.length} {self.error}")
        if self.kind == READBACK:
            text += f"\nV {self.value:016x}"
        return text


@dataclass
class _Read:
    qp: int
    psn: int
    address: int
    length: int
    mtu: int
    request: int
    next_packet: int = 0

    @property
    def packet_count(self):
        if self.length == 0:
            return 1
        return (self.length + self.mtu - 1) // self.mtu

    def packet_bounds(self, index):
        start = self.address + index * self.mtu
        end = self.address + min((index + 1) * self.mtu, self.length)
        return start, end


def split_fetches(start, end):
    # cut [start, end) at 256-byte host boundaries
    pieces = []
    while start < end:
        stop = min(end, (start // HOST_BLOCK + 1) * HOST_BLOCK)
        pieces.append((start, stop))
        start = stop
    return pieces


class Engine:
    def __init__(self, seed=0, error_beats=(), tag_count=TAG_COUNT):
        self.memory = HostMemory(seed, error_beats)
        self.tag_count = tag_count
        self.context = [0] * QP_COUNT
        self.credit_limit = CREDIT_LIMIT_RESET
        self.credits = CREDIT_LIMIT_RESET
        self.discarded = 0
        self.host_errors = 0
        self.errors_counted = 0
        self.pending = deque()
        self.started = []
        self.readbacks = []
        self.issued = []
        self.request_count = 0

    # request stream

    def request(self, kind, data):
        qp = (data >> 120) & 0xFF
        if kind == REQ_READ:
            self.read(qp, (data >> 96) & MASK24, (data >> 32) & MASK64,
                      data & 0xFFFFFFFF)
        elif kind == REQ_CONFIG_WRITE:
            self.write(qp, (data >> 112) & 0xFF, data & MASK64)
        elif kind == REQ_CONFIG_READ:
            self.query(qp, (data >> 112) & 0xFF)
        else:
            self.request_count += 1

    def read(self, qp, psn, address, length):
        number = self.request_count
        self.request_count += 1
        fields = context_fields(self.context[qp])

        # take enable and MTU here, in stream order
        if not fields["enable"]:
            self.discarded = min(self.discarded + 1, 255)
            return
        entry = _Read(qp, psn & MASK24, address & MASK64, length,
                      mtu_bytes(fields["mtu_code"]), number)
        self.pending.append(entry)

        # issue fetches packet by packet
        for index in range(entry.packet_count):
            start, end = entry.packet_bounds(index)
            for piece in split_fetches(start, end):
                self.issued.append(Fetch(qp, len(self.issued), piece[0],
                                         piece[1], (entry.psn + index) & MASK24))

    # R channel

    def host_beat(self, response):
        # count an accepted beat answered with SLVERR or DECERR
        if response in (2, 3):
            self.host_errors = min(self.host_errors + 1, 255)

    def count_fetched_errors(self):
        # take every errored beat of the fetches issued so far, all of which
        # have come back once the engine is idle
        for fetch in self.issued[self.errors_counted:]:
            for beat in sorted(self.memory.error_beats):
                if fetch.araddr <= beat < fetch.end:
                    self.host_beat(2)
        self.errors_counted = len(self.issued)

    def reset(self):
        # rst_n clears the count, a memory test does not
        self.__init__(self.memory.seed, self.memory.error_beats,
                      self.tag_count)

    def write(self, qp, register, value):
        self.request_count += 1
        value &= MASK64
        if register == REG_QP_CONTEXT:
            self.context[qp] = value
        elif register == REG_CREDIT_LIMIT and value & 0xFF:
            # a limit of 0 is ignored
            limit = value & 0xFF
            self.credits += limit - self.credit_limit
            self.credit_limit = limit

    def register(self, qp, register):
        if register == REG_QP_CONTEXT:
            return self.context[qp]
        if register == REG_CREDIT_LIMIT:
            return self.credit_limit
        if register == REG_STATUS:
            return self.status()
        return 0

    def query(self, qp, register):
        number = self.request_count
        self.request_count += 1
        value = self.register(qp, register)
        self.readbacks.append(Packet(READBACK, qp, qp, register, 0, 8,
                                     value=value, request=number,
                                     memory=self.memory))
        return value

    def status(self):
        # Tags in use depend on timing, so count those of the READs not yet
        # started as if every fetch were issued and none had its data. A
        # zero-length READ takes no tag, because it makes no host fetch.
        in_use = 0
        for entry in self.pending:
            for index in range(entry.next_packet, entry.packet_count):
                start, end = entry.packet_bounds(index)
                in_use += len(split_fetches(start, end))
        in_use = min(in_use, self.tag_count)
        idle = 0 if self.pending else 1
        return ((self.tag_count & 0xFF) | in_use << 8 | idle << 16
                | self.discarded << 24 | self.host_errors << 32)

    # drain

    def pending_qps(self):
        return sorted({entry.qp for entry in self.pending})

    def start_packet(self, qp=None):
        entry = next((e for e in self.pending if qp is None or e.qp == qp),
                     None)
        if entry is None:
            return None
        index = entry.next_packet
        count = entry.packet_count
        if count == 1:
            kind = ONLY
        elif index == 0:
            kind = FIRST
        elif index == count - 1:
            kind = LAST
        else:
            kind = MIDDLE
        start, end = entry.packet_bounds(index)

        # read the header from the context as it stands now
        fields = context_fields(self.context[entry.qp])
        msn = (fields["msn"] + 1) & MASK24
        packet = Packet(kind, entry.qp, fields["destination_qp"],
                        (entry.psn + index) & MASK24, msn, end - start,
                        error=int(self.memory.has_error(start, end)),
                        address=start, request=entry.request, index=index,
                        memory=self.memory)
        self.started.append(packet)

        # write the MSN back on LAST and ONLY
        if kind in (LAST, ONLY):
            value = self.context[entry.qp] & ~(MASK24 << 4)
            self.context[entry.qp] = value | msn << 4
            self.pending.remove(entry)
        else:
            entry.next_packet += 1
        return packet

    def drain(self, qp=None):
        while self.start_packet(qp) is not None:
            pass

    # results

    def packets(self):
        self.drain()
        queues = {}
        for packet in self.started:
            queues.setdefault(packet.rsp_qp, []).append(packet)
        return queues

    def fetches(self):
        return list(self.issued)

    def expected(self):
        # list READ packets, then read-backs, each in request order
        self.drain()
        reads = sorted(self.started, key=lambda p: (p.request, p.index))
        return reads + list(self.readbacks)


# order across QPs and of read-backs

class ResponseOrder:
    """What the response stream sends at each packet boundary.

    A QP is marked as served when one of its packets ends while its next
    packet is already in the engine. Ready packets of unmarked QPs go first,
    in round-robin order of the reorder buffer line of their head fetch
    after the line of the last such pick. The marks are cleared only when every ready packet belongs to
    a marked QP, so a served QP keeps its mark across an idle period. A due
    read-back goes out at the next boundary, ahead of every packet.
    """

    def __init__(self):
        self.marked = set()
        self.last_tag = 0
        self.due = deque()

    def readback_due(self, packet):
        self.due.append(packet)

    def packet_ended(self, qp, next_in_engine):
        # a next packet that arrives later finds the QP unmarked
        if next_in_engine:
            self.marked.add(qp)
        else:
            self.marked.discard(qp)

    def boundary(self, ready):
        # ready maps each QP with a ready packet to the line of its head fetch
        if self.due:
            return READBACK, self.due.popleft()
        if not ready:
            return None
        fresh = {qp: tag for qp, tag in ready.items()
                 if qp not in self.marked}
        if not fresh:
            self.marked.clear()
            fresh = dict(ready)
        tag, qp = min((tag, qp) for qp, tag in fresh.items())
        after = [(tag, qp) for qp, tag in fresh.items() if tag > self.last_tag]
        if after:
            tag, qp = min(after)
        self.last_tag = tag
        return qp, tag


# case files

@dataclass
class Case:
    seed: int = 0
    latency: tuple = (1, 1)
    records: list = field(default_factory=list)
    error_beats: list = field(default_factory=list)
    expected: list = field(default_factory=list)


def parse_case(path):
    case = Case()
    with open(path) as handle:
        lines = handle.readlines()
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].split()
        if not text:
            continue
        tag, args = text[0], text[1:]
        sizes = {"S": 1, "H": 2, "C": 3, "Q": 2, "R": 4, "W": 0, "K": 1,
                 "X": 1, "P": 6, "V": 1}
        if tag not in sizes or len(args) != sizes[tag]:
            raise ValueError(f"{path}:{number}: cannot parse {raw.strip()!r}")
        if tag == "S":
            case.seed = int(args[0], 16)
        elif tag == "H":
            case.latency = (int(args[0]), int(args[1]))
        elif tag == "X":
            case.error_beats.append(int(args[0], 16))
        elif tag in "CQRWK":
            case.records.append((tag, [int(a, 16) for a in args]))
        elif tag == "P":
            case.expected.append(" ".join(text))
        elif tag == "V":
            if not case.expected or not case.expected[-1].startswith("P 4 "):
                raise ValueError(f"{path}:{number}: V without a read-back")
            case.expected[-1] += "\nV " + args[0]
    return case


def run_case(case, drain="end", rng=None, tag_count=TAG_COUNT):
    # With "end" every request is taken before any packet starts, with
    # "each" every READ is answered before the next request, and with
    # "random" a few packets start after each request. A W record holds
    # the next request back until the engine is idle, whatever the order.
    # A K record holds credit returns back (K 1) or lets them go (K 0).
    engine = Engine(case.seed, case.error_beats, tag_count)
    for tag, args in case.records:
        if tag == "W":
            engine.drain()
            engine.count_fetched_errors()
        elif tag == "K":
            # credits held back by the transmit builder change only timing
            pass
        elif tag == "C":
            engine.write(*args)
        elif tag == "Q":
            engine.query(*args)
        else:
            engine.read(*args)
        if drain == "each":
            engine.drain()
        elif drain == "random":
            for _ in range(rng.randrange(4)):
                qps = engine.pending_qps()
                if qps:
                    engine.start_packet(rng.choice(qps))
    return engine


def expected_lines(engine):
    return [packet.line() for packet in engine.expected()]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Print the expected response packets of a case file.")
    parser.add_argument("case")
    parser.add_argument("--drain", choices=("end", "each"), default="end",
                        help="when READ packets start: after every request "
                             "is taken (end, the default) or before the "
                             "next request (each)")
    parser.add_argument("--tags", type=int, default=TAG_COUNT,
                        help="TAG_COUNT for the status register")
    parser.add_argument("--fetches", action="store_true",
                        help="also print each fetch as 'F qp araddr arlen'")
    parser.add_argument("--check", action="store_true",
                        help="compare with the P and V lines of the file")
    options = parser.parse_args(argv)

    case = parse_case(options.case)
    engine = run_case(case, options.drain, tag_count=options.tags)
    lines = expected_lines(engine)
    if options.fetches:
        for fetch in engine.fetches():
            print(f"F {fetch.qp:02x} {fetch.araddr:x} {fetch.arlen}")

    # compare with the file
    if options.check:
        if not case.expected:
            print(f"{options.case}: no expected packets", file=sys.stderr)
            return 1
        if lines != case.expected:
            for number, (got, want) in enumerate(zip(lines, case.expected)):
                if got != want:
                    print(f"{options.case}: packet {number}: model {got!r},"
                          f" file {want!r}", file=sys.stderr)
                    break
            else:
                print(f"{options.case}: model gives {len(lines)} packets, "
                      f"file {len(case.expected)}", file=sys.stderr)
            return 1
        print(f"{options.case}: {len(lines)} packets match")
        return 0

    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
