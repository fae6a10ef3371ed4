#!/usr/bin/env python3
"""Reference model of the link transport layer: flit format, CRC, packer and link rules."""

import sys
import zlib
from collections import deque
from dataclasses import dataclass, field

FLIT_WORDS = 16
FLIT_SLOTS = 14
NUM_VC = 4
WINDOW = 32
LAST_GOOD_START = 255
EPOCH_SIZE = 16
WORD_MASK = (1 << 128) - 1

TYPE_RESERVED = 0
TYPE_DATA = 1
TYPE_CONTROL = 2
TYPE_INIT = 3

# header bit map
TYPE_LSB = 0
SEQ_LSB = 8
ACK_LSB = 16
NAK_BIT = 24
EPOCH_LSB = 28
ECHO_LSB = 32
ECHO_VALID_BIT = 36
CREDIT_LSB = 40
DESC_LSB = 72
RESERVED_MASK = (0x3F << 2) | (0x7 << 25) | (0x7 << 37)

LINK_INIT = "INIT"
LINK_UP = "UP"


class ProtocolError(Exception):
    """A rule of the link was broken (a reference check, not a link event)."""


@dataclass(frozen=True)
class Descriptor:
    vc: int
    last: bool


@dataclass
class Header:
    kind: int = TYPE_CONTROL
    seq: int = 0
    ack: int = LAST_GOOD_START
    nak: bool = False
    epoch: int = 0
    echo: int = 0
    echo_valid: bool = False
    credits: tuple = (0, 0, 0, 0)
    slots: tuple = (None,) * FLIT_SLOTS


def pack_header(h):
    word = (h.kind & 3) << TYPE_LSB
    word |= (h.seq & 0xFF) << SEQ_LSB
    word |= (h.ack & 0xFF) << ACK_LSB
    word |= int(h.nak) << NAK_BIT
    word |= (h.epoch & 0xF) << EPOCH_LSB
    word |= (h.echo & 0xF) << ECHO_LSB
    word |= int(h.echo_valid) << ECHO_VALID_BIT
    for v, count in enumerate(h.credits):
        word |= (count & 0xFF) << (CREDIT_LSB + 8 * v)
    for s, desc in enumerate(h.slots):
        if desc is not None:
            nibble = 1 | (desc.vc & 3) << 1 | int(desc.last) << 3
            word |= nibble << (DESC_LSB + 4 * s)
    return word


def unpack_header(word):
    slots = []
    for s in range(FLIT_SLOTS):
        nibble = (word >> (DESC_LSB + 4 * s)) & 0xF
        slots.append(Descriptor((nibble >> 1) & 3, bool(nibble & 8)) if nibble & 1 else None)
    return Header(
        kind=(word >> TYPE_LSB) & 3,
        seq=(word >> SEQ_LSB) & 0xFF,
        ack=(word >> ACK_LSB) & 0xFF,
        nak=bool((word >> NAK_BIT) & 1),
        epoch=(word >> EPOCH_LSB) & 0xF,
        echo=(word >> ECHO_LSB) & 0xF,
        echo_valid=bool((word >> ECHO_VALID_BIT) & 1),
        credits=tuple((word >> (CREDIT_LSB + 8 * v)) & 0xFF for v in range(NUM_VC)),
        slots=tuple(slots),
    )


def word_bytes(word):
    return (word & WORD_MASK).to_bytes(16, "little")


def flit_crc(words):
    return zlib.crc32(b"".join(word_bytes(w) for w in words[:15]))


def make_flit(header, slot_words=()):
    words = [pack_header(header)] + list(slot_words) + [0] * (FLIT_SLOTS - len(slot_words))
    return words + [flit_crc(words)]


def crc_good(words):
    return len(words) == FLIT_WORDS and words[15] & 0xFFFFFFFF == flit_crc(words)


# packer

@dataclass
class Source:
    queue: deque = field(default_factory=deque)
    discarding: bool = False


class Packer:
    """Slots from unicast and multicast sources, checked against cumulative far credits."""

    def __init__(self):
        self.unicast = [Source() for _ in range(NUM_VC)]
        self.multicast = Source()
        self.far_count = [0] * NUM_VC
        self.used = [0] * NUM_VC
        self.owner = [None] * NUM_VC
        self.next_vc = 0

    def offer(self, vc, data, last, multicast=False):
        source = self.multicast if multicast else self.unicast[vc]
        if source.discarding:
            source.discarding = not last
            return
        source.queue.append((vc, data, last))

    def available(self, vc):
        return (self.far_count[vc] - self.used[vc]) % 256

    def set_far_counts(self, counts):
        self.far_count = list(counts)

    def _head(self, vc):
        if self.owner[vc] is not None:
            candidates = [self.owner[vc]]
        else:
            candidates = [self.unicast[vc], self.multicast]
        for source in candidates:
            if source.queue and source.queue[0][0] == vc:
                return source
        return None

    def pack(self, limit=FLIT_SLOTS):
        """Return up to `limit` slots as (vc, data, last), round robin over VCs with credit."""
        slots = []
        while len(slots) < limit:
            for step in range(NUM_VC):
                vc = (self.next_vc + step) % NUM_VC
                source = self._head(vc)
                if source is not None and self.available(vc) > 0:
                    break
            else:
                break
            _, data, last = source.queue.popleft()
            self.used[vc] = (self.used[vc] + 1) % 256
            self.owner[vc] = None if last else source
            slots.append((vc, data, last))
            self.next_vc = (vc + 1) % NUM_VC
        return slots

    def link_reset(self):
        self.far_count = [0] * NUM_VC
        self.used = [0] * NUM_VC
        for vc, source in enumerate(self.owner):
            if source is not None:
                while source.queue and source.queue[0][0] == vc:
                    _, _, last = source.queue.popleft()
                    if last:
                        break
                else:
                    source.discarding = True
                self.owner[vc] = None


# link

def sequence_class(seq, last_good):
    distance = (seq - last_good) % 256
    if distance == 1:
        return "accept"
    if 2 <= distance <= 127:
        return "ahead"
    return "duplicate"


class Port:
    """One end of a link, flit by flit. Time is left to the caller (timeouts, keepalives)."""

    def __init__(self, replay_limit=8, silence_limit=0):
        self.replay_limit = replay_limit
        self.silence_limit = silence_limit
        self.epoch = 0
        self.far_epoch = None
        self.balance = [0] * NUM_VC
        self.packer = Packer()
        self.delivered = []
        self.aborts = []
        self.egress = []
        self.open = [False] * NUM_VC
        self.link_resets = 0
        self._clear()

    # link reset and re-init

    def _clear(self):
        self.state = LINK_INIT
        self.window = deque()
        self.next_seq = 0
        self.last_acked = LAST_GOOD_START
        self.send = 0
        self.sent_high = 0
        self.timeouts_in_row = 0
        self.silent_intervals = 0
        self.update_due = False
        self.nak_due = False
        self.last_good = LAST_GOOD_START
        self.nak_sent = False
        self.advertised = [b % 256 for b in self.balance]
        self.packer.link_reset()
        for vc in range(NUM_VC):
            if self.open[vc]:
                self.aborts.append(vc)
                self.egress.append(("abort", vc, None, None))
                self.open[vc] = False

    def link_reset(self):
        self.epoch = (self.epoch + 1) % EPOCH_SIZE
        self.far_epoch = None
        self.link_resets += 1
        self._clear()

    @property
    def link_up(self):
        return self.state == LINK_UP

    # crossbar side

    def crossbar_credit(self, vc):
        if self.balance[vc] >= 255:
            raise ProtocolError(f"crossbar granted more than 255 credits on VC {vc}")
        self.balance[vc] += 1
        self.advertised[vc] = (self.advertised[vc] + 1) % 256
        if self.link_up:
            self.update_due = True

    def _deliver(self, vc, data, last):
        if self.balance[vc] == 0:
            raise ProtocolError(f"slot delivered on VC {vc} without a crossbar credit")
        self.balance[vc] -= 1
        self.open[vc] = not last
        self.delivered.append((vc, data, last))
        self.egress.append(("slot", vc, data, last))

    # transmit

    def _header(self, kind, seq=0, slots=(None,) * FLIT_SLOTS):
        header = Header(
            kind=kind,
            seq=seq,
            epoch=self.epoch,
            echo=self.far_epoch if self.far_epoch is not None else 0,
            echo_valid=self.far_epoch is not None,
            credits=tuple(self.advertised),
            slots=slots,
        )
        if kind != TYPE_INIT:
            header.ack = self.last_good
            header.nak = self.nak_due
            self.update_due = False
            self.nak_due = False
        return header

    def next_flit(self, keepalive=False):
        """The flit the port sends next, or None when it has nothing to send."""
        if self.state == LINK_INIT:
            return make_flit(self._header(TYPE_INIT))
        if self.send == len(self.window) and len(self.window) < WINDOW:
            slots = self.packer.pack()
            if slots:
                self.window.append((self.next_seq, slots))
                self.next_seq = (self.next_seq + 1) % 256
        if self.send < len(self.window):
            seq, slots = self.window[self.send]
            self.send += 1
            self.sent_high = max(self.sent_high, self.send)
            descriptors = tuple(Descriptor(vc, last) for vc, _, last in slots)
            descriptors += (None,) * (FLIT_SLOTS - len(descriptors))
            return make_flit(self._header(TYPE_DATA, seq, descriptors), [data for _, data, _ in slots])
        if self.update_due or self.nak_due or keepalive:
            return make_flit(self._header(TYPE_CONTROL))
        return None

    def timeout(self):
        """The oldest unacknowledged flit timed out. Returns True on a replay-limit reset."""
        if not self.link_up or not self.window:
            return False
        self.timeouts_in_row += 1
        if self.timeouts_in_row >= self.replay_limit:
            self.link_reset()
            return True
        self.send = 0
        return False

    def keepalive_interval(self):
        """A keepalive interval passed. With a silence limit, a silent far end takes the link down."""
        if not self.link_up or not self.silence_limit:
            return False
        self.silent_intervals += 1
        if self.silent_intervals >= self.silence_limit:
            self.link_reset()
            return True
        return False

    # receive

    def _apply_header(self, h):
        acked = (h.ack - self.last_acked) % 256
        if acked > self.sent_high:
            raise ProtocolError(f"acknowledge of seq {h.ack} names a flit never sent")
        if acked:
            for _ in range(acked):
                self.window.popleft()
            self.last_acked = h.ack
            self.send = max(self.send - acked, 0)
            self.sent_high -= acked
            self.timeouts_in_row = 0
        if h.nak:
            self.send = 0
        self.packer.set_far_counts(h.credits)
        self.silent_intervals = 0

    def receive(self, words):
        """Take one flit from the PCS. Returns what happened to it."""
        if not crc_good(words):
            if self.link_up and not self.nak_sent:
                self.nak_due = True
                self.nak_sent = True
            return "bad"
        h = unpack_header(words[0])
        if h.kind == TYPE_RESERVED:
            return "reserved"

        if h.kind == TYPE_INIT and (self.far_epoch is None or h.epoch != self.far_epoch):
            self.far_epoch = h.epoch
            if self.link_up:
                self._clear()
                return "re-init"
        if h.kind == TYPE_INIT and self.link_up:
            return "repeat"
        if self.far_epoch is None or h.epoch != self.far_epoch or not h.echo_valid or h.echo != self.epoch:
            return "stale"
        if self.state == LINK_INIT:
            self.state = LINK_UP
            self.update_due = True

        self._apply_header(h)
        if h.kind != TYPE_DATA:
            return "used"

        verdict = sequence_class(h.seq, self.last_good)
        if verdict == "accept":
            for s, desc in enumerate(h.slots):
                if desc is not None:
                    self._deliver(desc.vc, words[1 + s], desc.last)
            self.last_good = h.seq
            self.nak_sent = False
            self.update_due = True
        elif verdict == "ahead":
            if not self.nak_sent:
                self.nak_due = True
                self.nak_sent = True
        else:
            self.update_due = True
        return verdict




# CRC vectors for the testbench

def vector_flits():
    """Fixed flits whose CRC the testbench checks: header words and slot patterns."""
    first = Header(kind=TYPE_INIT, epoch=1, credits=(2, 0, 0, 0))
    second = Header(
        kind=TYPE_DATA, seq=0x5A, ack=0xC3, nak=True, epoch=0x9, echo=0x6, echo_valid=True,
        credits=(0x11, 0x22, 0x33, 0x44),
        slots=tuple(Descriptor(s % 4, s % 3 == 2) for s in range(FLIT_SLOTS)),
    )
    third = Header(kind=TYPE_CONTROL, ack=0xFF, epoch=0xF, echo=0xE, echo_valid=True,
                   credits=(0xFF, 0x00, 0x80, 0x01))
    patterns = [
        [],
        [int.from_bytes(bytes((16 * s + b) & 0xFF for b in range(16)), "little") for s in range(FLIT_SLOTS)],
        [WORD_MASK if s % 2 else 0 for s in range(FLIT_SLOTS)],
    ]
    return [make_flit(h, p) for h, p in zip((first, second, third), patterns)]


def write_vectors(stream):
    stream.write("# CRC-32 vectors generated by model/ltl_ref.py: W0 to W14 in hex, then the CRC\n")
    for words in vector_flits():
        stream.write(" ".join(f"{w:032x}" for w in words[:15]) + f" {words[15]:08x}\n")


if __name__ == "__main__":
    if sys.argv[1:] == ["--vectors"]:
        write_vectors(sys.stdout)
    else:
        sys.exit("usage: ltl_ref.py --vectors")
