import zlib
from collections import deque

MTU_BYTES = {1: 256, 2: 512, 3: 1024, 4: 2048, 5: 4096}
SEND_CREDITS = 8
MAX_DATA_FIELD = 2112
HEADER_BYTES = 24

# frame kinds
R_CTL_DATA = 0x01
R_CTL_XFER_RDY = 0x05
R_CTL_RSP = 0x07
TYPE_FCP = 0x08

# descriptor types
DIN_QP_SETUP = 1
DIN_EXCH_SETUP = 2
DIN_EXCH_CLOSE = 3
DIN_READ_DONE = 4
DIN_SEND = 5

DOUT_SETUP_DONE = 1
DOUT_SEND_DONE = 2
DOUT_FRAME_OUT = 3
DOUT_ERROR = 4

# error codes
UNKNOWN_EXCH = 1
BAD_SEQ_CNT = 2
LENGTH = 3
OVERSIZE = 4
FC_ERR = 5
XFER_BUSY = 6
SETUP_BUSY = 7
NO_CREDIT = 8
BAD_DESC = 9
UNSUPPORTED = 10
QP_INVALID = 11
BAD_OFFSET = 12

FRAME_ERRORS = (UNKNOWN_EXCH, BAD_SEQ_CNT, LENGTH, OVERSIZE, FC_ERR, XFER_BUSY, UNSUPPORTED,
                BAD_OFFSET)
SETUPS_WAITING = 4

# IB opcodes
OP_SEND_ONLY = 0x04
OP_WRITE_FIRST = 0x06
OP_WRITE_MIDDLE = 0x07
OP_WRITE_LAST = 0x08
OP_WRITE_ONLY = 0x0A
OP_READ_REQUEST = 0x0C
ACK_REQ_OPCODES = (OP_WRITE_LAST, OP_WRITE_ONLY, OP_READ_REQUEST, OP_SEND_ONLY)

# output descriptor classes: the order is fixed within a class only
CLASS_SETUP_DONE = 0
CLASS_SEND_DONE = 1
CLASS_FRAME_OUT = 2
CLASS_FRAME_ERROR = 3
CLASS_DESC_ERROR = 4
ORDERED_CLASSES = (CLASS_FRAME_OUT, CLASS_FRAME_ERROR, CLASS_DESC_ERROR)

MASK128 = (1 << 128) - 1


class Ambiguous(Exception):
    """The outcome of a stimulus depends on timing that the specification leaves free."""


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    return (value & ((1 << (high - low + 1)) - 1)) << low


def bits_mask(high, low):
    return place(-1, high, low)


def icrc(packet_without_icrc):
    masked = bytearray(packet_without_icrc)
    masked[0] = 0xF0
    masked[8 + 4] = 0xFF
    return zlib.crc32(bytes(masked)) & 0xFFFFFFFF


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def packet_bytes(opcode, sl, dlid, slid, pkey, dqpn, psn, payload=b"", reth=None):
    pad = (-len(payload)) % 4
    header_len = 8 + 12 + (16 if reth is not None else 0)
    total = header_len + len(payload) + pad + 4
    lrh = bytes([
        0x00,
        ((sl & 0xF) << 4) | 0x02,
        (dlid >> 8) & 0xFF, dlid & 0xFF,
        ((total // 4) >> 8) & 0x07, (total // 4) & 0xFF,
        (slid >> 8) & 0xFF, slid & 0xFF,
    ])
    ack = 0x80 if opcode in ACK_REQ_OPCODES else 0x00
    bth = bytes([
        opcode,
        pad << 4,
        (pkey >> 8) & 0xFF, pkey & 0xFF,
        0x00,
        (dqpn >> 16) & 0xFF, (dqpn >> 8) & 0xFF, dqpn & 0xFF,
        ack,
        (psn >> 16) & 0xFF, (psn >> 8) & 0xFF, psn & 0xFF,
    ])
    body = lrh + bth
    if reth is not None:
        va, rkey, dma_len = reth
        body += (va & ((1 << 64) - 1)).to_bytes(8, "big")
        body += (rkey & 0xFFFFFFFF).to_bytes(4, "big")
        body += (dma_len & 0xFFFFFFFF).to_bytes(4, "big")
    body += payload + bytes(pad)
    return body + icrc(body).to_bytes(4, "little")


def parse_packet(data):
    """Header fields of a packet, for the checks of the model itself."""
    pkt_len = ((data[4] & 0x07) << 8) | data[5]
    opcode = data[8]
    pad = (data[9] >> 4) & 0x3
    has_reth = opcode in (OP_WRITE_FIRST, OP_WRITE_ONLY, OP_READ_REQUEST)
    header_len = 36 if has_reth else 20
    return {
        "sl": data[1] >> 4,
        "lnh": data[1] & 0x3,
        "dlid": (data[2] << 8) | data[3],
        "pkt_len": pkt_len,
        "slid": (data[6] << 8) | data[7],
        "opcode": opcode,
        "pad": pad,
        "pkey": (data[10] << 8) | data[11],
        "dqpn": int.from_bytes(data[13:16], "big"),
        "ack": data[16] >> 7,
        "psn": int.from_bytes(data[17:20], "big"),
        "va": int.from_bytes(data[20:28], "big") if has_reth else None,
        "rkey": int.from_bytes(data[28:32], "big") if has_reth else None,
        "dma_len": int.from_bytes(data[32:36], "big") if has_reth else None,
        "payload": data[header_len:len(data) - 4 - pad],
        "icrc": int.from_bytes(data[-4:], "little"),
    }


def optional_header_bytes(df_ctl):
    device = (0, 16, 32, 64)[df_ctl & 0x3]
    return (16 if df_ctl & 0x20 else 0) + (32 if df_ctl & 0x10 else 0) + device


def fc_frame(r_ctl, type_, ox_id, seq_cnt=0, param=0, payload=b"", f_ctl=0x290000,
             seq_id=0, rx_id=0xFFFF, df_ctl=0, optional=None, d_id=0x010203, s_id=0x040506):
    header = bytes([
        r_ctl, (d_id >> 16) & 0xFF, (d_id >> 8) & 0xFF, d_id & 0xFF,
        0x00, (s_id >> 16) & 0xFF, (s_id >> 8) & 0xFF, s_id & 0xFF,
        type_, (f_ctl >> 16) & 0xFF, (f_ctl >> 8) & 0xFF, f_ctl & 0xFF,
        seq_id, df_ctl, (seq_cnt >> 8) & 0xFF, seq_cnt & 0xFF,
        (ox_id >> 8) & 0xFF, ox_id & 0xFF, (rx_id >> 8) & 0xFF, rx_id & 0xFF,
    ]) + (param & 0xFFFFFFFF).to_bytes(4, "big")
    if optional is None:
        optional = bytes(optional_header_bytes(df_ctl))
    return header + optional + payload


def xfer_rdy_payload(data_ro, burst_len):
    return data_ro.to_bytes(4, "big") + burst_len.to_bytes(4, "big") + bytes(4)


# descriptor builders, each returning a list of 128-bit words

def qp_setup(qp, dqpn, dlid, sl, mtu_code, read_depth, start_psn):
    return [place(DIN_QP_SETUP, 127, 124) | place(qp, 122, 116) | place(dqpn, 115, 92)
            | place(dlid, 91, 76) | place(sl, 75, 72) | place(mtu_code, 71, 69)
            | place(read_depth, 68, 65) | place(start_psn, 23, 0)]


def exch_setup(exchange, qp, direction, rkey, length, base_ro, va):
    word0 = (place(DIN_EXCH_SETUP, 127, 124) | place(exchange, 123, 116) | place(qp, 115, 109)
             | place(direction, 108, 108) | place(rkey, 95, 64) | place(length, 63, 32)
             | place(base_ro, 31, 0))
    return [word0, va & ((1 << 64) - 1)]


def exch_close(exchange):
    return [place(DIN_EXCH_CLOSE, 127, 124) | place(exchange, 123, 116)]


def read_done(qp):
    return [place(DIN_READ_DONE, 127, 124) | place(qp, 122, 116)]


def send(qp, iu):
    words = [place(DIN_SEND, 127, 124) | place(qp, 122, 116) | place(len(iu), 115, 104)]
    for start in range(0, len(iu), 16):
        words.append(int.from_bytes(iu[start:start + 16].ljust(16, b"\0"), "little"))
    return words


def send_words(first_word):
    length = field(first_word, 115, 104)
    return 1 + (length + 15) // 16


def desc_words(first_word):
    """Words that a descriptor takes at dsc_in, known from its first word."""
    kind = field(first_word, 127, 124)
    if kind == DIN_EXCH_SETUP:
        return 2
    if kind == DIN_SEND:
        return send_words(first_word)
    return 1


class Qp:
    def __init__(self, attrs, start_psn):
        self.attrs = attrs
        self.next_psn = start_psn & 0xFFFFFF
        self.open_reads = 0
        self.queue = deque()
        self.setup_queued = False
        self.setup_phase = -1
        self.join_segment = {}
        self.read_done_segment = -1
        self.read_release_segment = -1


class Exchange:
    def __init__(self, qp, direction, rkey, length, base_ro, va):
        self.qp = qp
        self.direction = direction
        self.rkey = rkey
        self.length = length
        self.base_ro = base_ro
        self.next_offset = base_ro
        self.va = va
        self.expected = 0
        self.read_queued = False
        self.read_left_phase = -1


class Engine:
    """fcib_tx at transaction level.

    Events are taken in the order the engine sees them. Messages leave their
    queue as soon as they can, which gives the same packets per QP as any
    later dispatch. A stimulus whose outcome depends on when a message leaves
    or on the order of two ports raises Ambiguous: phase counts drains (every
    message that can leave has left) and segment counts settles (both input
    ports idle and their work queued).
    """

    def __init__(self, num_qp=32, slid=0, pkey=0xFFFF):
        self.num_qp = num_qp
        self.slid = slid
        self.pkey = pkey
        self.qps = {}
        self.exchanges = {}
        self.send_free = SEND_CREDITS
        self.send_returned = 0
        self.auto_read_done = set()
        self.phase = 0
        self.segment = 0
        self.exchange_desc_segment = {}
        self.exchange_frame_segment = {}
        self.packets = []
        self.descriptors = []
        self.counts = {"frames_in": 0, "packets_out": 0, "drops": 0, "errors": 0}

    # time marks

    def settle(self):
        self.segment += 1

    def drain(self):
        self.settle()
        self.phase += 1
        self.send_free += self.send_returned
        self.send_returned = 0

    # outputs

    def _descriptor(self, klass, words, masks):
        self.descriptors.append((klass, words, masks))

    def _error(self, code, exchange=0, qp=0, r_ctl=0, seq_cnt=0, ox_id=0, known_ids=True):
        word = (place(DOUT_ERROR, 127, 124) | place(code, 123, 120) | place(exchange, 119, 112)
                | place(qp, 111, 105) | place(r_ctl, 103, 96) | place(seq_cnt, 95, 80)
                | place(ox_id, 79, 64))
        mask = bits_mask(127, 120)
        if code in (UNKNOWN_EXCH, BAD_SEQ_CNT, LENGTH, OVERSIZE, FC_ERR, UNSUPPORTED, BAD_OFFSET):
            mask |= bits_mask(103, 64)
        elif code == XFER_BUSY:
            mask |= bits_mask(119, 105)
        elif known_ids:
            mask |= bits_mask(119, 105) | bits_mask(103, 64)
        else:
            mask |= bits_mask(103, 64)
        klass = CLASS_FRAME_ERROR if code in FRAME_ERRORS else CLASS_DESC_ERROR
        self._descriptor(klass, [word], [mask])
        self.counts["errors"] += 1
        if code in FRAME_ERRORS:
            self.counts["drops"] += 1

    def _packet(self, qp, dqpn, data):
        self.packets.append((qp, dqpn, data))
        self.counts["packets_out"] += 1

    # frames

    def frame(self, data, port=0, err=False):
        self.counts["frames_in"] += 1
        r_ctl = data[0]
        type_ = data[8]
        f_ctl = int.from_bytes(data[9:12], "big")
        seq_id = data[12]
        df_ctl = data[13]
        seq_cnt = int.from_bytes(data[14:16], "big")
        ox_id = int.from_bytes(data[16:18], "big")
        rx_id = int.from_bytes(data[18:20], "big")
        param = int.from_bytes(data[20:24], "big")
        data_field = len(data) - HEADER_BYTES
        optional = optional_header_bytes(df_ctl)
        fields = {"r_ctl": r_ctl, "seq_cnt": seq_cnt, "ox_id": ox_id}

        if err:
            return self._error(FC_ERR, **fields)
        if data_field > MAX_DATA_FIELD:
            return self._error(OVERSIZE, **fields)
        if df_ctl & 0x40:
            return self._error(UNSUPPORTED, **fields)
        if optional > data_field:
            return self._error(OVERSIZE, **fields)
        payload = data[HEADER_BYTES + optional:]

        if type_ == TYPE_FCP and r_ctl == R_CTL_DATA:
            return self._data_frame(ox_id & 0xFF, seq_cnt, param, payload, fields)
        if type_ == TYPE_FCP and r_ctl == R_CTL_XFER_RDY:
            return self._xfer_rdy(ox_id & 0xFF, payload, fields)

        word = (place(DOUT_FRAME_OUT, 127, 124) | place(port, 122, 120)
                | place(len(payload), 115, 104) | place(r_ctl, 103, 96) | place(type_, 95, 88)
                | place(f_ctl, 87, 64) | place(seq_id, 63, 56) | place(seq_cnt, 55, 40)
                | place(ox_id, 39, 24) | place(rx_id, 15, 0))
        mask = bits_mask(127, 124) | bits_mask(122, 120) | bits_mask(115, 24) | bits_mask(15, 0)
        words = [word]
        masks = [mask]
        for start in range(0, len(payload), 16):
            chunk = payload[start:start + 16]
            words.append(int.from_bytes(chunk.ljust(16, b"\0"), "little"))
            masks.append((1 << (8 * len(chunk))) - 1)
        self._descriptor(CLASS_FRAME_OUT, words, masks)

    def _touch_exchange_by_frame(self, number):
        if self.exchange_desc_segment.get(number) == self.segment:
            raise Ambiguous(f"exchange {number} set up and used by a frame in one segment")
        self.exchange_frame_segment[number] = self.segment

    def _join(self, qp_number, port):
        qp = self.qps[qp_number]
        for other, segment in qp.join_segment.items():
            if other != port and segment == self.segment:
                raise Ambiguous(f"QP {qp_number} joined from both ports in one segment")
        if port == "fc" and qp.read_done_segment == self.segment:
            raise Ambiguous(f"QP {qp_number} READ_DONE and a frame in one segment")
        qp.join_segment[port] = self.segment

    def _data_frame(self, number, seq_cnt, param, payload, fields):
        self._touch_exchange_by_frame(number)
        exchange = self.exchanges.get(number)
        if exchange is None or exchange.direction != 0:
            return self._error(UNKNOWN_EXCH, exchange=number, **fields)
        if seq_cnt != exchange.expected:
            return self._error(BAD_SEQ_CNT, exchange=number, qp=exchange.qp, **fields)
        if param != exchange.next_offset:
            return self._error(BAD_OFFSET, exchange=number, qp=exchange.qp, **fields)
        remaining = exchange.base_ro + exchange.length - exchange.next_offset
        if len(payload) == 0 or len(payload) > remaining:
            return self._error(LENGTH, exchange=number, qp=exchange.qp, **fields)
        exchange.expected = (exchange.expected + 1) & 0xFFFF
        exchange.next_offset += len(payload)
        va = (exchange.va + param - exchange.base_ro) & ((1 << 64) - 1)
        self._join(exchange.qp, "fc")
        self.qps[exchange.qp].queue.append(("write", {
            "payload": payload, "va": va, "rkey": exchange.rkey}))
        self._dispatch()

    def _xfer_rdy(self, number, payload, fields):
        self._touch_exchange_by_frame(number)
        exchange = self.exchanges.get(number)
        if exchange is None or exchange.direction != 1:
            return self._error(UNKNOWN_EXCH, exchange=number, **fields)
        if exchange.read_left_phase == self.phase:
            raise Ambiguous(f"XFER_RDY on exchange {number} whose READ left in this phase")
        if exchange.read_queued:
            if exchange.qp in self.auto_read_done:
                raise Ambiguous(f"XFER_RDY on exchange {number} behind an automatic READ_DONE")
            return self._error(XFER_BUSY, exchange=number, **fields)
        data_ro = int.from_bytes(payload[0:4], "big")
        burst = int.from_bytes(payload[4:8], "big")
        va = (exchange.va + data_ro - exchange.base_ro) & ((1 << 64) - 1)
        exchange.read_queued = True
        self._join(exchange.qp, "fc")
        self.qps[exchange.qp].queue.append(("read", {
            "va": va, "rkey": exchange.rkey, "length": burst, "exchange": exchange}))
        self._dispatch()

    # descriptors

    def descriptor(self, words):
        first = words[0]
        kind = field(first, 127, 124)
        if kind == DIN_QP_SETUP:
            return self._qp_setup(first)
        if kind == DIN_EXCH_SETUP:
            return self._exch_setup(words)
        if kind == DIN_EXCH_CLOSE:
            number = field(first, 123, 116)
            self._touch_exchange_by_desc(number)
            self.exchanges.pop(number, None)
            return None
        if kind == DIN_READ_DONE:
            return self._read_done(field(first, 122, 116))
        if kind == DIN_SEND:
            return self._send(words)
        return self._error(BAD_DESC, known_ids=False)

    def _touch_exchange_by_desc(self, number):
        if self.exchange_frame_segment.get(number) == self.segment:
            raise Ambiguous(f"exchange {number} used by a frame and set up in one segment")
        self.exchange_desc_segment[number] = self.segment

    def _qp_setup(self, word):
        number = field(word, 122, 116)
        mtu_code = field(word, 71, 69)
        if number >= self.num_qp or mtu_code not in MTU_BYTES:
            return self._error(BAD_DESC, qp=number)
        attrs = {
            "dqpn": field(word, 115, 92),
            "dlid": field(word, 91, 76),
            "sl": field(word, 75, 72),
            "mtu": MTU_BYTES[mtu_code],
            "depth": max(1, field(word, 68, 65)),
        }
        qp = self.qps.get(number)
        if qp is None:
            self.qps[number] = Qp(attrs, field(word, 23, 0))
            self._setup_done(number)
            return None
        if qp.setup_queued:
            return self._error(SETUP_BUSY, qp=number)
        if qp.setup_phase == self.phase:
            raise Ambiguous(f"QP_SETUP of QP {number} whose set-up took effect in this phase")
        waiting = sum(1 for other in self.qps.values() if other.setup_queued)
        if waiting >= SETUPS_WAITING:
            return self._error(SETUP_BUSY, qp=number)
        done = sum(1 for other in self.qps.values() if other.setup_phase == self.phase)
        if waiting + done >= SETUPS_WAITING:
            raise Ambiguous("QP_SETUP while set-ups that took effect in this phase may still wait")
        qp.setup_queued = True
        self._join(number, "dsc")
        qp.queue.append(("setup", attrs))
        self._dispatch()
        return None

    def _setup_done(self, number):
        word = place(DOUT_SETUP_DONE, 127, 124) | place(number, 122, 116)
        self._descriptor(CLASS_SETUP_DONE, [word], [bits_mask(127, 124) | bits_mask(122, 116)])

    def _exch_setup(self, words):
        word = words[0]
        number = field(word, 123, 116)
        qp = field(word, 115, 109)
        if qp >= self.num_qp:
            return self._error(BAD_DESC, exchange=number, qp=qp)
        if qp not in self.qps:
            return self._error(QP_INVALID, exchange=number, qp=qp)
        self._touch_exchange_by_desc(number)
        self.exchanges[number] = Exchange(
            qp, field(word, 108, 108), field(word, 95, 64), field(word, 63, 32),
            field(word, 31, 0), words[1] & ((1 << 64) - 1))
        return None

    def _read_done(self, number):
        if number >= self.num_qp:
            return self._error(BAD_DESC, qp=number)
        qp = self.qps.get(number)
        if qp is None:
            return None
        if qp.join_segment.get("fc") == self.segment:
            raise Ambiguous(f"READ_DONE for QP {number} with a frame in the same segment")
        if qp.read_release_segment == self.segment:
            raise Ambiguous(f"READ_DONE for QP {number} after one that released a READ")
        qp.read_done_segment = self.segment
        if qp.open_reads > 0:
            qp.open_reads -= 1
        before = qp.open_reads
        self._dispatch()
        if qp.open_reads > before:
            qp.read_release_segment = self.segment
        return None

    def _send(self, words):
        word = words[0]
        number = field(word, 122, 116)
        length = field(word, 115, 104)
        if number >= self.num_qp:
            return self._error(BAD_DESC, qp=number)
        if number not in self.qps:
            return self._error(QP_INVALID, qp=number)
        if self.send_free == 0:
            if self.send_returned:
                raise Ambiguous("SEND that needs a credit returned in this phase")
            return self._error(NO_CREDIT, qp=number)
        self.send_free -= 1
        iu = b"".join(w.to_bytes(16, "little") for w in words[1:])[:length]
        self._join(number, "dsc")
        self.qps[number].queue.append(("send", {"payload": iu}))
        self._dispatch()
        return None

    # dispatch

    def _dispatch(self):
        progress = True
        while progress:
            progress = False
            for number in sorted(self.qps):
                if self._leave(number):
                    progress = True

    def _leave(self, number):
        qp = self.qps[number]
        if not qp.queue:
            return False
        kind, message = qp.queue[0]
        attrs = qp.attrs
        if kind == "setup":
            qp.queue.popleft()
            qp.attrs = message
            qp.setup_queued = False
            qp.setup_phase = self.phase
            self._setup_done(number)
            return True
        if kind == "read":
            if number not in self.auto_read_done and qp.open_reads >= attrs["depth"]:
                return False
            qp.queue.popleft()
            if number not in self.auto_read_done:
                qp.open_reads += 1
            exchange = message["exchange"]
            exchange.read_queued = False
            exchange.read_left_phase = self.phase
            count = max(1, -(-message["length"] // attrs["mtu"]))
            self._packet(number, attrs["dqpn"], packet_bytes(
                OP_READ_REQUEST, attrs["sl"], attrs["dlid"], self.slid, self.pkey,
                attrs["dqpn"], qp.next_psn,
                reth=(message["va"], message["rkey"], message["length"])))
            qp.next_psn = (qp.next_psn + count) & 0xFFFFFF
            return True
        qp.queue.popleft()
        if kind == "send":
            self._packet(number, attrs["dqpn"], packet_bytes(
                OP_SEND_ONLY, attrs["sl"], attrs["dlid"], self.slid, self.pkey,
                attrs["dqpn"], qp.next_psn, payload=message["payload"]))
            qp.next_psn = (qp.next_psn + 1) & 0xFFFFFF
            self.send_returned += 1
            word = place(DOUT_SEND_DONE, 127, 124) | place(number, 122, 116)
            self._descriptor(CLASS_SEND_DONE, [word], [bits_mask(127, 124) | bits_mask(122, 116)])
            return True
        self._write(number, qp, attrs, message)
        return True

    def _write(self, number, qp, attrs, message):
        payload = message["payload"]
        mtu = attrs["mtu"]
        pieces = [payload[start:start + mtu] for start in range(0, len(payload), mtu)]
        for index, piece in enumerate(pieces):
            first = index == 0
            last = index == len(pieces) - 1
            if first and last:
                opcode = OP_WRITE_ONLY
            elif first:
                opcode = OP_WRITE_FIRST
            elif last:
                opcode = OP_WRITE_LAST
            else:
                opcode = OP_WRITE_MIDDLE
            reth = (message["va"], message["rkey"], len(payload)) if first else None
            self._packet(number, attrs["dqpn"], packet_bytes(
                opcode, attrs["sl"], attrs["dlid"], self.slid, self.pkey, attrs["dqpn"],
                qp.next_psn, payload=piece, reth=reth))
            qp.next_psn = (qp.next_psn + 1) & 0xFFFFFF

    # command processor reactions

    def set_auto_read_done(self, qp, enabled=True):
        if enabled:
            self.auto_read_done.add(qp)
        else:
            self.auto_read_done.discard(qp)
        self._dispatch()
