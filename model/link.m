-- Terrapin-LAR link protocol

const
  CHANNELS : 2;
  ACTIVE_CHANNELS : 1;
  RING : 1;
  MODULUS : 4;
  MAX_BURST : 1;
  WINDOW : 1;
  QUEUE : 1;
  XOFF_ON : 1;
  RX_DEPTH : 2;
  TX_DEPTH : 1;
  FAULTS : 2;

  -- Kinds of fault and reset in the run
  CORRUPTION : 1;
  CORRUPT_SOP : 0;
  TX_LOSS : 1;
  RESETS : 1;
  RING_WRITES : 1;

  -- Rules under test. The Makefile clears each one in turn and expects a failure.
  OPEN_CRC_CHECK : 1;
  RESYNC_AFTER_DISCARD : 1;
  RESP_SENT_TOTALS : 1;
  DISCARD_ON_FULL : 1;
  QUIET_TIME : 1;
  RESYNC_AFTER_FLUSH : 1;
  DRAIN_DISABLED : 1;
  SKIP_FLAGGED_TOTALS : 1;

type
  chan_t : 0..CHANNELS-1;
  slot_t : 0..RING-1;
  used_t : 0..RING;
  count_t : 0..MODULUS-1;
  burst_t : 0..MAX_BURST;
  diff_t : -MODULUS..MODULUS;

  ghost_t : record
    channel : chan_t;
    epoch : boolean;
    index : count_t;
  end;

  chan_state_t : enum { DISABLED, QUIET, FLAG, READY };
  tag_state_t : enum { FREE, PARSED, QUEUED, DONE };

  rx_kind_t : enum { RX_CONTROL, RX_COMMAND };
  rx_word_t : record
    kind : rx_kind_t;
    good : boolean;
    sop : boolean;
    channel : chan_t;
    report : chan_t;
    sent_total : count_t;
    grant_total : count_t;
    echo : array [chan_t] of boolean;
    ghost : ghost_t;
  end;

  tx_word_t : record
    sop : boolean;
    channel : chan_t;
    base : count_t;
    count : burst_t;
    responses : array [0..MAX_BURST-1] of ghost_t;
    xoff : boolean;
    report : chan_t;
    credit_limit : count_t;
    resp_sent : count_t;
    flag : array [chan_t] of boolean;
  end;

  tag_t : record
    state : tag_state_t;
    ghost : ghost_t;
  end;

  block_channel_t : record
    state : chan_state_t;
    head : slot_t;
    tail : slot_t;
    used : used_t;
    tags : array [slot_t] of tag_t;
    credit_limit : count_t;
    grant_total : count_t;
    resp_sent : count_t;
  end;

  host_channel_t : record
    enabled : boolean;
    epoch : boolean;
    sent : count_t;
    limit : count_t;
    expected : count_t;
    accounted : count_t;
    echo : boolean;
  end;

var
  -- block
  chan : array [chan_t] of block_channel_t;
  resync : boolean;
  skip : boolean;
  in_burst : boolean;
  doomed : boolean;
  burst_channel : chan_t;
  burst_taken : burst_t;
  tx_report : chan_t;

  -- host
  host : array [chan_t] of host_channel_t;
  host_xoff : boolean;
  host_in_burst : boolean;
  host_burst_channel : chan_t;
  host_burst_count : burst_t;
  host_report : chan_t;

  -- an XOFF word was lost, so the host may overrun the threshold's margin
  xoff_missed : boolean;

  -- lanes
  rx : array [0..RX_DEPTH-1] of rx_word_t;
  rx_count : 0..RX_DEPTH;
  tx : array [0..TX_DEPTH-1] of tx_word_t;
  tx_count : 0..TX_DEPTH;

  -- lane faults, resets and ring writes left in this run
  faults_left : 0..FAULTS;

-- Arithmetic on running totals

function add(a : count_t; n : count_t) : count_t;
begin
  return (a + n) % MODULUS;
end;

function difference(a : count_t; b : count_t) : diff_t;
var d : diff_t;
begin
  d := (a - b + MODULUS) % MODULUS;
  if d >= MODULUS / 2 then
    d := d - MODULUS;
  endif;
  return d;
end;

function next_slot(s : slot_t) : slot_t;
begin
  return (s + 1) % RING;
end;

-- Block state

function occupancy() : 0..CHANNELS*RING;
var n : 0..CHANNELS*RING;
begin
  n := 0;
  for c : chan_t do
    for s : slot_t do
      if chan[c].tags[s].state = PARSED | chan[c].tags[s].state = QUEUED then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function port_drained() : boolean;
begin
  for c : chan_t do
    if chan[c].used != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

procedure free_tag(c : chan_t; s : slot_t);
begin
  chan[c].tags[s].state := FREE;
  undefine chan[c].tags[s].ghost;
  chan[c].used := chan[c].used - 1;
  chan[c].credit_limit := add(chan[c].credit_limit, 1);
end;

procedure leave_ready(c : chan_t; state : chan_state_t);
begin
  chan[c].state := state;
  chan[c].credit_limit := 0;
  chan[c].grant_total := 0;
end;

procedure start_resync();
begin
  if RESYNC_AFTER_DISCARD = 1 then
    resync := true;
  endif;
end;

-- Rewind the tail over the burst's uncommitted tags
procedure discard_burst();
begin
  if in_burst then
    for i : burst_t do
      if i < burst_taken then
        chan[burst_channel].tail := (chan[burst_channel].tail + RING - 1) % RING;
        assert chan[burst_channel].tags[chan[burst_channel].tail].state = PARSED "rewind hits a committed tag";
        free_tag(burst_channel, chan[burst_channel].tail);
      endif;
    endfor;
  endif;
  in_burst := false;
  doomed := false;
  burst_taken := 0;
  undefine burst_channel;
  start_resync();
end;

procedure commit_burst();
var s : slot_t;
begin
  s := chan[burst_channel].tail;
  for i : burst_t do
    if i < burst_taken then
      s := (s + RING - 1) % RING;
      chan[burst_channel].tags[s].state := QUEUED;
    endif;
  endfor;
  in_burst := false;
  doomed := false;
  burst_taken := 0;
  undefine burst_channel;
end;

procedure reset_channel(c : chan_t);
begin
  chan[c].state := QUIET;
  chan[c].head := 0;
  chan[c].tail := 0;
  chan[c].used := 0;
  for s : slot_t do
    chan[c].tags[s].state := FREE;
    undefine chan[c].tags[s].ghost;
  endfor;
  chan[c].credit_limit := 0;
  chan[c].grant_total := 0;
  chan[c].resp_sent := 0;
end;

procedure use_fault();
begin
  faults_left := faults_left - 1;
end;

-- Lanes

procedure pop_rx();
begin
  for i : 0..RX_DEPTH-1 do
    if i < RX_DEPTH - 1 then
      rx[i] := rx[i + 1];
    endif;
  endfor;
  undefine rx[RX_DEPTH - 1];
  rx_count := rx_count - 1;
end;

procedure pop_tx();
begin
  for i : 0..TX_DEPTH-1 do
    if i < TX_DEPTH - 1 then
      tx[i] := tx[i + 1];
    endif;
  endfor;
  undefine tx[TX_DEPTH - 1];
  tx_count := tx_count - 1;
end;

procedure push_control(sop : boolean; channel : chan_t);
var w : rx_word_t;
    report : chan_t;
begin
  report := host_report;
  host_report := (host_report + 1) % CHANNELS;
  undefine w;
  w.kind := RX_CONTROL;
  w.good := true;
  w.sop := sop;
  if sop then
    w.channel := channel;
  endif;
  w.report := report;
  w.sent_total := host[report].sent;
  w.grant_total := add(host[report].accounted, WINDOW);
  for c : chan_t do
    w.echo[c] := host[c].echo;
  endfor;
  rx[rx_count] := w;
  rx_count := rx_count + 1;
end;

procedure push_tx(sop : boolean; channel : chan_t; count : burst_t);
var w : tx_word_t;
begin
  undefine w;
  w.sop := sop;
  w.count := count;
  if sop then
    w.channel := channel;
    w.base := chan[channel].resp_sent;
    for i : 0..MAX_BURST-1 do
      if i < count then
        w.responses[i] := chan[channel].tags[(chan[channel].head + i) % RING].ghost;
      endif;
    endfor;
  endif;
  w.xoff := occupancy() >= XOFF_ON;
  w.report := tx_report;
  if chan[tx_report].state = READY then
    w.credit_limit := chan[tx_report].credit_limit;
  else
    w.credit_limit := 0;
  endif;
  w.resp_sent := chan[tx_report].resp_sent;
  for c : chan_t do
    w.flag[c] := chan[c].state = FLAG;
  endfor;
  tx[tx_count] := w;
  tx_count := tx_count + 1;
  tx_report := (tx_report + 1) % CHANNELS;
end;

-- Host

-- The threshold leaves room for every command in flight and a whole burst, unless the XOFF word was lost
function host_may_open() : boolean;
var n : 0..CHANNELS*RING+RX_DEPTH;
begin
  n := occupancy();
  for i : 0..RX_DEPTH-1 do
    if i < rx_count & rx[i].kind = RX_COMMAND then
      n := n + 1;
    endif;
  endfor;
  return n + MAX_BURST <= QUEUE | xoff_missed;
end;

function host_credit(c : chan_t) : boolean;
begin
  return c < ACTIVE_CHANNELS & host[c].enabled & difference(host[c].limit, host[c].sent) > 0;
end;

ruleset c : chan_t do

  rule "host opens a burst"
    !host_in_burst & rx_count < RX_DEPTH & !host_xoff & host_may_open() & host_credit(c)
  ==>
  begin
    push_control(true, c);
    host_in_burst := true;
    host_burst_channel := c;
    host_burst_count := 0;
  end;

  rule "host closes a burst and opens the next"
    host_in_burst & host_burst_count > 0 & rx_count < RX_DEPTH & !host_xoff & host_may_open() & host_credit(c)
  ==>
  begin
    push_control(true, c);
    host_burst_channel := c;
    host_burst_count := 0;
  end;

endruleset;

rule "host sends a control word"
  rx_count < RX_DEPTH
==>
begin
  push_control(false, 0);
  host_in_burst := false;
  undefine host_burst_channel;
  host_burst_count := 0;
end;

rule "host sends a command"
  host_in_burst & host_burst_count < MAX_BURST & rx_count < RX_DEPTH & host_credit(host_burst_channel)
==>
var w : rx_word_t;
    c : chan_t;
begin
  c := host_burst_channel;
  undefine w;
  w.kind := RX_COMMAND;
  w.good := true;
  w.ghost.channel := c;
  w.ghost.epoch := host[c].epoch;
  w.ghost.index := host[c].sent;
  rx[rx_count] := w;
  rx_count := rx_count + 1;
  host[c].sent := add(host[c].sent, 1);
  host_burst_count := host_burst_count + 1;
end;

rule "host takes a TX word"
  tx_count > 0
==>
var w : tx_word_t;
    c : chan_t;
begin
  w := tx[0];
  pop_tx();

  -- restart the counts on a rising credit-reset flag
  for k : chan_t do
    if w.flag[k] & !host[k].echo then
      host[k].epoch := !host[k].epoch;
      host[k].sent := 0;
      host[k].limit := 0;
      host[k].expected := 0;
      host[k].accounted := 0;
    endif;
    host[k].echo := w.flag[k];
  endfor;

  host_xoff := w.xoff;
  if w.xoff then
    xoff_missed := false;
  endif;
  -- Take no totals of a channel while its flag is set. The block restarts them only at READY,
  -- so until then they still hold the count from before the host restarted its own.
  if !w.flag[w.report] | SKIP_FLAGGED_TOTALS = 0 then
    host[w.report].limit := w.credit_limit;
    if RESP_SENT_TOTALS = 1 then
      -- Skip responses below the reported total, which were lost. A total behind the
      -- host's own count comes from a block reset and is ignored until the flag rises.
      if difference(w.resp_sent, host[w.report].expected) >= 0 then
        host[w.report].accounted := w.resp_sent;
        host[w.report].expected := w.resp_sent;
      endif;
    endif;
  endif;

  -- match responses by their position in the channel
  if w.sop then
    c := w.channel;
    if difference(w.base, host[c].expected) < 0 then
      error "response returned twice";
    endif;
    for i : 0..MAX_BURST-1 do
      if i < w.count then
        if w.responses[i].channel != c | w.responses[i].epoch != host[c].epoch | w.responses[i].index != add(w.base, i) then
          error "result matched to the wrong command";
        endif;
      endif;
    endfor;
    host[c].expected := add(w.base, w.count);
    if RESP_SENT_TOTALS = 1 then
      host[c].accounted := add(w.base, w.count);
    else
      host[c].accounted := add(host[c].accounted, w.count);
    endif;
  endif;
end;

-- Ring master

ruleset c : chan_t do

  rule "ring disables a channel"
    RING_WRITES = 1 & faults_left > 0 & chan[c].state != DISABLED
  ==>
  begin
    use_fault();
    leave_ready(c, DISABLED);
    host[c].enabled := false;
  end;

  rule "ring enables a drained channel"
    chan[c].state = DISABLED & chan[c].used = 0
  ==>
  begin
    chan[c].state := QUIET;
    chan[c].head := 0;
    chan[c].tail := 0;
    chan[c].credit_limit := 0;
    host[c].enabled := true;
  end;

endruleset;

-- Block parser

rule "block takes an RX word"
  rx_count > 0
==>
var w : rx_word_t;
    b : chan_t;
    s : slot_t;
    restarted : boolean;
begin
  w := rx[0];
  restarted := false;
  pop_rx();

  if w.kind = RX_CONTROL then
    if skip & !w.good then
      -- ignored until a control word passes its CRC
    else
      -- close the burst in progress
      if in_burst then
        if w.good & !doomed then
          commit_burst();
        else
          discard_burst();
        endif;
      endif;
      skip := false;

      -- The echoing word's report of the same channel is not taken
      if w.good then
        for k : chan_t do
          if chan[k].state = FLAG & w.echo[k] then
            chan[k].state := READY;
            chan[k].resp_sent := 0;
            chan[k].grant_total := 0;
            chan[k].credit_limit := RING - chan[k].used;
            if k = w.report then
              restarted := true;
            endif;
          endif;
        endfor;
        if chan[w.report].state = READY & !restarted then
          chan[w.report].credit_limit := add(w.sent_total, RING - chan[w.report].used);
          chan[w.report].grant_total := w.grant_total;
        endif;
      endif;

      -- open the next burst, doomed if its opening word failed its CRC
      if w.sop then
        in_burst := true;
        burst_taken := 0;
        doomed := !w.good & OPEN_CRC_CHECK = 1;
        if !doomed then
          burst_channel := w.channel;
        endif;
      endif;
    endif;

  else
    if skip then
      -- dropped until a control word passes its CRC
    elsif !in_burst then
      -- a stray word opens a burst that the next control word discards
      in_burst := true;
      doomed := true;
      burst_taken := 0;
    elsif doomed then
      -- ignored until the burst closes
    else
      b := burst_channel;
      if resync | chan[b].state != READY then
        -- dropped and counted
      elsif chan[b].used = RING then
        error "command beyond the channel's credit";
      elsif occupancy() >= QUEUE then
        if DISCARD_ON_FULL = 1 then
          doomed := true;
        else
          error "command queue overflow";
        endif;
      else
        s := chan[b].tail;
        if chan[b].tags[s].state != FREE then
          error "tag issued while in use";
        endif;
        chan[b].tags[s].state := PARSED;
        chan[b].tags[s].ghost := w.ghost;
        chan[b].tail := next_slot(s);
        chan[b].used := chan[b].used + 1;
        burst_taken := burst_taken + 1;
      endif;
    endif;
  endif;
end;

-- Engines

ruleset c : chan_t; s : slot_t do

  rule "engine returns a result"
    chan[c].tags[s].state = QUEUED
  ==>
  begin
    chan[c].tags[s].state := DONE;
  end;

endruleset;

-- Retire and framer

ruleset c : chan_t; n : 1..MAX_BURST do

  rule "framer sends a TX burst"
    tx_count < TX_DEPTH
    & chan[c].state != DISABLED
    & chan[c].used >= n
    & chan[c].tags[chan[c].head].state = DONE
    & (n = 1 | chan[c].tags[(chan[c].head + n - 1) % RING].state = DONE)
    & difference(chan[c].grant_total, chan[c].resp_sent) >= n
  ==>
  begin
    push_tx(true, c, n);
    for i : 1..MAX_BURST do
      if i <= n then
        free_tag(c, chan[c].head);
        chan[c].head := next_slot(chan[c].head);
      endif;
    endfor;
    chan[c].resp_sent := add(chan[c].resp_sent, n);
  end;

endruleset;

rule "framer sends an idle control word"
  tx_count < TX_DEPTH
==>
begin
  push_tx(false, 0, 0);
end;

ruleset c : chan_t do

  -- A disabled channel gets no response credit, so its finished tags are retired unsent
  rule "disabled channel drains"
    DRAIN_DISABLED = 1
    & chan[c].state = DISABLED
    & chan[c].used > 0
    & chan[c].tags[chan[c].head].state = DONE
  ==>
  begin
    free_tag(c, chan[c].head);
    chan[c].head := next_slot(chan[c].head);
  end;

  -- QUIET lasts until every word sent before it has arrived and the host has seen the flag clear, which its length guarantees
  rule "channel leaves QUIET"
    chan[c].state = QUIET
    & (QUIET_TIME = 0
       | (!host[c].echo
          & forall i : 0..TX_DEPTH-1 do i >= tx_count | !tx[i].flag[c] endforall
          & forall i : 0..RX_DEPTH-1 do i >= rx_count | rx[i].kind != RX_CONTROL | !rx[i].echo[c] endforall))
  ==>
  begin
    chan[c].state := FLAG;
  end;

endruleset;

rule "port ends RESYNC"
  resync & port_drained()
==>
begin
  for c : chan_t do
    if chan[c].state != DISABLED then
      leave_ready(c, QUIET);
      chan[c].credit_limit := 0;
    endif;
  endfor;
  resync := false;
end;

-- Faults on the lanes

-- With CORRUPT_SOP the sop bit can flip as well, which doubles the states
ruleset i : 0..RX_DEPTH-1; k : chan_t; sop : boolean do

  rule "RX control word corrupted"
    CORRUPTION = 1 & faults_left > 0 & i < rx_count & rx[i].kind = RX_CONTROL & rx[i].good
    & (sop = rx[i].sop | CORRUPT_SOP = 1) & (sop | k = 0)
  ==>
  begin
    use_fault();
    rx[i].good := false;
    rx[i].sop := sop;
    if sop then
      rx[i].channel := k;
    else
      undefine rx[i].channel;
    endif;
  end;

endruleset;

ruleset i : 0..TX_DEPTH-1 do

  rule "TX burst lost"
    TX_LOSS = 1 & faults_left > 0 & i < tx_count
  ==>
  begin
    use_fault();
    if tx[i].xoff then
      xoff_missed := true;
    endif;
    for j : 0..TX_DEPTH-1 do
      if j >= i & j < TX_DEPTH - 1 then
        tx[j] := tx[j + 1];
      endif;
    endfor;
    undefine tx[TX_DEPTH - 1];
    tx_count := tx_count - 1;
  end;

endruleset;

-- Resets

rule "core reset"
  RESETS = 1 & faults_left > 0
==>
begin
  use_fault();
  for c : chan_t do
    reset_channel(c);
    host[c].enabled := true;
  endfor;
  resync := false;
  skip := true;
  in_burst := false;
  doomed := false;
  burst_taken := 0;
  undefine burst_channel;
  tx_report := 0;
  undefine rx;
  rx_count := 0;
end;

rule "RX reset"
  RESETS = 1 & faults_left > 0
==>
begin
  use_fault();
  undefine rx;
  rx_count := 0;
  if in_burst then
    discard_burst();
  endif;
  skip := true;
  if RESYNC_AFTER_FLUSH = 1 then
    resync := true;
  endif;
end;

startstate
begin
  for c : chan_t do
    reset_channel(c);
    host[c].enabled := true;
    host[c].epoch := false;
    host[c].sent := 0;
    host[c].limit := 0;
    host[c].expected := 0;
    host[c].accounted := 0;
    host[c].echo := false;
  endfor;
  resync := false;
  skip := false;
  in_burst := false;
  doomed := false;
  undefine burst_channel;
  burst_taken := 0;
  tx_report := 0;
  host_xoff := false;
  host_in_burst := false;
  undefine host_burst_channel;
  host_burst_count := 0;
  host_report := 0;
  xoff_missed := false;
  undefine rx;
  rx_count := 0;
  undefine tx;
  tx_count := 0;
  faults_left := FAULTS;
end;

-- Properties

invariant "ring count matches the tags"
  forall c : chan_t do
    chan[c].used = (chan[c].tail - chan[c].head + RING) % RING
    | (chan[c].used = RING & chan[c].tail = chan[c].head)
  endforall;

invariant "credit limit stays within the ring"
  forall c : chan_t do
    chan[c].state != READY | difference(chan[c].credit_limit, host[c].sent) <= RING
  endforall;

-- From every state the active channel can still return a response
liveness "channel 0 returns results"
  tx_count > 0 & tx[0].sop & tx[0].channel = 0;
