Verification
============

Both levels have a self-checking bench written from ``interface.rst``, and
the Python model in ``model/tpf_model.py`` implements the same formats. The
benches are the ones the sign-off command runs, on RTL and on netlists.

Benches
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - What it checks
   * - ``tb/tpf_lane_tb.sv``
     - ``workload``, ``depth`` (2), ``banks`` (2), ``short`` (2),
       ``partial``, ``descriptors``, ``resets`` (2), ``retrain``
     - a ``d`` = 8 writer, its own controller model and a receiver that
       decodes every PHY word, block, stripe, CRC and BIP-8; prints
       ``FIGURE buffer_words``
   * - ``tb/bobbin_tpf_tb.sv``
     - ``workload``, ``tlast_every``, ``burst``, ``bursty``, ``link_hold``,
       ``lane_drop``, ``registers``, ``resets``, ``reset_transfer``,
       ``short_frames``, ``skew``, ``random``
     - AXI4-Stream and register stimulus, eight lane receivers with one
       descrambler across all resets, frame reassembly against a byte
       scoreboard; prints the throughput and burst figures

``tests/depth`` runs the top bench's main runs at ``INPUT_DEPTH`` 2 and 3.
Unit tests under ``tests/unit`` belong to the RTL's authors. The Murphi
models of the bonding protocol are in ``bonding_model.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``input_beats_per_1000_cycles`` (random ``tlast``)
     - 911
     - at least 875
   * - ``tlast_beats_per_1000_cycles`` (``tlast`` on every beat)
     - 910
     - at least 875
   * - ``bursty_beats_per_1000_cycles`` (483 beats, 69 idle)
     - 875
     - at least 875
   * - ``burst_beats_accepted``
     - 1,024
     - 1,024
   * - ``burst_peak_lane_words`` (estimate from bytes in and out)
     - 141
     - below 248
   * - ``buffer_words``
     - 256
     - 256

Coverage is 100% of lines and branches in the lane and passes the 90% bars
at the top. The mutant checks pass at both levels.

Open points
-----------

- Three mutants survive. Lane mutant 105 (the descriptor FIFO's reset lost on
  its write enable) shows only for a write at the first edge after reset,
  which ``wr_space`` never allows. Top mutant 20 (one bank's read enable stuck
  high) and top mutant 105 (a completion check that moves every cycle) change
  no port behaviour that the specification fixes: the second only delays a
  header by a slot now and then.
- The four-state X check runs on RTL, where ``if`` on an unknown takes the
  else branch, so it can miss X faults that a netlist would show.
- ``reg_rdata`` is not checked while ``reg_ack`` is low, and the BIP-8 of the
  first-flagged AM is not checked, because the specification leaves both
  free.
- The stripe sequence number and the 32-bit counters only reach small values,
  so their high bits are not seen to change.
- One lane run uses a 100 ns ``clk_core`` to release many words per core edge.
  The clocks are asynchronous, so the ratio is within the specification, but
  it lies far from the operating point.
- The bonding loop check measured exactly 5 edges because all lanes complete
  together. The case of one lane completing late was not exercised.
