#!/usr/bin/env python3
# Lumut-FH testbench case generator

import argparse
import filecmp
import os
import random
import shutil
import sys
from dataclasses import dataclass, field

sys.dont_write_bytecode = True

import lumut_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "model")

CYCLE_PS = 853.333
SWEEP_CYCLES = 2100
AHB_WRITE_CYCLES = 12
DRAIN_CYCLES = 40

SESSION = b"0000004217"
SUBSCRIBED = (1, 2, 3, 7, 100, 777, 2047, 2048, 2049, 3000, 4095)
UNSUBSCRIBED = (0, 5, 6, 2050, 4094)

# Locates past the table whose low 12 bits select clean entries, so that they give the same counts
# whether or not the slice reads the table for them
WIDE_LOCATES = (4096 + 1, 0x8007, 0xFFFF)

# Instruments that no case looks up, free for the testbench's own subscription traffic
FREE_INSTRUMENTS = (range(1024, 1280), range(3072, 3328))

# Unhandled ITCH types with their body lengths
OTHER_TYPES = (
    ("S", 12), ("R", 39), ("H", 25), ("Y", 20), ("L", 26), ("V", 35), ("W", 12), ("K", 28),
    ("J", 35), ("h", 21), ("O", 48), ("Q", 40), ("B", 19), ("I", 50), ("N", 20),
)

# Field offsets and widths from the type byte
FIELDS = {
    "A": {"locate": (1, 2), "reference": (11, 8), "side": (19, 1), "shares": (20, 4), "price": (32, 4)},
    "F": {"locate": (1, 2), "reference": (11, 8), "side": (19, 1), "shares": (20, 4), "price": (32, 4)},
    "E": {"locate": (1, 2), "reference": (11, 8), "shares": (19, 4)},
    "C": {"locate": (1, 2), "reference": (11, 8), "shares": (19, 4), "price": (32, 4)},
    "X": {"locate": (1, 2), "reference": (11, 8), "shares": (19, 4)},
    "D": {"locate": (1, 2), "reference": (11, 8)},
    "U": {"locate": (1, 2), "reference": (11, 8), "new_reference": (19, 8), "shares": (27, 4), "price": (31, 4)},
    "P": {"locate": (1, 2), "reference": (11, 8), "side": (19, 1), "shares": (20, 4), "price": (32, 4)},
}


@dataclass
class Packet:
    data: bytes
    gap: int
    pacing: str
    messages: int


@dataclass
class Beat:
    idle: int
    last: int
    keep: int
    data: int

    def word(self):
        if self.idle >> 16:
            raise ValueError(f"{self.idle} idle cycles do not fit the beat word")
        return self.idle << 148 | self.last << 144 | self.keep << 128 | self.data


@dataclass
class Phase:
    setup: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    events: list = field(default_factory=list)
    counters: list = field(default_factory=list)
    cycles: int = 0
    looked_up: set = field(default_factory=set)


class RecordingSlice(model.LumutSlice):
    def __init__(self):
        super().__init__()
        self.looked_up = set()

    def subscribed(self, locate):
        self.looked_up.add(locate)
        return super().subscribed(locate)


class TokenBucket:
    def __init__(self, gbps):
        self.rate = gbps / 8 * CYCLE_PS / 1000
        self.credit = 16.0

    def wait(self, size):
        idle = 0
        while True:
            # Cap the credit at two beats to avoid bursts after a long packet gap
            self.credit = min(self.credit + self.rate, 32.0)
            if self.credit >= size:
                self.credit -= size
                return idle
            idle += 1


def framed(body, length=None):
    if length is None:
        length = len(body)
    return length.to_bytes(2, "big") + body


def key(bank, set_index, tag):
    return model.key_from(bank, set_index, tag)


class LivePool:
    def __init__(self):
        self.keys = []
        self.index = {}

    def add(self, value):
        if value not in self.index:
            self.index[value] = len(self.keys)
            self.keys.append(value)

    def remove(self, value):
        position = self.index.pop(value, None)
        if position is None:
            return
        last = self.keys.pop()
        if position < len(self.keys):
            self.keys[position] = last
            self.index[last] = position

    def track(self, events):
        for event in events:
            if event.action == model.ACTION_ADD:
                self.add(event.reference)
            elif event.action in (model.ACTION_EXECUTE, model.ACTION_CANCEL, model.ACTION_DELETE):
                if event.open_shares == 0:
                    self.remove(event.reference)

    def __len__(self):
        return len(self.keys)


class Case:
    def __init__(self, name, seed, content):
        self.name = name
        self.content = content
        self.rng = random.Random(seed)
        self.phases = []
        self.new_phase()

    def new_phase(self):
        self.phase = Phase()
        self.phases.append(self.phase)
        self.sequence = self.rng.randrange(1, 1 << 20)

    # Message bodies
    def body(self, kind, **values):
        body = bytearray(self.rng.randbytes(model.BODY_LENGTH[kind]))
        body[0] = ord(kind)
        if "side" in FIELDS[kind] and "side" not in values:
            values["side"] = self.rng.choice(b"BS")
        for name, value in values.items():
            offset, width = FIELDS[kind][name]
            body[offset:offset + width] = value.to_bytes(width, "big")
        return bytes(body)

    def price(self):
        if self.rng.random() < 0.05:
            return self.rng.choice((0, 1, 0xFFFFFFFF))
        return self.rng.randrange(10000, 5000000)

    def shares(self):
        if self.rng.random() < 0.03:
            return self.rng.choice((1, 0xFFFFFFFF))
        return self.rng.randrange(100, 20000)

    def add(self, reference, locate=None, kind="A", shares=None, price=None, side=None):
        values = {
            "locate": self.rng.choice(SUBSCRIBED) if locate is None else locate,
            "reference": reference,
            "shares": self.shares() if shares is None else shares,
            "price": self.price() if price is None else price,
        }
        if side is not None:
            values["side"] = side
        return framed(self.body(kind, **values))

    def update(self, kind, reference, shares=None):
        if kind == "D":
            return framed(self.body("D", reference=reference))
        if shares is None:
            shares = self.rng.randrange(1, 200)
        return framed(self.body(kind, reference=reference, shares=shares))

    def replace(self, reference, new_reference, shares=None, price=None):
        return framed(self.body(
            "U",
            reference=reference,
            new_reference=new_reference,
            shares=self.shares() if shares is None else shares,
            price=self.price() if price is None else price,
        ))

    def trade(self, locate=None, reference=None, shares=None, price=None):
        return framed(self.body(
            "P",
            locate=self.rng.choice(SUBSCRIBED) if locate is None else locate,
            reference=self.rng.getrandbits(64) if reference is None else reference,
            shares=self.shares() if shares is None else shares,
            price=self.price() if price is None else price,
        ))

    def other(self, kind=None, length=None):
        if kind is None:
            kind, length = self.rng.choice(OTHER_TYPES)
        return framed(bytes([ord(kind)]) + self.rng.randbytes(length - 1))

    # Registers
    def write(self, address, data):
        self.phase.setup.append((address, data))

    def subscribe(self, index, data=1):
        self.write(model.SUB_INDEX, index)
        self.write(model.SUB_DATA, data)
        self.write(model.SUB_CMD, model.SUB_WRITE)

    def subscribe_defaults(self):
        for index in SUBSCRIBED:
            self.subscribe(index)

    def session_check(self, session=SESSION):
        self.write(model.SESSION_HI, int.from_bytes(session[0:2], "big"))
        self.write(model.SESSION_MID, int.from_bytes(session[2:6], "big"))
        self.write(model.SESSION_LO, int.from_bytes(session[6:10], "big"))
        self.write(model.CTRL, 1)

    # Packets
    def packet(
        self, messages, sequence=None, count=None, session=SESSION, gap=0, pacing="full", advance=True, cut=None
    ):
        if count is None:
            count = len(messages)
        if sequence is None:
            sequence = self.sequence
        data = session + sequence.to_bytes(8, "big") + count.to_bytes(2, "big") + b"".join(messages)
        if cut is not None:
            data = data[:cut]
        if advance:
            self.sequence = sequence + (0 if count == model.END_OF_SESSION else count)
        self.phase.packets.append(Packet(data, gap, pacing, len(messages)))
        return data

    def raw_packet(self, data, gap=0, pacing="full", messages=0):
        self.phase.packets.append(Packet(bytes(data), gap, pacing, messages))

    def packets(self, messages, limit=1400, gap=0, pacing="full"):
        """Pack messages into packets of at most limit bytes."""
        batch = []
        size = model.HEADER_BYTES
        for message in messages:
            if batch and size + len(message) > limit:
                self.packet(batch, gap=gap, pacing=pacing)
                batch = []
                size = model.HEADER_BYTES
            batch.append(message)
            size += len(message)
        if batch:
            self.packet(batch, gap=gap, pacing=pacing)

    def sacrificial(self, pacing="full"):
        """Send the packet that the core discards after every reset."""
        messages = [self.add(0x3FFFFFFFFFFFFF0, locate=SUBSCRIBED[0]), self.trade(locate=SUBSCRIBED[0])]
        self.packet(messages, sequence=self.rng.getrandbits(40), advance=False, pacing=pacing)

    def sacrificial_tail(self, beats):
        """Send the tail of a packet cut by the reset, which carries no header."""
        self.raw_packet(self.rng.randbytes(16 * beats - self.rng.randrange(1, 16)))

    # Beats, pacing and expected results
    def build(self):
        for phase in self.phases:
            bucket = None
            for packet in phase.packets:
                chunks = [packet.data[i:i + 16] for i in range(0, len(packet.data), 16)]
                packet_cycles = 0
                for i, chunk in enumerate(chunks):
                    idle = packet.gap if i == 0 else 0
                    if packet.pacing == "toggle":
                        idle = 1
                    elif packet.pacing == "random":
                        idle += self.random_idle()
                    elif packet.pacing == "rate":
                        if bucket is None:
                            bucket = TokenBucket(102.0)
                        idle += bucket.wait(len(chunk))
                    keep = (1 << len(chunk)) - 1
                    data = int.from_bytes(chunk + self.rng.randbytes(16 - len(chunk)), "little")
                    phase.beats.append(Beat(idle, int(i == len(chunks) - 1), keep, data))
                    packet_cycles += idle + 1
                phase.cycles += max(packet_cycles, packet.gap + packet.messages)
            phase.cycles += SWEEP_CYCLES + AHB_WRITE_CYCLES * len(phase.setup) + DRAIN_CYCLES

            reference = RecordingSlice()
            for address, data in phase.setup:
                if reference.ahb_write(address, data) != "OKAY":
                    raise ValueError(f"{self.name}: setup write to {address:#06x} is refused")
            for beat in phase.beats:
                phase.events += reference.beat(beat.data, beat.keep, beat.last)
            phase.counters = reference.counter_readback()
            phase.looked_up = reference.looked_up

    def random_idle(self):
        draw = self.rng.random()
        if draw < 0.6:
            return 0
        if draw < 0.9:
            return self.rng.randrange(1, 4)
        return self.rng.randrange(4, 24)

    def write_files(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        for number, phase in enumerate(self.phases):
            suffix = "" if number == 0 else str(number + 1)
            write_hex(os.path.join(path, f"beats{suffix}.hex"), [b.word() for b in phase.beats], 41)
            write_hex(os.path.join(path, f"events{suffix}.hex"), [e.word() for e in phase.events], 48)
            write_hex(os.path.join(path, f"setup{suffix}.hex"), [a << 32 | d for a, d in phase.setup], 12)
            write_hex(os.path.join(path, f"counters{suffix}.hex"), [a << 32 | v for a, v in phase.counters], 12)

    def summary(self):
        parts = []
        for number, phase in enumerate(self.phases):
            counters = {address: value for address, value in phase.counters}
            handled = counters[model.COUNTER_ADDRESS["MSG_HANDLED"]]
            parts.append(
                f"phase {number + 1}: {len(phase.setup)} writes, {len(phase.packets)} packets, "
                f"{len(phase.beats)} beats, {handled} handled, {len(phase.events)} events, "
                f"about {phase.cycles} cycles"
            )
        return "; ".join(parts)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# Random traffic of every message type
class RandomTraffic:
    def __init__(self, case, base):
        self.case = case
        self.rng = case.rng
        self.next_key = base
        self.live = LivePool()
        self.shadow = model.LumutSlice()
        for index in SUBSCRIBED:
            self.shadow.subscriptions.write(index, 1)

    def fresh_key(self):
        self.next_key += self.rng.randrange(1, 4)
        if self.rng.random() < 0.1:
            return self.next_key + 4096 * self.rng.randrange(1, 4)
        return self.next_key

    def add_key(self):
        draw = self.rng.random()
        if draw < 0.03:
            return self.live_key()
        if draw < 0.1 and self.live:
            return self.rng.choice(self.live.keys) + 4096 * self.rng.randrange(1, 3)
        return self.fresh_key()

    def live_key(self):
        if not self.live or self.rng.random() < 0.04:
            return self.rng.randrange(1, 1 << 40)
        return self.rng.choice(self.live.keys)

    def message(self):
        case = self.case
        draw = self.rng.random()
        crowded = len(self.live) > 300
        if draw < (0.12 if crowded else 0.24):
            message = case.add(self.add_key(), locate=self.pick_locate(), kind=self.rng.choice("AAF"))
        elif draw < 0.30:
            message = case.update(self.rng.choice("EC"), self.live_key(), self.reduction())
        elif draw < 0.38:
            message = case.update("X", self.live_key(), self.reduction())
        elif draw < 0.52:
            message = case.update("D", self.live_key())
        elif draw < 0.64:
            new_key = self.fresh_key() if self.rng.random() > 0.05 else self.live_key()
            message = case.replace(self.live_key(), new_key, shares=self.reduction())
        elif draw < 0.74:
            message = case.trade(locate=self.pick_locate())
        elif draw < 0.77:
            message = self.case.add(self.fresh_key(), side=self.rng.choice((0x42, 0x53, 0x00, 0x73, 0xFF)))
        elif draw < 0.79:
            kind = self.rng.choice("AFECXDUP")
            length = model.BODY_LENGTH[kind] + self.rng.choice((-3, -1, 1, 4))
            message = framed(kind.encode() + self.rng.randbytes(length - 1))
        elif draw < 0.80:
            message = case.update(self.rng.choice("ECXD"), self.rng.randrange(1, 64) << 58 | self.live_key(), 1)
        else:
            message = case.other()

        # Follow the table so that updates mostly find their order
        if message[2] in b"AFECXDUP" and len(message) == 2 + model.BODY_LENGTH[chr(message[2])]:
            self.live.track(self.shadow.take_message(message[2:]))
        return message

    def reduction(self):
        draw = self.rng.random()
        if draw < 0.1:
            return 0
        if draw < 0.2:
            return 0xFFFFFFFF
        return self.rng.randrange(1, 3000)

    def pick_locate(self):
        draw = self.rng.random()
        if draw < 0.9:
            return self.rng.choice(SUBSCRIBED)
        if draw < 0.97:
            return self.rng.choice(UNSUBSCRIBED)
        return self.rng.choice(WIDE_LOCATES)

    def run(self, count, pacing="random"):
        remaining = count
        while remaining:
            size = min(remaining, self.rng.choice((1, 2, 5, 12, 25, 40)))
            messages = [self.message() for _ in range(size)]
            self.case.packets(messages, gap=self.rng.randrange(0, 30), pacing=pacing)
            remaining -= size


# Cases
def workload():
    case = Case(
        "workload", 101,
        "Sustained feed of minimum-length A, E and D at 102 Gb/s, "
        "each order added, executed and deleted by adjacent messages",
    )
    case.subscribe_defaults()
    case.sacrificial()
    reference = 0xFFFFF000
    for _ in range(150):
        messages = []
        for _ in range(case.rng.randrange(11, 16)):
            shares = case.rng.randrange(100, 5000)
            messages.append(case.add(reference, shares=shares))
            messages.append(case.update("E", reference, case.rng.randrange(1, shares)))
            messages.append(case.update("D", reference))
            reference += 1
        case.packet(messages, pacing="rate")
    return case


def latency():
    case = Case("latency", 102, "One message a packet, 50 idle cycles apart, every update type in every bank")
    case.subscribe_defaults()
    case.sacrificial()
    largest_tag = (1 << (model.KEY_BITS - 12)) - 1
    for round_number, (set_index, tag) in enumerate(((0, 3), (255, largest_tag))):
        keys = [key(bank, set_index, tag) for bank in range(model.BANKS)]
        new_keys = [key((bank + 7) % model.BANKS, 128 + round_number, tag) for bank in range(model.BANKS)]
        steps = [
            [case.add(k, kind="AF"[round_number], shares=10000) for k in keys],
            [case.update("E", k, 100) for k in keys],
            [case.update("C", k, 50) for k in keys],
            [case.update("X", k, 25) for k in keys],
            [case.replace(k, n, shares=500) for k, n in zip(keys, new_keys)],
            [case.update("E", n, 800) for n in new_keys],
            [case.add(k) for k in keys],
            [case.update("D", k) for k in keys],
            [case.trade() for _ in range(4)],
        ]
        for step in steps:
            for message in step:
                case.packet([message], gap=50)
    return case


def mixed():
    case = Case(
        "mixed", 103,
        "Every handled and several unhandled types at random, with random gaps, "
        "some bad lengths and rejected references",
    )
    case.subscribe_defaults()
    case.subscribe(3000, 0xDEADBEEF)
    case.sacrificial()
    RandomTraffic(case, 0x0000_0001_0000_0000).run(2400)
    return case


def sequence():
    case = Case(
        "sequence", 104,
        "Session check, expected sequence, gaps, old and duplicate packets, heartbeats and end of session",
    )
    case.subscribe_defaults()
    case.session_check()
    case.sacrificial()
    next_key = [0x500000]

    def orders(count):
        messages = []
        for _ in range(count):
            messages.append(case.add(next_key[0]))
            next_key[0] += 1
        return messages

    def wrong(position):
        session = bytearray(SESSION)
        session[position] ^= 0x01
        return bytes(session)

    # First accepted packet sets the expected sequence
    first = 0xFFFFFFF0
    case.packet(orders(2), sequence=first, session=wrong(9), advance=False, gap=10)
    case.packet(orders(4), sequence=first, gap=10)

    # Repeats and overlaps of old packets
    repeated = case.packet(orders(5), gap=10)
    case.raw_packet(repeated, gap=10)
    case.packet(orders(3), sequence=first + 1, advance=False, gap=10)
    case.packet(orders(3), sequence=case.sequence - 1, advance=False, gap=10)

    # Gaps, heartbeats and sessions
    case.packet(orders(2), sequence=case.sequence + 7, gap=10)
    case.packet(orders(2), session=wrong(0), advance=False, gap=10)
    case.packet(orders(2), gap=10)
    case.packet([], gap=10)
    case.packet([], gap=10)
    case.packet(orders(1), session=wrong(3), advance=False, gap=10)
    case.packet(orders(1), session=wrong(7), advance=False, gap=10)
    case.packet(orders(3), sequence=case.sequence + (1 << 32) + 5, gap=10)
    case.packet(orders(1), sequence=0, advance=False, gap=10)
    for _ in range(4):
        case.packet(orders(case.rng.randrange(1, 6)), gap=case.rng.randrange(0, 20), pacing="random")

    # End of session, repeated as a feed does
    case.packet([], count=model.END_OF_SESSION, gap=10)
    case.packet(orders(2), gap=10)
    case.packet([], count=model.END_OF_SESSION, gap=10)
    case.packet([], count=model.END_OF_SESSION, gap=10)

    # Sequence numbers compared as unsigned 64-bit values
    case.packet(orders(2), sequence=0x8000000000000000, gap=10)
    case.packet(orders(2), sequence=0x7FFFFFFFFFFFFFFF, advance=False, gap=10)
    case.packet(orders(1), sequence=case.sequence - 2, session=wrong(9), advance=False, gap=10)
    case.packet(orders(2), gap=10)
    case.packet([], count=model.END_OF_SESSION, gap=10)
    return case


def malformed():
    case = Case(
        "malformed", 105,
        "Zero, short and long lengths, long unknown messages, truncated messages and headers, rejected references",
    )
    case.subscribe_defaults()
    case.sacrificial()
    live = [0x7000 + i for i in range(16)]
    case.packet([case.add(k, shares=5000) for k in live], gap=10)

    # Delete of length 1 ahead of updates
    bad_delete = framed(b"D", 1)
    case.packet([bad_delete, case.update("D", live[0]), bad_delete, case.update("E", live[1], 10)], gap=10)

    # Zero lengths, many ending in one beat
    case.packet([framed(b"")] * 14 + [case.update("X", live[1], 5)] + [framed(b"")] * 3, gap=10)
    case.packet([framed(b""), framed(b"Z"), case.update("X", live[2], 1), framed(b"")], gap=10)

    # Length 1 and 2 of every handled type
    messages = []
    for kind in model.BODY_LENGTH:
        messages += [framed(kind.encode(), 1), framed(kind.encode() + b"\x00", 2)]
    case.packet(messages + [case.update("E", live[2], 7)], gap=10)

    # One short of and one past each handled length
    messages = []
    for kind, length in model.BODY_LENGTH.items():
        for wrong_length in (length - 1, length + 1):
            body = case.body(kind, reference=live[3])
            body = body[:wrong_length] if wrong_length < length else body + b"\x00"
            messages.append(framed(body))
    case.packet(messages + [case.update("X", live[3], 3)], gap=10)

    # Lengths of other handled types
    messages = [
        framed(case.body("F", locate=1, reference=0x9001, shares=1, price=1)[:36]),
        framed(case.body("A", locate=1, reference=0x9002, shares=1, price=1) + b"\x00" * 4),
        framed(case.body("C", reference=live[4], shares=1)[:31]),
        framed(case.body("E", reference=live[4], shares=1) + b"\x00" * 5),
        framed(case.body("P", locate=1, reference=0x9003, shares=1, price=1)[:36]),
    ]
    case.packet(messages + [case.update("C", live[4], 2)], gap=10)

    # Long unknown and long handled messages
    messages = []
    for length in (49, 64, 100, 250, 700):
        messages += [case.other("Z", length), case.update("E", live[5], 1)]
    messages += [case.other("I", 50), case.other("O", 48)]
    messages += [framed(b"A" + case.rng.randbytes(299)), case.update("E", live[5], 1)]
    messages += [framed(b"D" + case.rng.randbytes(999)), case.update("E", live[5], 1)]
    case.packets(messages, limit=1500, gap=10)
    case.packet([case.other("Z", 1500), case.update("X", live[5], 1)], gap=10)

    # References with bits 63:58 set
    messages = [
        case.add(1 << 58 | 0x9100),
        case.add(1 << 63 | live[6]),
        case.add(0x3F << 58 | 0x9101, locate=UNSUBSCRIBED[1]),
        case.update("E", 1 << 60 | live[6], 10),
        case.update("C", 1 << 61 | live[6], 10),
        case.update("X", 1 << 62 | live[6], 10),
        case.update("D", 1 << 59 | live[6]),
        case.replace(1 << 58 | live[6], 0x9102),
        case.replace(live[6], 1 << 63 | 0x9103),
        case.trade(reference=0xFC00000000000001),
        case.trade(reference=0),
        case.update("X", live[6], 1),
        case.update("D", 0x9102),
        case.update("D", 0x9103),
    ]
    case.packet(messages, gap=10)

    # Messages and length prefixes past the packet end
    header = model.HEADER_BYTES
    case.packet([case.update("D", live[7]), case.update("E", live[8], 1)], gap=10, cut=header + 21 + 2 + 20)
    case.packet([case.update("D", live[8]), b"\x00"], gap=10)
    case.packet([case.update("D", live[9]), b"\x00\x13"], gap=10)
    messages = [case.update("X", live[10], 1), framed(b"Z" + case.rng.randbytes(80))]
    case.packet(messages, gap=10, cut=header + 25 + 2 + 40)
    messages = [case.update("X", live[10], 1), framed(b"A" + case.rng.randbytes(299))]
    case.packet(messages, gap=10, cut=header + 25 + 2 + 60)

    # Packets that end inside their header
    for size in (1, 2, 15, 16, 17, 19):
        case.packet([case.add(0x9200 + size)], advance=False, cut=size, gap=10)
    case.packet([], gap=10)
    case.packet([case.update("E", live[10], 1), framed(b"")], gap=10)

    # Cut messages followed at once by packets cut inside their header, so that both truncations meet
    for size in (4, 12, 16, 19):
        messages = [case.update("X", live[10], 1), framed(b"Z" + case.rng.randbytes(40))]
        case.packet(messages, gap=0, cut=header + 25 + 2 + 20)
        case.packet([case.add(0x9300 + size)], advance=False, cut=size, gap=0)
        case.packet([case.add(0x9310 + size)], advance=False, cut=size, gap=0)
    case.packet([case.update("E", live[10], 1)], gap=10)

    # Length prefixes at every byte lane
    messages = []
    for length in range(1, 18):
        messages += [case.other("Z", length), case.update("X", live[11 + length % 5], 1)]
    case.packets(messages, gap=10)
    return case


def fill():
    case = Case(
        "fill", 106,
        "a full window of 512 x BANKS consecutive references inserted (10,240 at 20 banks), third keys into one set, then every order executed or deleted",
    )
    case.subscribe_defaults()
    case.sacrificial()
    window = 2 * model.SETS * model.BANKS
    base = 0x123456789AB
    adds = [case.add(base + i, shares=case.rng.randrange(1, 100000)) for i in range(window)]
    case.packets(adds, gap=2)

    # Third keys, a duplicate, and a third key after a delete
    messages = [
        case.add(base + window),
        case.add(base - window // 2),
        case.add(base + 100),
        case.update("D", base + 5),
        case.add(base + window + 5, kind="F"),
        case.add(base + window + 6),
    ]
    case.packet(messages, gap=20)

    # Empty the table, checking every order on the way
    updates = []
    for i in list(range(window)) + [window + 5]:
        draw = case.rng.random()
        if draw < 0.05:
            updates.append(case.update("E", base + i, case.rng.randrange(1, 200000)))
        if i == 5:
            continue
        if draw < 0.9:
            updates.append(case.update("D", base + i))
        else:
            updates.append(case.update("X", base + i, 0xFFFFFFFF))
    case.packets(updates, gap=2)

    messages = [case.add(base + n * window // 2) for n in range(3)]
    case.packet(messages + [case.update("D", base + window)], gap=20)
    return case


def conflicts():
    case = Case(
        "conflicts", 107,
        "Same-bank updates to other sets at spacings 1 to 5, adds into one set in consecutive updates, "
        "delete then add in another bank",
    )
    case.subscribe_defaults()
    case.sacrificial()
    tag = 0x2A

    # Orders in sets 10 to 17 of every bank
    prepared = [key(bank, set_index, tag) for bank in range(model.BANKS) for set_index in range(10, 18)]
    case.packets([case.add(k, shares=1000000) for k in prepared], gap=30)

    # Same bank, other set, at spacings 1 to 5
    for repeat in range(3):
        messages = []
        for spacing in range(1, 6):
            bank = (5 * repeat + spacing) % model.BANKS
            messages.append(case.update("X", key(bank, 10 + repeat, tag), 1))
            for filler in range(spacing - 1):
                messages.append(case.update("X", key((bank + 1 + filler) % model.BANKS, 12, tag), 1))
            messages.append(case.update("X", key(bank, 14 + repeat, tag), 1))
        case.packets(messages, gap=40)

    # Alternating sets of one bank, then same set of one bank
    for bank in (2, 9):
        sets = (10, 11, 10, 11, 12, 10, 13, 13, 14, 15)
        case.packet([case.update("E", key(bank, s, tag), 2) for s in sets], gap=40)

    # Two and three adds into one set in consecutive updates
    for bank, set_index, count in ((3, 40, 2), (4, 41, 3), (5, 42, 3)):
        keys = [key(bank, set_index, tag + n) for n in range(count)]
        case.packet([case.add(k) for k in keys], gap=40)
        case.packet([case.update("D", k) for k in keys], gap=40)
    keys = [key(6, 43, tag + n) for n in range(3)]
    messages = [
        case.add(keys[0]),
        case.add(keys[1]),
        case.update("D", keys[0]),
        case.add(keys[2]),
        case.update("D", keys[1]),
        case.update("D", keys[2]),
    ]
    case.packet(messages, gap=40)

    # Delete then add into one set of another bank
    lone = key(7, 50, tag)
    pair = [key(8, 50, tag), key(8, 50, tag + 1)]
    case.packet([case.add(lone), case.add(pair[0]), case.add(pair[1])], gap=40)
    case.packet([case.update("D", lone), case.add(key(8, 50, tag + 2))], gap=40)
    messages = [
        case.update("D", pair[0]),
        case.add(key(7, 50, tag + 3)),
        case.add(key(8, 50, tag + 4)),
        case.add(key(8, 50, tag + 5)),
    ]
    case.packet(messages, gap=40)
    case.packet([case.update("D", k) for k in (pair[1], key(8, 50, tag + 4), key(7, 50, tag + 3))], gap=40)

    # Runs of updates to one order
    messages = []
    for n in range(6):
        k = key(n, 60 + n, tag)
        messages.append(case.add(k, shares=900))
        messages += [case.update(kind, k, 100) for kind in "EXC"]
        messages.append(case.update("D", k))
    case.packet(messages, gap=40)

    # Sequences that broke the pipeline model's variants, at each spacing from one to five loads
    for spacing in range(1, 6):
        bank = 10 + spacing
        own = [key(bank, 70 + spacing, tag + n) for n in range(2)]
        other_set = key(bank, 80 + spacing, tag)
        fillers = [case.update("X", key((bank + 1 + n) % model.BANKS, 12, tag), 1) for n in range(spacing - 1)]
        case.packet([case.add(own[0])] + fillers + [case.add(own[0])], gap=40)
        case.packet([case.add(own[1])] + fillers + [case.update("E", own[0], 3)], gap=40)
        case.packet([case.update("X", own[1], 1)] + fillers + [case.add(other_set)], gap=40)
        case.packet([case.update("X", own[0], 1), case.update("X", own[0], 1)] + fillers + [case.update("D", other_set)], gap=40)
        case.packet([case.update("D", k) for k in own], gap=40)
    triple = key(17, 90, tag)
    case.packet([case.add(triple), case.add(triple), case.add(triple), case.update("D", triple)], gap=40)

    # Remove every prepared order
    case.packets([case.update("D", k) for k in prepared], gap=40)
    return case


def replace():
    case = Case(
        "replace", 108,
        "Replaces into busy banks, within one set, of unknown keys, into full sets and onto live keys",
    )
    case.subscribe_defaults()
    case.sacrificial()
    tag = 0x155

    def k(bank, set_index, offset=0):
        return key(bank, set_index, tag + offset)

    def send(*messages):
        case.packet(list(messages), gap=40)

    # Orders in sets 20 and 21 of every bank, and two full sets
    live = [k(b, 20) for b in range(model.BANKS)] + [k(b, 21) for b in range(model.BANKS)]
    full = [k(9, 30), k(9, 30, 1), k(3, 31), k(3, 31, 1), k(6, 20, 1)]
    adds = [case.add(x, locate=SUBSCRIBED[n % len(SUBSCRIBED)], shares=5000) for n, x in enumerate(live + full)]
    case.packets(adds, gap=20)

    # Replace, then update the new key
    send(case.replace(live[0], k(1, 40), shares=70), case.update("E", k(1, 40), 20), case.update("D", k(1, 40)))

    # New key in a busy bank
    send(
        case.update("X", live[6], 1),
        case.update("X", live[22], 1),
        case.replace(live[1], k(6, 22)),
        case.update("E", k(6, 22), 5),
    )

    # Old and new key in one set, also when the set is full
    send(case.replace(live[2], k(2, 20, 3)), case.update("D", k(2, 20, 3)))
    send(case.replace(full[0], k(9, 30, 2)), case.update("D", k(9, 30, 2)), case.update("D", full[1]))

    # Unknown old key drops the insert
    send(case.replace(k(4, 45), k(4, 46)), case.update("D", k(4, 46)), case.add(k(4, 46), locate=2048))

    # New key already live, or its set full
    send(case.replace(live[3], live[20]), case.update("D", live[3]), case.update("X", live[20], 0xFFFFFFFF))
    send(case.replace(live[4], k(3, 31, 2)), case.update("D", k(3, 31, 2)))
    send(case.replace(live[5], live[7]), case.update("D", live[7]))

    # New key equal to the old one
    send(case.replace(live[8], live[8], shares=1, price=2), case.update("D", live[8]))

    # Chain of replaces
    send(
        case.replace(live[9], k(10, 50)),
        case.replace(k(10, 50), k(11, 51)),
        case.replace(k(11, 51), k(12, 52)),
        case.update("D", k(12, 52)),
    )

    # Old key free again after the replace
    send(
        case.replace(live[10], k(13, 53)),
        case.update("E", live[10], 1),
        case.add(live[10], locate=3000),
        case.update("D", k(13, 53)),
    )

    # Rejected new reference, zero shares, and a set filled by two replaces
    send(case.replace(live[11], 1 << 58 | k(0, 60)), case.update("D", live[11]))
    send(case.replace(live[12], k(14, 61), shares=0), case.update("E", k(14, 61), 5), case.update("D", k(14, 61)))
    send(case.replace(live[13], k(13, 21, 1)), case.replace(live[29], k(13, 21, 2)), case.update("D", k(13, 21, 2)))

    # Replaces back to back in one bank
    messages = []
    for n in range(14, 16):
        messages.append(case.replace(live[n], live[n] + 8 * model.SETS * model.BANKS))
        messages.append(case.replace(live[n + 16], live[n + 16] + model.BANKS))
    case.packet(messages, gap=40)
    case.packets([case.update("D", x) for x in live + full], gap=40)
    return case


def ahb_traffic():
    case = Case(
        "ahb_traffic", 109,
        "Subscriptions written clean, raw with one and two flipped bits and copied by raw read, "
        "then looked up by A, F and P",
    )
    case.write(model.CTRL, 0xFFFFFFFE)
    case.write(model.SESSION_HI, 0x1234)
    case.write(model.SESSION_MID, 0x56789ABC)
    case.write(model.SESSION_LO, 0xDEF01234)
    case.write(model.ID, 0)
    case.write(model.BUILD, 0)
    case.subscribe_defaults()

    def raw(index, data, flips):
        word = model.encode(data)
        for bit in flips:
            word ^= 1 << bit
        case.write(model.SUB_INDEX, index)
        case.write(model.SUB_DATA, word & model.WORD_MASK)
        case.write(model.SUB_CHECK, word >> 32)
        case.write(model.SUB_CMD, model.SUB_WRITE_RAW)

    # Entries with planted errors, by instrument
    planted = {
        0x010: (0x00000001, ()),
        0x011: (0x00000001, (0,)),
        0x012: (0x00000001, (17,)),
        0x013: (0xA5A50001, (32 + 3,)),
        0x014: (0x00000001, (38,)),
        0x015: (0x00000000, (0,)),
        0x016: (0x00000001, (5, 20)),
        0x017: (0x00000001, (0, 32 + 2)),
        0x018: (0x00000001, (32, 38)),
        0x019: (0xFFFFFFFF, (31,)),
        0x81A: (0x00000001, (0,)),
        0x81B: (0x00000001, (1, 30)),
        0x81C: (0x00000003, (32 + 5,)),
    }
    for index, (data, flips) in planted.items():
        raw(index, data, flips)

    # Copy one planted error by a raw read and raw write
    case.write(model.SUB_INDEX, 0x011)
    case.write(model.SUB_CMD, model.SUB_READ_RAW)
    case.write(model.SUB_INDEX, 0x020)
    case.write(model.SUB_CMD, model.SUB_WRITE_RAW)

    # Overwrite an error with a computed write
    raw(0x021, 0x00000001, (4, 9))
    case.write(model.SUB_DATA, 1)
    case.write(model.SUB_CMD, model.SUB_WRITE)

    # Commands that do nothing
    case.write(model.SUB_INDEX, 0x022)
    case.write(model.SUB_DATA, 1)
    for command in (0, 4, 5, 6, 7, 0x101, 0xFFFFFFFC):
        case.write(model.SUB_CMD, command)

    # Adds, trades and updates on every entry, three times over
    instruments = list(planted) + [0x020, 0x021, 0x022]
    case.sacrificial()
    messages = []
    reference = 0x0000_0200_0000_0000
    for repeat in range(3):
        for index in instruments:
            messages.append(case.add(reference, locate=index, kind="AF"[repeat % 2]))
            messages.append(case.trade(locate=index))
            messages.append(case.update("X", reference, 10))
            messages.append(case.replace(reference, reference + 1))
            messages.append(case.update("D", reference + 1))
            reference += 2
    case.packets(messages, gap=20, pacing="random")
    return case


def resets():
    case = Case(
        "resets", 110,
        "Random traffic around a core reset, the second phase after it with other subscriptions "
        "and the session check",
    )
    case.subscribe_defaults()
    case.sacrificial()
    first = RandomTraffic(case, 0x0000_0004_0000_0000)
    first.run(700)

    # Second phase finds both tables cleared
    case.new_phase()
    for index in SUBSCRIBED[:5]:
        case.subscribe(index)
    case.session_check()
    case.sacrificial_tail(5)
    messages = [case.update("D", x) for x in first.live.keys[:40]]
    messages += [case.add(0x0000_0004_1000_0000 + n, locate=locate) for n, locate in enumerate(SUBSCRIBED)]
    messages += [case.trade(locate=locate) for locate in SUBSCRIBED]
    case.packets(messages, gap=10, pacing="random")
    case.packet([case.add(0x5555)], session=b"0000004218", advance=False, gap=10)
    second = RandomTraffic(case, 0x0000_0004_2000_0000)
    second.run(300)
    return case


def reset_packet():
    case = Case(
        "reset_packet", 111,
        "A 20-beat packet at beats 4 to 23 of the first phase, for a core reset at each of its beats",
    )
    case.subscribe_defaults()

    # Pad the discarded packet to four beats
    case.packet([case.add(0x3FFFFFFFFFFFFF0, locate=1)], sequence=7, advance=False)
    case.raw_packet(case.phase.packets.pop().data + bytes(6))

    keys = [0x66000 + n for n in range(8)]
    messages = [case.add(x, shares=1000) for x in keys[:7]] + [case.update("D", keys[0])]
    case.packet(messages, pacing="random")
    if len(case.phase.packets[-1].data) not in range(305, 321):
        raise ValueError("the reset packet must be 20 beats")
    for n in range(6):
        messages = [case.update("X", keys[1 + n], 10), case.add(0x67000 + n), case.trade()]
        case.packet(messages, gap=5, pacing="random")

    # Second phase finds the orders gone
    case.new_phase()
    case.subscribe_defaults()
    case.sacrificial_tail(7)
    case.packet([case.update("D", x) for x in keys] + [case.add(x, shares=77) for x in keys], pacing="random")
    for n in range(6):
        messages = [case.update("E", keys[n], 7), case.trade(), case.update("D", 0x67000 + n)]
        case.packet(messages, gap=5, pacing="random")
    return case


def event_full():
    case = Case(
        "event_full", 112,
        "Adds, then cancels of one share and replaces back to back, every message giving one or two events",
    )
    case.subscribe_defaults()
    case.sacrificial()
    tag = 0x3C0

    # One order in each of 48 sets, spread over every bank
    orders = [key(n % model.BANKS, 30 + n // model.BANKS, tag) for n in range(48)]
    messages = [case.add(k, shares=1000000) for k in orders]

    # Cancel every order by one share, moving a few of them to a new key each round
    for round_number in range(14):
        for n, old in enumerate(orders):
            messages.append(case.update("X", old, 1))
            if n % 6 == round_number % 6:
                orders[n] = key(n % model.BANKS, 30 + n // model.BANKS, tag + 1 + round_number)
                messages.append(case.replace(old, orders[n], shares=1000000))
    messages += [case.update("D", k) for k in orders]
    case.packets(messages)
    return case


def tvalid_toggle():
    case = Case(
        "tvalid_toggle", 113,
        "Random traffic and packets cut inside their header, every beat offered after exactly one idle cycle, "
        "the second phase with evt_ready backpressure",
    )

    def header_cuts(base):
        for size in (1, 4, 15, 16, 17, 19):
            case.packet([case.add(base + size)], advance=False, cut=size, pacing="toggle")
        case.packet([], pacing="toggle")
        case.packet([case.update("D", base), framed(b"Z" + case.rng.randbytes(40))], cut=model.HEADER_BYTES + 21 + 20,
                    pacing="toggle")

    for number in range(2):
        if number:
            case.new_phase()
        case.subscribe_defaults()
        case.sacrificial(pacing="toggle")
        traffic = RandomTraffic(case, 0x0000_0005_0000_0000 + (number << 32))
        traffic.run(300, pacing="toggle")
        header_cuts(0x9400 + 0x100 * number)
        traffic.run(300, pacing="toggle")
    return case


CASE_BUILDERS = (
    workload, latency, mixed, sequence, malformed, fill, conflicts, replace, ahb_traffic, resets, reset_packet,
    event_full, tvalid_toggle,
)


def readme(cases):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every file in this folder is generated by ``model/generate_cases.py`` from the reference model",
        "``model/lumut_model.py``. Never edit them by hand: change the generator, run it, and commit the result.",
        "``model/generate_cases.py --check`` fails when these files differ from a fresh run.",
        "",
        "Files",
        "-----",
        "",
        "Each file is read with ``$readmemh``. The first line holds the number of entries that follow, in hex, and",
        "each further line holds one entry.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Entry",
        "     - Content",
        "   * - ``beats.hex``",
        "     - 164 bits: idle cycles in 163:148, zero in 147:145, ``tlast`` in 144, ``tkeep`` in 143:128,",
        "       ``tdata`` in 127:0",
        "     - Feed beats, each offered after the given number of cycles with ``s_axis_tvalid`` low",
        "   * - ``events.hex``",
        "     - 192 bits, as on ``evt_data``",
        "     - Expected events in order",
        "   * - ``setup.hex``",
        "     - 48 bits: address in 47:32, data in 31:0",
        "     - AHB writes performed before the feed starts",
        "   * - ``counters.hex``",
        "     - 48 bits: address in 47:32, value in 31:0",
        "     - Registers read, in this order, after the feed has drained",
        "",
        "Files named ``beats2.hex`` and so on describe a second phase, which follows a core reset. Lanes with",
        "``tkeep`` low carry random bytes. Every phase begins with one packet that the core discards after reset.",
        "``counters.hex`` lists every counter except ``BANK_STALLS`` and ``INGRESS_STALLS``, then ``SEQ_LO`` and",
        "``SEQ_HI``. No case looks up instruments 1,024 to 1,279 or 3,072 to 3,327, so you can write those",
        "subscription entries during traffic without changing the expected results.",
        "",
        "Using the cases",
        "---------------",
        "",
        "In ``latency`` every packet after the first carries exactly one message, which ends in the last beat of its",
        "packet. The acceptance of that beat is the cycle from which the message's latency is counted, and a ``U``",
        "gives its delete and add events one cycle apart.",
        "",
        "The spacings in ``conflicts`` are counted in messages. Messages reach the parsed-message register at those",
        "spacings in cycles only while the message queue holds a backlog, so run the case with ``evt_ready``",
        "backpressure as well as without it.",
        "",
        "In ``reset_packet`` the 20-beat packet is beats 4 to 23 of ``beats.hex``. The second phase of ``resets`` and",
        "``reset_packet`` begins with the tail of a cut packet, which has no header and is discarded.",
        "",
        "The setup of ``ahb_traffic`` leaves the session registers set and ``CTRL.SESSION_CHECK`` clear, so packets",
        "of any session are accepted. It plants single and double errors in the subscription entries of instruments",
        "0x010 to 0x021 and 0x81A to 0x81C.",
        "",
        "Every handled message of ``event_full`` gives at least one event, and its packets follow each other with",
        "no idle cycles. Its cancels and replaces, 25 and 37 bytes long, bring more than one event every two cycles,",
        "so they outrun an ``evt_ready`` that is high in every other cycle.",
        "",
        "Every beat of ``tvalid_toggle`` has one idle cycle, so ``s_axis_tvalid`` is high in every other cycle while",
        "the ingress keeps up. Its second phase follows a core reset and is meant to be run with ``evt_ready``",
        "backpressure, so that some beats wait with ``s_axis_tvalid`` high until ``s_axis_tready`` rises.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Content",
        "     - Beats",
        "     - Events",
    ]
    for case in cases:
        lines += [
            f"   * - ``{case.name}``",
            f"     - {case.content}.",
            "     - " + ", ".join(f"{len(phase.beats):,}" for phase in case.phases),
            "     - " + ", ".join(f"{len(phase.events):,}" for phase in case.phases),
        ]
    return "\n".join(lines) + "\n"


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    cases = []
    for builder in CASE_BUILDERS:
        case = builder()
        case.build()
        check_free_instruments(case)
        case.write_files(folder)
        print(f"{case.name:12s} {case.summary()}", flush=True)
        cases.append(case)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(readme(cases))
    total = sum(phase.cycles for case in cases for phase in case.phases)
    print(f"total        about {total} core cycles in one pass of every phase", flush=True)


def check_free_instruments(case):
    for phase in case.phases:
        for address, data in phase.setup:
            if address == model.SUB_INDEX and any(data in free for free in FREE_INSTRUMENTS):
                raise ValueError(f"{case.name}: setup writes free instrument {data}")
        for locate in sorted(phase.looked_up):
            if any(locate & 0xFFF in free for free in FREE_INSTRUMENTS):
                raise ValueError(f"{case.name}: lookup of free instrument {locate}")


def compare(fresh, committed):
    problems = []
    for folder, _, files in os.walk(fresh):
        relative = os.path.relpath(folder, fresh)
        for name in sorted(files):
            path = os.path.normpath(os.path.join(relative, name))
            other = os.path.join(committed, path)
            if not os.path.exists(other):
                problems.append(f"{path} is missing")
            elif not filecmp.cmp(os.path.join(fresh, path), other, shallow=False):
                problems.append(f"{path} differs from a fresh run")
    for folder, _, files in os.walk(committed):
        relative = os.path.relpath(folder, committed)
        for name in sorted(files):
            path = os.path.normpath(os.path.join(relative, name))
            if not os.path.exists(os.path.join(fresh, path)):
                problems.append(f"{path} is not generated")
    return sorted(problems)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("--out", default=CASES, help="folder to write the cases into")
    parser.add_argument("--check", action="store_true", help="regenerate into the build folder and compare with --out")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.out)
        return 0

    fresh = os.path.join(BUILD, "check")
    shutil.rmtree(fresh, ignore_errors=True)
    generate(fresh)
    if not os.path.isdir(arguments.out):
        print(f"FAIL {arguments.out} is missing")
        return 1
    problems = compare(fresh, arguments.out)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {len(problems)} case files are stale")
        return 1
    print(f"PASS {arguments.out} matches a fresh run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
