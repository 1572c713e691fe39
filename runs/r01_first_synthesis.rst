r01: first synthesis of the whole block
=======================================

The first complete RTL (commit 5966626) synthesised at the slow corner to
112,552 cells, 30,464 of them registers, and 31,228 um2 including the
macros. The engine alone was 65,044 cells and 17,854 registers at
NUM_QP = 64 when synthesised by itself. The flow reached detailed placement,
and the floorplan check failed the utilisation of the L:

.. code-block:: text

   FAIL  utilisation of the L 77.6% (cells, taps and macros over 46096 um2 of core), target 53% within 5%

Most of the engine's size came from two tables in flops. A 128-entry table
of relative offset and byte count per staged frame took 5,632 register bits,
and the per-QP attributes and waiting set-ups about 100 bits per QP. ASAP7 has
no flop with an enable, so each such bit is a flop, an inverter and a mux,
plus its share of a read mux.

Fix (commit 41a5d5b, specification; 96f2f69, RTL): a stored frame is queued in
the message slot of its head page, which now holds its byte count; offsets
are contiguous per exchange, so the context keeps the next offset instead of
a per-frame offset; the QP attributes share the register file word with the
next PSN; waiting set-ups use a pool of four. The engine became 17,531 cells
and 4,096 registers at NUM_QP = 64 (12,547 at 32). The cost is a new error,
BAD_OFFSET, for data frames that do not continue the exchange's offset.
