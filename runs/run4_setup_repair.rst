Run 4 and 5: setup repair after placement
=========================================

Run 2 missed by 185 ps at the placed stage, on 1,174 endpoints of the scheduler. Its flow
repaired only slew, capacitance and fanout after global placement. ``repair_timing -setup`` was
run on its placed database as run 4 (``-max_utilization 80``, then legalization), with 7 threads.
It took 4 minutes::

    [INFO RSZ-0040] Inserted 21 buffers.
    [INFO RSZ-0051] Resized 317 instances: 95 up, 0 up match, 0 down, 222 VT
    [INFO RSZ-0043] Swapped pins on 35 instances.
    [INFO RSZ-0049] Cloned 4 instances.
    worst slack max -0.68
    tns max -1.02

Most of the repair was threshold-voltage swaps, which moved SLVT from 7.8% to 8.1% of the cells.
The place stage now runs the same repair after legalization, and run 5 is the whole flow with it,
on newer RTL (459c380 with datapath and top edits in progress).

.. list-table::
   :header-rows: 1

   * - Run
     - Before repair (ps)
     - After repair (ps)
     - TNS after (ps)
     - SLVT
     - Cells
   * - 4, on the database of run 2
     - -184.7
     - -0.7
     - -1.0
     - 8.1%
     - 76,071
   * - 5, whole flow
     - -26.4
     - +1.3
     - 0
     - 10.6%
     - 78,401

Worst placed paths of run 5 by class (setup slack at SS, functional mode):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Slack (ps)
   * - ports in (switch, PHY)
     - ``u_req_decode.u_ordinary_channel.port_flit[6]``
     - 335.5
   * - ports out
     - ``sw_rsp_flit[100]``
     - 220.2
   * - lock lookup
     - ``u_lock_table.selected_gmask[0]``
     - 90.2
   * - scheduler
     - ``u_bank_sched.pin_count[1]``
     - 1.3
   * - atomic loop
     - ``u_datapath.u_atomic_unit.o_data[63]``
     - 213.4
   * - SRAM reads
     - ``u_datapath.u_wr_path.buffer_beat[123]``
     - 606.2
   * - SRAM writes
     - ``u_wr_buffer`` row 0 column 0, ``ren_in``
     - 61.6

The scheduler holds the worst paths, with no margin left for the clock tree. Its path from
``u_bank_sched.report_valid`` to ``pin_count`` runs through about 25 levels of logic. Clocks are
still ideal, and hold, routing and the fast corner were not run.

The hierarchical count of the run 5 RTL (``make units``, 85,398 cells kept in their units, against
78,536 in the flat netlist) is still above the plan of 50,000:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``u_bank_sched``
     - 43,781
     - 24,000
   * - ``u_lock_table``
     - 17,051
     - 3,500
   * - ``u_datapath``
     - 10,230
     - 10,000
   * - ``u_req_decode``
     - 8,760
     - 3,000
   * - ``u_apb_regs``
     - 2,452
     - 3,500
   * - ``u_rsp_path``
     - 1,779
     - 3,000

Fourteen flops of the flat netlist come out of synthesis without a register name (``_136023_`` to
``_136036_``). In the hierarchical run the unnamed flops are four in each of the two
``issue_queue`` instances and four in ``rsp_path``. Checks that match registers by name will see
them.
