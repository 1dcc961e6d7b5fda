Run 1: first placement of the full RTL
======================================

The first full synthesis (RTL of 6715474, with unit edits in progress) gave 81,976 cells and
12,091 um2 of cells, against 50,000 cells and 7,000 um2 in the plan. The hierarchical count of the
same RTL (``make units``) put most of the excess in two units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``u_bank_sched``
     - 48,540
     - 24,000
   * - ``u_lock_table``
     - 17,592
     - 3,500
   * - ``u_datapath`` (atomic unit, read and write paths)
     - 10,167
     - 10,000
   * - ``u_req_decode``
     - 7,228
     - 3,000
   * - ``u_apb_regs``
     - 2,460
     - 3,500
   * - ``u_rsp_path``
     - 1,774
     - 3,000

The floorplan grew with it to a core of 248.8 x 124.7 um. SLVT cells were 13% of the netlist.

Placement missed the clock by 859 ps, all of it in the scheduler::

    worst slack max -859.23
    tns max -953957.50

    u_bank_sched.g_bank[15].u_queue.cand_addr[13]$_SDFF_PN0_/D  1038.90 1898.14 -859.23 (VIOLATED)
    u_bank_sched.g_bank[2].u_queue.act_wait[5]$_SDFF_PN0_/D     1037.41 1794.63 -757.22 (VIOLATED)

The worst path starts at ``u_bank_sched.phase[0]``, which reaches all sixteen bank queues through
four levels of fanout buffers (380 ps), runs about 660 ps of logic, and ends in a 150 um wire to
the queue of bank 15, split by four repair buffers. The netlist itself had 35 ps of slack without
wires, so the loss was in fanout and distance. The lock table (-29 ps), the atomic unit (-11 ps)
and the write buffer's read address (-69 ps) missed by less, and the ports met.

The scheduler's RTL was then reworked (run 2), which took its worst path to -185 ps and the block
to 74,386 cells. Nothing in the flow was changed for it.
