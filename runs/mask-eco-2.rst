Layer mask ECO, held routing against the clock arrival limit
============================================================

Review item M2 asks that the clock reach every hit input register within 0.5 ps of the released
top at SS and FF. The first runs (record mask-eco-1) moved it by up to +4.0 ps (1.125 GHz) and
+16.1 ps (1.25 GHz) at SS. These runs looked for the cause and tried two ways of routing that keep
the clock network's wires as released. Runs: ``make GRADE=... mask`` with
``MASK_ROUTE_MODE=held`` and ``MASK_CLOCK_KEEPOUT`` as below (scripts ``eco/mask/route_pick.tcl``,
``route_held.tcl``, ``route_fill.tcl`` and ``wiring.py`` of the commit that adds this record, with
one round of last repairs and the mask gates at ``ICGx1`` as then), then
``make GRADE=... mask-arrivals``. The timing figures are the flow's final stage (its own
extraction, which reads setup 8 ps lower than sign-off on these tops, record mask-eco-1); none of
these databases went to sign-off.

What moves
----------

A comparison of each net's wiring in the released DEF and in the ECO's DEF (default mode) found
1,678 nets whose pins the ECO left alone but whose wires the router changed, 41 of them clock nets,
``clock_trunk_1_net`` and column roots among them. The router rips up neighbours of the nets that
it routes, whatever their wire type says.

Held routing
------------

The first session picks the nets to route and writes the design. The second reads it from the DEF,
turns every wire to hold into a fixed special wire of its own net, tears up the nets to route, and
routes them. A released clock net that only gained a pin (the mask gates' and the layer copies'
clock buffers) keeps its wires, and a branch net joins its new pins to the nearest released pin. A
held wire that meets a new cell's pin or obstruction on M1 or M2 is routed again. A script splices
the routed entries into the written DEF, and the third session reads it back, restores the core
area and the layers' resistance (which a DEF does not carry, and without which extraction read
38 % more resistance on every net), fills, and checks routing and wiring. All variants routed with
no violation.

Three variants, each at both grades:

- all wires held, the signal nets that would shut in a new pin freed (2,557 at 1.25 GHz);
- clock wires held alone, the router free to move signal wires (``MASK_CLOCK_KEEPOUT=0``);
- clock wires held with routing blockages on the two tracks beside every clock wire of 2 um or
  more on M4 and up, in the routing session alone (``MASK_CLOCK_KEEPOUT=2``).

================================  ===================  ===================  ===================
Final stage, SS (ps)              all wires held       clock wires held     clock held, keep-out
================================  ===================  ===================  ===================
1.25 GHz setup / hold             -26.2 / -4.2         -13.7 / -10.6        -31.4 / -4.0
1.125 GHz setup / hold            -40.2 / +31.4        -8.1 / +29.5         -14.8 / +34.3
1.25 GHz arrival move SS / FF     not run              +18.7 / +11.1        +11.7 / +7.0
1.125 GHz arrival move SS / FF    not run              +13.1 / +7.8         +6.3 / +3.9
================================  ===================  ===================  ===================

The default mode's final stage with the same scripts otherwise (one round of last repairs, the
mask gates still ``ICGx1``), for comparison: setup -13.7 ps and hold -4.1 ps at 1.25 GHz, +2.3 ps
and +24.7 ps at 1.125 GHz; its arrival moves, in record mask-eco-1, are +16.1 and +4.0 ps at SS.
The build that went to sign-off afterwards adds a second round of last repairs and ``ICGx4`` mask
gates (record mask-eco-3).

With the clock wires held, the clock still came later: along the path to ``u_feeder.code[258]`` at
1.25 GHz (clock wires held, no keep-out) the trunk's nets gained load, ``clock_root`` 11.63 to
12.11 fF, ``clock_trunk_1`` 13.65 to 14.89 fF, ``clock_trunk_2`` 16.79 to 19.09 fF and
``clock_center`` 22.22 to 23.28 fF, with their wires unchanged: coupling to new and moved signal
wires on nearby tracks. The keep-out took about a third of the move away, and the rest stayed.
The released paths that slowed (configuration read-back ``u_config.bus_tile`` to ``ack_data``,
the classifier's shift gate and gate sums) carry nets whose wires did not change and whose
capacitance rose by 10 to 45 %; their cells are already LVT or SLVT, so the fix step's threshold
swaps found nothing to gain.

Outcome
-------

No variant met 0.5 ps, and each cost released setup paths more than the default mode. The
release is routed in the default mode (``MASK_ROUTE_MODE=router``), and review item M2 stays
open with the default mode's figures. What is left to try: a keep-out on the lower layers too,
or routing the ECO's long nets (the mask write data, the layer copies' select) on the layers that
the trunk does not use, both of which cost released paths wire length; or accepting the move and
balancing the trunk again, which the frozen clock tree bars.
