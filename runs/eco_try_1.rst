ECO try 1: incremental route on the released database
=====================================================

The first try of release 1.2's patch routed the changed nets where they lay,
in release 1.1's final database (route run 6), the way the flow's own ECO
rounds do: the spares were rewired, the wires of every touched net were
destroyed, the touched nets were given Metal2 and Metal3 with
``set_net_routing``, and an incremental global route and a detailed route
followed in the same session. The spares were those of the final run
(eco_01), except that the mode branch took spare_pll_1_buf, 12.1 um from its
nearest load.

The router started with 12 violations (9 shorts and 2 spacing faults on
Metal2, a short on Metal3) where the new wires met the neighbours, and
cleared them in three iterations by moving the neighbours::

   [INFO DRT-0199]   Number of violations = 12.
   ...
   [INFO DRT-0199]   Number of violations = 0.

That missed the target of a change on Metal1 to Metal3 alone. A comparison of
the two DEFs, net by net and layer by layer, found:

.. list-table::
   :header-rows: 1

   * - figure
     - try 1
   * - nets whose wiring changed
     - 69 (10 of the patch, 59 neighbours, two clock nets among them)
   * - layers with changed wires or vias
     - Metal1 to Metal5
   * - cells moved or resized
     - none
   * - setup and hold at mode_a (nominal extraction, the router's own timer)
     - +0.538 ns, +0.074 ns, as in release 1.1

The mode branch (net10860) was routed anew as well, because its layer range
was set with the others, and lost its three Metal4 segments. The final run
therefore leaves that net's wires as they are and adds only the buffer's
stub. The neighbours' moves led to try 2.
