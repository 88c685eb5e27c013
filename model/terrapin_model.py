# Terrapin-LAR reference model

from dataclasses import dataclass, field

from . import crc24
from .lane import CTL_CONTROL, CTL_DATA, CTL_HEADER, RxControl, TxControl

PORTS = 2
CHANNELS = 8
TAGS = 1024
MAX_BURST_COMMANDS = 8
MAX_TX_BURST = 8
CQ_DEPTH = 32
XOFF_ON = 8
XOFF_OFF = 4
QUIET_CYCLES = 512

DISABLED, QUIET, FLAG, READY = range(4)
FREE, ISSUED, DONE = range(3)


def ahead(a, b):
    """Signed 8-bit difference of two running totals."""
    d = (a - b) & 0xFF
    return d - 256 if d >= 128 else d


@dataclass
class Channel:
    base: int
    size: int
    state: int = QUIET
    head: int = 0
    tail: int = 0
    used: int = 0
    quiet_left: int = QUIET_CYCLES
    credit_limit: int = 0
    grant_total: int = 0
    resp_sent: int = 0

    def tag(self, position):
        return self.base + position % self.size


@dataclass
class Entry:
    channel: int
    tag: int
    engine: int
    profile: int
    key: int
    committed: bool = False


@dataclass
class Port:
    queue: list = field(default_factory=list)
    in_burst: bool = False
    skip: bool = False
    resync: bool = False
    burst_channel: int = 0
    burst_words: list = field(default_factory=list)
    burst_tags: list = field(default_factory=list)
    burst_commands: int = 0
    header: tuple = None
    keys: list = field(default_factory=list)
    xoff: bool = False
    tx_report: int = 0
    discards: int = 0
    drops: int = 0


class Block:
    def __init__(self):
        self.core_reset()

    # Resets

    def core_reset(self):
        self.channels = [Channel(base=64 * g, size=64) for g in range(PORTS * CHANNELS)]
        for g in range(PORTS * CHANNELS):
            self._restart_ring(g)
        self.scoreboard = [FREE] * TAGS
        self.rows = [None] * TAGS
        self.stale_results = 0
        self.ports = [Port(skip=True) for _ in range(PORTS)]

    def rx_reset(self, port):
        p = self.ports[port]
        if p.in_burst:
            self._discard(port)
        p.skip = True
        p.resync = True

    def _restart_ring(self, g):
        c = self.channels[g]
        c.head = c.tail = c.base
        c.used = 0
        self._enter_quiet(g)

    def _enter_quiet(self, g):
        c = self.channels[g]
        c.state = QUIET
        c.quiet_left = QUIET_CYCLES
        c.credit_limit = 0
        c.grant_total = 0

    def tick(self, cycles=1):
        for g, c in enumerate(self.channels):
            if c.state == QUIET:
                c.quiet_left -= cycles
                if c.quiet_left <= 0:
                    c.state = FLAG
                    c.resp_sent = 0

    # Configuration

    def write_config(self, g, base, size, enable):
        c = self.channels[g]
        if not enable:
            c.state = DISABLED
            c.credit_limit = 0
            c.grant_total = 0
            return True
        if c.state != DISABLED or c.used or size == 0 or base + size > TAGS:
            return False
        c.base, c.size = base, size
        self._restart_ring(g)
        return True

    # RX parser

    def rx_word(self, port, ctl, data):
        p = self.ports[port]
        if ctl == CTL_CONTROL:
            self._control(port, data)
            return
        p.burst_words.append((ctl, data))
        if p.skip:
            p.drops += ctl == CTL_HEADER
            return
        if not p.in_burst or ctl not in (CTL_HEADER, CTL_DATA):
            self._discard(port)
            return
        if ctl == CTL_HEADER:
            if p.header is not None:
                self._discard(port)
                return
            p.header = (data >> 61 & 7, bool(data >> 60 & 1), data >> 38 & 0x3FFFFF)
            p.keys = []
            return
        if p.header is None:
            self._discard(port)
            return
        p.keys.append(data)
        if len(p.keys) == (2 if p.header[1] else 1):
            self._command(port)

    def _command(self, port):
        p = self.ports[port]
        engine, two_keys, profile = p.header
        key = p.keys[0] | (p.keys[1] << 64 if two_keys else 0)
        p.header = None
        p.burst_commands += 1
        if p.burst_commands > MAX_BURST_COMMANDS:
            self._discard(port)
            return
        g = port * CHANNELS + p.burst_channel
        c = self.channels[g]
        if p.resync or c.state != READY:
            p.drops += 1
            return
        if c.used == c.size:
            p.drops += 1
            p.resync = True
            return
        if len(p.queue) >= CQ_DEPTH:
            self._discard(port)
            return
        tag = c.tail
        assert self.scoreboard[tag] != DONE, f"tag {tag} issued while its result waits"
        self.scoreboard[tag] = ISSUED
        c.tail = c.base + (c.tail - c.base + 1) % c.size
        c.used += 1
        p.burst_tags.append(tag)
        p.queue.append(Entry(g, tag, engine, profile, key))
        self._update_xoff(port)

    def _control(self, port, data):
        p = self.ports[port]
        word = RxControl.unpack(data)
        good = crc24.crc_words(p.burst_words + [(CTL_CONTROL, data & ~0xFFFFFF)]) == word.crc
        if not good and not p.in_burst:
            # A bad control word may have opened a burst, so it costs a discard
            p.discards += 1
        if p.in_burst:
            if good and p.header is None and not p.skip:
                for entry in p.queue:
                    if entry.tag in p.burst_tags:
                        entry.committed = True
                p.in_burst = False
                p.burst_tags = []
            else:
                self._discard(port)
        p.burst_words = []
        if not good:
            p.skip = True
            p.resync = True
            return
        p.skip = False
        for local in range(CHANNELS):
            c = self.channels[port * CHANNELS + local]
            if c.state == FLAG and word.reset_echo >> local & 1:
                c.state = READY
                c.resp_sent = 0
                c.grant_total = 0
                c.credit_limit = c.size - c.used
        c = self.channels[port * CHANNELS + word.report]
        if c.state == READY:
            c.credit_limit = (word.sent_total + c.size - c.used) & 0xFF
            c.grant_total = word.grant_total
        if word.sop:
            p.in_burst = True
            p.burst_channel = word.channel
            p.burst_commands = 0
            p.burst_tags = []
            p.header = None

    def _discard(self, port):
        p = self.ports[port]
        c = self.channels[port * CHANNELS + p.burst_channel]
        for tag in reversed(p.burst_tags):
            c.tail = c.base + (c.tail - c.base - 1) % c.size
            assert c.tail == tag
            c.used -= 1
            c.credit_limit = (c.credit_limit + 1) & 0xFF
        p.queue = [e for e in p.queue if e.tag not in p.burst_tags]
        p.burst_tags = []
        p.in_burst = False
        p.header = None
        p.skip = True
        p.resync = True
        p.discards += 1
        self._update_xoff(port)

    def _update_xoff(self, port):
        p = self.ports[port]
        if len(p.queue) >= XOFF_ON:
            p.xoff = True
        elif len(p.queue) < XOFF_OFF:
            p.xoff = False

    # Engines and results

    def engine_take(self, port, engine):
        p = self.ports[port]
        for entry in p.queue:
            if entry.engine == engine:
                if not entry.committed:
                    return None
                p.queue.remove(entry)
                self._update_xoff(port)
                return entry
        return None

    def result(self, tag, data):
        if self.scoreboard[tag] != ISSUED:
            self.stale_results += 1
            return
        self.scoreboard[tag] = DONE
        self.rows[tag] = data

    # Retire and TX framer

    def _retire_ready(self, port):
        p = self.ports[port]
        ready = []
        for local in range(CHANNELS):
            g = port * CHANNELS + local
            c = self.channels[g]
            if c.state == DISABLED:
                while c.used and self.scoreboard[c.head] == DONE:
                    self._free_head(g)
                continue
            if c.used and self.scoreboard[c.head] == DONE and ahead(c.grant_total, c.resp_sent) > 0:
                ready.append(local)
        return ready

    def _free_head(self, g):
        c = self.channels[g]
        self.scoreboard[c.head] = FREE
        c.head = c.base + (c.head - c.base + 1) % c.size
        c.used -= 1
        c.credit_limit = (c.credit_limit + 1) & 0xFF

    def _tx_control(self, port, sop=False, channel=0, base=0):
        p = self.ports[port]
        g = port * CHANNELS + p.tx_report
        c = self.channels[g]
        word = TxControl(sop=sop, channel=channel, xoff=p.xoff, report=p.tx_report,
                         credit_limit=c.credit_limit if c.state == READY else 0,
                         resp_sent_total=c.resp_sent, burst_resp_base=base if sop else 0,
                         credit_reset=sum(1 << k for k in range(CHANNELS)
                                          if self.channels[port * CHANNELS + k].state == FLAG))
        p.tx_report = (p.tx_report + 1) % CHANNELS
        return word

    def tx_burst(self, port, previous=()):
        """Return the next TX words: a control word closing `previous`, then any responses."""
        p = self.ports[port]
        ready = self._retire_ready(port)
        if p.resync and all(self.channels[port * CHANNELS + k].used == 0 for k in range(CHANNELS)):
            for k in range(CHANNELS):
                g = port * CHANNELS + k
                if self.channels[g].state != DISABLED:
                    self._enter_quiet(g)
            p.resync = False
            ready = []
        if not ready:
            word = self._tx_control(port)
            return [seal_tx(previous, word)], []
        local = ready[0]
        g = port * CHANNELS + local
        c = self.channels[g]
        word = self._tx_control(port, sop=True, channel=local, base=c.resp_sent)
        out = [seal_tx(previous, word)]
        tags = []
        while (len(tags) < MAX_TX_BURST and c.used and self.scoreboard[c.head] == DONE
               and ahead(c.grant_total, c.resp_sent) > 0):
            tag = c.head
            result = self.rows[tag]
            out += [(CTL_DATA, result & (2 ** 64 - 1)), (CTL_DATA, result >> 64)]
            tags.append(tag)
            self._free_head(g)
            c.resp_sent = (c.resp_sent + 1) & 0xFF
        return out, tags


def seal_tx(previous, word):
    data = word.pack() & ~0xFFFFFF
    return (CTL_CONTROL, data | crc24.crc_words(list(previous) + [(CTL_CONTROL, data)]))
