Run 20: the late change on run 19's final database
==================================================

Run 20 is ``make eco-final THREADS=8`` on run 19's final database (``build/flow/final.odb``), with the
patched copy of the RTL (``eco/``), its synthesis and the stages of cfcf44d. It is the first time that
the late change's stages ran on a final database rather than on stand-ins.

Logic stage
-----------

The logic stage (``flow/eco_logic.tcl``) compared the database with the patched netlist and mapped the
difference onto spare cells::

    31 points differ between the database and the patched netlist
    plan: 3 nets rectified, 11 gates on spare functions (from 10 patched gates), 4 pins moved, 5 cells removed
    5 cells removed, 5 nets left without pins deleted, 21 nets lose their wires
    1 cells added, 10 spares used, 14 cells rewired, 5 removed

The one new cell (an AND2x2 that gates the write enable of the response buffer's register file
``u_rsp_buffer.g_row[0].g_col[0]``) moved 4.0 um at legalization. The stage's own list
(``build/eco/flow/1_logic_changes.tsv``):

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - added
     - 1 (``eco_cell_32``, AND2x2)
   * - spare cells taken into use
     - 10 (NOR2, OR2, 5 NAND2, OAI22, AND2 and NOR2 spares of ``u_rsp_path`` and ``u_atomic_unit``)
   * - rewired
     - 4 (an OR5 of the response path, a BUFx2 and a delay cell of the read path, and the register
       file's ``wen_in``)
   * - removed
     - 5 (an AOI21, an OA21, an AND5 and two delay cells)

Timing change stage
-------------------

Its extracted timing before repair read hold -61.3 ps at FF and -21.3 ps at SS, where the removed delay
cells had stood. The database has nets without wire, so the stage may add cells (cfcf44d); threshold
voltage swaps alone had reached only -46.4 ps at FF in a first try. With delay cells it repaired to::

    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    == after repair on extracted wires
    slow setup worst 7.3 ps, tns 0.0 ps, hold worst 14.6 ps, tns 0.0 ps
    fast setup worst 305.4 ps, tns 0.0 ps, hold worst 5.0 ps, tns 0.0 ps
    0 cells swapped to another threshold voltage, 18 cells added or resized

The 10 slew buffers are on the nets that hold the frozen level's electrical miss, so a routed late
change would also mend that.

Route
-----

The route part started at about 07:06 UTC with 60 nets without wire, 140 nets beside changed cells,
743 scan enable leaf nets and the tree's 172 ruled nets to route, their wires removed, and the guides
of 85,788 other wired nets set aside. Unlike run 19's route on the frozen database, it met no DRT-1231
in its first five passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 0
     - 32 min
     - 12,926
   * - 1
     - 33 min
     - 1,725
   * - 2
     - 15 min
     - 960
   * - 3
     - 10 min
     - 231
   * - 4
     - 5 min
     - 138

It was in its sixth pass (about 106 violations at 90%) at 08:47 UTC, when the work landed, so there is
no routed database of the late change, no finish, no sign-off run of ``signoff/vault_ctrl_eco.toml``
and no views of this level yet. Run 19's route stopped in its third pass on a pin that crosses a worker
edge; this one passed that pass, which the worker-edge finding does not explain.
