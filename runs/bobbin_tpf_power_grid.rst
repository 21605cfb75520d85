Top level power grid
====================

The whole run ``bobbin_tpf_signoff_4`` failed the static IR drop at 3.34% on
VDD and 3.08% on VSS, against the top's 1.2% share, once each lane drew the
46.6 mW of its own run. The worst points were the lanes themselves.

Cause
-----

The drop was read from the run's ``ir/VDD.current.csv``. The solver draws a
hardened lane's current from one node at the middle of each M6 supply pin, so
each of a lane's 22 VDD pins sinks about 3 mA at the lane's centre line
(x = 31.185 um in the lane). In lane 6 the nearest M7 straps stood at 467.8
and 478.2 um against the pin's middle at 475.3 um, and one 2.9 um piece of
pin carried 2.69 mA::

   M6,475.2810,31.1370,M6,478.1920,31.1370,2.688e-03
   M6,478.1920,31.1370,M7,478.1920,31.1370,2.104e-03

At 1.32 ohm/um that piece alone drops 10.3 mV. M7 between M8 crossings
21.6 um apart and M8 between M9 straps 21.6 um apart took most of the rest.
The via arrays (28 cuts on V6, 147 on V7, 196 on V8) took little.

Fix
---

``flow/bobbin_tpf/pdn.tcl`` now finds the lanes, the middle of their pins
and the height of their VSS and VDD pin pairs, and builds one column of straps
over each lane's centre line: a VDD strap on M7 with a VSS strap at either
side, M8 pairs of 0.48 um over every pin pair at 2.7 um, and M9 over the same
column. Each pin's current then climbs a via stack to M9. The derivation and
the track use are in ``doc/plan.rst`` (Power).

Each grid was judged first with ``--only ir`` on the routed layout of
``bobbin_tpf_route_4`` with only its supply wiring drawn again (a scratch
script that deletes the supply wires and pins, runs the new ``pdn.tcl`` and
writes a DEF). The unchanged grid reproduced the whole run's figures exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Worst place
   * - ``bobbin_tpf_signoff_4``
     - M7 at a seventh of the lane pitch, M8 and M9 at 21.6 um
     - 3.34%
     - 3.08%
     - inside lanes 6 and 0
   * - ``bobbin_tpf_ir_regrid_1``
     - via-stack column, M7 at a seventh of the lane pitch
     - 0.61%
     - 0.78%
     - channel buffers, lanes 0.27% and 0.42%
   * - ``bobbin_tpf_ir_regrid_2``
     - as above with an M7 pair in each channel
     - 0.56%
     - 0.71%
     - channel buffers
   * - ``bobbin_tpf_ir_1``
     - routed with M7 at a sixth of the lane pitch
     - 0.64%
     - 0.62%
     - buffers in the channels at y = 1.35 and 1.62 um

pdngen dropped a strap drawn on its own (the second VSS strap of the column)
where it stood as near as the pattern's spacing: the M7 flanks needed
0.15 um and the M9 flank more than 1.0 um.

The first layout routed with the new grid (``bobbin_tpf_route_5``) left 16 M6
spacing violations, two at the bottom corners of every lane::

   violation type: Metal Spacing
        srcs: net:VDD inst:u_lane0
        bbox = (8.6400, 2.1210) - (8.9930, 2.1600) on Layer M6

At a seventh of the lane pitch an M7 VDD strap stood 81 nm inside each lane's
edge, and pdngen extended the top's M6 strap below the lane up to it, 39 nm
from the lane. At a sixth of the lane pitch one pair stands in the middle of
each channel and none within 5 um of a lane's edge, so the separate channel
pair was dropped. ``bobbin_tpf_route_6`` routed with no violation, and with
each lane at 46.6 mW (393.0 mW in all) the drop is 0.64% on VDD and 0.62% on
VSS::

   PASS drop/VDD: 0.64143 % (at most 1.2), 4.49 mV at load_slew16489 (218.538, 1.35)
   PASS drop/VSS: 0.61843 % (at most 1.2), 4.33 mV at load_slew16513 (363.96, 1.62)

The two pending rows were removed. The worst cells are now PHY output and
hold buffers in the channels, fed through their rails and the 5.4 um M5 and
M6 straps, and the lanes read 2.3 mV and 2.9 mV. The solver does not model a
lane's current along its pins, so the drop inside a lane is judged by the
lane's own run (0.43%).
