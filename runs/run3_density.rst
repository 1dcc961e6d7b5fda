Run 3: placement density 0.75
=============================

Run 2 placed the cells at a target density of 0.62 and missed by 185 ps in the scheduler, whose
sixteen bank queues spread over the whole core. A higher density was tried from the same scan
database, to pull the queues and their arbiter closer together.

.. list-table::
   :header-rows: 1

   * - Density
     - WNS (ps)
     - TNS (ps)
     - Placement time
   * - 0.62 (run 2)
     - -184.7
     - -76,251
     - 15 min
   * - 0.75
     - -246.0
     - -237,713
     - 19 min

The denser placement was slower and took longer, so the density stays at 0.62. Only global
placement and its repair were run; the spare cells and the checks were not.
