# Bobbin-TPF

Bobbin-TPF is the trace port formatter of a server processor's debug
subsystem. It takes trace on a 512-bit AXI4-Stream, packs it into 2 KB frames
and stripes each frame over eight bonded 64-bit PHY lanes with 64b/66b
encoding, scrambling and alignment markers. It is built in ASAP7 at 1.0 GHz
as the top level `bobbin_tpf` with eight hardened `tpf_lane` partitions, each
holding its 256-word lane buffer on four `fakeregfile_64x64` macros.

![routed top level](runs/bobbin_tpf_routed.png)

## Status

Both levels are **signed off**. One `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of commit 0f27af1 with an empty `build/` rebuilt both
levels to GDS and gave SIGNOFF PASS at `tpf_lane` and at `bobbin_tpf`, and
every own check of the project passed (run `clean_signoff_1`,
`runs/closure.rst`). In that clone the `lock` check had no `../shared/lock` to
compare and stands N/A; it passes in the project's own tree. Figures below
come from that run unless the row names another.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Input throughput | at least 875 beats in 1,000 cycles | 911 (random `tlast`), 910 (`tlast` on every beat), 875 (483/69 bursts) | top bench `workload`, `tlast_every`, `bursty`; `clean_signoff_1`, 0f27af1 |
| Burst after idle | 1,024 beats with ready high | 1,024 | top bench `burst`; `clean_signoff_1` |
| Lane buffer depth | 256 words | 256 | lane bench `depth`; `clean_signoff_1` |
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.159 ns at SS, hold +0.014 ns, IR drop 0.43% of 0.8% | `clean_signoff_1` |
| Top sign-off | SIGNOFF PASS | PASS: setup +0.103 ns at SS, hold +0.013 ns, port skew under 8 ps, clock slew 26 ps at TT, DRC and LVS pass | `clean_signoff_1` |
| Top static IR drop | 1.2% per rail (2% shared with the lane) | 0.64% VDD, 0.62% VSS with every lane at 46.6 mW | `clean_signoff_1`; `runs/bobbin_tpf_power_grid.rst` |
| Die area goals | lane at most 3,891 um2, top at most 99,562 um2 | 3,890 and 99,561 | `clean_signoff_1` |
| Flat timing across the hierarchy | no negative slack, SS and FF, both modes | setup +95.4 ps at SS (func), hold +4.2 ps at FF (func and shift) | `make flat-timing`, `clean_signoff_1` |
| Scan shift through every chain | every chain flushes; none longer than the longest lane chain | 2 lane chains and all 23 top chains flush; longest 923, top `clk_core` chains 841 each | `make scan-flush-lane scan-flush-top`, `clean_signoff_1` |
| Four-state check | no control output unknown after a reset | 16 runs pass, RTL and synthesized netlists | `make check-xcheck`, `clean_signoff_1` |
| SLVT share | at most 28% | lane 0.34%, top 2.15% after placement | `make check-vt`, `clean_signoff_1` |
| Channels between lanes | at most 12 um | 10.21 um | `make check-channels`, `clean_signoff_1` |
| Coverage | 90% lines and branches | lane 100% / 100%, top 99.5% / 99.2% | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | lane 30 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | `signoff --only mutants` |
| Bonding loop | at most 5 PHY clocks | 5 on every idle-link stripe of six 200,000-cycle runs, three with one lane completing late | `make check-loop`, `clean_signoff_1` |
| Memory release | no reference to the withdrawn macro | passes on 108 files | `make lane-check-memory`, `clean_signoff_1` |

What stays open is listed in `doc/verification.rst` (Open points) and
`doc/integration.rst`. `signoff/pending` is empty and was removed.

## RTL freeze

The RTL is frozen at commit 3ed4b24, whose change (the input buffer waits for
the lanes' first space report after a reset) came from a failing top bench
run. The outlines are fixed:

| Level | Outline | Die area |
|---|---|---|
| `tpf_lane` | 62.37 x 62.37 um square | 3,890.0 um2 |
| `bobbin_tpf` | L: 586.24 x 169.83 um box less the 486.24 x 77.22 um upper-right notch | 62,013.7 um2 |

A later RTL change needs a reason from a report, a review or a failing test.
Since the freeze, only the top's scan ports changed (commit ee3df8f): they
grew from 19 to 23 chains, because one top chain held 4,205 flip-flops
against 923 in the longest lane chain and set the shift time. The new ports
are tied low in the RTL and stitched in layout, so no function changed.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the unit tests, the sign-off bench,
coverage and mutant groups of both levels, the lane flow through placement
with its floorplan, memory-release and equivalence checks, the early
sign-off of both levels and the top's floorplan and scan check.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels to GDS, runs the sign-off command whole at each level
and then the project's own checks: the four-state check, the bonding loop,
Vt mix, channels, layers, scan flush through every chain, flat timing, the
floorplan and scan targets and the memory release. It stops with a non-zero
exit at the first level or check that fails. `make cases` runs every own
check against the bad inputs it must reject. `make model` runs the Murphi
models of the bonding protocol (outside CI). Stage targets are `lane-synth`,
`lane-place`, `lane-views`, `top-synth`, `top-floorplan`, `top-place`,
`top-cts`, `top-route` and `top-final`.

## What the project needs

- `signoff`, the sign-off command, which judges every level.
- The team's synthesis, layout, simulation and equivalence tools, named with
  their versions in [tools/README.rst](tools/README.rst). Everything that
  calls them lives in `tools/`.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator, Python 3 with pytest, and rumur for `make model`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, lane budgets, bonding models |
| `rtl/`, `models/` | RTL, one module per file; models of the macro and the clock-gate cell |
| `tb/`, `tests/` | sign-off benches of both levels, unit tests, depth test, check inputs |
| `model/` | Python reference model and the Murphi models |
| `constraints/`, `flow/`, `mk/` | SDC by level and mode, floorplan, power and hook scripts, make rules |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `scripts/` | memory view list and the project's own checks |
| `runs/` | run table and run records |
