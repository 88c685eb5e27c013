RTL paths closed at placement
=============================

After the command queue was restructured (commit 978a125), four placements were run from clean clones to find the
register paths that the RTL itself makes too long: synthesis, floorplan, scan swap, placement, stitch, repair and
detailed placement, 6 threads, SS with 5% OCV and ideal clocks. Each run's worst register path led to the next RTL
change. The TX window paths are left out here, since they can only be judged after the clock tree.

=========  ======  ========  ======================  ======================================================
Commit     Cells   Side (um)  Register WNS / TNS (ps)  Worst register path
=========  ======  ========  ======================  ======================================================
c0baf05    94,259  263.52    -78.2 / -3,955          command queue engine bits to the tag allocator's
                                                     credit_q, through the free-slot test, the tag accept
                                                     and the credit adder
6ec6f3f    94,177  263.52    -69.6 / -2,495          the same start, now through the doom of a burst that
                                                     finds the queue full, the discard and the freed count
37a05c5    --      263.52    -89.7 / -1,958          free_q to credit_q, through the drain compare, the
                                                     end of RESYNC and the next channel state
95bbefd    93,900  263.52    -3.4 / -3.4             the TX framer's CRC fold (tx_data to tx_data)
=========  ======  ========  ======================  ======================================================

The fixes, in order:

- 6ec6f3f: a report only stores the host's total, and the credit limit is refilled from the registered free count
  in the next cycle, so this cycle's tag accept no longer reaches the credit adder.
- 37a05c5: a command asks for a free queue entry even where it bypasses the queue, and a burst commit reads only
  the registered doom. The parser never sends a command and a close in one cycle, which an assertion in the tag
  allocator now checks in every testbench run.
- 95bbefd: the credit registers branch on the registered channel state. The limit still drops to zero in the last
  QUIET cycle, because the framer samples it a cycle ahead of the flag, which the testbench's stall run showed when
  this was first left out.

Placement at 95bbefd: utilization 52.2% of the L-shaped core (49,824 um2, cells 20,379 um2 with scan flops, macros
5,618 um2), register WNS -3.4 ps, hold WNS -5.2 ps at FF before the clock tree. All eleven testbench runs pass at
each of these commits. The clock tree, routing and the TX window are judged in the next routed layout.
