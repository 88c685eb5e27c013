--- a/model/Makefile
+++ b/model/Makefile
@@ -5,9 +5,9 @@
 
 DEEP_RUN := CHANNELS=1 RING=2 MODULUS=6 CORRUPT_SOP=1
 
-.PHONY: model link link-deep retire retire-deep faults selftest
+.PHONY: model link link-deep retire retire-one retire-deep faults selftest
 
-model: link link-deep retire retire-deep faults
+model: link link-deep retire retire-one retire-deep faults
 
 link:
 	$(CHECK) link link.m pass
@@ -18,6 +18,9 @@
 retire:
 	$(CHECK) retire retire.m pass
 
+retire-one:
+	$(CHECK) retire_one retire.m pass RING=1
+
 retire-deep:
 	$(CHECK) retire_deep retire.m pass RING=3
 
@@ -33,6 +36,7 @@
 	$(CHECK) link_deep_no_full_discard link.m fail $(DEEP_RUN) DISCARD_ON_FULL=0
 	$(CHECK) retire_no_bypass retire.m fail BYPASS=0
 	$(CHECK) retire_late_done retire.m fail LATE_DONE=1
+	$(CHECK) retire_one_no_mask retire.m fail RING=1 REFRESH_MASK=0
 
 selftest:
 	cd .. && python3 -m model.selftest
--- a/model/README.rst
+++ b/model/README.rst
@@ -1,18 +1,18 @@
 Reference model and protocol models
 ===================================
 
-This folder holds the transaction-level reference model of Terrapin-LAR in Python and two Murphi models, one of the link protocol between a host port and the block and one of the retire pipeline. The reference model gives the expected words and results for the testbench. The Murphi models check the rules for credits, discards, resets and the head-ready bypass over every interleaving at a small size.
+This folder holds the transaction-level reference model of Terrapin-LAR in Python and two Murphi models, one of the link protocol between a host port and the block and one of the retire pipeline. The reference model gives the expected words and results for the testbench. The Murphi models check the rules for credits, discards, resets, the head-ready bypass and the refresh mask of one-tag rings over every interleaving at a small size.
 
 Reference model
 ---------------
 
-``terrapin_model.py`` models one block with both ports at the level of lane words. ``rx_word`` parses RX words into commands with the CRC-24 check and the discard rules, ``engine_take`` and ``result`` stand for the engines, and ``tx_burst`` retires responses in channel order and returns the TX words with their control word and CRC. ``tick`` advances the QUIET time. ``write_register`` and ``read_register`` cover the register map, including the checks of a ``CHAN_CFG`` write with enable 1 and the ``CFG_REJECTS`` counter of release 1.1. ``crc24.py`` holds the CRC (polynomial 0x328B63, initial value 0xFFFFFF, 67-bit units of ctl and data, MSB first) and ``lane.py`` the word formats. The model uses the Python 3.11 standard library only.
+``terrapin_model.py`` models one block with both ports at the level of lane words. ``rx_word`` parses RX words into commands with the CRC-24 check and the discard rules, ``engine_take`` and ``result`` stand for the engines, and ``tx_burst`` retires responses in channel order and returns the TX words with their control word and CRC. It frees each head before it tests the next one, so a ring of one tag retires each command once. ``tick`` advances the QUIET time. ``write_register`` and ``read_register`` cover the register map, including the checks of a ``CHAN_CFG`` write with enable 1 and the ``CFG_REJECTS`` counter of release 1.1. ``crc24.py`` holds the CRC (polynomial 0x328B63, initial value 0xFFFFFF, 67-bit units of ctl and data, MSB first) and ``lane.py`` the word formats. The model uses the Python 3.11 standard library only.
 
 Run the self-test from the top of the checkout::
 
     python3 -m model.selftest
 
-It compares the CRC with an independent polynomial division, checks the vector file, and runs traffic, discards, RESYNC with the credit-reset handshake, XOFF and parser errors through the model. It also checks the link rules that the model shares with the RTL and the Murphi link model (listed under Decisions), and every rule of a ``CHAN_CFG`` enable: the own channel's state and tags, size, the end computed in 12 bits, overlap and touching rings, disabled channels with and without tags, and the count, wrap and reset of ``CFG_REJECTS``. It prints one line per check and exits with 1 if any check fails.
+It compares the CRC with an independent polynomial division, checks the vector file, and runs traffic, discards, RESYNC with the credit-reset handshake, XOFF and parser errors through the model. It also checks the link rules that the model shares with the RTL and the Murphi link model (listed under Decisions), and every rule of a ``CHAN_CFG`` enable: the own channel's state and tags, size, the end computed in 12 bits, overlap and touching rings, disabled channels with and without tags, and the count, wrap and reset of ``CFG_REJECTS``. On a ring of one tag it sends six commands, one at a time, and checks that each is answered once and in order. It prints one line per check and exits with 1 if any check fails.
 
 The testbench reads ``tests/cases/crc_vectors.hex`` with ``$readmemh`` into a 92-bit memory. Each line is ``{1'b0, ctl[2:0], data[63:0], crc[23:0]}``, where crc is the CRC register after the word. Regenerate the file with::
 
@@ -36,25 +36,30 @@
    * - link
      - 2 channels (1 sending), 1 tag each, totals mod 4, 2 faults
      - 9,122,757
-     - 188 s
+     - 149 s
      - no error
    * - link_deep
      - 1 channel, 2 tags, totals mod 6, 2 faults, sop bit can flip
      - 4,110,894
-     - 112 s
+     - 52 s
      - no error
    * - retire
-     - 2 channels, 2 tags each, write queue of 3, framer queue of 2
-     - 29,152
-     - 1 s
+     - 2 channels, 2 tags each, write queue of 3
+     - 51,812
+     - 2 s
+     - no error
+   * - retire_one
+     - as retire with 1 tag per channel
+     - 575
+     - under 1 s
      - no error
    * - retire_deep
      - as retire with 3 tags per channel
-     - 851,976
-     - 45 s
+     - 1,862,329
+     - 131 s
      - no error
 
-Times are on one core of the build machine, from one ``make model`` run while other jobs kept all its cores busy. Repeats of the same run differed by up to 70% under that load. The runs in ``faults`` took up to 183 s each. The retire runs without a rule use two tags per channel, because with three the liveness check of a faulty pipeline runs past five minutes.
+Times are on one core of the build machine, from one ``make model`` run while other jobs held its load average at 11 to 12 of 15 cores. Three runs of ``retire_deep`` took 131 to 135 s. The runs in ``faults`` took up to 155 s each. The retire runs without a rule use at most two tags per channel. With three, the run without ``BYPASS`` found its counterexample only after 331 s, past the five minutes.
 
 Link model
 ~~~~~~~~~~
@@ -88,11 +93,60 @@
 Retire model
 ~~~~~~~~~~~~
 
-``retire.m`` is cycle by cycle. One rule is one core_clk cycle, and its parameters are the inputs of that cycle: a result on the result port, a read of the bank by the other port, the response credit and a new command. It holds the scoreboard (free, issued, done), each channel's head, tail and head-ready bit, one bank with its write queue and rows, and the framer's read queue. The bank does one access per cycle with reads before writes. The retire grant is round-robin with burst hold, needs the framer slot free (a response holds the lane for two cycles) and the credit, and advances the head. In the grant cycle the scoreboard entry of the new head is read (before that cycle's write lands) and a bank write to the new head is compared. In the next cycle, the refresh, head-ready is loaded with that done state OR either of the two matches. Outside these cycles a bank write whose tag equals the head sets head-ready.
+``retire.m`` follows one port's retire arbiter, the scoreboard and one bank cycle by cycle, with the RTL's registers. One rule is one core_clk cycle, and its parameters are the inputs of that cycle: a result on the result port, a read of this bank by the other port, a stall (no framer slot or no response credit) and a new command. The model holds the scoreboard (free, issued, done) with its registered issue and free inputs, each channel's head, tail, count of tags in use and head-ready bit, the arbiter's retire and refresh registers, and one bank with its write queue, rows and held read.
+
+A command taken by the allocator in cycle I sets its tag's issued bit at the end of I+2. A bank write in cycle W sets the done bit at the end of W if the tag is issued, and its match (the written tag compared with each head) is seen in W+1, where it sets head-ready unless a grant or a refresh of that channel takes priority. The bank does one access per cycle, reads before writes, and a read that meets a read of the other port waits one cycle. The grant is round-robin, holds the last channel while its head is ready, and is never given in the cycle after a grant. A grant in cycle G runs as follows.
+
+.. list-table:: Retire of one head
+   :header-rows: 1
+
+   * - Cycle
+     - Arbiter
+     - Scoreboard and allocator
+   * - G
+     - Grants the channel, clears its head-ready bit, registers ``retire_tag`` (the head) and ``refresh_tag`` (the next tag) and advances the head.
+     - No change.
+   * - G+1
+     - Loads head-ready from the done bit of ``refresh_tag`` (``refresh_done``) and ignores the match. Asks the bank for the read.
+     - Registers the free. The allocator counts the tag as free.
+   * - G+2
+     - Can grant again. A read that waited is served.
+     - Clears the done bit at the end of the cycle. The allocator can hand the tag out again.
+
+The refresh reads a done state that already holds every bank write up to the grant cycle, so it needs no match term. On a ring of one tag ``refresh_tag`` equals ``retire_tag``, whose done bit is still set in G+1, so release 1.1 makes the head ready again and retires the tag a second time. Release 1.2 masks ``refresh_done`` when the two tags are equal. The head-ready bit of a one-tag ring is then set only by the match of the next command's result. On a ring of two tags the refresh in G+1 reads the tag granted two cycles earlier, whose free has landed at the end of G, with no cycle to spare.
 
-The model checks that head-ready is set only for a finished head, that a head retires only when its result is written, that responses leave in tag order per channel, that each bank read returns the result of the command it retires, and, as a liveness property, that from every state every channel can reach a state in which it is empty or its head is ready (no finished result is missed).
+The following constants select the pipeline. The first value of each switch is the default, which is release 1.2.
+
+.. list-table:: Constants of the retire model
+   :header-rows: 1
+
+   * - Constant
+     - Values
+   * - ``REFRESH_MASK``
+     - 1: ``refresh_done`` is masked when ``refresh_tag`` equals ``retire_tag`` (release 1.2). 0: no mask (release 1.1).
+   * - ``BYPASS``
+     - 1: the refresh reads the scoreboard in G+1. 0: it takes the done bit that the scoreboard held in G.
+   * - ``LATE_DONE``
+     - 0: the done bit is set at the end of the bank write's cycle. 1: one cycle later, in the cycle in which the match is seen.
+   * - ``RING``
+     - Tags per channel, 1 to 3 in the runs.
+
+The model checks:
 
-The retire model leaves out the other three banks and the second port, apart from its reads of this bank, and the TX word format.
+* Ownership. A tag is handed out only after its command has retired, and each issue is retired once and freed once, in the scoreboard and in the allocator's count.
+* Data. Each bank read returns the result of the command that the response answers, counted in channel order.
+* Order. A channel retires its tags in ring order.
+* Head-ready is set only for a head whose done bit is set, and a head retires only with its done bit set.
+* Progress. From every state every channel can reach a state in which it holds no tag or its head is ready (a liveness property). Deadlock detection is off, because the model repeats its state when idle.
+
+The retire model leaves out the following:
+
+* The other three banks, and the second port apart from its reads of this bank.
+* The framer. Its slot and the response credit of every channel are one stall input.
+* The burst hold's limit of eight responses. The model holds a channel for as long as its head is ready.
+* Ring changes with their head load (``chan_head_init``), and disabled and draining channels.
+* The engines and the write queues per result port. A result arrives at any time after its tag is issued, once per command, into one write queue of three for the bank.
+* The TX word format.
 
 Findings
 --------
@@ -120,10 +174,12 @@
      - The ring master disables and enables channel 0 after one response. The first TX control word with the flag set still reports one response sent, and the host takes it into its restarted count. Its grant total is then 2 against the block's count of 0, which restarted at READY. Modulo 4 the block reads that difference as negative and never retires on the channel again.
    * - Discarding a burst that finds the queue full (``link_deep_no_full_discard``)
      - A TX control word that carries XOFF is lost, the host opens another burst, and its command arrives at a full command queue.
-   * - Head-ready bypass (``retire_no_bypass``)
-     - The new head's result is written in the grant cycle. The scoreboard read misses it and the refresh clears head-ready, so the channel never retires again.
-   * - DONE write no later than the match (``retire_late_done``)
-     - With the scoreboard's DONE write one cycle after the bank write, a result for the next head written in the cycle before the grant is seen neither by the compare (the head had not moved) nor by the scoreboard read.
+   * - Refresh read in the cycle after the grant (``retire_no_bypass``)
+     - A ring of two tags retires both, two cycles apart. The refresh of the second grant takes the done bit of the first tag as the scoreboard held it in the grant cycle, still set, because the first tag's free lands only at the end of that cycle. The head is ready with its tag free. With three tags the same read misses a result written for the new head in the grant cycle, and the channel never retires again.
+   * - DONE write before the match (``retire_late_done``)
+     - The next head's result is written in the grant cycle. Its match is seen in the refresh cycle, where the refresh takes priority, and its DONE write lands only at the end of that cycle, after the refresh has read the done bit. The channel never retires again.
+   * - Refresh mask on a ring of one tag (``retire_one_no_mask``)
+     - The refresh in the cycle after the grant reads the tag just retired, whose done bit is cleared only at the end of the next cycle. Head-ready is set again and the tag retires a second time (the release 1.1 fault).
 
 Decisions
 ---------
@@ -138,7 +194,9 @@
 * A disabled channel retires its finished tags without sending them and without response credit, so that it drains and can be enabled again.
 * The QUIET time closes the stale-echo case only if at least one TX control word with the flag cleared reaches the host during QUIET. QUIET_CYCLES (512) must exceed the longest round trip including that word.
 * The XOFF threshold must leave room for every command in flight and the rest of the burst in progress. A lost XOFF word is covered only by the full-queue discard.
-* In the retire pipeline the scoreboard read of the new head happens in the grant cycle and sees writes of earlier cycles only. The refresh is the next cycle, so a channel can be granted again two cycles after its last grant, when the framer slot is free.
+* In the retire pipeline the refresh reads the scoreboard in the cycle after the grant and sees every bank write up to the grant cycle, so a channel can be granted again two cycles after its last grant, when the framer slot is free.
+* The free of a retired tag must clear its done bit by the end of the second cycle after the grant. On a ring of two tags the next refresh reads that tag in the following cycle. With the free one cycle later, the model finds the refresh of a two-tag ring making its head ready for the tag that it retired two cycles earlier, and rings of three tags still pass.
+* On a ring of one tag the refresh must not take the done bit of the tag just retired. Release 1.2 masks it. The head is then made ready only by the match of the next command's result, which comes after the tag's reissue.
 
 Testbench cases
 ---------------
@@ -181,3 +239,9 @@
    * - Result one cycle before the grant
      - The next head's result reaches the bank write in the cycle before the current head is granted.
      - The next head retires without a stall.
+   * - Two-tag ring back to back
+     - A ring of two tags with both results written, granted again two cycles after the first grant.
+     - Each tag retires once, and the channel stops until the next result.
+   * - One-tag ring
+     - Full traffic on rings of one tag, with results returned as early as the engines allow.
+     - Every command is answered once and in order, and its tag is never handed out while in use.
--- a/model/retire.m
+++ b/model/retire.m
@@ -4,17 +4,19 @@
   CHANNELS : 2;
   RING : 2;
   WQ_DEPTH : 3;
-  READ_DEPTH : 2;
 
-  -- Head-ready bypass on the read and refresh cycles. The Makefile also runs without it.
+  -- Refresh reads the scoreboard in the cycle after the grant. The Makefile also runs without it.
   BYPASS : 1;
   -- Scoreboard DONE write one cycle after the bank write. The Makefile also runs with it.
   LATE_DONE : 0;
+  -- Refresh masked when it reads the tag just retired (release 1.2). 0 gives release 1.1.
+  REFRESH_MASK : 1;
 
 type
   chan_t : 0..CHANNELS-1;
   slot_t : 0..RING-1;
   tag_t : 0..CHANNELS*RING-1;
+  count_t : 0..2*RING-1;
   sb_state_t : enum { FREE, ISSUED, DONE };
 
   result_t : record
@@ -22,35 +24,50 @@
     generation : boolean;
   end;
 
+  tag_reg_t : record
+    valid : boolean;
+    tag : tag_t;
+  end;
+
   channel_t : record
     head : slot_t;
     tail : slot_t;
     used : 0..RING;
     head_ready : boolean;
-    refresh : boolean;
-    refresh_done : boolean;
-    refresh_match : boolean;
-    next_out : slot_t;
+    -- ghost: responses sent, modulo 2*RING
+    next_out : count_t;
   end;
 
 var
+  -- scoreboard and its input registers
   scoreboard : array [tag_t] of sb_state_t;
-  generation : array [tag_t] of boolean;
-  returned : array [tag_t] of boolean;
+  issue_pipe : array [0..1] of tag_reg_t;
+  free_reg : tag_reg_t;
+  done_reg : tag_reg_t;
+  late_reg : tag_reg_t;
+
+  -- channels, with the allocator's tail and count
   chan : array [chan_t] of channel_t;
 
-  -- bank rows and write queue
+  -- retire arbiter registers
+  retire_valid : boolean;
+  retire_chan : chan_t;
+  retire_tag : tag_t;
+  refresh_tag : tag_t;
+  refresh_sample : boolean;
+  last : chan_t;
+
+  -- bank rows, write queue and this port's read
   row : array [tag_t] of boolean;
   wq : array [0..WQ_DEPTH-1] of result_t;
   wq_count : 0..WQ_DEPTH;
-  done_pending : boolean;
-  done_tag : tag_t;
+  read : result_t;
+  read_held : boolean;
 
-  -- framer
-  reads : array [0..READ_DEPTH-1] of result_t;
-  read_count : 0..READ_DEPTH;
-  slot_busy : boolean;
-  last : chan_t;
+  -- ghosts of the commands
+  held : array [tag_t] of boolean;
+  generation : array [tag_t] of boolean;
+  returned : array [tag_t] of boolean;
 
 function tag_of(c : chan_t; s : slot_t) : tag_t;
 begin
@@ -63,39 +80,50 @@
 end;
 
 -- One core_clk cycle. The ruleset parameters are the inputs of the cycle: a result on the
--- result port, a read of this bank by the other port, the response credit, and a new command.
-ruleset result_in : 0..CHANNELS*RING; other_read : boolean; credit : boolean; issue : 0..CHANNELS do
+-- result port, a read of this bank by the other port, a stall (no framer slot or no response
+-- credit), and a new command.
+ruleset result_in : 0..CHANNELS*RING; other_read : boolean; stall : boolean; issue : 0..CHANNELS do
 
   rule "cycle"
     (result_in = CHANNELS*RING
      | (scoreboard[result_in] = ISSUED & !returned[result_in] & wq_count < WQ_DEPTH))
     & (issue = CHANNELS | chan[issue].used < RING)
   ==>
-  var write_valid : boolean;
+  var bank_busy : boolean;
+      hold_read : boolean;
+      write_valid : boolean;
       write : result_t;
+      accept : boolean;
       grant_valid : boolean;
       grant : chan_t;
-      next_head : slot_t;
-      t : tag_t;
+      grant_tag : tag_t;
+      grant_next_tag : tag_t;
+      grant_next_done : boolean;
+      refresh_done : boolean;
+      refresh_ready : boolean;
       match : boolean;
+      hit_issue : tag_reg_t;
+      hit_done : tag_reg_t;
+      t : tag_t;
   begin
-    -- access the bank, reads before writes
-    write_valid := false;
-    undefine write;
-    if other_read then
-      -- the bank is taken by the other port
-    elsif read_count > 0 then
-      if row[reads[0].tag] != reads[0].generation then
+    -- access the bank: a held read, then this port's read unless the other port reads, then a write
+    bank_busy := true;
+    hold_read := false;
+    if read_held | (retire_valid & !other_read) then
+      if row[read.tag] != read.generation then
         error "response carries another command's result";
       endif;
-      for i : 0..READ_DEPTH-1 do
-        if i < READ_DEPTH - 1 then
-          reads[i] := reads[i + 1];
-        endif;
-      endfor;
-      undefine reads[READ_DEPTH - 1];
-      read_count := read_count - 1;
-    elsif wq_count > 0 then
+    elsif retire_valid then
+      -- The other port wins this conflict and the read waits a cycle. The other order is
+      -- covered by an other_read in the next cycle.
+      hold_read := true;
+    elsif !other_read then
+      bank_busy := false;
+    endif;
+
+    write_valid := false;
+    undefine write;
+    if !bank_busy & wq_count > 0 then
       write_valid := true;
       write := wq[0];
       for i : 0..WQ_DEPTH-1 do
@@ -106,11 +134,12 @@
       undefine wq[WQ_DEPTH - 1];
       wq_count := wq_count - 1;
     endif;
+    accept := write_valid & scoreboard[write.tag] = ISSUED;
 
     -- grant round robin, holding the last channel while its head is ready
     grant_valid := false;
     undefine grant;
-    if !slot_busy & credit & read_count < READ_DEPTH then
+    if !retire_valid & !stall then
       if chan[last].head_ready then
         grant_valid := true;
         grant := last;
@@ -124,69 +153,132 @@
       endif;
     endif;
 
-    -- head-ready bits
+    -- check the granted head: ownership, its result, channel order
+    undefine grant_tag;
+    undefine grant_next_tag;
+    undefine grant_next_done;
+    if grant_valid then
+      grant_tag := tag_of(grant, chan[grant].head);
+      grant_next_tag := tag_of(grant, next_slot(chan[grant].head));
+      grant_next_done := scoreboard[grant_next_tag] = DONE;
+      if !held[grant_tag] then
+        error "tag retired twice";
+      endif;
+      if scoreboard[grant_tag] != DONE then
+        error "head retired before its result was written";
+      endif;
+      if chan[grant].head != chan[grant].next_out % RING then
+        error "response out of channel order";
+      endif;
+    endif;
+
+    -- read the refresh tag's done bit, the cycle after the grant
+    -- The free of the retired tag lands only at the end of the next cycle. On a ring of one the
+    -- refresh tag is the retired tag, still DONE here, so without the mask it retires again.
+    refresh_ready := false;
+    if retire_valid then
+      if BYPASS = 1 then
+        refresh_done := scoreboard[refresh_tag] = DONE;
+      else
+        refresh_done := refresh_sample;
+      endif;
+      refresh_ready := refresh_done & (REFRESH_MASK = 0 | refresh_tag != retire_tag);
+    endif;
+
+    -- head-ready bits: clear on a grant, load on the refresh, else set by a match
     for c : chan_t do
-      match := write_valid & write.tag = tag_of(c, chan[c].head);
+      match := done_reg.valid & done_reg.tag = tag_of(c, chan[c].head);
       if grant_valid & grant = c then
-        -- read cycle, in which the scoreboard is read before this cycle's write lands
-        next_head := next_slot(chan[c].head);
-        chan[c].refresh := true;
-        chan[c].refresh_done := scoreboard[tag_of(c, next_head)] = DONE;
-        chan[c].refresh_match := write_valid & write.tag = tag_of(c, next_head);
         chan[c].head_ready := false;
-      elsif chan[c].refresh then
-        -- refresh cycle
-        if BYPASS = 1 then
-          chan[c].head_ready := chan[c].refresh_done | chan[c].refresh_match | match;
-        else
-          chan[c].head_ready := chan[c].refresh_done;
-        endif;
-        chan[c].refresh := false;
-        chan[c].refresh_done := false;
-        chan[c].refresh_match := false;
+      elsif retire_valid & retire_chan = c then
+        chan[c].head_ready := refresh_ready;
       elsif match then
         chan[c].head_ready := true;
       endif;
     endfor;
 
-    -- scoreboard DONE write
+    -- update the scoreboard: issue, then free, then done
+    hit_issue := issue_pipe[1];
+    hit_done.valid := false;
+    undefine hit_done.tag;
     if LATE_DONE = 1 then
-      if done_pending then
-        scoreboard[done_tag] := DONE;
-      endif;
-      done_pending := write_valid;
-      if write_valid then
-        done_tag := write.tag;
-      else
-        undefine done_tag;
-      endif;
-    elsif write_valid then
-      scoreboard[write.tag] := DONE;
+      hit_done := late_reg;
+    elsif accept then
+      hit_done.valid := true;
+      hit_done.tag := write.tag;
     endif;
-    if write_valid then
+
+    if free_reg.valid & scoreboard[free_reg.tag] != DONE then
+      error "tag freed twice in the scoreboard";
+    endif;
+    if hit_issue.valid then
+      scoreboard[hit_issue.tag] := ISSUED;
+    endif;
+    if free_reg.valid & !(hit_issue.valid & hit_issue.tag = free_reg.tag) then
+      scoreboard[free_reg.tag] := FREE;
+    endif;
+    if hit_done.valid
+       & !(hit_issue.valid & hit_issue.tag = hit_done.tag)
+       & !(free_reg.valid & free_reg.tag = hit_done.tag) then
+      scoreboard[hit_done.tag] := DONE;
+    endif;
+
+    -- register the bank write for the match and the late DONE write
+    done_reg.valid := accept;
+    late_reg.valid := accept & LATE_DONE = 1;
+    if accept then
+      done_reg.tag := write.tag;
       row[write.tag] := write.generation;
+    else
+      undefine done_reg.tag;
+    endif;
+    if late_reg.valid then
+      late_reg.tag := write.tag;
+    else
+      undefine late_reg.tag;
     endif;
 
-    -- free the head, queue the bank read, check the order
-    if grant_valid then
-      t := tag_of(grant, chan[grant].head);
-      if scoreboard[t] != DONE then
-        error "head retired before its result was written";
-      endif;
-      if chan[grant].head != chan[grant].next_out then
-        error "response out of tag order";
+    -- register the free in the scoreboard and return the tag to the allocator
+    free_reg.valid := retire_valid;
+    if retire_valid then
+      free_reg.tag := retire_tag;
+      if chan[retire_chan].used = 0 then
+        error "tag returned twice to the allocator";
       endif;
-      chan[grant].next_out := next_slot(chan[grant].next_out);
-      scoreboard[t] := FREE;
-      returned[t] := false;
-      reads[read_count].tag := t;
-      reads[read_count].generation := generation[t];
-      read_count := read_count + 1;
+      chan[retire_chan].used := chan[retire_chan].used - 1;
+    else
+      undefine free_reg.tag;
+    endif;
+
+    -- finish or hold the bank read
+    read_held := hold_read;
+    if !hold_read & !grant_valid then
+      undefine read;
+    endif;
+
+    -- retire the granted head and queue its bank read
+    retire_valid := grant_valid;
+    if grant_valid then
+      held[grant_tag] := false;
+      read.tag := grant_tag;
+      read.generation := chan[grant].next_out < RING;
+      chan[grant].next_out := (chan[grant].next_out + 1) % (2 * RING);
       chan[grant].head := next_slot(chan[grant].head);
-      chan[grant].used := chan[grant].used - 1;
+      retire_chan := grant;
+      retire_tag := grant_tag;
+      refresh_tag := grant_next_tag;
+      if BYPASS = 0 then
+        refresh_sample := grant_next_done;
+      else
+        undefine refresh_sample;
+      endif;
       last := grant;
+    else
+      undefine retire_chan;
+      undefine retire_tag;
+      undefine refresh_tag;
+      undefine refresh_sample;
     endif;
-    slot_busy := grant_valid;
 
     -- result port into the write queue
     if result_in < CHANNELS*RING then
@@ -196,16 +288,22 @@
       returned[result_in] := true;
     endif;
 
-    -- new command takes the tail tag
+    -- new command takes the tail tag, which reaches the scoreboard two cycles later
+    issue_pipe[1] := issue_pipe[0];
+    issue_pipe[0].valid := issue < CHANNELS;
     if issue < CHANNELS then
       t := tag_of(issue, chan[issue].tail);
-      if scoreboard[t] != FREE then
+      if held[t] then
         error "tag issued while in use";
       endif;
-      scoreboard[t] := ISSUED;
+      held[t] := true;
       generation[t] := !generation[t];
+      returned[t] := false;
+      issue_pipe[0].tag := t;
       chan[issue].tail := next_slot(chan[issue].tail);
       chan[issue].used := chan[issue].used + 1;
+    else
+      undefine issue_pipe[0].tag;
     endif;
   end;
 
@@ -215,37 +313,45 @@
 begin
   for t : tag_t do
     scoreboard[t] := FREE;
+    held[t] := false;
     generation[t] := false;
     returned[t] := false;
     row[t] := false;
   endfor;
+  for i : 0..1 do
+    issue_pipe[i].valid := false;
+    undefine issue_pipe[i].tag;
+  endfor;
+  free_reg.valid := false;
+  undefine free_reg.tag;
+  done_reg.valid := false;
+  undefine done_reg.tag;
+  late_reg.valid := false;
+  undefine late_reg.tag;
   for c : chan_t do
     chan[c].head := 0;
     chan[c].tail := 0;
     chan[c].used := 0;
     chan[c].head_ready := false;
-    chan[c].refresh := false;
-    chan[c].refresh_done := false;
-    chan[c].refresh_match := false;
     chan[c].next_out := 0;
   endfor;
+  retire_valid := false;
+  undefine retire_chan;
+  undefine retire_tag;
+  undefine refresh_tag;
+  undefine refresh_sample;
+  last := 0;
   undefine wq;
   wq_count := 0;
-  done_pending := false;
-  undefine done_tag;
-  undefine reads;
-  read_count := 0;
-  slot_busy := false;
-  last := 0;
+  undefine read;
+  read_held := false;
 end;
 
 -- Properties
 
 invariant "head ready only for a finished head"
   forall c : chan_t do
-    !chan[c].head_ready
-    | scoreboard[tag_of(c, chan[c].head)] = DONE
-    | (done_pending & done_tag = tag_of(c, chan[c].head))
+    !chan[c].head_ready | scoreboard[tag_of(c, chan[c].head)] = DONE
   endforall;
 
 -- A finished head is always seen again, so its channel never stops
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -6,8 +6,8 @@
 
 from . import crc24
 from .lane import CTL_CONTROL, CTL_DATA, CTL_HEADER, Command, RxControl, TxControl, burst, seal
-from .terrapin_model import (DISABLED, FLAG, QUIET, QUIET_CYCLES, READY, REG_CFG_REJECTS, REG_CHAN_CFG,
-                              REG_CHAN_STATUS, Block, XOFF_ON)
+from .terrapin_model import (DISABLED, FLAG, FREE, QUIET, QUIET_CYCLES, READY, REG_CFG_REJECTS,
+                              REG_CHAN_CFG, REG_CHAN_STATUS, Block, XOFF_ON)
 
 failures = 0
 
@@ -385,6 +385,33 @@
     check("a core reset clears CFG_REJECTS", rejects() == 0)
 
 
+def test_one_tag_ring():
+    print("Ring of one tag")
+    random.seed(7)
+    block = Block()
+    host = Host(block)
+
+    # Load channel 0 with a ring of size 1
+    check("a ring of one tag loads", reload(block, 0, 5, 1) and block.read_register(REG_CHAN_CFG) == 0x8001_0005)
+    bring_up(block, host)
+    check("its credit limit is 1", host.limit[0] == 1)
+
+    # Send the commands one at a time, each after the last was answered
+    count = 6
+    for n in range(count):
+        host.commands(0, 1)
+        check(f"command {n} takes tag 5", block.channels[0].used == 1 and block.ports[0].queue[-1].tag == 5)
+        run_engines(block)
+        host.receive()
+        host.idle()
+        host.receive()
+    check(f"{count} commands answered once each", len(host.responses) == count)
+    check("answered in order", host.responses == [(0, n) for n in range(count)])
+    check("every response matches its command", not host.errors)
+    check("the tag is free at the end", block.channels[0].used == 0 and block.scoreboard[5] == FREE)
+    check("no command dropped or burst discarded", block.ports[0].drops == 0 and block.ports[0].discards == 0)
+
+
 def main():
     test_crc()
     test_vectors()
@@ -395,6 +422,7 @@
     test_bad_input()
     test_link_rules()
     test_ring_checks()
+    test_one_tag_ring()
     print(f"{failures} failure(s)")
     return 1 if failures else 0
 
