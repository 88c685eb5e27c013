Release 1.3 mends tried for results on tags of open or discarded bursts
======================================================================

Each patch applies, like ``../rtl.patch``, to a copy of the release 1.2 sources, and mends all four
faults. They differ only in how a result whose tag is not yet issued is handled, and none is signed off.
runs/017 on main gives their bench results and the trial layout of the first.

- ``issued_hold.patch``: the bank's write stage waits on the tag's own issued state, read through the
  scoreboard in the same cycle. The bench passes; the trial ECO layout misses setup by 503 ps.
- ``any_pending_hold.patch`` (the same as ``../rtl.patch``): a write waits while any tag is in flight,
  with the issued state read a cycle earlier. test=errors counts 77 drops on port B against 69.
- ``late_hold.patch``: the lanes take their engines in rotation, and a write waits only while a
  tag that waited two cycles or more for its lane is in flight. test=errors counts 75 drops on port
  B against 69, and passes with the hold switched off.
- ``shown_at_turn.patch``: no hold; a command is shown to its engine only from the cycle before its
  lane's turn. test=latency fails on the dispatch latency.
- ``replay.patch`` (the same as ``../rtl.patch``): no ordinary result is held; a write whose tag is not
  yet issued while a tag is in flight stays in the bank's write registers and is checked again through
  the scoreboard's port, up to three times. Every bench run passes in the simulator; the patch plan
  copies 2,214 cones, because the scoreboard's state flops read the check row through logic that the
  planner's hints do not reach.
