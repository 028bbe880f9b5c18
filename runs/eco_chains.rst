Rounding ECO with incremental routing
=====================================

Run ``eco-chains``: ``make eco`` on the frozen database of run ``route-chains`` (commit 3e754bf for the flow, c330131 for
the recorded figures), with ``flow/eco.tcl`` now routing only the nets that the change touches. A whole
``signoff run signoff/ddc_eco.toml --record`` on it gives SIGNOFF PASS. The ECO stage took 1,095 s at four threads,
947 s of it in one detailed routing round.

Routing only the touched nets
-----------------------------

Until ``eco-grid`` the ECO destroyed every signal wire and routed the whole design again on its kept guides, because
routing the touched nets alone had stopped with DRT-1231 (a pin without an access point) on an untouched flop's SI pin.
The cause was found on the old frozen database. A frozen wire that the router cuts at one of its tile edges while the
cut lies on a pin's metal, with the pin's access point on the other side of that edge, leaves the router a pin that it
cannot reach. The script now finds such wires before routing (6 nets on each database) and routes them with the touched
nets. The router runs in rounds, at most six, and the nets named in each round's report lose their wires for the next.
If DRT-1231 still occurs, the stage writes the pins' nets to ``eco_access_nets.txt`` and stops with status 3, and
``eco/eco.mk`` runs it again in a fresh process, at most three times, because a retry in the same session kept the failed
round's markers to the end.

.. code-block:: text

   eco: nets_split_on_pins 6
   eco: route_round_1 nets_destroyed 718 violations 0 nets_named 0 seconds 947
   eco: nets_rerouted 718      eco: signal_nets 59044      eco: router_violations 0

The first incremental run, on ``route-grid``'s database (``build/eco_dev``), kept the wires of 98.9% of the nets, but its
hold at FF fell to +4.4 ps, against +6.1 ps on that frozen database. The worst path was a new one, the scan input of an
added flop (``u_fft.u_butterfly7.out_re[0]/SI``), fed from an IFFT flop below another clock gate. The 24 added flops join
the chains two per chain, so later pairs take a place up to 74 um away. Repair of the new nets stopped at 10 ps of hold on
placement estimates, and extraction read about 5 ps less. The ECO now repairs hold on its new nets to 15 ps, as the
frozen flow does. On ``route-chains`` that repair added 32 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-chains`` (frozen)
     - ``eco-chains``
     - ``eco-grid`` (old ECO, for comparison)
   * - setup at SS, sign-off
     - +15.4 ps
     - +14.8 ps
     - +10.6 ps
   * - hold at FF, sign-off, func and scan_shift
     - +11.1 ps
     - +10.0 ps
     - +4.7 ps
   * - nets rerouted (``[frozen]``)
     -
     - 914 of about 59,000 signal nets (1.5%)
     - 24,218
   * - cells added / removed / moved
     -
     - 575 / 126 / 0
     - 558 / 126 / 0
   * - frozen cells moved or removed
     -
     - 126 of 58,159 (0.22%, 3% allowed)
     - 126 of 61,553
   * - bin_quant stage slack at SS (``make targets``)
     - 437.3 ps
     - 338.7 ps
     - 321.7 ps
   * - placed cells (sign-off)
     - 58,159
     - 58,608
     - 61,985
   * - power at the workload
     - 101.3 mW
     - 101.4 mW
     - 101.9 mW
   * - IR drop, VDD / VSS
     - 1.57% / 1.71%
     - 1.57% / 1.71%
     - 1.57% / 1.72%
   * - wire length
     - 227,413 um
     - 230,294 um
     - 222,251 um
   * - scan chains
     - 688 and 689 flops
     - 690 and 691 flops
     - 690 and 691 flops

The ECO's own report, which now reads its written SPEF back, was run and read once: it gives setup +14.8 ps at SS and
hold +9.9 ps at FF, within 0.1 ps of sign-off. ``make check`` (with the frozen floorplan as start), ``make targets``,
``make scan-sim`` and the four-state check on the patched RTL (``make eco-xcheck``) pass on the ECO database.

Weak points
-----------

Hold at FF is +10.0 ps after the ECO, the 10 ps aimed at with nothing to spare, and the worst path is again the scan input
of an added flop (``u_fft.u_butterfly7.out_re[2]/SI``), fed from a flop 34 um away below another clock gate. Placing each
pair next to a chain flop of its own clock gate would need the chains' balance rule relaxed or the pairs spread by gate,
and was not tried. The clock leaf and scan enable nets that gain a new flop are routed again whole, since the router cannot
add a branch to an existing wire. The restart after DRT-1231 was exercised only on a copy of the database before routing,
with the search switched off, not in a ``make eco`` run. The search checks only pins with a recorded access point, so
the 11 wire ends on macro pins are not checked.
