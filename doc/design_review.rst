Design review
=============

The plan was given with the requirements to reviewers who had no part in it.
Each worked concrete cases through it and reported only faults that it could
show. A second review of the plan added cases A to D. The plan was fixed as
the table says, and each row names the test or run in this repository that
covers it. Lane bench runs are ``tb/tpf_lane_tb.sv`` with ``+test=NAME``, top
bench runs are ``tb/bobbin_tpf_tb.sv`` with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The macro latches the address and the bank mux feeds a register, so a
       read takes two edges. DATA on consecutive cycles sends W0, W0, W1 and
       loses W31.
     - high
     - Two-entry prefetch queue after the read-data register. The reference
       FIFO's one-clock guards are not copied.
     - Lane runs ``banks`` (back-to-back stripes over all four banks, every
       word compared). Every top bench run compares each frame end to end.
   * - 2
     - A "32 readable words" flag counts words whose DATA commands are still
       in flight, so a stripe is granted on 29 words.
     - high
     - ``bond_stripe_ready`` counts complete stripes not yet granted, less one
       when HEADER reaches the lane.
     - Murphi cycle model (``make model``). Lane run ``partial`` (61 words,
       a pause, more words). Top run ``short_frames``.
   * - 3
     - A "not full" ``wr_space`` ignores the round trip, so beats overwrite
       unread words while the link trains.
     - high
     - ``wr_space`` only with at least 8 free words and 8 free descriptor
       entries. The lane still fills to 256.
     - Lane runs ``depth`` (``FIGURE buffer_words`` 256, every word checked
       after the drain) and ``descriptors``. Top run ``link_hold``.
   * - 4
     - A ``tlast`` on beat 32 gives count 2,048 like a full frame, and a
       keep-zero ``tlast`` after a close gives count 0.
     - medium
     - 24-bit descriptor with count, early flag and the last ``tlast`` end.
       An empty frame never closes.
     - Top run ``short_frames`` (``tlast`` on the last byte, keep-zero ``tlast``
       after a close, descriptors checked). Model tests.
   * - 5
     - Pad words crossed the stripe bus, holding ``trace_tready`` low for up
       to 31 cycles after a close.
     - medium
     - The lanes pad short stripes. A close costs one transfer.
     - Top run ``burst`` (early close just before the burst,
       ``FIGURE burst_beats_accepted``).
   * - 6
     - A frame close per ``tlast`` costs a stripe per packet, so single-beat
       packets run at one beat in 35 cycles.
     - high
     - ``tlast`` never closes a frame. Frames close when full or after the
       idle timeout.
     - Top runs ``workload`` (random ``tlast``) and ``tlast_every``, each
       with ``FIGURE input_beats_per_1000_cycles`` of at least 875.
   * - 7
     - One lane's ``phy_ready`` falls mid-stripe and that lane falls behind
       the others.
     - high
     - ``phy_ready`` is status. Exits finish the granted stripe, then the
       link retrains.
     - Lane run ``retrain``. Top run ``lane_drop``. Murphi message model.
   * - 8
     - A two-phase toggle carries a setting, so after an even number of
       writes a destination reset leaves the default in place.
     - medium
     - A continuous four-phase handshake sends the setting again after a
       reset of either side.
     - Top run ``registers`` (even and odd writes, each reset alone).
   * - 9
     - Training bypasses the scrambler, so after a reset the far end's
       descrambler garbles the first header.
     - medium
     - At least one scrambled IDLE after training before the first grant.
     - Lane runs ``resets`` and ``retrain``, top run ``resets``: one
       descrambler across every reset.
   * - 10
     - With ``scan_en`` held high in the flow, the ICG passes no edge, and a
       chain can end on a synchroniser's first stage.
     - medium
     - One flow SDC with ``scan_en`` free. Sign-off mode SDCs set it by case
       analysis. No chain ends on a synchroniser's first stage.
     - ``signoff run`` in ``shift``, the crossings check, and the scan flush
       simulation through both lane chains and all 23 top chains of the
       routed top (``make scan-flush-lane scan-flush-top``).
   * - 11
     - With one entry and a registered ready, ready is high every other
       cycle.
     - medium
     - At depth 1 ``trace_tready`` is one gate from flops.
     - The top bench at the default ``INPUT_DEPTH`` of 1, and
       ``tests/depth`` at depths 2 and 3 (throughput and burst).
   * - 12
     - One stock M5 strap over a macro drops 0.86% against the lane's 0.8%.
     - medium
     - Macro grid with M5 at about 1 um pitch over each macro, fed by M6.
     - Lane ``signoff run --only ir`` (needs the routed lane; not run yet).
   * - 13
     - The lane outline was sized before the scan swap.
     - medium
     - The outline comes from the scan netlist.
     - ``scripts/check_floorplan.py`` in CI.
   * - 14
     - The left arm was too small for the packer's registers and shifter.
     - medium
     - The left arm is about 100 um wide, the last packer stage sits at the
       band's left end.
     - Top placement record in ``runs/``.
   * - 15
     - The burst estimate left out the first stripe and the loop delay.
     - low
     - About 132 words, derived in ``plan.rst``.
     - Top run ``burst`` reports the highest lane occupancy
       (``FIGURE burst_peak_lane_words``).
   * - A
     - With an idle close of 1 and a one-byte beat every second cycle, ten
       descriptors meet eight entries.
     - high
     - 16 descriptor entries, ``wr_space`` only with 8 free, and
       ``IDLE_CLOSE`` at least 128.
     - Top run ``short_frames`` (``IDLE_CLOSE`` written to 1 reads 128).
       Lane run ``descriptors`` (exactly 16 descriptors accepted).
   * - B
     - Each lane crosses the reset on its own, so one lane can leave reset a
       cycle late and lose lockstep.
     - high
     - The data-path reset is crossed once at the top and reaches every lane
       and the controller through equal register stages.
     - Top runs ``resets`` and ``reset_transfer``: every run checks that
       all lanes start in lockstep after each reset.
   * - C
     - 483 full beats and 69 idle cycles average 7/8 but need 544 slots in
       535 with a 64-cycle idle close.
     - high
     - ``IDLE_CLOSE`` default and minimum of 128, derived in ``plan.rst``.
     - Top run ``bursty``. Model test
       ``test_bursty_input_needs_idle_close_above_107``.
   * - D
     - No marker between training and the first data, and the first marker's
       parity covers blocks never seen.
     - medium
     - AM with the first flag after every training, before the IDLE. Its
       parity is not checked.
     - Every top run checks 64 TRAIN, a first-flagged AM and an IDLE
       before the first header. Top run ``skew`` (late-locking, skewed
       lanes align on markers).

Release 1.1
-----------

The ECO that adds the held ``phy_ready`` drop was reviewed in the same way,
and its findings are tabled below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - On an idle running link, a ``phy_ready`` drop that the controller
       sees only in a PAUSE or AM slot has no effect in release 1.0. The
       link stays running, and the next HEADER goes to a far end that has
       not trained since the drop.
     - high
     - The controller holds the drop until the next slot that tests the
       link (``eco/10_bond_ctrl.patch``).
     - Top run ``lane_drop``, with one-cycle drops seen in PAUSE and AM
       slots on idle and busy links: the link must go down in the next free
       slot, leave down in the next block slot and send TRAIN in the one
       after. On release 1.0's controller these cases fail with "IDLE where
       the first TRAIN is due". Controller unit bench, ``drops`` runs
       (seeds 10 to 12, places ``idle_pause`` and ``idle_am``). Cycle model
       invariant "no HEADER from a phy_ready drop to the next TRAIN"
       (``make eco-model``).
   * - E2
     - The specification did not say what the far end loses at a drop, and
       the top bench's PHY decodes every word whatever ``phy_ready`` does,
       so a lost or repeated stripe around a drop would pass.
     - medium
     - The loss window is specified in ``interface.rst`` (Held phy_ready
       drop).
     - The top bench's PHY discards each word offered while its lane's
       ``phy_ready`` is low, and the lane stays unlocked until the next
       TRAIN. Every stripe whose TRAILER is sampled at or after the dropped
       word, and whose HEADER is sampled no more than 10 cycles after it,
       must be missing at the far end, and every other stripe must arrive
       whole, in every run but ``skew``. Moving the bound to 9 cycles fails
       ``lane_drop``.
   * - E3
     - ``run_bond.sh`` built ``rtl/tpf_bond_ctrl.sv`` from its own place in
       the tree and made its broken copies from that file, and the
       reference comparison imported the model beside it. Which controller
       was tested therefore depended on where the script sat, not on what
       was asked for.
     - high
     - With ``eco/20_bond_unit.patch`` the script takes the controller from
       ``BOND_RTL``, which ``make eco-unit`` sets to
       ``$(ECO_SRC)/rtl/tpf_bond_ctrl.sv``, and makes the broken copies from
       that file. It stops with an error when the variable is unset or names
       no file. The comparison runs in the patched copy and so uses the
       patched model.
     - ``make eco-unit``. With ``BOND_RTL`` naming the frozen controller
       the patched bench fails 25 checks. The ECO level's sign-off plants a
       held drop that acts only after a TRAILER
       (``tests/cases/faults/eco1_drop_after_trailer.patch``), which
       ``make eco-unit-as-built`` (fault ``drop_after_trailer_unit``) and
       the top bench (fault ``drop_after_trailer_bench``) must each reject.
   * - E4
     - The message model sends ``phy_ready`` as a level status, and a change
       that returns to the value the controller holds before delivery
       cancels itself. A short drop can vanish there, while the RTL
       registers ``phy_ready`` in every cycle. In a trial copy with the
       hold sampled at each command, a drop and its rise were both
       delivered between two commands and a HEADER followed.
     - medium
     - The hold is not added to the message model, where it would see only
       the drops that happen to be delivered across a command. The hold and
       its invariant are checked in the cycle model, which registers
       ``phy_ready`` at every edge.
     - ``make eco-model`` (``bonding_model.rst``, Held phy_ready drop).
   * - E5
     - The flag joins scan chain 21, so chip scan patterns built from
       release 1.0's chain tables shift one bit short on that chain. The
       new length is even, so the chain also stops inverting, and a
       pattern that expects every bit inverted fails.
     - medium
     - One chain table, ``tests/scan/bobbin_tpf_chains.csv``, which both
       ``interface.rst`` and ``integration.rst`` quote: chain 21 at 160
       flip-flops, not inverting, the flag between ``stripe_left[1]`` and
       ``stripe_started``.
     - ``make eco-checks``: the scan flush of all 23 chains on the ECO
       netlist compares every traced chain with the table and shifts chain
       21 through 160 flip-flops with its data true. Release 1.0's table
       (``tests/cases/eco1/bobbin_tpf_chains_1_0.csv``) is rejected on the
       ECO netlist, and so is the release 1.1 table with chain 21 marked
       inverting (``make eco-checks-cases``).

Speed grade 1.2 GHz (release 2.0)
---------------------------------

The grade's plan (``plan.rst``, Speed grade 1.2 GHz) was reviewed in the same
way. G1 to G4 came with the request. G5 to G8 were found by working the
grade's first layouts through the lane budgets (``lane_budgets.rst``). The
lane budgets of commits be6ec1d and 32ce672 fix G5 and G6 and set G7's
budgets from measured shares. Two shares still exceed their budgets on the
released layouts and are left to the flat timing, for the reason that G8
gives. The figures under "Covered by" come from run ``release_2_0`` (commit
9ee3689) and from ``make grade-edge-timing`` on its layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.1's top bench made ``clk_reg`` ten ``clk_core`` periods. A
       run at ``+period_ns=0.8333`` drove it at 8.33 ns, so the grade's
       runs never ran the register side at its own 10 ns.
     - high
     - The benches keep ``clk_reg`` at 10 ns whatever the core period, and
       ``+reg_period_ns`` alone changes it (``tb/bobbin_tpf_tb.sv``,
       run ``bench_fixes``).
     - The grade's bench group (``make bench-grade-top``) runs every top run
       at 0.8333 ns, and the sign-off requires a run at each clock's
       period. In ``release_2_0`` the top's power step found its workload
       run with ``clk_core`` at 0.833 ns and ``clk_reg`` at 10 ns. Run
       ``bench_fixes`` passed all runs of both benches and the patched top
       bench at 0.8333 ns with ``clk_reg`` at 10.00 ns.
   * - G2
     - The grade shares release 1.0's rules, flow scripts and sign-off
       command. A grade change made in a shared file would rebuild release
       1.0's or 1.1's layouts differently, and ``make signoff`` would sign
       the changed layouts off again against their own limits.
     - high
     - The grade has its own constraints, configurations and build folders,
       and runs release 1.0's rules in a make of its own. No input of
       release 1.0 or 1.1 changes.
     - ``make signoff`` compares the rebuilt release 1.0 lane and top final
       DEFs and the ECO layout with the hashes kept in
       ``runs/release_1_1.sha256`` (``check-release-layouts``), as in run
       ``release_2_0``. ``make cases`` rejects a hash list with one changed
       digit.
   * - G3
     - Sized on its own netlist, as release 1.0's floorplan sizes it, the
       grade lane would take a new outline. The top's L, lane pitch,
       channels and pin tracks all follow from the lane's abstract, and the
       released pin table would no longer hold.
     - medium
     - The grade lane keeps release 1.0's 62.37 um square and its pins
       (``flow/tpf_lane_1200/config.mk``, ``release_1_0_pins.csv``). The
       floorplan check reports the starting utilisation instead of holding
       it to 52%.
     - In ``make grade-checks`` the floorplan check reports 52.31% of the
       60.21 um core, and ``scripts/lane_pins.py --compare`` finds all 173
       signal pins of the final lane where release 1.0's table has them.
       The lane's sign-off reports 57.1% after routing.
   * - G4
     - ``phy_ready`` reaches the lane from a die pin with a 0 ps minimum,
       through the top's port buffer, but the lane took a 20 ps minimum. On
       release 1.0's layouts the top delivered it 4.9 ps after the lanes'
       clock at FF, so the lane's hold check was 15.1 ps optimistic and the
       flat hold margin was 2.0 ps (lanes 3 and 4).
     - high
     - 0 ps minimum on ``phy_ready``, with no credit for the port buffer
       (``constraints/grade_1200/tpf_lane_flow.sdc``,
       ``signoff/tpf_lane_1200.toml``). The lane repairs its own hold.
     - Hold at FF in the lane's sign-off (``phy_ready`` to
       ``bond_phy_ready`` +16.2 ps) and in the flat timing (+25.6 ps,
       lane 0), where the top delivers ``phy_ready`` 9.4 ps after the
       lanes' clock.
   * - G5
     - ``scan_in[0]`` and ``scan_in[1]`` of every lane also come straight
       from die pins with a 0 ps minimum through port buffers, yet kept
       20 ps. On the first layouts the top delivered them 12.9 ps (lane 7)
       and 16.4 ps (lane 5) after the lanes' clock at FF, so the lane's hold
       check there was up to 7.1 ps optimistic. The chip's worst flat hold,
       10.4 ps, was on this path.
     - medium
     - 0 ps minimum on the lane's ``scan_in``, as on ``phy_ready``, and on
       ``scan_en`` (be6ec1d). The lane repairs the hold this exposes.
     - Hold at FF in the lane's sign-off (+15.6 ps at ``scan_in[1]``,
       +19.2 ps at ``scan_in[0]``). ``make grade-edge-timing``: the top
       delivers lane 7's ``scan_in[1]`` 2.6 ps before the lane's mean clock,
       2.6 ps short of the minimum (G7), and the flat hold there is
       +13.0 ps. ``scan_in[0]`` keeps 11.0 ps above it.
   * - G6
     - A 10 ps minimum output delay credits the top with 10 ps before its
       register's hold. ``lane_budgets.rst`` meant it as that hold, which
       is -10 ps in SDC. On the first layouts the top gave -3.2 ps at
       ``wr_space``, -1.5 ps at ``bond_phy_ready`` and under 10 ps at every
       output, so the lane's own hold check at its outputs was up to
       13.2 ps optimistic. Release 1.0's layouts show the same (-0.2 ps at
       ``wr_space``).
     - low
     - -10 ps minimum output delay on every output (be6ec1d).
     - Hold at FF in the lane's sign-off (outputs +24.8 ps or more).
       ``make grade-edge-timing``: every output keeps a margin at FF, the
       smallest 12.1 ps at ``wr_space``, where the top's equivalent
       minimum is 2.1 ps (lane 5).
   * - G7
     - The lane's sign-off holds each port to its budget, but on the first
       layouts the top took more at ``bond_cmd`` (454 ps, lane 7),
       ``rst_phy_n`` (477 ps, lane 7), ``phy_tx_data`` (522 of 450 ps) and
       the scan ports (607 to 632 ps). A lane change that used its whole
       400 ps at ``bond_cmd`` would fail the chip by 54 ps. The scan budgets
       were no larger than the die's own 400 ps in and 450 ps out, so no
       layout could meet them.
     - medium
     - Budgets set from measured shares with margin (be6ec1d, 32ce672):
       500 ps on the bonding inputs and outputs, 525 ps on ``phy_ready``,
       575 ps on ``phy_tx_data``, 650 ps on ``scan_in`` and 675 ps on
       ``scan_out``. The shares move with the top's layout (G8), and two are
       left over on the released layouts. ``bond_cmd`` at lane 7 takes
       520.0 of its 500 ps (margin -20.0 ps, flat slack +187.1 ps), and the
       top delivers lane 7's ``scan_in[1]`` 2.6 ps before the lane's mean
       clock against a 0 ps minimum (flat hold +13.0 ps). They stay as
       measured, and the flat timing holds the chip. Placing the
       controller's command register and the scan input buffers by a
       placement hook, or a top repair that sees flat timing, would remove
       them and is not made.
     - ``make grade-edge-timing`` (table in ``lane_budgets.rst``): every
       other port keeps a margin, the smallest 8.3 ps at ``bond_phy_ready``
       (lane 6) and 1.6 ps above the minimum of ``wr_desc`` (lane 4). The
       flat timing of ``make grade-checks`` passes at +36.9 ps setup and
       +4.1 ps hold.
   * - G8
     - The top's sign-off counts the die pins' budgets from the mean clock
       arrival of its own registers and of the lanes' clock pins, since the
       lanes are macros there. The flat timing counts them from the mean of
       the registers themselves, lanes' own included. On the first layouts
       ``scan_out[7]`` from lane 3 held by +52.3 ps in the top's run and by
       +0.5 ps flat. The top's repair sees only its own run, so each rebuild
       of the top moves the lane ports' shares by up to about 70 ps.
     - medium
     - Close the die-pin paths of the lane ports on the flat figure, the
       smaller, and keep flat timing in the grade's sign-off.
     - Flat timing in ``make grade-checks``, which ``make signoff`` runs:
       setup +36.9 ps at SS func, from lane 3's ``scan_out[1]`` to
       ``scan_out[7]`` (+90.0 ps in the top's run), and hold +4.1 ps at FF,
       from ``scan_in[21]`` to the top's ``lane_phy_rst_n[0]`` (+18.3 ps in
       the top's run). ``plan.rst`` tables both runs.

Production base with spare cells (release 2.1)
----------------------------------------------

The base's plan (``plan.rst``, Production base with spare cells) was reviewed
in the same way, and S1 to S5 came with it. The figures under "Covered by"
come from run ``release_2_1`` (commit 5368273), the release layouts, through
``make base-check-spares``, the spare check's cases in ``make cases`` and the
scan flush.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A group's two flip-flops were stitched one by one, so they could
       land on two chains or apart on one. Making the pair a synchroniser
       would then need a restitch, and a chain could end on its first stage.
     - high
     - Each pair is stitched as one unit, ``ff0``'s QN on ``ff1``'s SI. The
       stitch takes every ``spare_*_ff0`` for a synchroniser's first stage,
       and ``ff1``'s D joins ``ff0``'s output for the stitch alone.
     - The spare check finds each pair adjacent on one chain, ``ff1`` right
       after ``ff0``, with ``ff0``'s QN reaching ``ff1``'s SI and nothing
       else. Its case ``pair_split`` is rejected on both levels
       ("``spare_channel3_ff1/SI`` is not reached from ``spare_channel3_ff0``
       QN" at the top). The scan flush traces every chain against
       ``tests/scan/bobbin_tpf_1200_spares_chains.csv``
       (``make base-scan-flush-lane base-scan-flush-top``).
   * - S2
     - No group stood at the channel feet, where the PHY port's buffers and
       the hold and repair buffers of the lane ports sit between the lanes,
       so those cells were out of reach.
     - medium
     - A small clk_phy group at the foot of each of the seven channels and
       in each side margin, and further small groups wherever the insertion
       still finds a cell out of reach.
     - The spare check holds every logic cell of the top within 40 um of a
       group (37.0 um at most). Its case ``remove_group`` takes
       ``spare_channel3`` out of the top, and the check then reports the
       group missing and 295 cells out of reach, the farthest 72.4 um.
   * - S3
     - The flip-flops were to be dont_touch like the gates. dont_touch
       flip-flops stop the tree builder, and the stitch and hold repair
       cannot reach their scan links.
     - medium
     - Only gates and tie cells are FIRM and dont_touch. The flip-flops are
       free, and the check accepts any scan flip-flop of the kit in their
       place.
     - The base's flow runs through clock tree synthesis and repair with
       every spare flip-flop on an ungated leaf and on a chain, and repair
       upsized 20 of the top's. The spare check's cases ``resized_gate``
       (``nand0`` as NAND2x2), ``unfixed_gate`` (``xor0`` PLACED) and
       ``dont_touch_cleared`` are rejected on both levels.
   * - S4
     - clk_phy spares stood only beside the controller, but the top's
       clk_phy flip-flops spread along the whole band, so the far ones had
       no pair of their own clock in reach.
     - medium
     - The band's row alternates clk_core and clk_phy groups about 30 um
       apart, and the channel and side groups add clk_phy pairs along the
       bottom edge.
     - The spare check holds every flip-flop within 40 um of a pair of its
       own clock (clk_phy 30.5 um at most). Its case ``clock_swap`` clocks
       ``spare_channel3_ff0`` from clk_core and is rejected ("CLK comes from
       clk_core, the plan gives clk_phy").
   * - S5
     - A chain table that counts one flip-flop a group gives the lane
       chains 701 and 925 flip-flops, and patterns built from it shift two
       bits short on all 16 lane chains.
     - low
     - The base's chain table gives 703 and 927, both odd, so both chains
       still invert.
     - The lane's scan check finds 703 and 927 flip-flops on the final
       lane. The top's scan flush compares all 23 chains, the 16 lane chains
       among them, with the base's chain table, and the flush shifted a
       walking one through 703 and 927 flip-flops with the parity right.

ECO 2 (release 2.2)
-------------------

ECO 2's plan (``plan.rst``, ECO 2) was reviewed in the same way, and R1 to
R4 came with it. The table was written before the first ECO run, so it names
the test or check for each row and gives no result. Top run ``ready_drop`` is
the patched top bench (release 2.2's bench patch on top of
``eco/40_top_bench.patch``) with ``+test=ready_drop``. The broken copies are
the planted faults ``tests/cases/faults/eco2_*.patch``, and each of them must
fail that run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On an idle running link, ``phy_ready[3]`` is low for one cycle in a
       free slot. The link condition fails at once, the next state is down,
       and release 1.1's flag takes only a drop whose next state is not
       down, so it never sets. The same holds in every TRAIN slot. A bit set
       on the flag's rise would therefore miss most drops, among them the
       recovered drop that ECO 2 exists to record.
     - high
     - ``READY_DROP`` records every ``clk_phy`` cycle of training or running
       in which any registered ``phy_ready`` copy is low (``interface.rst``,
       Ready drop status). P is set from the state flip-flops and an OR of
       the eight copies' complements, not from the flag
       (``eco/60_ready_drop_rtl.patch``).
     - Top run ``ready_drop``: one-cycle drops in a free slot of an idle
       running link, in a TRAIN slot, in a PAUSE slot, in an AM slot and
       inside a stripe, each read back as 1 and then as 0. The planted
       fault that sets P on the flag's rise must fail it.
   * - R2
     - A plain incremental route on the routed database also moves
       neighbours and clock trunks, and there the router cannot lower a
       net's top layer, because it keeps to the old guides. ECO 1's stage
       routed 20 nets again for the 16 it was given (run ``release_1_1``).
       One neighbour moved on ``M5``, or a moved clock trunk, fails the held
       layers, and every extra net breaks the ``nets_rerouted`` goal.
     - high
     - The changed nets are routed in a scratch session read from release
       2.1's final DEF, with every unchanged net made special so that its
       wiring stays, on ``M1`` to ``M4`` only. Their wiring is spliced into
       the patched DEF. A net that only gains a load keeps its wiring and
       gains a branch on ``M1`` to ``M4``.
     - The frozen check of the level's sign-off against release 2.1's final
       top layout, with ``V4`` to ``M9`` held, the base layers, clock tree,
       ports, pins, pin order and outline kept, no cell added, removed,
       resized or moved, and ``nets_rerouted`` at most the plan's count of
       changed nets. The changed-mask list (``make eco2-mask-list``), which
       compares release 2.2's and 2.1's top GDS layer by layer and fails
       when a layer outside ``M1`` to ``M4`` and ``V1`` to ``V3`` differs.
       ``make cases`` gives it a changed held layer, which it must reject.
   * - R3
     - The grade's constraints bound the status crossing by the names
       ``u_regs.u_phy_status_crossing.hold_q*`` and ``copy_q*``. In the
       layout the hold bit and S are spare flip-flops that keep their
       ``spare_`` names, so the path between them would have no maximum
       delay and no false hold. It would be timed as an ordinary ``clk_phy``
       to ``clk_reg`` path, where twelve ``clk_phy`` periods end 0.4 ps
       before a ``clk_reg`` edge, and fail setup. The crossings check would
       report it as unlisted.
     - high
     - The ECO's own constraints (``constraints/eco2/bobbin_tpf_eco2.sdc``),
       read beside the grade's, add a maximum delay of 833.3 ps with clock
       latency ignored and a false hold path from the hold bit's flip-flop
       ``spare_band5_ff1`` to S (``spare_reg1_ff0``). The level's crossing
       table names both in the qualified entry.
     - The level's timing check at 0.8333 ns at SS and FF, in which the P
       and hold-bit paths are timed at 0.8333 ns, S's at 10 ns and every new
       path for hold at FF. The level's crossings check, which must find the
       path in the qualified entry and no unlisted crossing. The bound's
       path is quoted in the ECO's record in ``runs/``.
   * - R4
     - The register domain leaves reset, and P leaves it two or three
       ``clk_phy`` cycles later. A drop inside a stripe then sets P, the
       first launch copies it into the hold bit and clears P, and an S that
       ignores the first capture after a register reset, as the copy does,
       never reports it.
     - medium
     - S takes every capture. Both sides of the status crossing take the
       register reset and P is reset with it, so the first capture carries
       a hold bit loaded after the reset. The copy ignores its first capture
       because its destination can be reset alone. The specification leaves
       out a low cycle within three ``clk_phy`` cycles after the end of the
       reset reaches ``clk_phy``.
     - Top run ``ready_drop``: a register reset with a drop during it, read
       back as 0, and a drop in the first snapshot round after it, read back
       as 1. The planted fault in which S ignores the first capture after a
       register reset must fail it.

The same run checks the rest of the read rule. Two drops between reads read
as one 1, a drop that reaches the register as a read is served is returned
by the next read only, and a write to ``LINK_STATUS``, reads of other
registers and a data-path reset after a taken drop all leave the bit set. Two
more planted faults, a read that does not clear and a clear that drops a
capture of the same cycle, must fail it as well.
