-- Terrapin-LAR retire pipeline

const
  CHANNELS : 2;
  RING : 2;
  WQ_DEPTH : 3;
  READ_DEPTH : 2;

  -- Head-ready bypass on the read and refresh cycles. The Makefile also runs without it.
  BYPASS : 1;
  -- Scoreboard DONE write one cycle after the bank write. The Makefile also runs with it.
  LATE_DONE : 0;

type
  chan_t : 0..CHANNELS-1;
  slot_t : 0..RING-1;
  tag_t : 0..CHANNELS*RING-1;
  sb_state_t : enum { FREE, ISSUED, DONE };

  result_t : record
    tag : tag_t;
    generation : boolean;
  end;

  channel_t : record
    head : slot_t;
    tail : slot_t;
    used : 0..RING;
    head_ready : boolean;
    refresh : boolean;
    refresh_done : boolean;
    refresh_match : boolean;
    next_out : slot_t;
  end;

var
  scoreboard : array [tag_t] of sb_state_t;
  generation : array [tag_t] of boolean;
  returned : array [tag_t] of boolean;
  chan : array [chan_t] of channel_t;

  -- bank rows and write queue
  row : array [tag_t] of boolean;
  wq : array [0..WQ_DEPTH-1] of result_t;
  wq_count : 0..WQ_DEPTH;
  done_pending : boolean;
  done_tag : tag_t;

  -- framer
  reads : array [0..READ_DEPTH-1] of result_t;
  read_count : 0..READ_DEPTH;
  slot_busy : boolean;
  last : chan_t;

function tag_of(c : chan_t; s : slot_t) : tag_t;
begin
  return c * RING + s;
end;

function next_slot(s : slot_t) : slot_t;
begin
  return (s + 1) % RING;
end;

-- One core_clk cycle. The ruleset parameters are the inputs of the cycle: a result on the
-- result port, a read of this bank by the other port, the response credit, and a new command.
ruleset result_in : 0..CHANNELS*RING; other_read : boolean; credit : boolean; issue : 0..CHANNELS do

  rule "cycle"
    (result_in = CHANNELS*RING
     | (scoreboard[result_in] = ISSUED & !returned[result_in] & wq_count < WQ_DEPTH))
    & (issue = CHANNELS | chan[issue].used < RING)
  ==>
  var write_valid : boolean;
      write : result_t;
      grant_valid : boolean;
      grant : chan_t;
      next_head : slot_t;
      t : tag_t;
      match : boolean;
  begin
    -- access the bank, reads before writes
    write_valid := false;
    undefine write;
    if other_read then
      -- the bank is taken by the other port
    elsif read_count > 0 then
      if row[reads[0].tag] != reads[0].generation then
        error "response carries another command's result";
      endif;
      for i : 0..READ_DEPTH-1 do
        if i < READ_DEPTH - 1 then
          reads[i] := reads[i + 1];
        endif;
      endfor;
      undefine reads[READ_DEPTH - 1];
      read_count := read_count - 1;
    elsif wq_count > 0 then
      write_valid := true;
      write := wq[0];
      for i : 0..WQ_DEPTH-1 do
        if i < WQ_DEPTH - 1 then
          wq[i] := wq[i + 1];
        endif;
      endfor;
      undefine wq[WQ_DEPTH - 1];
      wq_count := wq_count - 1;
    endif;

    -- grant round robin, holding the last channel while its head is ready
    grant_valid := false;
    undefine grant;
    if !slot_busy & credit & read_count < READ_DEPTH then
      if chan[last].head_ready then
        grant_valid := true;
        grant := last;
      else
        for k : chan_t do
          if !grant_valid & chan[(last + 1 + k) % CHANNELS].head_ready then
            grant_valid := true;
            grant := (last + 1 + k) % CHANNELS;
          endif;
        endfor;
      endif;
    endif;

    -- head-ready bits
    for c : chan_t do
      match := write_valid & write.tag = tag_of(c, chan[c].head);
      if grant_valid & grant = c then
        -- read cycle, in which the scoreboard is read before this cycle's write lands
        next_head := next_slot(chan[c].head);
        chan[c].refresh := true;
        chan[c].refresh_done := scoreboard[tag_of(c, next_head)] = DONE;
        chan[c].refresh_match := write_valid & write.tag = tag_of(c, next_head);
        chan[c].head_ready := false;
      elsif chan[c].refresh then
        -- refresh cycle
        if BYPASS = 1 then
          chan[c].head_ready := chan[c].refresh_done | chan[c].refresh_match | match;
        else
          chan[c].head_ready := chan[c].refresh_done;
        endif;
        chan[c].refresh := false;
        chan[c].refresh_done := false;
        chan[c].refresh_match := false;
      elsif match then
        chan[c].head_ready := true;
      endif;
    endfor;

    -- scoreboard DONE write
    if LATE_DONE = 1 then
      if done_pending then
        scoreboard[done_tag] := DONE;
      endif;
      done_pending := write_valid;
      if write_valid then
        done_tag := write.tag;
      else
        undefine done_tag;
      endif;
    elsif write_valid then
      scoreboard[write.tag] := DONE;
    endif;
    if write_valid then
      row[write.tag] := write.generation;
    endif;

    -- free the head, queue the bank read, check the order
    if grant_valid then
      t := tag_of(grant, chan[grant].head);
      if scoreboard[t] != DONE then
        error "head retired before its result was written";
      endif;
      if chan[grant].head != chan[grant].next_out then
        error "response out of tag order";
      endif;
      chan[grant].next_out := next_slot(chan[grant].next_out);
      scoreboard[t] := FREE;
      returned[t] := false;
      reads[read_count].tag := t;
      reads[read_count].generation := generation[t];
      read_count := read_count + 1;
      chan[grant].head := next_slot(chan[grant].head);
      chan[grant].used := chan[grant].used - 1;
      last := grant;
    endif;
    slot_busy := grant_valid;

    -- result port into the write queue
    if result_in < CHANNELS*RING then
      wq[wq_count].tag := result_in;
      wq[wq_count].generation := generation[result_in];
      wq_count := wq_count + 1;
      returned[result_in] := true;
    endif;

    -- new command takes the tail tag
    if issue < CHANNELS then
      t := tag_of(issue, chan[issue].tail);
      if scoreboard[t] != FREE then
        error "tag issued while in use";
      endif;
      scoreboard[t] := ISSUED;
      generation[t] := !generation[t];
      chan[issue].tail := next_slot(chan[issue].tail);
      chan[issue].used := chan[issue].used + 1;
    endif;
  end;

endruleset;

startstate
begin
  for t : tag_t do
    scoreboard[t] := FREE;
    generation[t] := false;
    returned[t] := false;
    row[t] := false;
  endfor;
  for c : chan_t do
    chan[c].head := 0;
    chan[c].tail := 0;
    chan[c].used := 0;
    chan[c].head_ready := false;
    chan[c].refresh := false;
    chan[c].refresh_done := false;
    chan[c].refresh_match := false;
    chan[c].next_out := 0;
  endfor;
  undefine wq;
  wq_count := 0;
  done_pending := false;
  undefine done_tag;
  undefine reads;
  read_count := 0;
  slot_busy := false;
  last := 0;
end;

-- Properties

invariant "head ready only for a finished head"
  forall c : chan_t do
    !chan[c].head_ready
    | scoreboard[tag_of(c, chan[c].head)] = DONE
    | (done_pending & done_tag = tag_of(c, chan[c].head))
  endforall;

-- A finished head is always seen again, so its channel never stops
liveness "no finished head is missed"
  forall c : chan_t do
    chan[c].used = 0 | chan[c].head_ready
  endforall;
