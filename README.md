# Bobbin-TPF

Bobbin-TPF is the trace port formatter of a server processor's debug
subsystem. It takes trace on a 512-bit AXI4-Stream, packs it into 2 KB frames
and stripes each frame over eight bonded 64-bit PHY lanes with 64b/66b
encoding, scrambling and alignment markers. It is built in ASAP7 at 1.0 GHz
as the top level `bobbin_tpf` with eight hardened `tpf_lane` partitions, each
holding its 256-word lane buffer on four `fakeregfile_64x64` macros.

![routed top level](runs/bobbin_tpf_routed.png)

## Status

The design is **not signed off**. The lane partition `tpf_lane` gives SIGNOFF
PASS in a whole sign-off run on the GDS that the top merges. The top level's
whole run passes 28 checks and fails one, the static IR drop (3.34% against
1.2%), which stands in `signoff/pending` with its cause
(`runs/bobbin_tpf_signoff.rst`). Figures below come from the run and commit
named in each row; the layouts come from the flow at c657a33.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Input throughput | at least 875 beats in 1,000 cycles | 911 (random `tlast`), 910 (`tlast` on every beat), 875 (483/69 bursts) | top bench `workload`, `tlast_every`, `bursty`, 3ed4b24 |
| Burst after idle | 1,024 beats with ready high | 1,024 | top bench `burst`, 3ed4b24 |
| Lane buffer depth | 256 words | 256 | lane bench `depth`, d0e89e0 |
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.159 ns at SS, hold +0.014 ns, clock slew 23.4 ps, IR drop 0.43% of 0.8%, no router marker | `signoff run signoff/tpf_lane.toml`, run `tpf_lane_signoff_4` |
| Top sign-off | SIGNOFF PASS | FAIL on ir only: 28 checks pass; setup +0.055 ns at SS, hold +0.013 ns at FF, skew 27 ps, DRC and LVS pass | `signoff run signoff/bobbin_tpf.toml`, run `bobbin_tpf_signoff_4` |
| Top static IR drop | 1.2% per rail (2% shared with the lane) | 3.34% VDD, 3.08% VSS | run `bobbin_tpf_signoff_4`, open |
| Top placed setup slack, SS with OCV | within 5% of 1.0 ns | +11.7 ps at `INPUT_DEPTH` 1 (ideal clocks) | `runs/bobbin_tpf_first_place.rst`, c657a33 |
| Flat timing across the hierarchy | no negative slack | setup +48.0 ps at SS, hold +5.1 ps at FF | `make flat-timing`, c657a33 |
| Scan shift through every chain | every chain flushes | 2 lane chains and 19 top chains pass | `make scan-flush-lane scan-flush-top` |
| SLVT share | at most 28% | lane 0.34%, top 3.35% after placement | `make check-vt` |
| Channels between lanes | at most 12 um | 9.99 um | `make check-channels`, top placement |
| Coverage | 90% lines and branches | lane 100% / 100%, top passes | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | lane and top pass | `signoff --only mutants` |
| Bonding loop | at most 5 PHY clocks | 5 on every idle-link stripe of three 200,000-cycle runs | `make check-loop` |
| Memory release | no reference to the withdrawn macro | passes on the lane's files and build outputs | `make lane-check-memory` |

What is closed and open stands in `signoff/pending`, `doc/verification.rst`
and `runs/`.

## RTL freeze

The RTL is frozen at commit 3ed4b24, whose change (the input buffer waits for
the lanes' first space report after a reset) came from a failing top bench
run. The outlines are fixed:

| Level | Outline | Die area |
|---|---|---|
| `tpf_lane` | 62.37 x 62.37 um square | 3,890.0 um2 |
| `bobbin_tpf` | L: 586.24 x 169.83 um box less the 486.24 x 77.22 um upper-right notch | 62,013.7 um2 |

A later RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the unit tests, the sign-off bench,
coverage and mutant groups of both levels, the lane flow through placement
with its floorplan, memory-release and equivalence checks, and the early
sign-off of both levels. `make model` runs the Murphi models of the bonding
protocol (outside CI). Stage targets are `lane-synth`, `lane-place`,
`lane-views`, `top-synth`, `top-floorplan` and `top-place`.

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
