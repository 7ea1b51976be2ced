from collections import namedtuple

CANONICAL_NAN = 0xFFC00000
INFINITY = 0x7F800000

SLOTS = 8
BEATS = 32
LANES = 8

ACCEPTED = 0
ERROR_BUSY = 1
ERROR_SLICE = 2
ERROR_DUPLICATE = 3

Packet = namedtuple("Packet", "cfg slot slice beat lanes")
Root = namedtuple("Root", "tile beat lanes")


# binary32 addition

def _scaled(word):
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent:
        magnitude = (fraction | 0x800000) << (exponent - 1)
    else:
        magnitude = fraction
    return -magnitude if word >> 31 else magnitude


def _round(sign, magnitude):
    # magnitude counts units of 2**-149, the smallest subnormal
    shift = max(magnitude.bit_length() - 24, 0)
    kept = magnitude >> shift
    if shift:
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1

    if not kept >> 23:
        return sign << 31 | kept

    exponent = shift + 1
    if exponent >= 0xFF:
        return sign << 31 | INFINITY
    return sign << 31 | exponent << 23 | (kept & 0x7FFFFF)


def fp32_add(a, b):
    a_special = (a >> 23) & 0xFF == 0xFF
    b_special = (b >> 23) & 0xFF == 0xFF
    if (a_special and a & 0x7FFFFF) or (b_special and b & 0x7FFFFF):
        return CANONICAL_NAN
    if a_special and b_special:
        return a if a == b else CANONICAL_NAN
    if a_special:
        return a
    if b_special:
        return b

    total = _scaled(a) + _scaled(b)
    if total == 0:
        return (a & b) & 0x80000000
    return _round(int(total < 0), abs(total))


def root2(s0, s1):
    return fp32_add(s0, s1)


def root4(s0, s1, s2, s3):
    return fp32_add(fp32_add(s0, s1), fp32_add(s2, s3))


# arrival protocol, one packet at a time

class PartialSumBuffer:

    def __init__(self, drain_packets=0):
        self.drain_packets = drain_packets
        self.reset()

    def reset(self):
        self.four_slices = [True] * SLOTS
        self.tile = list(range(SLOTS))
        self.present = [[{} for _ in range(BEATS)] for _ in range(SLOTS)]
        self.done = [set() for _ in range(SLOTS)]
        self.drain = [0] * SLOTS

    def slices(self, slot):
        return 4 if self.four_slices[slot] else 2

    def idle(self, slot):
        busy = any(self.present[slot]) or self.done[slot] or self.drain[slot]
        return not busy

    def tick(self, slots=range(SLOTS)):
        for slot in slots:
            if self.drain[slot]:
                self.drain[slot] -= 1
                if not self.drain[slot]:
                    self.done[slot].clear()

    def take(self, packet):
        draining = [slot for slot in range(SLOTS) if self.drain[slot]]
        if packet.cfg:
            outcome, root = self._configure(packet), None
        else:
            outcome, root = self._data(packet)

        # a slot whose drain starts with this packet counts from the next one
        self.tick(draining)
        return outcome, root

    def _configure(self, packet):
        if not self.idle(packet.slot):
            return ERROR_BUSY
        word = packet.lanes[0]
        self.four_slices[packet.slot] = bool(word & 1)
        self.tile[packet.slot] = (word >> 8) & 0xFF
        return ACCEPTED

    def _data(self, packet):
        slot, beat = packet.slot, packet.beat
        count = self.slices(slot)
        if packet.slice >= count:
            return ERROR_SLICE, None

        partials = self.present[slot][beat]
        if packet.slice in partials or beat in self.done[slot]:
            return ERROR_DUPLICATE, None

        partials[packet.slice] = list(packet.lanes)
        if len(partials) < count:
            return ACCEPTED, None

        # root in the fixed order
        if count == 4:
            lanes = [root4(*values) for values in zip(partials[0], partials[1], partials[2], partials[3])]
        else:
            lanes = [root2(*values) for values in zip(partials[0], partials[1])]
        partials.clear()
        self.done[slot].add(beat)

        # drain after the last root
        if len(self.done[slot]) == BEATS:
            self.drain[slot] = self.drain_packets
            if not self.drain_packets:
                self.done[slot].clear()
        return ACCEPTED, Root(self.tile[slot], beat, lanes)
