ECO 2 on the base (bobbin_tpf_1200_eco2)
========================================

ECO 2 adds ``LINK_STATUS`` bit 2 ``READY_DROP`` in metal alone on release
2.1's routed top (``doc/plan.rst``, ECO 2). Every attempt below started from
release 2.1's final DEF in ``build/bobbin_tpf_1200_spares/final``, whose
hash equals ``runs/release_2_1.sha256``, with the plan's edits
(``flow/bobbin_tpf_1200_eco2/used_spares.csv`` and ``moved_pins.csv``). The
scratch route ran on eight threads.

Attempt 1: held nets special, tapped nets left routed
-----------------------------------------------------

Every unchanged net was made special with its wiring as special wires. The
22 nets routed anew (17 new, four tie nets and the old read data of bit 2)
lost their wires, and the 19 nets that only gain loads kept their wiring as
ordinary routing with the new pins added, in the hope that the router would
add a branch and leave the rest.

The router routed anew every tapped net with wire above its top layer
(``DRT-9675``, 7 nets: ``_06136_``, ``net11789``, ``net1245``, ``net1246``,
``net1251``, ``net2437``, ``net4474``), which would have moved their ``M5``
and ``M6`` wiring, and of the others it kept most segments but not all
(``_05739_`` kept 2 of its 3). The attempt was dropped.

Attempt 2: a branch net for each tapped net
-------------------------------------------

Each tapped net stays held as well. Its new loads go on a branch net of
their own, whose other end is a pin drawn over a 0.2 um piece of the held
wiring on ``M2`` to ``M4`` nearest to them (a whole short segment where the
net has no longer one within 2 um more). The router then draws only the
branches, and the splice (``scripts/def_splice.py``) appends each branch to
its net's wiring as new paths and adds the loads. Nothing else of the base's
DEF text changes.

.. code-block:: text

   ECO2 nets: 17 new, 4 tie, 1 moved, 19 branched
   ECO2 held nets: 34699
   [INFO GRT-0018] Total wirelength: 483 um
   [WARNING DRT-9910] 55 violations are left after 32 rounds; this layout does not close.
   SPLICE 22 nets routed anew, 19 branched, 17 added, 34720 nets in all

All 55 violations that the router leaves lie between a held net and its own
branch (end-of-line keep-out where the branch meets the pin drawn over the
net's wire). They are one net after the splice. No violation involves any
other net.

The attempt was judged before sign-off on the three things that decide it.

- Nets changed: 41, the plan's count (``changed_nets.csv`` of the stage:
  22 routed anew, 19 branched).
- Held layers: release 2.2's top DEF differs from release 2.1's only inside
  the ``NETS`` section, in the entries of those 41 nets, and every branched
  net keeps its base text with new paths appended. The frozen check at the
  level (run ``eco2_try1``, ``--only frozen,goals,equiv,crossings,structure``)
  passed 16 of 16 items with ``V4`` to ``M9`` held, ``nets_rerouted`` 41 and
  every cell goal 0, and equivalence with the patched RTL's synthesis passed.
  The changed-mask list later showed only ``M2``, ``M3``, ``M4``, ``V1``,
  ``V2`` and ``V3`` changed (``make eco2-mask-list``).
- Slack of the new paths, with the parasitics extracted from the ECO layout
  (``make eco2-paths``), against the plan's estimates from placement:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS, plan (ps)
     - Setup SS, layout (ps)
     - Hold FF, plan (ps)
     - Hold FF, layout (ps)
   * - P (``spare_band5_ff0``)
     - 436.4
     - 417.3
     - 35.3
     - 42.0
   * - hold bit (``spare_band5_ff1``)
     - 310.6
     - 288.9
     - 51.8
     - 63.8
   * - S (``spare_reg1_ff0``)
     - 654.1
     - 643.3
     - 37.7
     - 38.6
   * - read data bit 2
     - 4401.5
     - 4408.6
     - 34.9
     - 35.2

The bound from the hold bit to S (R3) holds with 643.3 ps to spare:

.. code-block:: text

   Startpoint: spare_band5_ff1 (rising edge-triggered flip-flop clocked by clk_phy)
   Endpoint: spare_reg1_ff0 (rising edge-triggered flip-flop clocked by clk_reg)
     11.5  118.3  112.8  112.8 v spare_band5_ff1/QN (SDFHx1_ASAP7_75t_L)
      1.4   52.7   45.5  158.2 ^ spare_reg1_oai0/Y (OAI22x1_ASAP7_75t_L)
                  158.4   data arrival time
            833.3  833.3   max_delay
            -31.6  801.7   library setup time
                   643.3   slack (MET)

First sign-off run at the level
-------------------------------

Run ``eco2_try2`` (whole, 1,980 s) on this layout with the locked benches
alone: every layout, timing and logic check passed (DRC, LVS, routing,
slack, clocks, electrical, IR, power, equivalence, RTL, crossings, frozen,
goals). The bench, coverage, mutant and gate-level runs failed where the
locked bench reads ``LINK_STATUS`` bits 7:2 as zero and now found bit 2 set
after a drop (``link_hold``, ``lane_drop``), as expected before the bench
patch of release 2.2. ``levels`` failed because the lane's sign-off report
in the working tree came from an earlier GDS, and ``record`` had no row yet.
