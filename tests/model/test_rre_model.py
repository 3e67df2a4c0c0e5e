# Reference model tests

import glob
import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import rre_model as model
from rre_model import FIRST, LAST, MIDDLE, ONLY, READBACK


def enabled(engine, qp, mtu_code, msn=0, destination=0, reserved=0):
    value = model.context_value(1, mtu_code, msn, destination, reserved)
    engine.write(qp, model.REG_QP_CONTEXT, value)
    return value


def fetch_pairs(engine):
    return [(f.araddr, f.arlen) for f in engine.fetches()]


# host memory

def test_host_words_match_splitmix64():
    # first outputs of splitmix64 from state 0
    assert model.HostMemory(0).word(0) == 0xE220A8397B1DCDAF
    assert model.HostMemory(1).word(0) == 0x6E789E6AA1B965F4
    assert model.HostMemory(2).word(0) == 0x06C45D188009454F


def test_host_bytes_are_little_endian():
    memory = model.HostMemory(0)
    assert memory.read(0, 8) == bytes.fromhex("afcd1d7b39a820e2")
    assert memory.read(1, 3) == bytes.fromhex("cd1d7b")
    assert memory.read(6, 4)[:2] == bytes.fromhex("20e2")
    assert memory.read(6, 4)[2:] == memory.word(1).to_bytes(8, "little")[:2]


def test_error_beats_must_be_aligned():
    with pytest.raises(ValueError):
        model.HostMemory(0, [0x101])


# registers

def test_mtu_codes():
    sizes = [model.mtu_bytes(code) for code in range(8)]
    assert sizes == [256, 256, 512, 1024, 2048, 4096, 256, 256]


def test_context_layout():
    value = model.context_value(1, 1, 0x10, 0x123)
    assert value == 0x1230000103
    fields = model.context_fields(0xABCFEDCBAFFFFFFB)
    assert fields == {"enable": 1, "mtu_code": 5, "msn": 0xFFFFFF,
                      "destination_qp": 0xFEDCBA, "reserved": 0xABC}


def test_readback_fields():
    engine = model.Engine()
    assert engine.query(0x2A, model.REG_CREDIT_LIMIT) == 64
    engine.write(0x00, model.REG_CREDIT_LIMIT, 0x1_0000_0020)
    assert engine.query(0x00, model.REG_CREDIT_LIMIT) == 0x20
    engine.write(0x00, 0x07, 0x55)
    assert engine.query(0x00, 0x07) == 0
    engine.write(0x00, model.REG_STATUS, 0xFFFF)
    assert engine.query(0x00, model.REG_STATUS) == 0x0001_0080

    packet = engine.readbacks[0]
    assert (packet.kind, packet.rsp_qp, packet.psn, packet.msn) == \
        (READBACK, 0x2A, 1, 0)
    assert (packet.length, packet.empty, packet.error) == (8, 24, 0)
    assert packet.payload == bytes([64, 0, 0, 0, 0, 0, 0, 0])
    assert packet.line() == "P 4 00002a 000001 000000 8 0\nV 0000000000000040"


def test_credit_limit_moves_credits_held():
    engine = model.Engine()
    engine.write(0, model.REG_CREDIT_LIMIT, 100)
    assert engine.credits == 100
    engine.write(0, model.REG_CREDIT_LIMIT, 8)
    assert engine.credits == 8


def test_credit_limit_write_of_zero_is_ignored():
    engine = model.Engine()
    engine.write(0, model.REG_CREDIT_LIMIT, 0)
    assert (engine.credit_limit, engine.credits) == (64, 64)
    engine.write(0, model.REG_CREDIT_LIMIT, 20)
    engine.write(0, model.REG_CREDIT_LIMIT, 0x100)
    assert engine.query(0, model.REG_CREDIT_LIMIT) == 20
    assert engine.credits == 20
    engine.write(0, model.REG_CREDIT_LIMIT, 1)
    assert engine.query(0, model.REG_CREDIT_LIMIT) == 1


def test_credit_records_change_no_packet(tmp_path):
    text = open(os.path.join(HERE, "hand_split.txt")).read()
    held = tmp_path / "held.txt"
    held.write_text(text.replace("C 05 00", "K 1\nC 05 00", 1) + "K 0\n")
    case = model.parse_case(str(held))
    assert [tag for tag, _ in case.records].count("K") == 2
    assert model.main(["--check", str(held)]) == 0


# packets

def test_unaligned_read_at_mtu_256():
    engine = model.Engine()
    enabled(engine, 5, 1, msn=0x10, destination=0x123)
    engine.read(5, 0xFFFFFE, 0x1F1, 1000)
    packets = engine.packets()[0x123]
    assert [p.kind for p in packets] == [FIRST, MIDDLE, MIDDLE, LAST]
    assert [p.psn for p in packets] == [0xFFFFFE, 0xFFFFFF, 0, 1]
    assert [p.length for p in packets] == [256, 256, 256, 232]
    assert [p.address for p in packets] == [0x1F1, 0x2F1, 0x3F1, 0x4F1]
    assert {p.msn for p in packets} == {0x11}


def test_zero_length_read():
    engine = model.Engine()
    enabled(engine, 9, 3, msn=0xFFFFFF)
    engine.read(9, 0x42, 0x1234, 0)
    engine.read(9, 0x43, 0x1234, 0)
    packets = engine.packets()[0]
    assert [(p.kind, p.psn, p.msn, p.length) for p in packets] == \
        [(ONLY, 0x42, 0, 0), (ONLY, 0x43, 1, 0)]
    assert packets[0].beat_count == 1 and packets[0].empty == 0
    assert engine.fetches() == []


def test_msn_written_back_by_last_packet():
    engine = model.Engine()
    value = enabled(engine, 4, 2, msn=5, destination=0x777, reserved=0x800)
    engine.read(4, 0, 0, 1000)
    engine.read(4, 2, 0, 10)
    packets = engine.packets()[0x777]
    assert [p.msn for p in packets] == [6, 6, 7]
    assert engine.query(4, 0) == value - (5 << 4) + (7 << 4)


def test_write_between_packets():
    engine = model.Engine()
    enabled(engine, 2, 1, msn=0x20, destination=0x111)
    engine.read(2, 0x50, 0x0, 700)
    engine.read(2, 0x53, 0x1000, 100)
    first = engine.start_packet(2)
    enabled(engine, 2, 5, msn=0x100, destination=0x222)
    engine.drain()
    later = engine.packets()[0x222]
    assert (first.rsp_qp, first.msn, first.length) == (0x111, 0x21, 256)
    assert [(p.psn, p.msn, p.length) for p in later] == \
        [(0x51, 0x101, 256), (0x52, 0x101, 188), (0x53, 0x102, 100)]
    assert model.context_fields(engine.context[2])["msn"] == 0x102


def test_mtu_and_enable_taken_at_intake():
    engine = model.Engine()
    enabled(engine, 1, 1)
    engine.read(1, 0, 0, 600)
    engine.write(1, 0, model.context_value(0, 5, 0, 0))
    engine.read(1, 3, 0, 600)
    packets = engine.packets()[0]
    assert [p.length for p in packets] == [256, 256, 88]
    assert engine.status() >> 24 == 1


def test_discard_count_saturates():
    engine = model.Engine(tag_count=96)
    for psn in range(300):
        engine.read(0x80, psn, 0, 64)
    assert engine.status() == 255 << 24 | 1 << 16 | 96
    assert engine.packets() == {}


def test_status_counts_tags_of_waiting_reads():
    engine = model.Engine()
    enabled(engine, 0, 1)
    engine.read(0, 0, 0x10, 300)
    engine.read(0, 2, 0, 0)
    assert (engine.status() >> 8) & 0xFF == 3
    assert (engine.status() >> 16) & 1 == 0
    engine.drain()
    assert engine.status() == 0x0001_0080


def test_raw_descriptor():
    engine = model.Engine()
    engine.request(model.REQ_CONFIG_WRITE,
                   0x07 << 120 | 0x00 << 112 | 0xABCD << 64 | 0x12_3000_5007)
    engine.request(model.REQ_READ,
                   0x07 << 120 | 0x000123 << 96 | 0x40 << 32 | 0x100)
    engine.request(3, (1 << 128) - 1)
    assert engine.context[7] == 0x12_3000_5007
    packet = engine.packets()[0x123][0]
    assert (packet.kind, packet.psn, packet.msn, packet.address) == \
        (ONLY, 0x123, 0x501, 0x40)


# fetches

def test_fetches_of_a_shared_beat():
    engine = model.Engine()
    enabled(engine, 3, 1)
    engine.read(3, 5, 0xF0, 0x200)
    engine.read(3, 7, 0x2FF, 1)
    assert fetch_pairs(engine) == [(0xE0, 0), (0x100, 7), (0x1E0, 0),
                                   (0x200, 7), (0x2E0, 0)]


def test_4k_one_byte_past_a_beat_at_mtu_256():
    engine = model.Engine()
    enabled(engine, 0, 1)
    engine.read(0, 0, 0x21, 4096)
    pairs = fetch_pairs(engine)
    assert len(pairs) == 32
    assert pairs[:4] == [(0x20, 6), (0x100, 1), (0x120, 6), (0x200, 1)]
    assert sum(arlen + 1 for _, arlen in pairs) == 144
    assert len(engine.packets()[0]) == 16


def test_protocol_model_shapes_at_full_size():
    engine = model.Engine()
    enabled(engine, 1, 1)
    enabled(engine, 2, 2)
    engine.read(1, 0, 0x10, 288)
    engine.read(1, 2, 0x1000, 0)
    engine.read(2, 0, 0xE0, 64)
    assert fetch_pairs(engine) == [(0x0, 7), (0x100, 0), (0x100, 1),
                                   (0xE0, 0), (0x100, 0)]
    packets = engine.packets()[0]
    assert [(p.kind, p.length) for p in packets] == \
        [(FIRST, 256), (LAST, 32), (ONLY, 0), (ONLY, 64)]


def test_fetches_never_cross_256_bytes():
    rng = random.Random(7)
    engine = model.Engine()
    for qp in range(8):
        enabled(engine, qp, qp % 6)
    for _ in range(200):
        engine.read(rng.randrange(8), 0, rng.randrange(1 << 20),
                    rng.randrange(9000))
    for fetch in engine.fetches():
        assert fetch.araddr % 32 == 0
        assert 0 <= fetch.arlen <= 7
        assert fetch.araddr // 256 == (fetch.araddr + 32 * fetch.arlen) // 256


# errors and payload

def test_error_marks_packets_holding_errored_bytes():
    engine = model.Engine(2, [0x100, 0x2E0, 0x300])
    enabled(engine, 3, 1)
    engine.read(3, 5, 0xF0, 0x200)
    engine.read(3, 7, 0x2FF, 1)
    engine.read(3, 8, 0x300, 0)
    assert [p.error for p in engine.packets()[0]] == [1, 1, 1, 0]


def test_payload_is_host_memory_in_order():
    engine = model.Engine(seed=11)
    enabled(engine, 6, 2)
    engine.read(6, 0, 0x3_0000_0011, 3000)
    packets = engine.packets()[0]
    data = b"".join(p.payload for p in packets)
    assert data == model.HostMemory(11).read(0x3_0000_0011, 3000)
    beats = list(packets[-1].beats())
    assert len(beats) == (3000 - 5 * 512 + 31) // 32
    assert beats[0][1] and beats[-1][2] and beats[-1][3] == -440 % 32


def test_per_qp_order_under_any_start_order():
    rng = random.Random(3)
    engine = model.Engine()
    for qp in range(4):
        enabled(engine, qp, rng.randrange(1, 4), destination=0x10 + qp)
    expected = {}
    for _ in range(60):
        qp = rng.randrange(4)
        psn = expected.get(qp, 0)
        length = rng.randrange(2000)
        engine.read(qp, psn, rng.randrange(1 << 16), length)
        mtu = model.mtu_bytes(model.context_fields(engine.context[qp])
                              ["mtu_code"])
        expected[qp] = psn + max(1, -(-length // mtu))
        for _ in range(rng.randrange(3)):
            engine.start_packet(rng.choice(range(4)))
    for destination, packets in engine.packets().items():
        assert [p.psn for p in packets] == list(range(len(packets)))
        assert packets[-1].psn + 1 == expected[destination - 0x10]


# command line and case files

# order across QPs and of read-backs

def test_round_robin_follows_head_lines():
    order = model.ResponseOrder()
    assert order.boundary({1: 40, 2: 10, 3: 25}) == (2, 10)
    assert order.boundary({1: 40, 3: 25}) == (3, 25)
    assert order.boundary({1: 40, 2: 12}) == (1, 40)
    assert order.boundary({2: 12}) == (2, 12)


def test_served_qp_waits_across_an_idle_period():
    # QP 0xc0 sends with its next packet in the engine, nothing is ready for
    # a while, then 0xc2 and 0xc0 are ready; 0xc0's tag comes first after
    # the last pick, but 0xc2 was not served
    order = model.ResponseOrder()
    assert order.boundary({0xc0: 0}) == (0xc0, 0)
    order.packet_ended(0xc0, next_in_engine=True)
    assert order.boundary({0xc3: 34}) == (0xc3, 34)
    order.packet_ended(0xc3, next_in_engine=False)
    for _ in range(3):
        assert order.boundary({}) is None
    assert order.boundary({0xc2: 33, 0xc0: 35}) == (0xc2, 33)
    order.packet_ended(0xc2, next_in_engine=False)
    assert order.boundary({0xc0: 35}) == (0xc0, 35)


def test_round_ends_when_only_served_qps_are_ready():
    order = model.ResponseOrder()
    assert order.boundary({1: 5, 2: 9}) == (1, 5)
    order.packet_ended(1, next_in_engine=True)
    assert order.boundary({1: 6, 2: 9}) == (2, 9)
    order.packet_ended(2, next_in_engine=True)
    assert order.boundary({1: 6, 2: 11}) == (2, 11)
    assert not order.marked


def test_next_packet_that_comes_later_is_unmarked():
    order = model.ResponseOrder()
    assert order.boundary({1: 5, 2: 9}) == (1, 5)
    order.packet_ended(1, next_in_engine=False)
    assert order.boundary({1: 7, 2: 9}) == (1, 7)


def test_readback_leaves_at_the_next_boundary():
    # read-backs that fall due while packets are ready go out first, in
    # request order, and the round robin then goes on where it was
    order = model.ResponseOrder()
    engine = model.Engine()
    engine.query(0x00, model.REG_CREDIT_LIMIT)
    engine.query(0x01, 0x05)
    assert order.boundary({1: 5, 2: 9}) == (1, 5)
    for packet in engine.readbacks:
        order.readback_due(packet)
    kind, packet = order.boundary({2: 9, 3: 2})
    assert kind == READBACK and packet.psn == model.REG_CREDIT_LIMIT
    kind, packet = order.boundary({2: 9, 3: 2})
    assert kind == READBACK and packet.psn == 0x05
    assert order.boundary({2: 9, 3: 2}) == (2, 9)


def test_hand_case_files():
    paths = sorted(glob.glob(os.path.join(HERE, "hand_*.txt")))
    assert len(paths) == 3
    for path in paths:
        assert model.main(["--check", path, "--tags", str(gen_cases.TAGS)]) == 0


def test_check_fails_on_a_wrong_packet(tmp_path):
    text = open(os.path.join(HERE, "hand_split.txt")).read()
    wrong = tmp_path / "wrong.txt"
    wrong.write_text(text.replace("232 0", "232 1"))
    assert model.main(["--check", str(wrong)]) == 1
    short = tmp_path / "short.txt"
    short.write_text(text.replace("P 2 000123 000001 000011 232 0\n", ""))
    assert model.main(["--check", str(short)]) == 1


def test_parser_rejects_unknown_records(tmp_path):
    bad = tmp_path / "bad.txt"
    bad.write_text("S 0\nR 01 000000 0\n")
    with pytest.raises(ValueError):
        model.parse_case(str(bad))


def test_committed_cases_match_the_generator(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    fresh = sorted(os.listdir(tmp_path))
    committed = sorted(os.path.basename(p) for p in
                       glob.glob(os.path.join(ROOT, "tests", "cases", "*.txt")))
    assert fresh == committed
    for name in fresh:
        path = os.path.join(ROOT, "tests", "cases", name)
        assert open(path).read() == (tmp_path / name).read_text()
        assert open(path).readline().startswith("# generated by ")
        assert model.main(["--check", path, "--tags", str(gen_cases.TAGS)]) == 0


def test_split_against_bytewise_reference():
    # group every byte by packet and 256-byte block, the slow way
    rng = random.Random(29)
    for _ in range(150):
        mtu_code = rng.randrange(8)
        mtu = model.mtu_bytes(mtu_code)
        address = rng.randrange(1 << 32)
        length = rng.choice([0, 1, 31, 32, 33, mtu - 1, mtu, mtu + 1,
                             rng.randrange(9000)])
        engine = model.Engine()
        enabled(engine, 0, mtu_code)
        engine.read(0, 0, address, length)

        groups = {}
        for offset in range(length):
            byte = address + offset
            groups.setdefault((offset // mtu, byte // 256), []).append(byte)
        pieces = [(min(g), max(g) + 1) for _, g in sorted(groups.items())]
        assert [(f.start, f.end) for f in engine.fetches()] == pieces

        packets = engine.packets()[0]
        assert len(packets) == max(1, -(-length // mtu))
        assert sum(p.length for p in packets) == length
        assert all(p.length == mtu for p in packets[:-1])
