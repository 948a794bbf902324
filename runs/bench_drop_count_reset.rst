Bench case drops_across_dfi_reset
=================================

The trace run's case ``drops_across_dfi_reset`` (``tb/einj_edge_tests.svh``)
applies ``dfi_rst_n`` while the event FIFO is full and an UNSLOTTED event is
dropped in every cycle, then reads EVENTS_DROPPED (0 is due, a figure the
case derives itself) and every counter against the model.

Two runs of ``signoff run signoff/ddr5_einj_v2_4.toml --only design,bench -j 6``,
each with all ten bench runs:

* On the RTL of the commit that adds the case: ``PASS bench 16 of 16 items
  passed``; the trace run reports ``full FIFO: 129 records received, 71
  dropped`` and ``BENCH PASS``.
* On the same tree with line 314 of ``rtl/einj_event.v``
  (``drop_count_q <= 6'd0;`` in the reset branch) replaced by ``;``, the one
  run of the trace test fails, and the nine other runs pass:

Excerpt of the sign-off output (first two lines) and of the trace run's log
(the rest):

::

  FAIL  bench        15 of 16 items passed, 72 s
          fail run/test=trace: BENCH FAIL, after: [5508000] ERROR dfi_rst_n while records were dropped: COUNT[14] reads  OKAY 1, expected 0; see build/signoff/m45/bench/run.test=trace.log
  [5508000] ERROR dfi_rst_n while records were dropped: COUNT[14] reads  OKAY 1, expected 0
  [5928000] ERROR AHB read 0x078: 00000001, expected 00000000
  2 errors
  BENCH FAIL

Without the reset of ``drop_count_q``, the drop counted in the last cycle
before the reset reaches the cleared counter once the domain leaves reset.
The mutation was made in a scratch copy of the tree and is not committed.
