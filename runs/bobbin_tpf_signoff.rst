Top level, first whole sign-off runs
====================================

We ran the whole sign-off on the routed top level (commit c657a33's flow,
``INPUT_DEPTH`` 1, the eight lanes merged into the GDS) in both modes.

.. code-block:: sh

   signoff run signoff/bobbin_tpf.toml -j 8 --out build/signoff/bobbin_tpf_full
   signoff run signoff/bobbin_tpf.toml --only crossings,structure -j 2 --out build/signoff/bobbin_tpf_cross
   signoff run signoff/tpf_lane.toml -j 8 --out build/signoff/tpf_lane_full
   signoff run signoff/bobbin_tpf.toml -j 10 --record --out build/signoff/bobbin_tpf_full

Run 1
-----

26 checks passed, and four failed::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 106 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_reset_sync.capture_n (clk_core), ...
   FAIL  levels       0 of 1 items passed
           fail tpf_lane: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bobbin_tpf: run once with --record, and commit it

- ``reg_wdata[31:16]`` drive nothing, since no register field lies above bit
  15. They are listed under ``[[allow]]`` with that reason.
- The crossings were the register handshakes (request and acknowledge
  levels into ``tpf_sync``, held data qualified by them) and the three reset
  synchronisers. Each is now a ``[[crossing]]`` entry with its reason, and a
  run of ``crossings`` and ``structure`` alone passed both.
- The lane had been rebuilt from placement two minutes after its last
  sign-off run, so no lane run had judged the GDS that the top merged. The
  lane's whole run on the current GDS gave SIGNOFF PASS again, with the
  record check 16 of 16.
- The top had no recorded figures yet, so run 2 records them.

Run 2
-----

Run 2 repeats the whole run with ``--record``. 28 checks pass, levels
among them, and only the static IR drop fails::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.335 % (at most 1.2), 23.3 mV at u_lane6 (475.281, 32.487)
           fail drop/VSS: 3.0817 % (at most 1.2), 21.6 mV at u_lane0 (39.825, 33.453)
   SIGNOFF FAIL bobbin_tpf (not signed off): 28 passed; failed: ir

In run 1 no lane run had judged the merged GDS, so the lanes drew only what
their Liberty states. In run 2 each lane draws the 46.6 mW of its own run,
and the power rises from 19.7 to 392.5 mW. The worst drop then sits inside
the lanes, so the path from the top's M7 straps into the lanes' M6 supply
pins is the weak part: the M7 straps stand at a seventh of the lane pitch,
about 10.4 um, against the lane's own M6 pitch of 2.7 um. The next run puts
denser M7 straps and more M7 to M6 cuts over the lane row. Both rows stand
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack, func SS (ns)
     - 0.055
     - 0.055
   * - hold slack, worst mode and corner (ns)
     - 0.013 (FF)
     - 0.013 (FF)
   * - clock latency, skew, port register skew (ns)
     - 0.415, 0.027, 0.004
     - 0.415, 0.027, 0.004
   * - static IR drop, top level (limit 1.2%)
     - 0.78%
     - 3.34%
   * - power, workload (mW)
     - 19.7 (without the lanes' own)
     - 392.5
   * - placed cells, cell area
     - 33,201, 4,249.5 um2
     - 33,201, 4,249.5 um2
   * - bounding box, die area of the L
     - 586.24 x 169.83 um, 62,013.7 um2
     - same

The IR drop is fed over 27 pin shapes on M9 per rail with ideal supplies, and
leaves out the lanes' own current, so it is an estimate. The drc check ran
the kit's deck on 201 of the die's 1,003 windows, and 105,203 markers in 14
rules that stock blocks also break were not judged. LVS traced metal and vias
to the cells' and lanes' pins; no device was extracted, since the kit has no
LVS deck.
