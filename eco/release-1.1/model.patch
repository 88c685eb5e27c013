--- a/model/README.rst
+++ b/model/README.rst
@@ -6,13 +6,13 @@
 Reference model
 ---------------
 
-``terrapin_model.py`` models one block with both ports at the level of lane words. ``rx_word`` parses RX words into commands with the CRC-24 check and the discard rules, ``engine_take`` and ``result`` stand for the engines, and ``tx_burst`` retires responses in channel order and returns the TX words with their control word and CRC. ``tick`` advances the QUIET time. ``crc24.py`` holds the CRC (polynomial 0x328B63, initial value 0xFFFFFF, 67-bit units of ctl and data, MSB first) and ``lane.py`` the word formats. The model uses the Python 3.11 standard library only.
+``terrapin_model.py`` models one block with both ports at the level of lane words. ``rx_word`` parses RX words into commands with the CRC-24 check and the discard rules, ``engine_take`` and ``result`` stand for the engines, and ``tx_burst`` retires responses in channel order and returns the TX words with their control word and CRC. ``tick`` advances the QUIET time. ``write_register`` and ``read_register`` cover the register map, including the checks of a ``CHAN_CFG`` write with enable 1 and the ``CFG_REJECTS`` counter of release 1.1. ``crc24.py`` holds the CRC (polynomial 0x328B63, initial value 0xFFFFFF, 67-bit units of ctl and data, MSB first) and ``lane.py`` the word formats. The model uses the Python 3.11 standard library only.
 
 Run the self-test from the top of the checkout::
 
     python3 -m model.selftest
 
-It compares the CRC with an independent polynomial division, checks the vector file, and runs traffic, discards, RESYNC with the credit-reset handshake, XOFF and parser errors through the model. It prints one line per check and exits with 1 if any check fails.
+It compares the CRC with an independent polynomial division, checks the vector file, and runs traffic, discards, RESYNC with the credit-reset handshake, XOFF and parser errors through the model. It also checks the link rules that the model shares with the RTL and the Murphi link model (listed under Decisions), and every rule of a ``CHAN_CFG`` enable: the own channel's state and tags, size, the end computed in 12 bits, overlap and touching rings, disabled channels with and without tags, and the count, wrap and reset of ``CFG_REJECTS``. It prints one line per check and exits with 1 if any check fails.
 
 The testbench reads ``tests/cases/crc_vectors.hex`` with ``$readmemh`` into a 92-bit memory. Each line is ``{1'b0, ctl[2:0], data[63:0], crc[23:0]}``, where crc is the CRC register after the word. Regenerate the file with::
 
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -6,7 +6,8 @@
 
 from . import crc24
 from .lane import CTL_CONTROL, CTL_DATA, CTL_HEADER, Command, RxControl, TxControl, burst, seal
-from .terrapin_model import QUIET, QUIET_CYCLES, READY, Block, XOFF_ON
+from .terrapin_model import (DISABLED, FLAG, QUIET, QUIET_CYCLES, READY, REG_CFG_REJECTS, REG_CHAN_CFG,
+                              REG_CHAN_STATUS, Block, XOFF_ON)
 
 failures = 0
 
@@ -133,7 +134,8 @@
                 self.pending[k].clear()
             self.echo = (self.echo & ~(1 << k)) | (flag << k)
         self.xoff = word.xoff
-        self.limit[word.report] = word.credit_limit
+        if not word.credit_reset >> word.report & 1:
+            self.limit[word.report] = word.credit_limit
         if word.sop:
             c = word.channel
             for i in range(0, len(words) - 1, 2):
@@ -249,6 +251,7 @@
     host = Host(block)
     bring_up(block, host)
     host.send([(CTL_HEADER, 0)])
+    host.idle()
     check("a header outside a burst is discarded", block.ports[0].discards == 1)
     block = Block()
     host = Host(block)
@@ -258,6 +261,130 @@
     check("a burst ending inside a command is discarded", block.ports[0].discards == 1)
 
 
+def test_link_rules():
+    print("Link rules shared with the RTL")
+    random.seed(5)
+    block = Block()
+    host = Host(block)
+    block.tick(QUIET_CYCLES)
+    host.receive()
+    host.idle()
+    channel = block.channels[0]
+    check("the echoing word's report of its own channel is not taken",
+          channel.state == READY and channel.grant_total == 0 and channel.credit_limit == 64)
+    for _ in range(8):
+        host.receive()
+        host.idle()
+    check("the next word that reports the channel sets its grant total", channel.grant_total == 16)
+
+    # Send five responses on channel 0, then restart it
+    host.commands(0, 5)
+    run_engines(block)
+    for _ in range(2):
+        host.receive()
+    block.write_config(0, 0, 0, False)
+    block.write_config(0, 0, 64, True)
+    block.tick(QUIET_CYCLES)
+    check("the channel reaches FLAG after the reload", channel.state == FLAG)
+    word = host.receive()
+    while word.report != 0:
+        word = host.receive()
+    check("the responses-sent total keeps its count in FLAG", word.resp_sent_total == 5)
+    host.idle()
+    check("the responses-sent total restarts at READY", channel.state == READY and channel.resp_sent == 0)
+
+    # Send a bad idle word, then a burst with a bad opening word
+    port = block.ports[0]
+    ctl, data = seal([], host.control())
+    host.send([(ctl, data ^ 1 << 40)])
+    check("a bad idle control word is not counted as a discard", port.discards == 0)
+    check("a bad idle control word starts no RESYNC", not port.resync)
+    words = burst(host.control(True, 1), [Command(0, 0, 5)], host.control())
+    ctl, data = words[0]
+    host.send([(ctl, data ^ 1 << 40)] + words[1:-1])
+    check("a bad opening word counts no discard before its burst closes", port.discards == 0)
+    host.send(words[-1:])
+    check("its burst is discarded once when it closes", port.discards == 1 and port.resync)
+    check("the burst takes no tag", block.channels[1].used == 0)
+
+
+def reload(block, g, base, size):
+    block.write_config(g, 0, 0, False)
+    return block.write_config(g, base, size, True)
+
+
+def test_ring_checks():
+    print("CHAN_CFG enable checks and CFG_REJECTS")
+    block = Block()
+    rejects = lambda: block.read_register(REG_CFG_REJECTS)
+
+    # Check the own channel
+    check("an enable of a QUIET channel is ignored", not block.write_config(2, 128, 64, True))
+    check("CFG_REJECTS counts it", rejects() == 1)
+    check("an enable-0 write passes in any state", block.write_config(2, 0, 0, False)
+          and block.channels[2].state == DISABLED)
+    check("enable-0 writes are never counted", rejects() == 1)
+    check("an enable of a drained DISABLED channel loads", block.write_config(2, 128, 64, True)
+          and block.channels[2].state == QUIET and block.channels[2].tail == 128)
+    check("CHAN_CFG reads back the loaded ring", block.read_register(REG_CHAN_CFG + 2) == 0x8040_0080)
+
+    # Place rings of channel 1 against its enabled neighbours 0 and 3
+    block.write_config(2, 0, 0, False)
+    check("a ring touching both neighbours loads", reload(block, 1, 64, 128))
+    check("a ring across the lower neighbour's end is ignored", not reload(block, 1, 63, 2))
+    check("a ring across the upper neighbour's start is ignored", not reload(block, 1, 191, 2))
+    check("a ring over a drained DISABLED channel loads", reload(block, 1, 100, 92))
+    check("a ring inside an enabled ring is ignored", not reload(block, 2, 110, 10))
+    check("CFG_REJECTS counts every ignored enable", rejects() == 4)
+
+    # Check size and end with every other channel drained and DISABLED
+    block = Block()
+    for g in range(1, 16):
+        block.write_config(g, 0, 0, False)
+    check("size 0 is ignored", not reload(block, 0, 0, 0))
+    for value in (0x8401_03FF, 0x87FF_0001):
+        block.write_register(REG_CHAN_CFG, 0)
+        block.write_register(REG_CHAN_CFG, value)
+        check(f"CHAN_CFG[0] = 0x{value:08X} is ignored (E1)", block.channels[0].state == DISABLED)
+    check("an end of 1,025 is ignored", not reload(block, 0, 1001, 24))
+    check("CFG_REJECTS counts the four", rejects() == 4)
+    check("an end of 1,024 loads", reload(block, 0, 1000, 24))
+    check("size 1,024 loads", reload(block, 0, 0, 1024))
+    check("size 1 beside it is ignored", not reload(block, 1, 1023, 1))
+    block.write_config(0, 0, 0, False)
+    check("size 1 loads", reload(block, 1, 1023, 1))
+
+    # Check a DISABLED channel that still holds tags
+    random.seed(6)
+    block = Block()
+    host = Host(block)
+    bring_up(block, host)
+    host.commands(1, 3)
+    block.write_config(1, 0, 0, False)
+    block.write_config(2, 0, 0, False)
+    check("an enable of a DISABLED channel with 3 tags in use is ignored",
+          block.read_register(REG_CHAN_STATUS + 1) == 3 and not block.write_config(1, 64, 64, True))
+    check("a ring over a DISABLED channel that holds tags is ignored", not block.write_config(2, 120, 16, True))
+    run_engines(block)
+    host.receive()
+    check("the same ring loads once that channel has drained",
+          block.channels[1].used == 0 and block.write_config(2, 120, 16, True))
+
+    # Write CFG_REJECTS and wrap it
+    block = Block()
+    block.write_register(REG_CFG_REJECTS, 0xFFFF_FFFF)
+    check("a write to CFG_REJECTS has no effect", rejects() == 0)
+    for _ in range(65535):
+        block.write_config(0, 0, 64, True)
+    check("CFG_REJECTS reaches 65,535", rejects() == 0xFFFF)
+    block.write_config(0, 0, 64, True)
+    check("CFG_REJECTS wraps to 0", rejects() == 0)
+    block.write_config(0, 0, 64, True)
+    check("and counts on", rejects() == 1)
+    block.core_reset()
+    check("a core reset clears CFG_REJECTS", rejects() == 0)
+
+
 def main():
     test_crc()
     test_vectors()
@@ -266,6 +393,8 @@
     test_discard_and_resync()
     test_xoff()
     test_bad_input()
+    test_link_rules()
+    test_ring_checks()
     print(f"{failures} failure(s)")
     return 1 if failures else 0
 
--- a/model/terrapin_model.py
+++ b/model/terrapin_model.py
@@ -15,6 +15,13 @@
 XOFF_OFF = 4
 QUIET_CYCLES = 512
 
+REG_CHAN_CFG = 0x00
+REG_CHAN_STATUS = 0x20
+REG_DISCARDS_A = 0x40
+REG_DROPS_A = 0x42
+REG_STALE_RESULTS = 0x44
+REG_CFG_REJECTS = 0x45
+
 DISABLED, QUIET, FLAG, READY = range(4)
 FREE, ISSUED, DONE = range(3)
 
@@ -56,6 +63,7 @@
 class Port:
     queue: list = field(default_factory=list)
     in_burst: bool = False
+    doomed: bool = False
     skip: bool = False
     resync: bool = False
     burst_channel: int = 0
@@ -83,6 +91,7 @@
         self.scoreboard = [FREE] * TAGS
         self.rows = [None] * TAGS
         self.stale_results = 0
+        self.cfg_rejects = 0
         self.ports = [Port(skip=True) for _ in range(PORTS)]
 
     def rx_reset(self, port):
@@ -111,7 +120,6 @@
                 c.quiet_left -= cycles
                 if c.quiet_left <= 0:
                     c.state = FLAG
-                    c.resp_sent = 0
 
     # Configuration
 
@@ -122,12 +130,52 @@
             c.credit_limit = 0
             c.grant_total = 0
             return True
-        if c.state != DISABLED or c.used or size == 0 or base + size > TAGS:
+        if not self._ring_free(g, base, size):
+            self.cfg_rejects = (self.cfg_rejects + 1) & 0xFFFF
             return False
         c.base, c.size = base, size
         self._restart_ring(g)
         return True
 
+    def _ring_free(self, g, base, size):
+        own = self.channels[g]
+        if own.state != DISABLED or own.used:
+            return False
+
+        # Sum the end in 12 bits, as the RTL does
+        end = (base + size) & 0xFFF
+        if size == 0 or end > TAGS:
+            return False
+
+        # Look for a ring that is still in use and shares a tag
+        for h, other in enumerate(self.channels):
+            if h == g or (other.state == DISABLED and not other.used):
+                continue
+            if base < other.base + other.size and other.base < end:
+                return False
+        return True
+
+    def write_register(self, address, value):
+        if address >> 4 == REG_CHAN_CFG >> 4:
+            self.write_config(address & 0xF, value & 0x3FF, value >> 16 & 0x7FF, value >> 31 & 1)
+
+    def read_register(self, address):
+        if address >> 4 == REG_CHAN_CFG >> 4:
+            c = self.channels[address & 0xF]
+            return c.base | c.size << 16 | (c.state != DISABLED) << 31
+        if address >> 4 == REG_CHAN_STATUS >> 4:
+            c = self.channels[address & 0xF]
+            return c.used | c.state << 16
+        if REG_DISCARDS_A <= address < REG_DROPS_A:
+            return self.ports[address - REG_DISCARDS_A].discards & 0xFFFFFFFF
+        if REG_DROPS_A <= address < REG_STALE_RESULTS:
+            return self.ports[address - REG_DROPS_A].drops & 0xFFFFFFFF
+        if address == REG_STALE_RESULTS:
+            return self.stale_results & 0xFFFFFFFF
+        if address == REG_CFG_REJECTS:
+            return self.cfg_rejects
+        return 0
+
     # RX parser
 
     def rx_word(self, port, ctl, data):
@@ -136,21 +184,24 @@
             self._control(port, data)
             return
         p.burst_words.append((ctl, data))
-        if p.skip:
-            p.drops += ctl == CTL_HEADER
+        if p.skip or p.doomed:
             return
-        if not p.in_burst or ctl not in (CTL_HEADER, CTL_DATA):
-            self._discard(port)
+        if not p.in_burst:
+            # A stray word opens a burst that the next control word discards
+            self._open_burst(port, doomed=True)
+            return
+        if ctl not in (CTL_HEADER, CTL_DATA):
+            p.doomed = True
             return
         if ctl == CTL_HEADER:
             if p.header is not None:
-                self._discard(port)
+                p.doomed = True
                 return
             p.header = (data >> 61 & 7, bool(data >> 60 & 1), data >> 38 & 0x3FFFFF)
             p.keys = []
             return
         if p.header is None:
-            self._discard(port)
+            p.doomed = True
             return
         p.keys.append(data)
         if len(p.keys) == (2 if p.header[1] else 1):
@@ -163,7 +214,7 @@
         p.header = None
         p.burst_commands += 1
         if p.burst_commands > MAX_BURST_COMMANDS:
-            self._discard(port)
+            p.doomed = True
             return
         g = port * CHANNELS + p.burst_channel
         c = self.channels[g]
@@ -175,7 +226,7 @@
             p.resync = True
             return
         if len(p.queue) >= CQ_DEPTH:
-            self._discard(port)
+            p.doomed = True
             return
         tag = c.tail
         assert self.scoreboard[tag] != DONE, f"tag {tag} issued while its result waits"
@@ -190,11 +241,16 @@
         p = self.ports[port]
         word = RxControl.unpack(data)
         good = crc24.crc_words(p.burst_words + [(CTL_CONTROL, data & ~0xFFFFFF)]) == word.crc
-        if not good and not p.in_burst:
-            # A bad control word may have opened a burst, so it costs a discard
-            p.discards += 1
+        p.burst_words = []
+
+        # After a flush only a good control word is taken
+        if p.skip and not good:
+            return
+        p.skip = False
+
+        # Close the burst in progress
         if p.in_burst:
-            if good and p.header is None and not p.skip:
+            if good and not p.doomed and p.header is None:
                 for entry in p.queue:
                     if entry.tag in p.burst_tags:
                         entry.committed = True
@@ -202,29 +258,37 @@
                 p.burst_tags = []
             else:
                 self._discard(port)
-        p.burst_words = []
-        if not good:
-            p.skip = True
-            p.resync = True
-            return
-        p.skip = False
-        for local in range(CHANNELS):
-            c = self.channels[port * CHANNELS + local]
-            if c.state == FLAG and word.reset_echo >> local & 1:
-                c.state = READY
-                c.resp_sent = 0
-                c.grant_total = 0
-                c.credit_limit = c.size - c.used
-        c = self.channels[port * CHANNELS + word.report]
-        if c.state == READY:
-            c.credit_limit = (word.sent_total + c.size - c.used) & 0xFF
-            c.grant_total = word.grant_total
+
+        # Take the echoes and the report of a good word only
+        # The word whose echo makes a channel READY leaves that channel's grant total at zero,
+        # even where it reports the channel.
+        if good:
+            restarted = False
+            for local in range(CHANNELS):
+                c = self.channels[port * CHANNELS + local]
+                if c.state == FLAG and word.reset_echo >> local & 1:
+                    c.state = READY
+                    c.resp_sent = 0
+                    c.grant_total = 0
+                    c.credit_limit = c.size - c.used
+                    restarted |= local == word.report
+            c = self.channels[port * CHANNELS + word.report]
+            if c.state == READY and not restarted:
+                c.credit_limit = (word.sent_total + c.size - c.used) & 0xFF
+                c.grant_total = word.grant_total
+
+        # Open the next burst, doomed if its opening word failed its CRC
         if word.sop:
-            p.in_burst = True
+            self._open_burst(port, doomed=not good)
             p.burst_channel = word.channel
-            p.burst_commands = 0
-            p.burst_tags = []
-            p.header = None
+
+    def _open_burst(self, port, doomed):
+        p = self.ports[port]
+        p.in_burst = True
+        p.doomed = doomed
+        p.burst_commands = 0
+        p.burst_tags = []
+        p.header = None
 
     def _discard(self, port):
         p = self.ports[port]
@@ -237,8 +301,8 @@
         p.queue = [e for e in p.queue if e.tag not in p.burst_tags]
         p.burst_tags = []
         p.in_burst = False
+        p.doomed = False
         p.header = None
-        p.skip = True
         p.resync = True
         p.discards += 1
         self._update_xoff(port)
