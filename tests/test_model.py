import os
import random
import sys
import zlib

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import fcib_model as m  # noqa: E402


def new_engine():
    return m.Engine(slid=0x0102, pkey=0x8003)


def setup_qp(engine, qp=0, mtu_code=5, depth=1, dqpn=0x123456, psn=0x100):
    engine.descriptor(m.qp_setup(qp, dqpn, 0x4321, 3, mtu_code, depth, psn))


def setup_exchange(engine, exchange=0x10, qp=0, direction=0, length=1 << 20, base_ro=0x1000,
                   va=0x1122334455667788, rkey=0xCAFEF00D):
    engine.descriptor(m.exch_setup(exchange, qp, direction, rkey, length, base_ro, va))
    engine.settle()


def data_frame(exchange=0x10, seq=0, param=0x1000, payload=b"\x01" * 100, **extra):
    return m.fc_frame(m.R_CTL_DATA, m.TYPE_FCP, 0x4400 | exchange, seq_cnt=seq, param=param,
                      payload=payload, **extra)


def xfer_frame(exchange=0x10, ro=0x1000, burst=4096):
    return m.fc_frame(m.R_CTL_XFER_RDY, m.TYPE_FCP, 0x4400 | exchange,
                      payload=m.xfer_rdy_payload(ro, burst))


def errors_of(engine):
    return [m.field(words[0], 123, 120) for klass, words, masks in engine.descriptors
            if m.field(words[0], 127, 124) == m.DOUT_ERROR]


# checks of a packet, each shown to fail below

def assert_icrc(data):
    assert m.icrc(data[:-4]).to_bytes(4, "little") == data[-4:], "ICRC"


def assert_lengths(data, payload_bytes):
    fields = m.parse_packet(data)
    header = 36 if fields["va"] is not None else 20
    assert fields["pkt_len"] * 4 == len(data), "PktLen"
    assert fields["pad"] == (-payload_bytes) % 4, "PadCnt"
    assert len(data) == header + payload_bytes + fields["pad"] + 4, "length"
    assert data[len(data) - 4 - fields["pad"]:len(data) - 4] == bytes(fields["pad"]), "pad bytes"


def assert_psn_sequence(packets, first):
    psns = [m.parse_packet(data)["psn"] for data in packets]
    assert psns == [(first + index) & 0xFFFFFF for index in range(len(psns))], "PSN sequence"


def assert_cut(packets, payload, mtu, va):
    opcodes = [m.parse_packet(data)["opcode"] for data in packets]
    count = max(1, -(-len(payload) // mtu))
    if count == 1:
        assert opcodes == [m.OP_WRITE_ONLY], "WRITE Only"
    else:
        expected = [m.OP_WRITE_FIRST] + [m.OP_WRITE_MIDDLE] * (count - 2) + [m.OP_WRITE_LAST]
        assert opcodes == expected, "WRITE First, Middle, Last"
    pieces = [m.parse_packet(data)["payload"] for data in packets]
    assert all(len(piece) == mtu for piece in pieces[:-1]), "full packets but the last"
    assert b"".join(pieces) == payload, "payload"
    first = m.parse_packet(packets[0])
    assert first["va"] == va and first["dma_len"] == len(payload), "RETH"
    assert all(m.parse_packet(data)["va"] is None for data in packets[1:]), "RETH on first only"


# ICRC

def test_crc_matches_zlib():
    rng = random.Random(5)
    for size in (0, 1, 3, 4, 31, 32, 33, 100, 4139):
        data = bytes(rng.getrandbits(8) for _ in range(size))
        assert m.crc32_bitwise(data) == zlib.crc32(data)
    assert m.crc32_bitwise(b"123456789") == 0xCBF43926


def test_icrc_masks_vl_and_bth_reserved():
    data = bytearray(m.packet_bytes(m.OP_SEND_ONLY, 2, 0x10, 0x20, 0xFFFF, 0x42, 7, b"abcde"))
    crc = data[-4:]
    data[0] = 0x70
    data[12] = 0x5A
    assert m.icrc(bytes(data[:-4])).to_bytes(4, "little") == crc
    masked = bytearray(data[:-4])
    masked[0] = 0xF0
    masked[12] = 0xFF
    assert m.crc32_bitwise(bytes(masked)).to_bytes(4, "little") == crc


def test_icrc_check_fails_on_a_bad_packet():
    data = bytearray(m.packet_bytes(m.OP_SEND_ONLY, 2, 0x10, 0x20, 0xFFFF, 0x42, 7, b"abcde"))
    assert_icrc(bytes(data))
    data[25] ^= 0x01
    with pytest.raises(AssertionError, match="ICRC"):
        assert_icrc(bytes(data))


# packet layout and cutting

@pytest.mark.parametrize("code", [1, 2, 3, 4, 5])
@pytest.mark.parametrize("size", [1, 3, 255, 256, 257, 2048, 2112])
def test_write_cut_at_mtu(code, size):
    engine = new_engine()
    setup_qp(engine, mtu_code=code, psn=0xFFFFFE)
    setup_exchange(engine, base_ro=0x1000, va=0xFFFFFFFFFFFFFF00)
    payload = bytes((index * 7) & 0xFF for index in range(size))
    engine.frame(data_frame(param=0x1000, payload=payload))
    packets = [data for qp, dqpn, data in engine.packets]
    mtu = m.MTU_BYTES[code]
    for index, data in enumerate(packets):
        assert_icrc(data)
        assert_lengths(data, min(mtu, size - index * mtu))
    assert_cut(packets, payload, m.MTU_BYTES[code], 0xFFFFFFFFFFFFFF00)
    assert_psn_sequence(packets, 0xFFFFFE)


def test_cut_check_fails_on_a_bad_cut():
    engine = new_engine()
    setup_qp(engine, mtu_code=1)
    setup_exchange(engine)
    payload = bytes(range(256)) * 3
    engine.frame(data_frame(payload=payload))
    packets = [data for qp, dqpn, data in engine.packets]
    assert_cut(packets, payload, 256, 0x1122334455667788)
    with pytest.raises(AssertionError, match="WRITE"):
        assert_cut(packets[1:], payload, 256, 0x1122334455667788)
    with pytest.raises(AssertionError, match="payload"):
        assert_cut(packets, payload[:-1] + b"\0", 256, 0x1122334455667788)


def test_length_checks_fail_on_bad_fields():
    data = bytearray(m.packet_bytes(m.OP_SEND_ONLY, 0, 1, 2, 3, 4, 5, b"abcde"))
    assert_lengths(bytes(data), 5)
    bad_length = bytearray(data)
    bad_length[5] += 1
    with pytest.raises(AssertionError, match="PktLen"):
        assert_lengths(bytes(bad_length), 5)
    bad_pad = bytearray(data)
    bad_pad[9] = 0x10
    with pytest.raises(AssertionError, match="PadCnt"):
        assert_lengths(bytes(bad_pad), 5)
    bad_bytes = bytearray(data)
    bad_bytes[-5] = 0x01
    with pytest.raises(AssertionError, match="pad bytes"):
        assert_lengths(bytes(bad_bytes), 5)


def test_header_fields():
    data = m.packet_bytes(m.OP_WRITE_LAST, 0xA, 0xBEEF, 0x1234, 0x8765, 0xABCDEF, 0x123456,
                          b"xyz")
    fields = m.parse_packet(data)
    assert data[0] == 0x00
    assert fields["sl"] == 0xA and fields["lnh"] == 2
    assert fields["dlid"] == 0xBEEF and fields["slid"] == 0x1234 and fields["pkey"] == 0x8765
    assert fields["dqpn"] == 0xABCDEF and fields["psn"] == 0x123456
    assert fields["ack"] == 1 and fields["pad"] == 1 and data[12] == 0
    middle = m.parse_packet(m.packet_bytes(m.OP_WRITE_MIDDLE, 0, 0, 0, 0, 0, 0, b"abcd"))
    assert middle["ack"] == 0


# PSN rules

def test_psn_sequence_check_fails_on_a_gap():
    engine = new_engine()
    setup_qp(engine, mtu_code=1, psn=0xFFFFFF)
    setup_exchange(engine)
    engine.frame(data_frame(payload=bytes(600)))
    packets = [data for qp, dqpn, data in engine.packets]
    assert_psn_sequence(packets, 0xFFFFFF)
    with pytest.raises(AssertionError, match="PSN"):
        assert_psn_sequence(packets[:1] + packets[2:], 0xFFFFFF)


def test_read_request_takes_response_psns():
    engine = new_engine()
    setup_qp(engine, mtu_code=3, depth=8, psn=10)
    setup_exchange(engine, exchange=0x20, direction=1, base_ro=0, va=0x10000)
    for exchange, ro, burst in ((0x20, 0, 65536), ):
        engine.frame(xfer_frame(exchange, ro, burst))
    setup_exchange(engine, exchange=0x21, direction=1, base_ro=0, va=0x10000)
    engine.frame(xfer_frame(0x21, 65536, 65536))
    setup_exchange(engine, exchange=0x22, direction=1, base_ro=0, va=0)
    engine.frame(xfer_frame(0x22, 0, 0))
    setup_exchange(engine, exchange=0x23, direction=1, base_ro=0, va=0)
    engine.frame(xfer_frame(0x23, 0, 1025))
    fields = [m.parse_packet(data) for qp, dqpn, data in engine.packets]
    assert [f["opcode"] for f in fields] == [m.OP_READ_REQUEST] * 4
    assert [f["psn"] for f in fields] == [10, 74, 138, 139]
    assert fields[0]["va"] == 0x10000 and fields[0]["dma_len"] == 65536
    assert fields[1]["va"] == 0x20000 and fields[1]["dma_len"] == 65536
    assert all(f["payload"] == b"" and f["ack"] == 1 for f in fields)


def test_send_follows_writes_of_a_read_exchange():
    engine = new_engine()
    setup_qp(engine, psn=500)
    setup_exchange(engine, length=8192)
    for seq in range(4):
        engine.frame(data_frame(seq=seq, param=0x1000 + 2048 * seq, payload=bytes(2048)))
    engine.frame(m.fc_frame(m.R_CTL_RSP, m.TYPE_FCP, 0x4410, payload=bytes(24)))
    engine.drain()
    engine.descriptor(m.send(0, b"R" * 52))
    fields = [m.parse_packet(data) for qp, dqpn, data in engine.packets]
    assert [f["opcode"] for f in fields] == [m.OP_WRITE_ONLY] * 4 + [m.OP_SEND_ONLY]
    assert [f["psn"] for f in fields] == [500, 501, 502, 503, 504]
    assert fields[4]["payload"] == b"R" * 52
    kinds = [m.field(words[0], 127, 124) for klass, words, masks in engine.descriptors]
    assert kinds == [m.DOUT_SETUP_DONE, m.DOUT_FRAME_OUT, m.DOUT_SEND_DONE]


def test_mtu_change_behind_queued_frames_keeps_psns():
    engine = new_engine()
    setup_qp(engine, mtu_code=5, depth=1, psn=100)
    setup_exchange(engine, exchange=0x30, direction=1)
    setup_exchange(engine, exchange=0x31, direction=1)
    setup_exchange(engine, exchange=0x10)
    engine.frame(xfer_frame(0x30))
    engine.frame(xfer_frame(0x31))
    engine.frame(data_frame(payload=bytes(2048)))
    engine.settle()
    engine.descriptor(m.qp_setup(0, 0x654321, 0x1111, 1, 1, 1, 0))
    engine.settle()
    engine.frame(data_frame(seq=1, param=0x1000 + 2048, payload=bytes(2048)))
    assert [m.parse_packet(d)["psn"] for q, dq, d in engine.packets] == [100]
    engine.settle()
    engine.descriptor(m.read_done(0))
    fields = [m.parse_packet(data) for qp, dqpn, data in engine.packets]
    assert [f["psn"] for f in fields] == list(range(100, 111))
    assert [f["dqpn"] for f in fields] == [0x123456] * 3 + [0x654321] * 8
    assert fields[2]["opcode"] == m.OP_WRITE_ONLY and len(fields[3]["payload"]) == 256


# frames and exchanges

def test_remote_address_wraps():
    engine = new_engine()
    setup_qp(engine)
    setup_exchange(engine, base_ro=0x2000, va=0xFFFFFFFFFFFFF000)
    engine.frame(data_frame(param=0x2000, payload=bytes(0x800)))
    engine.frame(data_frame(seq=1, param=0x2800, payload=bytes(0x800)))
    engine.frame(data_frame(seq=2, param=0x3000, payload=bytes(8)))
    vas = [m.parse_packet(data)["va"] for qp, dqpn, data in engine.packets]
    assert vas == [0xFFFFFFFFFFFFF000, 0xFFFFFFFFFFFFF800, 0]


def test_optional_headers_are_stripped():
    engine = new_engine()
    setup_qp(engine)
    setup_exchange(engine)
    for seq, df_ctl in enumerate((0x20, 0x10, 0x01, 0x02, 0x03, 0x33)):
        optional = b"\xEE" * m.optional_header_bytes(df_ctl)
        engine.frame(data_frame(seq=seq, param=0x1000 + 10 * seq, payload=bytes([seq]) * 10,
                                df_ctl=df_ctl, optional=optional))
    payloads = [m.parse_packet(data)["payload"] for qp, dqpn, data in engine.packets]
    assert payloads == [bytes([seq]) * 10 for seq in range(6)]
    assert m.optional_header_bytes(0x33) == 16 + 32 + 64


# DF_CTL bits 7, 3 and 2 name no header: a frame gives the same packets with
# them at 0 or at 1, and bit 6 refuses it whatever they are
def test_df_ctl_bits_without_header_are_ignored():
    packets = {}
    for df_ctl in (0x00, 0x80, 0x04, 0x08, 0x8C):
        engine = new_engine()
        setup_qp(engine)
        setup_exchange(engine)
        engine.frame(data_frame(df_ctl=df_ctl | 0x21, optional=b"\xEE" * 32))
        assert errors_of(engine) == []
        packets[df_ctl] = engine.packets
    assert len(packets[0x00]) == 1
    assert all(value == packets[0x00] for value in packets.values())
    for df_ctl in (0x40, 0xC0, 0x4C, 0xFF):
        engine = new_engine()
        setup_qp(engine)
        setup_exchange(engine)
        engine.frame(data_frame(df_ctl=df_ctl, optional=b"\xEE" * m.optional_header_bytes(df_ctl)))
        assert errors_of(engine) == [m.UNSUPPORTED]
        assert engine.packets == []


FRAME_ERRORS = {
    "fc_err": (data_frame(), True, m.FC_ERR),
    "oversize": (data_frame(payload=bytes(m.MAX_DATA_FIELD + 1)), False, m.OVERSIZE),
    "headers": (data_frame(df_ctl=0x03, optional=bytes(40), payload=b""), False, m.OVERSIZE),
    "esp": (data_frame(df_ctl=0x40), False, m.UNSUPPORTED),
    "seq_cnt": (data_frame(seq=1), False, m.BAD_SEQ_CNT),
    "empty": (data_frame(payload=b""), False, m.LENGTH),
    "too_long": (data_frame(payload=bytes(1001)), False, m.LENGTH),
    "offset": (data_frame(param=0x1001), False, m.BAD_OFFSET),
    "seq_first": (data_frame(seq=1, param=0x1001), False, m.BAD_SEQ_CNT),
    "unknown": (data_frame(exchange=0x11), False, m.UNKNOWN_EXCH),
    "direction": (xfer_frame(exchange=0x10), False, m.UNKNOWN_EXCH),
}


@pytest.mark.parametrize("name", sorted(FRAME_ERRORS))
def test_frame_errors(name):
    frame, err, code = FRAME_ERRORS[name]
    engine = new_engine()
    setup_qp(engine)
    setup_exchange(engine, length=1000)
    engine.frame(frame, err=err)
    assert errors_of(engine) == [code]
    assert engine.packets == []
    assert engine.counts["drops"] == 1 and engine.counts["errors"] == 1
    engine.frame(data_frame(payload=bytes(1000)))
    assert len(engine.packets) == 1


def test_error_fields():
    engine = new_engine()
    setup_qp(engine)
    engine.frame(m.fc_frame(0x01, 0x08, 0xABCD, seq_cnt=0x1234, payload=bytes(4)))
    words = engine.descriptors[-1][1]
    assert m.field(words[0], 103, 96) == 0x01
    assert m.field(words[0], 95, 80) == 0x1234 and m.field(words[0], 79, 64) == 0xABCD
    engine.descriptor(m.exch_setup(0x44, 9, 0, 0, 10, 0, 0))
    klass, words, masks = engine.descriptors[-1]
    assert klass == m.CLASS_DESC_ERROR
    assert m.field(words[0], 123, 120) == m.QP_INVALID
    assert m.field(words[0], 119, 112) == 0x44 and m.field(words[0], 111, 105) == 9


def test_frame_out_words():
    engine = new_engine()
    payload = bytes(range(40))
    engine.frame(m.fc_frame(0x07, 0x08, 0x5566, seq_cnt=3, payload=payload, f_ctl=0x123456,
                            seq_id=0x9A, rx_id=0x7788), port=5)
    klass, words, masks = engine.descriptors[0]
    assert klass == m.CLASS_FRAME_OUT and len(words) == 4
    assert m.field(words[0], 122, 120) == 5 and m.field(words[0], 115, 104) == 40
    assert m.field(words[0], 87, 64) == 0x123456 and m.field(words[0], 15, 0) == 0x7788
    assert words[3] & masks[3] == int.from_bytes(payload[32:40], "little")


# descriptors and queue pairs

def test_bad_descriptors():
    engine = new_engine()
    engine.descriptor([0x6 << 124])
    engine.descriptor(m.qp_setup(1, 0, 0, 0, 6, 1, 0))
    engine.descriptor(m.qp_setup(64, 0, 0, 0, 5, 1, 0))
    engine.descriptor(m.send(70, b"x"))
    engine.descriptor(m.read_done(100))
    engine.descriptor(m.send(3, b"x"))
    assert errors_of(engine) == [m.BAD_DESC] * 5 + [m.QP_INVALID]
    assert engine.counts["drops"] == 0


def test_qp_numbers_at_or_above_num_qp():
    engine = new_engine()
    for number in (31, 32, 63):
        setup_qp(engine, qp=number)
    engine.descriptor(m.exch_setup(0x20, 32, 0, 0, 100, 0, 0))
    engine.descriptor(m.send(63, b"x"))
    engine.descriptor(m.read_done(32))
    assert errors_of(engine) == [m.BAD_DESC] * 5
    assert sorted(engine.qps) == [31]

    wide = m.Engine(num_qp=64)
    setup_qp(wide, qp=63)
    wide.descriptor(m.qp_setup(64, 0, 0, 0, 5, 1, 0))
    assert sorted(wide.qps) == [63]
    assert errors_of(wide) == [m.BAD_DESC]


def test_setup_busy_and_xfer_busy_behind_a_held_read():
    engine = new_engine()
    setup_qp(engine, depth=1)
    setup_exchange(engine, exchange=0x30, direction=1)
    setup_exchange(engine, exchange=0x31, direction=1)
    engine.frame(xfer_frame(0x30))
    engine.frame(xfer_frame(0x31))
    engine.settle()
    engine.descriptor(m.qp_setup(0, 0x654321, 0x1111, 1, 1, 1, 0))
    engine.descriptor(m.qp_setup(0, 0x654321, 0x1111, 1, 2, 1, 0))
    engine.settle()
    engine.frame(xfer_frame(0x31))
    assert errors_of(engine) == [m.SETUP_BUSY, m.XFER_BUSY]
    assert engine.counts["drops"] == 1 and engine.counts["errors"] == 2


def test_four_waiting_setups_refuse_a_fifth():
    engine = new_engine()
    for qp in range(5):
        setup_qp(engine, qp=qp, depth=1)
        for index in range(2):
            setup_exchange(engine, exchange=2 * qp + index, qp=qp, direction=1)
    for exchange in range(10):
        engine.frame(xfer_frame(exchange))
    engine.settle()
    for qp in range(5):
        engine.descriptor(m.qp_setup(qp, 0x777, 1, 1, 2, 1, 0))
    assert errors_of(engine) == [m.SETUP_BUSY]
    klass, words, masks = engine.descriptors[-1]
    assert m.field(words[0], 111, 105) == 4


def test_offsets_must_be_contiguous():
    engine = new_engine()
    setup_qp(engine)
    setup_exchange(engine, base_ro=0x1000, length=300)
    engine.frame(data_frame(param=0x1000, payload=bytes(100)))
    engine.frame(data_frame(seq=1, param=0x1000, payload=bytes(100)))
    engine.frame(data_frame(seq=1, param=0x1064, payload=bytes(201)))
    engine.frame(data_frame(seq=1, param=0x1064, payload=bytes(200)))
    assert errors_of(engine) == [m.BAD_OFFSET, m.LENGTH]
    assert [m.parse_packet(d)["va"] for q, dq, d in engine.packets] == [
        0x1122334455667788, 0x1122334455667788 + 100]


def test_send_credits():
    engine = new_engine()
    setup_qp(engine, depth=1)
    setup_exchange(engine, exchange=0x30, direction=1)
    setup_exchange(engine, exchange=0x31, direction=1)
    engine.frame(xfer_frame(0x30))
    engine.frame(xfer_frame(0x31))
    engine.settle()
    for _ in range(8):
        engine.descriptor(m.send(0, b"s" * 20))
    engine.descriptor(m.send(0, b"s" * 20))
    assert errors_of(engine) == [m.NO_CREDIT]
    engine.settle()
    engine.descriptor(m.read_done(0))
    assert len(engine.packets) == 2 + 8
    with pytest.raises(m.Ambiguous):
        engine.descriptor(m.send(0, b"t"))
    engine.drain()
    engine.descriptor(m.send(0, b"t"))
    assert len(engine.packets) == 11


def test_read_depth_holds_later_messages():
    engine = new_engine()
    setup_qp(engine, depth=0)
    setup_exchange(engine, exchange=0x30, direction=1)
    setup_exchange(engine, exchange=0x31, direction=1)
    setup_exchange(engine, exchange=0x10)
    engine.frame(xfer_frame(0x30))
    engine.frame(xfer_frame(0x31))
    engine.frame(data_frame())
    assert len(engine.packets) == 1
    engine.settle()
    engine.descriptor(m.read_done(0))
    assert len(engine.packets) == 3
    engine.settle()
    engine.descriptor(m.read_done(0))
    engine.descriptor(m.read_done(0))
    assert engine.qps[0].open_reads == 0


def test_timing_dependent_stimulus_is_refused():
    engine = new_engine()
    setup_qp(engine)
    engine.descriptor(m.exch_setup(0x10, 0, 0, 1, 1000, 0x1000, 0))
    with pytest.raises(m.Ambiguous):
        engine.frame(data_frame())
    engine.settle()
    engine.frame(data_frame())
    with pytest.raises(m.Ambiguous):
        engine.descriptor(m.send(0, b"x"))
    engine.settle()
    setup_exchange(engine, exchange=0x30, direction=1)
    engine.settle()
    engine.frame(xfer_frame(0x30))
    with pytest.raises(m.Ambiguous):
        engine.frame(xfer_frame(0x30))


def test_counters():
    engine = new_engine()
    setup_qp(engine, mtu_code=1)
    setup_exchange(engine)
    engine.settle()
    engine.frame(data_frame(payload=bytes(1000)))
    engine.frame(data_frame(), err=True)
    engine.descriptor([0xF << 124])
    assert engine.counts == {"frames_in": 2, "packets_out": 4, "drops": 1, "errors": 2}


# the bench reads tests/cases, which gen_cases.py writes

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402


def differing_files(directory, name):
    generated = os.path.join(directory, name)
    gen_cases.build(name).write(generated)
    stored = os.path.join(gen_cases.CASES_DIR, name)
    names = sorted(set(os.listdir(generated)) | set(os.listdir(stored)))
    return [file for file in names
            if not os.path.exists(os.path.join(stored, file))
            or not os.path.exists(os.path.join(generated, file))
            or open(os.path.join(stored, file)).read() != open(os.path.join(generated, file)).read()]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_cases_are_current(tmp_path, name):
    assert differing_files(str(tmp_path), name) == [], "run tests/gen_cases.py"


def test_stale_case_is_found(tmp_path, monkeypatch):
    stale = tmp_path / "stored"
    generated = tmp_path / "generated"
    gen_cases.build("testmode").write(str(stale / "testmode"))
    script = stale / "testmode" / "script.hex"
    script.write_text(script.read_text() + "0\n")
    monkeypatch.setattr(gen_cases, "CASES_DIR", str(stale))
    assert differing_files(str(generated), "testmode") == ["script.hex"]
