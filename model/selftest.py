# Reference model self-test

import random
import sys
from pathlib import Path

from . import crc24
from .lane import CTL_CONTROL, CTL_DATA, CTL_HEADER, Command, RxControl, TxControl, burst, seal
from .terrapin_model import QUIET, QUIET_CYCLES, READY, Block, XOFF_ON

failures = 0


def check(name, condition):
    global failures
    print(f"  {'ok  ' if condition else 'FAIL'} {name}")
    if not condition:
        failures += 1


# Independent CRC: remainder of (init * x^n + message * x^24) mod P over GF(2)
def crc_by_division(units):
    message = 0
    n = 0
    for value in units:
        message = (message << 67) | value
        n += 67
    dividend = (0xFFFFFF << n) ^ (message << 24)
    # x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1
    divisor = sum(1 << e for e in (24, 21, 20, 17, 15, 11, 9, 8, 6, 5, 1, 0))
    for bit in range(dividend.bit_length() - 1, 23, -1):
        if dividend >> bit & 1:
            dividend ^= divisor << (bit - 24)
    return dividend


def test_crc():
    print("CRC-24 against polynomial division")
    rng = random.Random(1)
    cases = [[(CTL_CONTROL, 0)], [(CTL_HEADER, 0xFFFFFFFFFFFFFFFF)], [(CTL_DATA, 1), (CTL_DATA, 2 ** 63)]]
    cases += [[(rng.choice([1, 2, 4]), rng.getrandbits(64)) for _ in range(rng.randint(1, 17))] for _ in range(20)]
    for index, words in enumerate(cases):
        units = [crc24.unit(ctl, data) for ctl, data in words]
        ok = crc24.crc_words(words) == crc_by_division(units)
        if index < 3 or not ok:
            check(f"case {index}: {len(words)} words, crc {crc24.crc_words(words):06x}", ok)
    check(f"{len(cases)} cases agree", all(
        crc24.crc_words(w) == crc_by_division([crc24.unit(c, d) for c, d in w]) for w in cases))


def test_vectors():
    path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "crc_vectors.hex"
    print(f"Vector file {path.name}")
    units = []
    bad = 0
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("//")]
    for line in lines:
        value = int(line, 16)
        ctl, data, crc = value >> 88 & 7, value >> 24 & (2 ** 64 - 1), value & 0xFFFFFF
        if ctl == CTL_CONTROL:
            data &= ~0xFFFFFF
        units.append(crc24.unit(ctl, data))
        bad += crc_by_division(units) != crc
        if ctl == CTL_CONTROL:
            units = []
    check(f"{len(lines)} words carry the right CRC", bad == 0 and len(lines) > 0)


def test_formats():
    print("Control word fields")
    rx = RxControl(sop=True, channel=5, report=3, sent_total=200, grant_total=17, reset_echo=0x81, crc=0xABCDEF)
    check("RX control word round trip", RxControl.unpack(rx.pack()) == rx)
    tx = TxControl(sop=True, channel=2, xoff=True, report=7, credit_limit=64, resp_sent_total=255,
                   burst_resp_base=250, credit_reset=0x10, crc=0x123456)
    check("TX control word round trip", TxControl.unpack(tx.pack()) == tx)


class Host:
    """One host port with running totals, matching responses by position."""

    def __init__(self, block, port=0):
        self.block = block
        self.port = port
        self.sent = [0] * 8
        self.limit = [0] * 8
        self.expected = [0] * 8
        self.echo = 0
        self.pending = [dict() for _ in range(8)]
        self.report = 0
        self.xoff = False
        self.previous = []
        self.responses = []
        self.errors = []

    def control(self, sop=False, channel=0):
        r = self.report
        self.report = (self.report + 1) % 8
        return RxControl(sop=sop, channel=channel, report=r, sent_total=self.sent[r],
                         grant_total=(self.expected[r] + 16) & 0xFF, reset_echo=self.echo)

    def send(self, words):
        for ctl, data in words:
            self.block.rx_word(self.port, ctl, data)

    def idle(self):
        self.send([seal([], self.control())])

    def commands(self, channel, count, corrupt=None):
        cmds = []
        for _ in range(count):
            key = random.getrandbits(128)
            cmds.append(Command(engine=random.randrange(8), profile=random.getrandbits(22), key=key))
            self.pending[channel][self.sent[channel]] = key
            self.sent[channel] = (self.sent[channel] + 1) & 0xFF
        words = burst(self.control(True, channel), cmds, self.control())
        if corrupt is not None:
            ctl, data = words[corrupt]
            words[corrupt] = (ctl, data ^ 1 << 30)
        self.send(words)

    def receive(self):
        words, tags = self.block.tx_burst(self.port, self.previous)
        ctl, data = words[0]
        word = TxControl.unpack(data)
        good = crc24.crc_words(self.previous + [(CTL_CONTROL, data & ~0xFFFFFF)]) == word.crc
        if not good:
            self.errors.append("bad TX CRC")
        self.previous = words[1:]
        for k in range(8):
            flag = word.credit_reset >> k & 1
            if flag and not self.echo >> k & 1:
                self.sent[k] = self.limit[k] = self.expected[k] = 0
                self.pending[k].clear()
            self.echo = (self.echo & ~(1 << k)) | (flag << k)
        self.xoff = word.xoff
        self.limit[word.report] = word.credit_limit
        if word.sop:
            c = word.channel
            for i in range(0, len(words) - 1, 2):
                result = words[1 + i][1] | words[2 + i][1] << 64
                index = (word.burst_resp_base + i // 2) & 0xFF
                key = self.pending[c].pop(index, None)
                if key is None or result != engine_result(key):
                    self.errors.append(f"channel {c} response {index} does not match its command")
                self.responses.append((c, index))
            self.expected[c] = (word.burst_resp_base + (len(words) - 1) // 2) & 0xFF
        return word


def engine_result(key):
    return (key * 0x9E3779B97F4A7C15 + 1) & (2 ** 128 - 1)


def run_engines(block, port=0, order=None):
    taken = []
    for engine in range(8):
        while True:
            entry = block.engine_take(port, engine)
            if entry is None:
                break
            taken.append(entry)
    (order or random).shuffle(taken)
    for entry in taken:
        block.result(entry.tag, engine_result(entry.key))
    return len(taken)


def bring_up(block, host):
    block.tick(QUIET_CYCLES)
    host.receive()
    host.idle()
    for _ in range(8):
        host.receive()
        host.idle()


def test_traffic():
    print("Bursts, out-of-order results and channel-order retire")
    random.seed(2)
    block = Block()
    host = Host(block)
    block.tick(QUIET_CYCLES - 1)
    check("channels stay QUIET for QUIET_CYCLES", block.channels[0].state == QUIET)
    bring_up(block, host)
    check("echo moves every channel to READY", all(block.channels[g].state == READY for g in range(8)))
    check("credit limit is the ring size", host.limit[0] == 64)
    total = 0
    for round_ in range(40):
        channel = round_ % 8
        host.commands(channel, 8)
        run_engines(block)
        for _ in range(3):
            host.receive()
        total += 8
    for _ in range(40):
        host.idle()
        host.receive()
    check(f"{total} commands answered", len(host.responses) == total)
    check("every response matches its command", not host.errors)
    check("no burst discarded", block.ports[0].discards == 0)
    return block, host


def test_discard_and_resync():
    print("Bad CRC, bad opening word, RESYNC and the credit-reset handshake")
    random.seed(3)
    block = Block()
    host = Host(block)
    bring_up(block, host)
    host.commands(1, 2)
    run_engines(block)
    host.commands(1, 3, corrupt=-1)
    check("bad closing CRC discards the burst", block.ports[0].discards == 1 and block.ports[0].resync)
    check("discard rewinds the tail", block.channels[1].used == 2)
    host.commands(2, 2, corrupt=0)
    check("commands after a discard are dropped", block.channels[2].used == 0)
    for _ in range(4):
        host.receive()
    check("RESYNC ends once the port drains", block.channels[1].state == QUIET and not block.ports[0].resync)
    host.idle()
    check("an old echo is ignored during QUIET", block.channels[1].state == QUIET)
    bring_up(block, host)
    check("handshake restarts the channel", block.channels[1].state == READY and host.sent[1] == 0)
    host.commands(1, 4)
    run_engines(block)
    for _ in range(4):
        host.receive()
    check("responses after RESYNC match their commands", not host.errors and len(host.responses) == 6)


def test_xoff():
    print("XOFF and the full command queue")
    random.seed(4)
    block = Block()
    host = Host(block)
    bring_up(block, host)
    host.commands(0, XOFF_ON)
    host.receive()
    check("XOFF raised at the threshold", host.xoff)
    for channel in range(1, 5):
        host.commands(channel, 8)
    check("a burst that finds the queue full is discarded", block.ports[0].discards == 1)
    check("the queue never passes its depth", len(block.ports[0].queue) <= 32)


def test_bad_input():
    print("Parser errors")
    block = Block()
    host = Host(block)
    bring_up(block, host)
    host.send([(CTL_HEADER, 0)])
    check("a header outside a burst is discarded", block.ports[0].discards == 1)
    block = Block()
    host = Host(block)
    bring_up(block, host)
    words = burst(host.control(True, 0), [Command(0, 0, 5)], host.control())
    host.send(words[:3] + words[4:])
    check("a burst ending inside a command is discarded", block.ports[0].discards == 1)


def main():
    test_crc()
    test_vectors()
    test_formats()
    test_traffic()
    test_discard_and_resync()
    test_xoff()
    test_bad_input()
    print(f"{failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
