Run 11: extraction, IR drop and the timing change stage, on the layout of run 10
================================================================================

Run 11 builds no new layout. It takes the routed database and the final files of run 10 and asks
why the flow's own timing disagreed with sign-off's, why the IR drop was three times the limit,
and why the timing change stage never finished. Each answer changed the flow or the sign-off
configuration for run 12.

Extraction without via resistance
---------------------------------

The detailed route stage of run 10 read its extracted design at +172.2 ps of setup slack at the
slow corner, where sign-off read -25.2 ps. Reading sign-off's own SPEF files into the flow's timer
gave sign-off's figures exactly::

    == signoff spef
    slow setup worst -25.2 ps, tns -401.3 ps, hold worst 4.3 ps, tns 0.0 ps
    fast setup worst 314.7 ps, tns 0.0 ps, hold worst -8.3 ps, tns -22.5 ps

so the difference lay in extraction. The technology LEF gives the cut layers no resistance, and
``extract_parasitics`` takes a via's resistance from its cut layer. The platform's values (17.2 ohm
a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above) reach only the placement and
global route estimates through ``set_layer_rc -via``. Sign-off sets them on the cut layers before
it extracts. The flow now does the same (``read_extracted`` in ``flow/corners.tcl``), and its
extraction of run 10 gives the figures above.

The same comparison explains why repair at global route was not enough: the global route stage
of run 10 ended at +10.2 ps, and the extracted design read 35 ps worse. The setup margin at global
route is now 40 ps.

IR drop
-------

.. list-table:: Static drop on the layout of run 10 (``signoff run --only power,ir -D layout=build/pass1``)
   :header-rows: 1

   * - Configuration
     - Power
     - VDD
     - VSS
   * - kit Liberty of the register files, one point a bump
     - 136.7 mW
     - 9.0%
     - 8.2%
   * - Liberty copy without power tables, one point a bump
     - 57.2 mW
     - 3.20% (22.4 mV)
     - under 3%
   * - Liberty copy, five points along 16 um of strap a bump
     - 57.2 mW
     - 1.62% (11.3 mV)
     - 1.22% (8.5 mV)

The register files' Liberty in the kit carries 1.345 pJ on every edge of both clocks, about
4.8 mW a macro at 900 MHz, and sign-off adds the specification's 2.0 or 1.2 mW on top. Without
the placeholder the block draws 57.2 mW. The rest of the drop was the single feed point: M9 is
1.6 um wide, and a point on it spreads a bump's current over a few microns of strap before the
first M8 crossing. A 16 um bump pad covers that length, and feeding it at five points along the
strap gives the figures of the last row. Both changes are in ``signoff/vault_ctrl.toml`` and
``make regfile-libs``.

The timing change stage
-----------------------

The first try of this run extracted the routed database in the stage's own session, repaired it,
and started the detailed router, which stopped being useful at once::

    Completing 30% with 1548673 violations.
    elapsed time = 00:09:10, memory = 38841.49 (MB).

``extract_parasitics`` drops the router's patches from the database in memory, so the router saw
the whole design without them. It was stopped. The stage now reads a SPEF written by
``flow/extract.tcl`` in a session of its own (``make build/flow/11_route.spef``).

The second try repaired against that SPEF: 37 nets over the slew limit (33 buffers, 6 resized
cells), 91 setup endpoints (25 cells resized or swapped in threshold voltage, 20 pin swaps, worst
slack +5.2 ps) and 241 hold endpoints (240 delay cells), 302 changed cells and 381 nets to route
again. The detailed router then took 33 minutes for its first pass over the whole design, left
3,791 violations, and began a second pass at the same pace, with 34 GB in use. It was stopped,
because a detailed route of two hours or more for a few hundred cells does not fit the flow.

The stage is therefore rebuilt to route only when it must. Setup is first repaired by threshold
voltage alone, since ASAP7's cells of the three threshold voltages have the same footprint and
pins, so their routes stand. Sizing, buffers and hold cells follow only where slack is still
negative, and only their nets are routed again. Run 12 reaches this stage with margins derived from
the figures above.

Not checked
-----------

No new layout was routed in this run, so no DRC, LVS or whole sign-off run belongs to it. The
figures of the second try's repair were not checked by sign-off, because its detailed route was
stopped.
