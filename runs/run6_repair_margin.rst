Runs 6 and 7: a setup margin for the clock tree
===============================================

Run 5 closed the placed timing with 1.3 ps to spare, which the clock tree's skew would take at
once. ``repair_timing -setup -setup_margin 50`` on the placed database of run 5 took 53 s and
reached 50.3 ps::

    [INFO RSZ-0094] Found 219 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 6 buffers.
    [INFO RSZ-0051] Resized 88 instances: 27 up, 0 up match, 0 down, 61 VT
    worst slack max 50.28

Run 6 put the margin into the place stage (RTL of fbfc7a1 with scheduler edits in progress). The
place stage ended at 50.1 ps, but the spare stage then gave 30 ps of it back, because legalizing
the spare sets moves the cells around them, some of them on critical paths::

    6_place.log:   worst slack max 50.13
    7_placed.log:  worst slack max 20.34

Run 7 therefore repairs setup at the end of the spare stage, after the spares are legalized
(RTL of b8112a6 with a bank queue edit in progress). Its first attempt stopped on the flow's
own supply check, because the repair's new buffers had no supply connections yet::

    Error: spares.tcl, 101 18 supply pins are unconnected, such as rebuffer9451/VDD ...

The supplies are now connected after the repair, and run 7 ends at 50.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - After the place stage (ps)
     - Placed (ps)
     - SLVT
     - Cells
     - Cell area (um2)
   * - 5, repair to 0 ps in the place stage
     - +1.3
     - +1.3
     - 10.6%
     - 78,401
     - 12,615
   * - 6, repair to 50 ps in the place stage
     - +50.1
     - +20.3
     - 9.9%
     - 78,428
     - 12,609
   * - 7, repair to 50 ps after the spares
     - -23.4
     - +50.5
     - 12.2%
     - 78,604
     - 12,652

Worst placed paths of run 7 by class (setup slack at SS, functional mode, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Slack (ps)
   * - ports in
     - ``u_req_decode.u_ordinary_channel.port_flit[3]``
     - 343.2
   * - ports out
     - ``sw_rsp_flit[97]``
     - 237.7
   * - lock lookup
     - ``u_lock_table.selected_key[4]``
     - 51.8
   * - scheduler
     - ``u_bank_sched.pin_bank[13]``
     - 50.5
   * - atomic loop (to the write buffer's address)
     - ``u_wr_buffer`` row 0 column 0, ``waddr_in[3]``
     - 235.3
   * - SRAM reads
     - ``u_datapath.u_wr_path.buffer_beat[123]``
     - 608.3
   * - SRAM writes
     - ``u_wr_buffer`` row 0 column 0, ``raddr_in[4]``
     - 162.7

The repair stops at the margin, so the scheduler and the lock table now share the worst slack.
