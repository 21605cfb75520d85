Release 1.0
===========

Release 1.0 of Bobbin-TPF hands over the top level ``bobbin_tpf`` as one
hard block, with the lane partition ``tpf_lane`` as its abstract and timing
model. Its design and figures come from commit 22bfe10. The commits after it
add only the recorded figures, generated tables, run records and documents.

Runs
----

All runs were made in a fresh clone with an empty ``build/``, at eight
threads. The record is in ``runs/release_1_0.rst``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make test``
     - pass, 10 min
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at ``tpf_lane`` and ``bobbin_tpf``, every own check
       passes, 35 min
   * - ``make handoff``
     - every view below written, with ``build/handoff/handoff.txt``
   * - ``make cases``
     - 44 of 44 bad inputs rejected
   * - ``signoff run signoff/tpf_lane.toml --release``
     - SIGNOFF PASS
   * - ``signoff run signoff/bobbin_tpf.toml --release``
     - SIGNOFF PASS

The release runs compare their figures with the ones the sign-off run
recorded, so they ran on the same build after the record was committed
(commit 8d8fe27).

Views
-----

``make handoff`` writes the views into ``build/handoff``. Their paths and
how each is made are in ``integration.rst`` (Views).

.. list-table::
   :header-rows: 1

   * - View
     - ``tpf_lane``
     - ``bobbin_tpf``
   * - GDS
     - 9.1 MB
     - 59.5 MB, lanes merged
   * - LEF abstract
     - square outline
     - L outline, notch free
   * - Liberty
     - SS, TT, FF
     - SS, TT, FF, no checks on the reset ports
   * - netlist
     - 0.8 MB
     - 3.7 MB
   * - SPEF
     - one, the kit's only extraction corner
     - one, the kit's only extraction corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Known limits
------------

- The register file ``fakeregfile_64x64`` has a typical-only Liberty view
  and no layout. Timing through it at SS and FF is that view with a 10%
  derate, and its power is its Liberty power plus an assumed 5 mW, so
  timing, power and IR drop figures that involve it are estimates.
- The worst hold at FF is 9.3 ps in the top's own run and 2.0 ps in flat
  timing across the hierarchy, on the ``phy_ready`` inputs of lanes 3 and 4.
- The kit's technology LEF has no OVERLAP layer, so a placement check that
  reads the top's LEF sees its bounding box, and reports a block in the
  notch as an overlap.
- A data-path reset acts after its synchronisers. Beats accepted in the
  five ``clk_core`` cycles after ``rst_core_n`` or ``rst_phy_n`` falls are
  lost, and a stripe cut by the reset has no TRAILER.
- A ``phy_ready`` drop that ends before the stripe in progress has been sent
  does not retrain the link (``interface.rst``, Link bonding).
- The drop from the chip's bumps to the block's M9 straps was not measured,
  and the sign-off took every strap as an ideal source over its length.
- Static IR drop only; no dynamic drop or current-density check was run.
- DRC ran on 201 of the top's 1,003 windows, as the sign-off draws them, and
  the kit has no LVS deck, so LVS traced metal and vias to the cells' pins.
- The open points of verification are listed in ``verification.rst``.
