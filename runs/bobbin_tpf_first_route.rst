Top level, first pass from placement to GDS
============================================

We took the depth 1 placement of ``bobbin_tpf`` (see
``bobbin_tpf_first_place.rst``) through scan stitching, the clock tree,
routing on M2 to M7 and the final GDS with the eight lanes merged in. The
router finishes with no violation, and the sign-off groups for slack, clocks
and electrical rules pass on the routed layout in both modes and at all three
corners. Setup has 55.4 ps to spare and hold 12.7 ps.

.. image:: bobbin_tpf_routed.png

What was run
------------

.. code-block:: sh

   make -f mk/bobbin_tpf.mk top-place top-cts top-route top-final top-image
   signoff run signoff/bobbin_tpf.toml --only slack,clocks,electrical -j 4 --out build/signoff/bobbin_tpf.route
   make -f mk/scan_flat.mk SCAN_FLAT_BUILD=build/bobbin_tpf/scanflat scan-flush-top flat-timing
   convert build/bobbin_tpf/final/bobbin_tpf_routed.png -colors 64 -strip runs/bobbin_tpf_routed.png

Placement to GDS takes about two and a half minutes, with the detailed router
on 8 threads and the rest on 4. The sign-off run takes seven to nine minutes,
most of it in the clock checks.

Flow after placement
--------------------

- The top's own flip-flops are stitched by location after global placement,
  one chain a clock, while the lanes' chains 0 to 15 pass straight through.
  Each of the 13 synchroniser first stages is followed by its second stage, so
  no chain ends on one.

  .. list-table::
     :header-rows: 1

     * - Chain
       - Clock
       - Flip-flops
     * - 16
       - clk_core
       - 4,205
     * - 17
       - clk_phy
       - 159
     * - 18
       - clk_reg
       - 163

- Clock wires are estimated on M5, and the tree is built with a skew bound of
  20 ps. The lanes' views carry their insertion delay (109 to 127 ps on
  ``clk_core`` at SS), which the tree counts, so the lanes' clock pins are
  reached earlier than the top's flip-flops.
- The constraints are read again after the tree, so the port budgets count
  from the mean arrival, and timing is repaired at the slow and fast corner
  together with margins of 10 ps (setup) and 15 ps (hold).
- Signals route on M2 to M7, and M8 and M9 carry power only.
- The lanes' GDS comes from the lane's final build. The register files inside
  it are empty cells, which the merge is told to allow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
     - Other
   * - placement, after its repair
     - +11.7
     - +10.9
     - 23,597 cells
   * - clock tree, after repair
     - +3.9
     - +15.0
     -
   * - global route
     -
     -
     - 2 gcell edges over by 2 tracks
   * - detailed route
     -
     -
     - 0 violations
   * - sign-off, routed and extracted
     - +55.4
     - +12.7
     - slack, clocks, electrical pass

From the sign-off report::

   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  clocks       22 of 22 items passed, 418 s
   figures: period_ns=1 setup_slack_ns=0.055402 hold_slack_ns=0.012671

The worst setup at SS is ``u_lane7/scan_out[0]`` to ``scan_out[14]``, and the
worst register path is the packer's ``u_packer.a_nulls[5]`` into
``u_packer.last_end[10]`` with 57.1 ps. Hold is worst at FF, from
``u_packer.out_desc[3]`` into lane 0's band flop ``desc_q[3]``. The clock
latency is 415 ps at SS, its skew 27.2 ps, and the clock slew at TT 24.8 ps
against the 60 ps limit. The registers on port paths lie within 5 ps of their
clock's mean arrival.

The scan flush of the final netlist, with each lane's final netlist in place,
returns a walking one and random bits through all 19 chains after exactly
their length. Flat timing, with the lanes' netlists and parasitics, passes in
all four sessions:

::

   FLAT SS func: setup WNS 48.0 ps, TNS 0.0 ps; hold WNS 24.2 ps, TNS 0.0 ps
   FLAT SS shift: setup WNS 632.4 ps, TNS 0.0 ps; hold WNS 24.2 ps, TNS 0.0 ps
   FLAT FF func: setup WNS 225.3 ps, TNS 0.0 ps; hold WNS 5.1 ps, TNS 0.0 ps
   FLAT FF shift: setup WNS 803.0 ps, TNS 0.0 ps; hold WNS 5.1 ps, TNS 0.0 ps

Flat hold at FF is 7.6 ps below what the lanes' views give, so the margin
there is thin.

Route 1: lanes off the track grid
---------------------------------

The detailed router stopped at once with no access point on every
pin of lanes 1, 3, 5 and 7. The lanes stood on the site grid with a pitch of
1,507.5 M5 pitches, so every other lane sat half a track off. The floorplan now
puts the lanes on a grid of 0.432 um, the least common multiple of the site
and the M5 pitch (see the placement record).

Route 2: pins off their tracks and the notch
--------------------------------------------

The second route left 841 violations that no further round removed::

   695 violation type: RightWayOnGridOnly
    73 violation type: Short
    73 violation type: Lef58SpacingEndOfLine

All of them were at the top's own pins. The pin script spaced the left edge's
pins by 0.18 and 0.4 um from the die's top corner, which put most of them
between tracks of M4 and M6, and likewise ``clk_phy`` and ``rst_phy_n`` on M5.
Each pin is now centred on the nearest track of its layer. The 73 register
port pins ended on the notch's edge, which the router treats as an
obstruction, so each was short to it and too close at its end. They now stand
0.1 um back from the notch. The third route had no violation.

Scan chain ends
---------------

The first stitching grew each chain nearest first from its scan input, so
chain 17 ended on ``lane_phy_rst_n[7]``, next to lane 7, and ``scan_out[17]``
missed its budget by 277 ps through 500 um of buffers. Growing the chain from
both ports at once did not help, since the input's end always had the nearer
flop. The chain's far part is now turned round at the point that adds the
least wire. One long link then joins two flip-flops, where a whole cycle is
available, and the chain ends beside its output.

Barred cells from the placement's repair
----------------------------------------

The first full pass took 4,824 cells of the barred ``xp`` sizes (2,181
INVxp33 among them) into the layout, all from the setup repair in the
placement hook, because the detailed placement step leaves the flow's list of
barred cells unset. The hook now sets it before the repair, and the final DEF
holds no ``xp`` cell but the fillers. The sign-off figures above are from the
runs after that fix.

Crossing exceptions over scan links
-----------------------------------

Once the chains were stitched, the early sign-off noted that the hold
exceptions of the register crossings now also covered paths inside one clock.
The constraints named every crossing's acknowledge and held value at once, and
three scan links ran from one crossing's flop into another's, for example
``u_frame_count_crossing.ack_q`` into ``u_idle_close_crossing.u_ack_sync.capture``.
Their hold was therefore not checked. The exceptions are now set crossing by
crossing, the note is gone, and the excepted endpoints fell from 422 to 410.
The whole flow from synthesis was run again with these constraints, and every
figure above is from that run.

Not done
--------

- The whole sign-off has not been run. Design, bench, equivalence, crossings,
  power, IR drop, DRC and LVS are still to be judged on this layout.
- No equivalence check was run on the stitched netlist.
- There is no ECO round after routing yet. Hold is 12.7 ps at FF against the
  15 ps margin that the repair aimed at.
