Run 26: clock skew stage on run 25's database
=============================================

Run 26 is ``make final THREADS=8`` at 6a40a7b on run 25's database of the timing change stage's second
round (``build/flow/13_eco.odb``, whose stamp matched): it adds the clock skew stage
(``flow/clock_skew.tcl``, with its own extraction ``13_eco.spef``) before finish. Nothing before
``13_eco.odb`` ran again. Its aim was run 25's two sign-off misses, both in clock arrival times: setup
-9.3 ps at SS on 3 endpoints of a path whose 26 stages were all SLVT already, and core_clk's port
register skew, 59.1 ps against 55.55 ps on the first register of one scan chain
(``u_datapath.u_wr_path.buffer_beat[3]``, reached from ``scan_in``).

Cause
-----

* Setup: the path from bank 8 queue's ``cand_cmd[0]`` to ``rdi_col[1]`` took its launch clock 56 ps
  after its capture clock (run 25's sign-off report). The timing change stage swaps only cells on the
  data path, and every one of them was SLVT.
* Port register skew: ``buffer_beat[3]`` is clocked through the write buffer's gated clock, whose tree
  of BUFx12 cells (L) reached it 59.1 ps before the mean arrival of core_clk's registers at SS. A
  register file's first scan register counts as a port register, since sign-off's clocks check counts
  the registers reached from ``scan_in`` in the functional mode too (709 registers in func, 716 in
  shift).

Stage
-----

The stage (back-end document, Clock skew on the routed database) tries threshold voltage swaps of the
cells on the clock paths of the registers concerned, each timed on the whole design with the
stage's own extraction, and keeps one only if hold stays at 5 ps at both corners (also with
``scan_en`` free), setup does not fall, and no port register goes past the bar less 3 ps. From
``build/flow/14_skew.log`` (60 trials, about 10 minutes on 8 threads):

.. list-table:: Swaps kept, in order
   :header-rows: 1

   * - Cell
     - Swap
     - For
     - After it (flow extraction, SS)
   * - ``clkbuf_0_u_datapath.u_wr_path.buffer_clk``
     - BUFx12 L to R
     - port register ``buffer_beat[3]``
     - furthest port register 49.5 ps from the mean (was 59.1); setup -9.3 ps
   * - ``clkbuf_leaf_200_core_clk_regs``
     - L to R (capture leaf)
     - ``rdi_col[1]``
     - setup -6.2 ps
   * - ``clkbuf_leaf_201_core_clk_regs``
     - L to R (capture leaf)
     - ``phy_cmd_addr[1]``
     - setup -1.0 ps
   * - ``clkbuf_leaf_325_core_clk_regs``
     - L to SL (launch leaf)
     - ``rdi_col[1]``
     - setup +1.1 ps
   * - ``clkbuf_leaf_532_core_clk_regs``
     - L to SL (launch leaf)
     - ``phy_cmd_addr[4]``
     - setup +2.6 ps
   * - ``clkbuf_leaf_660_core_clk_regs``
     - L to SL (launch leaf)
     - ``phy_cmd_addr[4]``
     - setup +4.0 ps

Swaps higher in the tree moved the endpoint further (for example ``clkbuf_6_25__f_core_clk_regs`` to R
gave ``rdi_col[1]`` +1.2 ps at once) but took hold at FF under 5 ps (2.8 ps), and were not kept. After
the constraints were read again the stage's figures were: setup +4.0 ps at SS, hold +18.4 ps at SS and
+5.0 ps at FF, and +5.0 ps with ``scan_en`` free. Nothing was added or resized, so nothing was routed.

Two tries before this one were stopped and mended, on the same database (no output kept):

* The first try timed setup with ``scan_en`` free as well as hold, and read setup as -2,404 ps, since
  the chain hops are not timed at core_clk's period in the functional mode. Setup is now timed in the
  functional mode and hold with ``scan_en`` free is read once for each swap to be kept.
* The second try read the registers' clock arrivals right after a change of case analysis, before the
  timer had updated, found no port register past its limit and left ``buffer_beat[3]`` as it was. The
  arrivals are now read after a timing update.

Sign-off
--------

The whole ``signoff run signoff/vault_ctrl.toml --record -j 6`` on run 26's final database (started
05:18 UTC, 1,763 s) gave::

    SIGNOFF FAIL vault_ctrl (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Both failed only on their pending rows, under which nothing failed any more ("nothing fails under the
pending row vault_ctrl:slack: remove the row", and alike for clocks):

* slack: setup +3.995 ps at SS in func (``u_bank_sched.rrd_clear`` to ``phy_cmd_addr[4]``), +241.1 ps
  at TT, +311.9 ps at FF; hold +5.035 ps at FF, +10.1 ps at TT, +18.4 ps at SS; both modes alike.
* clocks: core_clk's port register skew 49.6 ps at SS (``buffer_beat[3]`` at 294.8 ps, mean
  344.3 ps), 38.8 ps at TT and 32.8 ps at FF, against 55.55 ps; 0 of 709 port registers over.

Every other check passed as in run 25. Both rows were removed from ``signoff/pending``. The whole run
was not made again on this database: a probe of its shift-mode clocks then found that the shift
constraints left 9,357 register clock pins without a rising clock (c4ac6eb, which leaves ``scan_en``
free in shift mode), and with the new constraints ``signoff run --only
sdc,constrained,exceptions,slack,clocks`` passed on the same database (shift hold +5.0 ps at FF). The
whole run with the current files is that of the rebuild, runs 27 and 28 (``run27_rebuild.rst``).
