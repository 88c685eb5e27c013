Terrapin-LAR integration notes
==============================

These notes list what the chip around ``terrapin_lar`` must provide and what
it can rely on. The port and register definitions are in the Terrapin-LAR
interface specification, and the sizes and margins behind the numbers below
in the Terrapin-LAR specification.

Engines and result ports
------------------------

The engines must be reset by ``core_rst_n`` together with the block and must
drop every command they hold while it is asserted. Tags are reissued from
the start of each ring after a core reset, so a result from before the reset
would otherwise be returned to the host as the answer to a new command.

Every command that an engine takes must produce exactly one result, on any
result port, with its tag unchanged. A missing result stops its channel's
retire, and also stops the port from leaving RESYNC. A second result for one
command is dropped and counted in ``STALE_RESULTS``.

An engine may hold ``eng_ready`` low for any time, and a result port may see
``res_ready`` low for a few cycles when the write queues are busy. The
engine's clock must be aligned with the mean arrival of ``core_clk`` at the
block's registers, because the port budgets (445 ps output delay, 355 ps
input delay) count from there.

At full rate with 64 tags a channel, the engine latency (including the wait
for older results of the same channel) and the host's credit turnaround must
together stay below 960 core cycles (853 ns), or the host will stall for
credit.

Host obligations
----------------

The host side of each port, behind its PCS, must keep the following rules.
The block checks none of them beyond what the interface specification says.

* It sends a command on a channel only while the channel's
  ``credit_limit`` minus its own ``sent_total`` is positive, and reports
  ``sent_total`` and ``grant_total`` for its channels in rotation, one
  channel per RX control word.
* It grants responses against the ``resp_sent_total`` that the block
  reports, not against the responses it received, at least 39 responses
  ahead at full rate and never more than 127. A window of 64 is
  recommended.
* It opens no new burst while ``xoff`` is set, and holds back its next burst
  within 16 core cycles (14.2 ns) of a control word with ``xoff`` set at its
  pins. It may finish the burst in progress.
* It restarts its counts for a channel on the first good TX control word
  with the channel's credit-reset flag set after one with it clear, and
  echoes the last flag it saw in every RX control word. It ignores the
  channel's ``credit_limit`` and ``resp_sent_total`` from that word until it
  sees the flag clear, because the block restarts its own totals only when
  the echo arrives.
* It takes a ``resp_sent_total`` that is ahead of its own count of received
  responses as the number sent, and counts the responses in between as lost.
  It ignores a total that is behind its own count.
* From a TX control word at the block's pins to the first RX control word at
  the block's RX pins that reflects it, at most 448 core cycles (398 ns) may
  pass, including the PCS and SerDes on both sides.
* It discards a TX burst whose closing control word fails its CRC, or whose
  opening one did, and it uses ``burst_resp_base`` to find the responses it
  lost. It resends the commands of lost responses.
* After a channel's restart it resends every command that was not answered.
  This covers RESYNC after any discard on its port, every RX reset, and a
  channel that was disabled, whose outstanding commands are never answered.
* After its own link comes up, or after an RX reset, it starts with a control
  word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Clock
     - Source
     - Notes
   * - ``core_clk``
     - chip PLL
     - 1.125 GHz, enters at the west edge
   * - ``rxa_clk``, ``rxb_clk``
     - PCS of each port
     - 937.5 MHz + or - 200 ppm, asynchronous to everything, center-aligned
       with its data (300 ps either side of the edge at the pins)
   * - ``txa_clk``, ``txb_clk``
     - block
     - copies of ``core_clk`` forwarded beside the TX data, edge-aligned
       within 50 ps at the pins into 5 fF
   * - ``ring_clk``
     - ring master
     - 100 MHz, asynchronous

Each reset is active low, asserted asynchronously and released
synchronously inside the block, on the second rising edge of its clock after
the pin rises. Any reset can be asserted alone at any time, and no port
accepts a transfer while the logic behind it is in reset. The chip needs no
reset order, apart from resetting the engines with ``core_rst_n``. A ring
frame that starts before the ring reset has ended is lost whole, so the ring
master must retry a frame that does not come back done.

Pins
----

Port A's RX and TX lanes sit on the notch's south-facing edge and port B's
on its west-facing edge, both in the last 35 um before the inner corner, next
to the PCS macros in the notch. The engine ports are on the north edge on M5,
engine 0 at the west end, and the result ports on the east edge on M4, result
port 0 at the south end. ``core_clk``, ``core_rst_n``, the ring and the scan
ports are on the west edge. Signals use M1 to M7. M8 and M9 carry power.

Power grid
----------

The block's grid joins the M1 and M2 rails through via stacks to an M8 and
M9 mesh, whose M9 stripes are the supply pins. The specification's static
IR-drop limit of 2% on each rail, with 3 mW in each macro, counts from those
pins inward. The chip's own grid drop up to the block's pins adds to it, so
the chip must budget its share at its total limit minus the block's 2%.

Scan
----

There are 20 chains. Chains 0 to 16 run on ``core_clk``, chain 17 on
``rxa_clk``, chain 18 on ``rxb_clk`` and chain 19 on ``ring_clk``, each of
at most 2,000 flops. The kit's scan flops have only an inverting output, so
every chain inverts, with the number of inversions fixed by the stitch order
in the layout. Synchronizer and reset-synchronizer flops are not on any
chain.

In shift mode every clock pin runs at 10 ns and clocks only its own
domain's chains, ``scan_en`` is 1 and every reset is held inactive. Each
domain therefore needs its own clock pin driven from the tester. The
functional mode is timed at 1.125 GHz with the port budgets above.

Views
-----

The hand-off views are the GDS, the netlist, the LEF and Liberty abstracts,
the extracted parasitics and the SDC for both modes. Figures that rest on the
abstract SRAM model are estimates.

The block is about twice its planned size (93,900 cells at commit 95bbefd
against about 48,000). The outline side at the RTL freeze is 263.52 um
instead of the planned 211 um (runs/008), so the chip floorplan must not
assume the planned outline.
