# Lane word formats

from dataclasses import dataclass, field

from . import crc24

CTL_CONTROL = 0b100
CTL_HEADER = 0b001
CTL_DATA = 0b010

MASK64 = (1 << 64) - 1


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


@dataclass
class RxControl:
    sop: bool = False
    channel: int = 0
    report: int = 0
    sent_total: int = 0
    grant_total: int = 0
    reset_echo: int = 0
    crc: int = 0

    def pack(self):
        return ((int(self.sop) << 63) | ((self.channel & 7) << 60) | ((self.report & 7) << 57)
                | ((self.sent_total & 0xFF) << 49) | ((self.grant_total & 0xFF) << 41)
                | ((self.reset_echo & 0xFF) << 33) | (self.crc & 0xFFFFFF))

    @classmethod
    def unpack(cls, data):
        return cls(bool(bits(data, 63, 63)), bits(data, 62, 60), bits(data, 59, 57), bits(data, 56, 49),
                   bits(data, 48, 41), bits(data, 40, 33), bits(data, 23, 0))


@dataclass
class TxControl:
    sop: bool = False
    channel: int = 0
    xoff: bool = False
    report: int = 0
    credit_limit: int = 0
    resp_sent_total: int = 0
    burst_resp_base: int = 0
    credit_reset: int = 0
    crc: int = 0

    def pack(self):
        return ((int(self.sop) << 63) | ((self.channel & 7) << 60) | (int(self.xoff) << 59)
                | ((self.report & 7) << 56) | ((self.credit_limit & 0xFF) << 48)
                | ((self.resp_sent_total & 0xFF) << 40) | ((self.burst_resp_base & 0xFF) << 32)
                | ((self.credit_reset & 0xFF) << 24) | (self.crc & 0xFFFFFF))

    @classmethod
    def unpack(cls, data):
        return cls(bool(bits(data, 63, 63)), bits(data, 62, 60), bool(bits(data, 59, 59)), bits(data, 58, 56),
                   bits(data, 55, 48), bits(data, 47, 40), bits(data, 39, 32), bits(data, 31, 24),
                   bits(data, 23, 0))


@dataclass
class Command:
    engine: int
    profile: int
    key: int
    two_keys: bool = True

    def words(self):
        header = ((self.engine & 7) << 61) | (int(self.two_keys) << 60) | ((self.profile & 0x3FFFFF) << 38)
        out = [(CTL_HEADER, header), (CTL_DATA, self.key & MASK64)]
        if self.two_keys:
            out.append((CTL_DATA, (self.key >> 64) & MASK64))
        return out


# Close a run of words with a control word that carries their CRC
def seal(words, control):
    data = control.pack() & ~0xFFFFFF
    crc = crc24.crc_words(list(words) + [(CTL_CONTROL, data)])
    return (CTL_CONTROL, data | crc)


def burst(opening, commands, closing, previous=()):
    words = [seal(previous, opening)]
    body = []
    for command in commands:
        body += command.words()
    return words + body + [seal(body, closing)]
