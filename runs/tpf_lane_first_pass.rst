Lane partition, first pass to sign-off
======================================

We took ``tpf_lane`` from the committed placement flow to a routed, filled and
streamed layout, wrote its hand-off views and ran the whole sign-off in both
modes. The last run gives SIGNOFF PASS with 29 checks passed and none pending.
Timing through the register files rests on their typical-only view, so those
paths are estimates.

.. image:: tpf_lane_routed.png

What was run
------------

.. code-block:: sh

   make -f mk/tpf_lane.mk lane-place lane-cts lane-route lane-final
   make -f mk/tpf_lane.mk lane-handoff lane-image lane-check-scan
   make -f mk/tpf_lane.mk lane-equivalence LANE_EQUIV_STAGE=6_final
   signoff run signoff/tpf_lane.toml --only crossings,structure -j 8 --out build/signoff/tpf_lane_cross
   signoff run signoff/tpf_lane.toml -j 8 --record --out build/signoff/tpf_lane_full
   signoff run signoff/tpf_lane.toml -j 8 --out build/signoff/tpf_lane_full

The flow from placement to GDS takes about a minute on 4 threads, with the
router on 8. A whole sign-off run takes three and a half to four minutes.

Flow after placement
--------------------

- Two scan chains are stitched by location after the global placement with
  pins placed. Chain 0 holds the 699 ``clk_core`` flops and chain 1 the 923
  ``clk_phy`` flops. Each of the 28 synchroniser first stages is followed by its
  own second stage, so no chain ends on one. ``scan_en`` gets a buffer tree from
  the placement repair.
- The register file clock pins are taken off before the tree is built. Each
  then gets a buffer of its own beside the nearest leaf buffer of its clock.
  Clock wires are estimated on M5, and the tree is built with a skew bound of
  20 ps.
- The SDC is read again after the tree, so the port budgets count from the
  mean arrival, and timing is repaired at the slow and fast corner together
  with margins of 10 ps (setup) and 15 ps (hold).
- Signals route on M2 to M6. ASAP7 has no antenna rules.
- The ECO round extracts the filled layout and found nothing to repair
  (``ECO before: worst setup 158.1 ps, worst hold 14.4 ps``), so it passed the
  layout on unchanged. Its repair branch was run once on a scratch copy with a
  25 ps hold margin: 1,484 hold buffers were added, 435 cells resized, 3,795
  nets routed again with no violation left, and hold came to 25.0 ps.

Route 1: spacing at the register file columns
----------------------------------------------

The first detailed route ended with two metal spacing markers on M4, between
the two register files of each column (router log excerpt in
``tools/logs/tpf_lane_route_1.txt``).

The two register files of each column were stacked on adjacent tracks, so
their M4 supply rails stood 32 nm apart across the seam. The macro placement
now leaves 1 um between them, which still fits the core, and the router then
finished with no violation.

Sign-off 1: clock pin slew
--------------------------

Every check but ``clocks`` (and ``record``, which had no figures yet) passed::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 85.926 ps (at most 60), u_buffer.in_data[50]$_DFF_P_/CLK; 24 of 1622 pins over

The first hook hung each register file clock pin straight on the nearest leaf
net. Both right-hand ``wclk`` pins chose ``clknet_leaf_14_clk_core``, which also
clocks 25 flops, and each pin loads 25 fF, about fifty flop clock pins. The
leaf's BUFx8 then drove 50 fF more than the tree had sized it for. Each pin now
has its own buffer, the leaf's master, fed from the leaf buffer's input net, so
it is clocked at the leaf level with the flops and adds no load to a leaf.

Sign-off 2 and 3
----------------

The second run passed every check and wrote ``runs/signoff.csv``. The lane was
then rebuilt from placement, after a fix that gave the new scan port buffers
their supply connections in the placed database. The final DEF came out the
same, and the third run passed with the record check too::

   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS tpf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 3
   * - setup slack, func SS (ns)
     - 0.185
     - 0.159
   * - hold slack, worst mode and corner (ns)
     - 0.013
     - 0.014
   * - clock pin slew at TT (ps)
     - 85.9
     - 23.4
   * - clock skew (ns)
     -
     - 0.008
   * - port register skew (ns)
     - 0.030
     - 0.002
   * - cell area (um2)
     - 1131
     - 1107.5
   * - wire length (um)
     - 40849
     - 40697
   * - power (mW)
     - 46.7
     - 46.6
   * - router markers
     - 0
     - 0

The worst setup path runs from ``wr_en`` at its 400 ps budget to
``u_buffer.word_count[8]``. The worst hold is 14 ps at FF between descriptor
entries, and 24 ps at SS from ``wr_data[56]`` to its input register. Static IR
drop reads 0.43% against the lane's 0.8%.

What failed or went unchecked
-----------------------------

- The first global route overflowed by 5 tracks on 4 gcell edges after
  repair. Detailed routing closed clean, so we did not chase it.
- The scan chains are traced port to port by ``lane-check-scan``, but no shift
  simulation has flushed a pattern through them.
- The drc check ran the flow's deck on 36 of the die's 49 windows. 12,669
  markers in 11 rules that stock blocks also break were not judged.
- In the ``rtl`` check 32 of 5,509 compare points (CRC bits of the framer) rest
  on random cycles rather than a proof.
- Mutant 105 (``core_rst_n`` stuck at 1 in the lane buffer) survives the bench.
- The hand-off Liberty views leave out the crossing bounds. Those run
  between internal registers and form no arc of the views.
- The top level has not been run on the new views yet.
