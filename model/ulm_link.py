"""Link layer reference: link words, CRC-16, frames, sequence numbers, credits and replay."""

import argparse
import binascii
import os
import random
import sys
from collections import deque
from dataclasses import dataclass

SEQ_MODULUS = 32
MAX_OUTSTANDING = 13
DUPLICATE_RANGE = 16
MAX_PAYLOAD = 36
AFC_CREDIT_STEP = 16
RXQ_DEPTH = 128
CREDIT_MODULUS = 1 << 16

SOF = 0xFB
EOF = 0xFD
AFC = 0x5C
NAC = 0x9C
INIT_REQ = 0x3C
INIT_ACK = 0x7C
IDLE = 0xBC
ALIGN = 0xF7

CONTROL_NAMES = {
    SOF: "header",
    EOF: "trailer",
    AFC: "afc",
    NAC: "nac",
    INIT_REQ: "init_req",
    INIT_ACK: "init_ack",
    IDLE: "idle",
}
ALIGN_DATA = 0xF7F7F7F7F7F7F7F7


# CRC-16
def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def word_bytes(data):
    return data.to_bytes(8, "little")


@dataclass(frozen=True)
class Word:
    data: int
    flags: int

    def line(self):
        return f"{self.data:016x}{self.flags:02x}"


@dataclass(frozen=True)
class Decoded:
    kind: str
    seq: int = 0
    length: int = 0
    error: bool = False
    crc: int = 0
    limit: int = 0
    reason: str = ""


# Encoding
def header(seq, length, error=False):
    assert 0 <= seq < SEQ_MODULUS
    assert 1 <= length <= MAX_PAYLOAD
    data = SOF | seq << 8 | int(error) << 13 | length << 16
    return Word(data, 0x01)


def payload(data):
    return Word(data & ((1 << 64) - 1), 0x00)


def trailer(crc):
    return Word(EOF | crc << 48, 0x01)


# Bits 12:8 hold the acknowledged sequence number of an AFC or NAC and the
# initialisation number of an INIT_REQ or INIT_ACK.
def control(code, seq=0, limit=0):
    assert code in (AFC, NAC, INIT_REQ, INIT_ACK)
    assert 0 <= seq < SEQ_MODULUS and 0 <= limit < CREDIT_MODULUS
    data = code | seq << 8 | limit << 16
    crc = crc16(word_bytes(data)[:6])
    return Word(data | crc << 48, 0x01)


def idle():
    return Word(IDLE, 0x01)


def align():
    return Word(ALIGN_DATA, 0xFF)


def frame_crc(words):
    crc = 0xFFFF
    for word in words:
        crc = crc16(word_bytes(word.data), crc)
    return crc


def frame(seq, payload_data, error=False):
    words = [header(seq, len(payload_data), error)]
    words += [payload(data) for data in payload_data]
    return words + [trailer(frame_crc(words))]


# Decoding
# Reserved bits of a header, trailer or IDLE are not checked, since the
# specification's list of bad words does not name them, and a payload word
# must have all flags 0.
def decode(word):
    data = word.data
    code = data & 0xFF
    if word.flags == 0xFF and data == ALIGN_DATA:
        return Decoded("align")
    if word.flags == 0x00:
        return Decoded("payload")
    if word.flags & 0x01 == 0:
        return Decoded("bad", reason="payload word with control flags")
    if code not in CONTROL_NAMES:
        return Decoded("bad", reason="unknown control byte")
    if word.flags != 0x01:
        return Decoded("bad", reason="control word with other flags set")
    kind = CONTROL_NAMES[code]
    seq = data >> 8 & 0x1F
    if kind == "header":
        return Decoded(kind, seq=seq, error=bool(data >> 13 & 1), length=data >> 16 & 0x3F)
    if kind == "trailer":
        return Decoded(kind, crc=data >> 48)
    if kind == "idle":
        return Decoded(kind)
    if crc16(word_bytes(data)[:6]) != data >> 48:
        return Decoded("bad", reason="control word CRC")
    return Decoded(kind, seq=seq, limit=data >> 16 & 0xFFFF, crc=data >> 48)


@dataclass
class ReceivedFrame:
    seq: int
    error: bool
    payload: list
    good: bool
    reason: str = ""


class FrameParser:
    """Splits a word stream into frames and control words."""

    def __init__(self):
        self.open = None
        self.words = []
        self.bad_words = 0

    def push(self, word):
        """Returns a list of events: ("frame", ReceivedFrame) or (kind, Decoded)."""
        decoded = decode(word)
        events = []
        if decoded.kind == "bad":
            self.bad_words += 1
            if self.open is not None:
                events.append(("frame", self._close(False, "cut by a bad word")))
            return events
        if decoded.kind == "header":
            if self.open is not None:
                events.append(("frame", self._close(False, "cut by a header")))
            self.open = decoded
            self.words = [word]
            return events
        if decoded.kind == "payload":
            if self.open is None:
                self.bad_words += 1
            else:
                self.words.append(word)
            return events
        if decoded.kind == "trailer":
            if self.open is None:
                self.bad_words += 1
                return events
            count = len(self.words) - 1
            if not 1 <= self.open.length <= MAX_PAYLOAD or self.open.length != count:
                events.append(("frame", self._close(False, "length")))
            elif frame_crc(self.words) != decoded.crc:
                events.append(("frame", self._close(False, "CRC")))
            else:
                events.append(("frame", self._close(True)))
            return events
        events.append((decoded.kind, decoded))
        return events

    def _close(self, good, reason=""):
        received = ReceivedFrame(self.open.seq, self.open.error,
                                 [word.data for word in self.words[1:]], good, reason)
        self.open = None
        self.words = []
        return received


# Link protocol
def seq_distance(newer, older):
    return (newer - older) % SEQ_MODULUS


def credit_room(limit, used):
    difference = (limit - used) % CREDIT_MODULUS
    return difference - CREDIT_MODULUS if difference >= CREDIT_MODULUS // 2 else difference


class Sender:
    """Sequence numbers, credits and replay of one direction's sending end."""

    def __init__(self, limit=0):
        self.reset(limit)

    def reset(self, limit):
        self.acked = SEQ_MODULUS - 1
        self.outstanding = deque()
        self.used = 0
        self.limit = limit
        self.replay_next = None
        self.replays = 0

    @property
    def next_seq(self):
        return (self.acked + 1 + len(self.outstanding)) % SEQ_MODULUS

    def may_start(self, length):
        return (len(self.outstanding) < MAX_OUTSTANDING and self.replay_next is None
                and credit_room(self.limit, self.used) >= length)

    def start(self, payload_data, error=False):
        assert self.may_start(len(payload_data))
        seq = self.next_seq
        self.outstanding.append((seq, list(payload_data), error))
        self.used = (self.used + len(payload_data)) % CREDIT_MODULUS
        return frame(seq, payload_data, error)

    def next_replay(self):
        """Words of the next replayed frame, or None when no replay runs."""
        if self.replay_next is None:
            return None
        seq, payload_data, error = self.outstanding[self.replay_next]
        self.replay_next += 1
        if self.replay_next == len(self.outstanding):
            self.replay_next = None
        return frame(seq, payload_data, error)

    # The credit limit of every good AFC or NAC is taken, and a NAC naming the
    # last acknowledged frame starts a replay: a stale acknowledgement would
    # otherwise hold back freed credit for good and leave a bad frame to the
    # replay timer.
    def acknowledge(self, seq, limit, nac):
        self.limit = limit
        count = seq_distance(seq, self.acked)
        freed = 0
        if 1 <= count <= len(self.outstanding):
            for _ in range(count):
                self.outstanding.popleft()
            self.acked = seq
            freed = count
            if self.replay_next is not None:
                self.replay_next = max(0, self.replay_next - count)
        if nac and (freed or count == 0) and self.outstanding:
            self.replay_next = 0
            self.replays += 1
        if self.replay_next is not None and self.replay_next >= len(self.outstanding):
            self.replay_next = None
        return freed

    def replay_timer(self):
        if self.outstanding:
            self.replay_next = 0
            self.replays += 1


class Receiver:
    """Sequence check, AFC and NAC requests and credit limit of one direction's receiving end."""

    def __init__(self, depth=RXQ_DEPTH):
        self.depth = depth
        self.queue = deque()
        self.reset()

    # Words still queued at initialisation are not counted when delivered,
    # so that the new credit limit never passes the free space.
    def reset(self):
        self.expected = 0
        self.nac_sent = False
        self.nac_repeated = False
        self.afc_due = False
        self.nac_due = False
        self.delivered = 0
        self.backlog = len(self.queue)
        self.free_at_init = self.depth - self.backlog
        self.last_limit = self.limit

    @property
    def limit(self):
        return (self.delivered + self.free_at_init) % CREDIT_MODULUS

    def receive(self, received):
        """Returns "commit", "duplicate" or "drop"."""
        behind = seq_distance(self.expected, received.seq)
        if received.good and received.seq == self.expected:
            assert len(self.queue) + len(received.payload) <= self.depth, "RX queue overrun"
            for index, data in enumerate(received.payload):
                last = index == len(received.payload) - 1
                self.queue.append((data, last, received.error and last))
            self.expected = (self.expected + 1) % SEQ_MODULUS
            self.afc_due = True
            self.nac_due = False
            self.nac_sent = False
            self.nac_repeated = False
            return "commit"
        if received.good and 1 <= behind <= DUPLICATE_RANGE:
            self.afc_due = True
            return "duplicate"
        if not self.nac_sent:
            self.nac_due = True
        return "drop"

    def deliver(self):
        data, last, error = self.queue.popleft()
        if self.backlog:
            self.backlog -= 1
        else:
            self.delivered = (self.delivered + 1) % CREDIT_MODULUS
        return data, last, error

    def ack_due(self):
        freed = (self.limit - self.last_limit) % CREDIT_MODULUS
        return self.afc_due or self.nac_due or freed >= AFC_CREDIT_STEP

    def ack_word(self, nac=None):
        if nac is None:
            nac = self.nac_due
        if nac:
            self.nac_sent = True
        self.afc_due = False
        self.nac_due = False
        self.last_limit = self.limit
        code = NAC if nac else AFC
        return control(code, (self.expected - 1) % SEQ_MODULUS, self.limit)

    # The timer repeats a NAC once only, so that a NAC for a frame that never
    # comes does not go on for ever on an idle link.
    def afc_timer(self):
        nac = self.nac_sent and not self.nac_repeated
        if nac:
            self.nac_repeated = True
        return self.ack_word(nac)


class PortInit:
    """The port's side of link initialisation: the number of its INIT_REQ and the INIT_ACK it takes."""

    def __init__(self, count=0):
        self.count = count
        self.up = False

    # Every port reset steps the count, so an INIT_ACK that answered the
    # INIT_REQ of an earlier initialisation carries another number.
    def reset(self):
        self.count = (self.count + 1) % 256
        self.up = False

    @property
    def number(self):
        return self.count % SEQ_MODULUS

    def init_req(self, limit):
        return control(INIT_REQ, self.number, limit)

    def take(self, decoded):
        """True when an INIT_ACK brings the link up."""
        if decoded.kind != "init_ack" or self.up or decoded.seq != self.number:
            return False
        self.up = True
        return True


class DeviceInit:
    """The device's side of link initialisation: INIT_ACK, and no frame until the port is heard."""

    def __init__(self):
        self.number = None
        self.may_send = False

    # A repeated INIT_REQ still in flight would clear a frame sent after the
    # first INIT_ACK, so frames wait for an AFC, NAC or frame from the port.
    def take(self, kind, number=0, limit=0):
        """Returns the INIT_ACK that answers an INIT_REQ, else None."""
        if kind == "init_req":
            self.number = number
            self.may_send = False
            return control(INIT_ACK, number, limit)
        if kind in ("afc", "nac", "frame") and self.number is not None:
            self.may_send = True
        return None


def _initialise(delays):
    """Port resets and INIT_ACKs held back by the given delays; returns the words the port took."""
    port = PortInit()
    device = DeviceInit()
    taken = []
    in_flight = []
    for step, delay in enumerate(delays):
        if delay is None:
            port.reset()
            continue
        answer = device.take("init_req", port.number, 0x0040 + step)
        in_flight.append((delay, answer))
        in_flight.sort(key=lambda item: item[0])
        while in_flight and in_flight[0][0] <= step:
            _, word = in_flight.pop(0)
            if port.take(decode(word)):
                taken.append(decode(word))
    for _, word in in_flight:
        if port.take(decode(word)):
            taken.append(decode(word))
    return port, device, taken


# Self-test
def _simulate(seed, frames=400, loss=0.05, corrupt=0.05):
    """One direction over a lossy channel with both timers, returns the delivered payloads."""
    rng = random.Random(seed)
    receiver = Receiver()
    sender = Sender(receiver.limit)
    parser = FrameParser()
    forward = deque()
    backward = deque()
    sent = [[rng.getrandbits(64) for _ in range(1 + rng.getrandbits(8) % MAX_PAYLOAD)]
            for _ in range(frames)]
    delivered = []
    current = []
    next_frame = 0
    for _ in range(200000):
        if len(delivered) == frames:
            break
        words = sender.next_replay()
        if words is None and next_frame < frames and sender.may_start(len(sent[next_frame])):
            words = sender.start(sent[next_frame])
            next_frame += 1
        for word in words or []:
            if rng.random() < loss / len(words):
                continue
            if rng.random() < corrupt / len(words):
                word = Word(word.data ^ 1 << rng.getrandbits(6), word.flags)
            forward.append(word)
        while forward:
            for kind, event in parser.push(forward.popleft()):
                if kind == "frame":
                    receiver.receive(event)
        while receiver.queue and rng.random() < 0.7:
            data, last, _ = receiver.deliver()
            current.append(data)
            if last:
                delivered.append(current)
                current = []
        if receiver.ack_due():
            backward.append(receiver.ack_word())
        elif rng.random() < 0.02:
            backward.append(receiver.afc_timer())
        if rng.random() < 0.02:
            sender.replay_timer()
        while backward:
            word = backward.popleft()
            if rng.random() < loss:
                continue
            decoded = decode(word)
            if decoded.kind in ("afc", "nac"):
                sender.acknowledge(decoded.seq, decoded.limit, decoded.kind == "nac")
    return sent, delivered


def self_test():
    failures = []

    def check(condition, what):
        if not condition:
            failures.append(what)

    check(crc16(b"123456789") == 0x29B1, "CRC check value of 123456789")
    rng = random.Random(1)
    for length in range(1, 300, 7):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        check(crc16(data) == binascii.crc_hqx(data, 0xFFFF),
              f"CRC against binascii, {length} bytes")

    for seq in range(SEQ_MODULUS):
        for length in (1, 2, 17, MAX_PAYLOAD):
            for error in (False, True):
                got = decode(header(seq, length, error))
                check(got == Decoded("header", seq=seq, length=length, error=error),
                      f"header {seq} {length} {error}")
        for code, kind in ((AFC, "afc"), (NAC, "nac")):
            for limit in (0, 1, 0x8000, 0xFFFF):
                word = control(code, seq, limit)
                got = decode(word)
                check(got.kind == kind and got.seq == seq and got.limit == limit,
                      f"{kind} {seq} {limit}")
                broken = Word(word.data ^ 1 << 48 + seq % 16, word.flags)
                check(decode(broken).kind == "bad", f"{kind} with a bad CRC")
                check(decode(Word(word.data, 0x03)).kind == "bad", f"{kind} with flags 0x03")
    for code, kind in ((INIT_REQ, "init_req"), (INIT_ACK, "init_ack")):
        for number in range(SEQ_MODULUS):
            for limit in (0, RXQ_DEPTH, 0xFFFF):
                got = decode(control(code, number, limit))
                check(got.kind == kind and got.seq == number and got.limit == limit,
                      f"{kind} {number} {limit}")

    # Initialisation: a repeated INIT_REQ, and a stale INIT_ACK after a second reset
    port, device, taken = _initialise([5, 6])
    check(len(taken) == 1 and port.up and taken[0].limit == 0x0040,
          "port comes up once on the first of two INIT_ACKs")
    check(not device.may_send, "device sends no frame before the port is heard")
    device.take("afc")
    check(device.may_send, "device sends frames after the port's AFC")
    port, device, taken = _initialise([None, 9, None, 3])
    check(len(taken) == 1 and taken[0].seq == 2 and taken[0].limit == 0x0043,
          "port ignores the INIT_ACK of the initialisation before its reset")
    port = PortInit(count=255)
    number = port.number
    port.reset()
    check(port.number != number, "initialisation number changes when the count wraps")

    # Credit limit at initialisation is the free queue space
    receiver = Receiver()
    receiver.receive(ReceivedFrame(0, False, [1] * 20, True))
    receiver.reset()
    check(receiver.limit == RXQ_DEPTH - 20, "INIT credit limit with 20 words queued")
    for _ in range(20):
        receiver.deliver()
    check(receiver.limit == RXQ_DEPTH - 20, "backlog words are not counted when delivered")
    receiver.receive(ReceivedFrame(0, False, [2] * (RXQ_DEPTH - 20), True))
    check(len(receiver.queue) == RXQ_DEPTH - 20, "frame of the free space committed")

    # Stale acknowledgement delivers its credit, a NAC naming the last acknowledged frame replays
    sender = Sender(8)
    sender.start([1] * 8)
    sender.acknowledge(0, 8, False)
    check(not sender.may_start(4), "no credit for a second frame")
    sender.acknowledge(0, 24, False)
    check(sender.may_start(4), "stale AFC delivers its credit limit")
    sender.start([2] * 4)
    sender.acknowledge(0, 24, True)
    check(sender.replay_next == 0 and sender.replays == 1, "NAC naming the last acknowledged frame replays")

    # The AFC timer repeats a NAC once
    receiver = Receiver()
    receiver.receive(ReceivedFrame(5, False, [1], False))
    kinds = [decode(receiver.ack_word()).kind]
    kinds += [decode(receiver.afc_timer()).kind for _ in range(10)]
    check(kinds == ["nac", "nac"] + ["afc"] * 9, "AFC timer after a NAC: " + " ".join(kinds))
    for crc in (0, 0x29B1, 0xFFFF):
        check(decode(trailer(crc)) == Decoded("trailer", crc=crc), f"trailer {crc:04x}")
    check(decode(idle()).kind == "idle", "IDLE")
    check(decode(align()).kind == "align", "ALIGN")
    check(decode(payload(ALIGN_DATA)).kind == "payload", "payload equal to ALIGN data")
    check(decode(Word(0x11, 0x01)).kind == "bad", "unknown control byte")
    check(decode(Word(0, 0x10)).kind == "bad", "payload with a control flag")

    parser = FrameParser()
    words = frame(5, [0x0123456789ABCDEF, 0, (1 << 64) - 1], error=True)
    events = [event for word in words for event in parser.push(word)]
    check(len(events) == 1 and events[0][1].good and events[0][1].error, "frame round trip")
    words[2] = Word(words[2].data ^ 1 << 40, 0)
    events = [event for word in words for event in parser.push(word)]
    check(len(events) == 1 and not events[0][1].good, "frame with a flipped payload bit")

    for seed in range(4):
        try:
            sent, delivered = _simulate(seed)
            check(sent == delivered, f"lossy link, seed {seed}")
        except AssertionError as error:
            check(False, f"lossy link, seed {seed}: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"self-test failed, {len(failures)} checks")
        return 1
    print("self-test passed")
    return 0


# Vectors
def _payload_pattern(rng, index, word):
    kind = index % 5
    if kind == 0:
        return rng.getrandbits(64)
    if kind == 1:
        return 0
    if kind == 2:
        return (1 << 64) - 1
    if kind == 3:
        return 1 << (index + word) % 64
    return (index << 32 | word) * 0x0101010101010101 & ((1 << 64) - 1)


def write_vectors(directory, frames=300):
    rng = random.Random(20260)
    os.makedirs(directory, exist_ok=True)
    generator = "python3 -m model.ulm_link --write tests/cases"

    lines = []
    for index in range(frames):
        length = index + 1 if index < MAX_PAYLOAD else 1 + rng.getrandbits(8) % MAX_PAYLOAD
        data = [_payload_pattern(rng, index, word) for word in range(length)]
        lines += [word.line() for word in frame(index % SEQ_MODULUS, data, error=index % 7 == 3)]
    with open(os.path.join(directory, "model_crc.hex"), "w") as out:
        out.write(f"// {generator}: {frames} frames in the {len(lines)} lines that follow, "
                  "each {data[63:0], flags[7:0]}; a frame is a header, the payload words "
                  "that its bits 21:16 count, and a trailer with the CRC\n")
        out.write("\n".join(lines) + "\n")

    lines = []
    limits = [0x0000, 0xFFFF, 0x0040, 0x8000]
    for code in (AFC, NAC, INIT_REQ, INIT_ACK):
        for index in range(64):
            limit = limits[index] if index < len(limits) else rng.getrandbits(16)
            lines.append(control(code, index % SEQ_MODULUS, limit).line())
    with open(os.path.join(directory, "model_ctrl.hex"), "w") as out:
        out.write(f"// {generator}: the {len(lines)} lines that follow, each "
                  "{data[63:0], flags[7:0]}, are 64 each of AFC, NAC, INIT_REQ and "
                  "INIT_ACK with sequence or initialisation numbers 0 to 31 twice in bits "
                  "12:8 and their CRCs in bits 63:48\n")
        out.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--write", metavar="DIR", help="write model_crc.hex and model_ctrl.hex")
    args = parser.parse_args(argv)
    if not args.self_test and not args.write:
        parser.error("give --self-test or --write DIR")
    status = 0
    if args.self_test:
        status = self_test()
    if args.write and status == 0:
        write_vectors(args.write)
    return status


if __name__ == "__main__":
    sys.exit(main())
