# Bobbin-TPF

Bobbin-TPF is the trace port formatter of a server processor's debug
subsystem. It takes trace on a 512-bit AXI4-Stream, packs it into 2 KB frames
and stripes each frame over eight bonded 64-bit PHY lanes with 64b/66b
encoding, scrambling and alignment markers. It is built in ASAP7 as the top
level `bobbin_tpf` with eight hardened `tpf_lane` partitions, each holding its
256-word lane buffer on four `fakeregfile_64x64` macros. Releases 1.0 and 1.1
run `clk_core` and `clk_phy` at 1.0 GHz, release 2.0 is the same block
as a 1.2 GHz speed grade, and release 2.1 is that grade laid out again as a
production base with spare cells. Release 2.2 makes the first functional fix
on that base in metal alone.

![routed top level of release 2.1 with its spare groups marked](runs/bobbin_tpf_1200_spares_routed.png)

## Release 2.2: ECO 2 on the base, `LINK_STATUS` bit 2 `READY_DROP`

Release 2.2 is the first fix that release 2.1's base was laid out for:
`LINK_STATUS` bit 2, `READY_DROP`, a read-clear record of every `clk_phy`
cycle of training or running in which the controller's registered copy of a
`phy_ready` was low (`doc/interface.rst`, Ready drop status; what software
does differently is in `doc/integration.rst`, Release 2.2). It is made on
release 2.1's routed top in metal alone, as the level
`bobbin_tpf_1200_eco2`. Twenty spare cells of four groups take the logic
(`doc/plan.rst`, ECO 2), no cell is added, removed, moved or resized, and
only `M1` to `M4` and `V1` to `V3` are new masks. The lanes are release
2.1's `tpf_lane_1200_spares`, untouched. The RTL change is
`eco/60_ready_drop_rtl.patch`, applied with release 1.1's patches to a copy
and synthesised only as the reference for equivalence; the top bench, the
Python reference model and the register unit test get the patches `eco/70`,
`eco/80` and `eco/90`. The 41 changed nets are routed in a scratch session
from release 2.1's final DEF with every other net held as special wiring,
and their wiring is spliced into that DEF (`flow/bobbin_tpf_1200_eco2`,
`scripts/def_splice.py`; attempts in
[runs/bobbin_tpf_1200_eco2.rst](runs/bobbin_tpf_1200_eco2.rst)). No build
input of releases 1.0 to 2.1 changed. The scan flush benches, which every
release's checks share, now reach their failure branch only on a failure, and
a log with a failure line fails; every release's verdict is unchanged.

The ECO level is **signed off**: in run `release_2_2` (a fresh clone of
aacf050 with an empty `build/`, eight threads) it gave SIGNOFF PASS with 31
checks passed, with every own check passing on the ECO layout, and
`signoff run --release` then gave SIGNOFF PASS on the same build (32 passed,
record 23 of 23) with the final bench and five planted faults. The release
run's one `make signoff` did not run through, so the acceptance item of a
single uninterrupted run at all eight levels is **open**. It signed off
`tpf_lane_1200_spares`, `bobbin_tpf_1200_spares`, `bobbin_tpf_1200_eco2`,
`tpf_lane` and `bobbin_tpf` with the own checks of releases 2.1, 2.2 and 1.0,
and then stopped at `bobbin_tpf_eco1`, whose `levels` check found no lane run
on the lane's GDS. A make in a second clone that shared the build had renewed
a generated make include at 10:38, and the ECO's abstract step then rebuilt
release 1.0's lane from synthesis: its final DEF still equals
`runs/release_1_1.sha256`, but its GDS carries new time stamps. The remaining
levels and checks were run by their own targets in the same clone:
the lane again on its rebuilt GDS and `bobbin_tpf_eco1` (both SIGNOFF PASS), release 1.1's own checks, `make signoff-2.0` (SIGNOFF PASS at `tpf_lane_1200` and `bobbin_tpf_1200`, with the grade's checks) and the hash checks, by which the rebuilt layouts of releases 1.0, 1.1, 2.0 and 2.1 all equal their records. `make handoff` then wrote release 2.2's views. The release 2.2 bad inputs were all rejected (51 bad, 2 good inputs accepted); `make cases` as a whole was not run in this release (`runs/release_2_2.rst`).

![the cone of ECO 2 on the routed top, with the used spare cells boxed and the new wiring drawn over it](runs/bobbin_tpf_1200_eco2_cone.png)

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| ECO level sign-off | SIGNOFF PASS at 0.8333 ns, also with the release bars | PASS, 31 passed: setup +0.037 ns at SS, hold +0.013 ns at FF, port skew 8.0 ps, clock slew 30.3 ps, DRC and LVS pass; `--release` SIGNOFF PASS, 32 passed, record 23 of 23 | `release_2_2`, aacf050 |
| Top static IR drop | 1.2% per rail | 0.81% VDD, 0.83% VSS (438.2 mW) | `release_2_2`, aacf050 |
| Metal only | no cell added, removed, moved or resized; ports, clock tree, base layers, pins, pin order, outline and `V4` to `M9` as release 2.1's | frozen 16 of 16 items with 0 changes; cells added, removed, moved, resized 0 | `release_2_2`, aacf050 |
| Changed nets | at most the plan's 41 | 41: 17 new, 19 with a branch, the 4 tie nets of the groups used, the old read data of bit 2 | `release_2_2`, aacf050 |
| Changed masks | only `M1` to `M4` and `V1` to `V3` | `M2`, `M3`, `M4`, `V1`, `V2`, `V3` changed; `M1`, every base layer and every layer from `V4` up unchanged (45 layers compared) | `make eco2-mask-list`, `release_2_2`, aacf050 |
| Spare cells | the plan's 20 used, every other spare as in release 2.1 | 20 used as the plan gives, 460 free as in release 2.1 | `make eco2-check-spares`, `release_2_2`, aacf050 |
| New paths | P and the hold bit at 0.8333 ns, S at 10 ns, hold at FF; hold bit to S within 833.3 ps | setup +417.3 ps (P), +288.9 ps (hold bit), +643.3 ps (S, against the 833.3 ps bound) at SS; hold +42.0, +63.8 and +38.6 ps at FF | `make eco2-paths` on the ECO layout, 9750b17 |
| Flat timing across the hierarchy | no negative slack, SS and FF, both modes | setup +36.6 ps at SS (func), hold +13.0 ps at FF | `make eco2-checks`, `release_2_2`, aacf050 |
| Own checks of the base on the ECO layout | four-state check, loop, Vt, channels, layers, floorplan and scan targets, memory release, views, abstract, scan flush, lane port shares | all pass: 23 four-state runs, loop 5 of 5 edges, SLVT 9.06% final, channels 10.21 um, every chain as release 2.1's table, every lane port share held (least margin `phy_ready` minimum 8.8 ps at FF) | `make eco2-checks`, `release_2_2`, aacf050 |
| `READY_DROP` | directed cases of R1 and R4; broken copies rejected | `ready_drop` run passes; 5 of 5 planted faults caught; register unit bench 12 of 12 with 3 broken copies rejected; 66 model tests | sign-off, `make eco2-unit`, `eco2-unit-case`, `eco2-model-test` |
| Input throughput, burst | at least 875 beats in 1,000 cycles; 1,024 beats | 909, 909, 875; 1,024 | benches, `release_2_2`, aacf050 |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 99.6% branches; 30 of 30 and 20 of 20 | sign-off, `release_2_2`, aacf050 |
| Releases 1.0 to 2.1 kept | rebuilt layouts equal to their records | every final DEF equal by hash (`check-release-layouts`, `check-release-2-0-layouts`, `check-release-2-1-layouts`) | `release_2_2`, aacf050 |


## Release 2.1: the grade's production base with spare cells

Release 2.1 is release 2.0's design laid out again with spare cells, as the
levels `tpf_lane_1200_spares` and `bobbin_tpf_1200_spares`, so that the next
functional fix can be made in the metal and via layers alone. Every
requirement of release 2.0 stands at 0.8333 ns, and the RTL, benches,
constraints, outlines, pins and pin order are the grade's. A spare group
holds two scan flip-flops and ten gates on a tie cell; each lane has four
groups and the top 39 (`doc/plan.rst`, Production base with spare cells).
The groups go in after global placement and before the scan stitch
(`flow/common/spares.tcl`), and each group's flip-flop pair is stitched as
one unit. The top's repair sees the lane through budget views, so that it
holds its share of every lane port within the lane's budget
(`doc/lane_budgets.rst`, Spare-cell base). The base is built by release
1.0's make rules in a make of its own (`mk/spares_2_1.mk`), so no input of
releases 1.0, 1.1 or 2.0's builds changed.

Both base levels are **signed off**. One `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of 5368273 with an empty `build/` gave SIGNOFF PASS at all
seven levels with every own check passing on every release's layouts, the
rebuilt release 1.0 and 1.1 layouts equal to `runs/release_1_1.sha256` and the
rebuilt release 2.0 layouts equal to `runs/release_2_0.sha256`, in
10,557 s. `make cases` then rejected all 160 bad inputs, and
`signoff run --release` gave SIGNOFF PASS at both base levels. The design
and figures come from commit 5368273; later commits add only records,
documents, a table generator and the removal of an unused pending row (run `release_2_1`, [runs/release_2_1.rst](runs/release_2_1.rst);
closure rounds in [runs/spares_2_1_closure.rst](runs/spares_2_1_closure.rst)).

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS at 0.8333 ns, also with the release bars | PASS: setup +0.029 ns at SS, hold +0.014 ns, IR drop 0.48% of 0.8%, 51.8 mW | `release_2_1`, 5368273 |
| Top sign-off | SIGNOFF PASS at 0.8333 ns, also with the release bars | PASS: setup +0.037 ns at SS, hold +0.013 ns, port skew 8.0 ps, clock slew 30.3 ps, DRC and LVS pass | `release_2_1`, 5368273 |
| Top static IR drop | 1.2% per rail | 0.80% VDD, 0.83% VSS (438.6 mW) | `release_2_1`, 5368273 |
| Spare groups | lane: every cell within 25 um of a group, every flip-flop within 30 um of a pair of its clock; top: 40 and 40 um | lane 4 groups, 21.5 um and 20.5 um at most; top 39 groups, 37.0 um and 33.7 um at most; ties, clock leaves, pairs, fixed and dont_touch gates pass | `make base-check-spares`, `release_2_1`, 5368273 |
| Lane port shares | every share within its budget at SS and FF | all 16 port groups within budget and minimum at both corners; least margin `phy_ready`, 8.9 ps above its minimum at FF | `make base-edge-timing`, `release_2_1`, 5368273 |
| Flat timing across the hierarchy | no negative slack, SS and FF, both modes | setup +36.6 ps at SS (func), hold +13.0 ps at FF | `make base-checks`, `release_2_1`, 5368273 |
| Scan shift through every chain | every chain flushes at 100 MHz | 2 lane chains (703, 927) and all 23 top chains, as the base's chain table | `make base-checks`, `release_2_1`, 5368273 |
| Four-state check | no control output unknown after a reset | 23 runs pass | `make base-checks`, `release_2_1`, 5368273 |
| Bonding loop | at most 5 PHY clocks | 5 on every idle-link stripe of six 200,000-cycle runs | `make base-checks`, `release_2_1`, 5368273 |
| SLVT share | at most 28% | lane 0.70%, top 6.26% after placement (top 9.06% final) | `make base-checks`, `release_2_1`, 5368273 |
| Channels between lanes | at most 12 um | 10.21 um | `make base-checks`, `release_2_1`, 5368273 |
| Lane outline and pins | release 1.0's 62.37 um square and pin table | all 173 signal pins in place; starting utilisation 52.31%, 52.51% with the spares | `make base-checks`, `release_2_1`, 5368273 |
| Input throughput, burst, buffer | at least 875 beats in 1,000 cycles; 1,024 beats; 256 words | 909, 909, 875; 1,024; 256 | benches, `release_2_1`, 5368273 |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lane 100% / 100%, top 100% / 99.6%; 30 of 30 and 20 of 20 at both levels | sign-off, `release_2_1`, 5368273 |
| Die area goals | lane at most 3,891 um2, top at most 99,562 um2 | 3,890 and 99,561 | `release_2_1`, 5368273 |
| Releases 1.0, 1.1 and 2.0 kept | rebuilt layouts equal to their records | every final DEF equal by hash | `make signoff`, `release_2_1`, 5368273 |


## Release 2.0: speed grade at 1.2 GHz

Release 2.0 is release 1.1's design laid out again for `clk_core` and
`clk_phy` at 0.8333 ns, as the levels `tpf_lane_1200` and `bobbin_tpf_1200`.
`clk_reg` and scan shift stay at 100 MHz, and the function, ports, pins, pin
order, outlines, register map, scan structure and every other requirement are
release 1.1's. The grade's RTL is the frozen `rtl/` with release 1.1's patches
in `eco/`, and its benches and bench lists are release 1.1's. No RTL change
was needed. The grade has its own constraints (`constraints/grade_1200`) and
flow configurations (`flow/tpf_lane_1200`, `flow/bobbin_tpf_1200`), and release
1.0's make rules build it in a make of its own (`mk/grade_1200.mk`), so no
input of release 1.0's or 1.1's builds changed.

Both grade levels are **signed off**. One `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of 9ee3689 with an empty `build/` gave SIGNOFF PASS at
all five levels (`tpf_lane`, `bobbin_tpf`, `bobbin_tpf_eco1`, `tpf_lane_1200`,
`bobbin_tpf_1200`) with every own check passing, the rebuilt release 1.0 and
1.1 layouts equal to release 1.1's by the hashes in `runs/release_1_1.sha256`,
`make cases` rejected all 98 bad inputs, and `signoff run --release` then gave
SIGNOFF PASS at both grade levels (run
`release_2_0`, [runs/release_2_0.rst](runs/release_2_0.rst); closure rounds in
[runs/grade_1200_closure.rst](runs/grade_1200_closure.rst)). Its design and
figures come from commit 9ee3689; later commits add only records, generated
tables and documents. The release notes are in [doc/release.rst](doc/release.rst)
and the grade's plan in `doc/plan.rst` (Speed grade 1.2 GHz).

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS at 0.8333 ns, also with the release bars | PASS: setup +0.016 ns at SS, hold +0.014 ns, IR drop 0.48% of 0.8% | `release_2_0`, 9ee3689 |
| Top sign-off | SIGNOFF PASS at 0.8333 ns, also with the release bars | PASS: setup +0.061 ns at SS, hold +0.014 ns, port skew 6.9 ps, clock slew 23.8 ps, DRC and LVS pass | `release_2_0`, 9ee3689 |
| Top static IR drop | 1.2% per rail | 0.80% VDD, 0.71% VSS with every lane at 51.9 mW (438.6 mW in all) | `release_2_0`, 9ee3689 |
| Input throughput | at least 875 beats in 1,000 `clk_core` cycles | 909, 909 (`tlast` on every beat), 875 (bursts) | top bench, `release_2_0`, 9ee3689 |
| Burst after idle | 1,024 beats | 1,024 | top bench `burst`, `release_2_0`, 9ee3689 |
| Lane buffer depth | 256 words | 256 | lane bench `depth`, `release_2_0`, 9ee3689 |
| Die area goals | lane at most 3,891 um2, top at most 99,562 um2 | 3,890 and 99,561, release 1.0's outlines and pins | `release_2_0`, 9ee3689 |
| Flat timing across the hierarchy | no negative slack, SS and FF, both modes | setup +36.9 ps at SS (func), hold +4.1 ps at FF | `make grade-checks`, `release_2_0`, 9ee3689 |
| Scan shift through every chain | every chain flushes at 100 MHz | 2 lane chains and all 23 top chains, release 1.1's chain table | `make grade-checks`, `release_2_0`, 9ee3689 |
| Four-state check | no control output unknown after a reset | 23 runs pass, grade RTL, synthesized and final netlists | `make grade-checks`, `release_2_0`, 9ee3689 |
| Bonding loop | at most 5 PHY clocks | 5 on every idle-link stripe of six 200,000-cycle runs | `make grade-checks`, `release_2_0`, 9ee3689 |
| SLVT share | at most 28% | lane 0.70%, top 4.82% after placement (top 9.94% final) | `make grade-checks`, `release_2_0`, 9ee3689 |
| Channels between lanes | at most 12 um | 10.21 um | `make grade-checks`, `release_2_0`, 9ee3689 |
| Coverage | 90% lines and branches | lane 100% / 100%, top 100% / 99.6% | sign-off `coverage`, `release_2_0`, 9ee3689 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both grade levels | sign-off `mutants`, `release_2_0`, 9ee3689 |
| Lane pins and outline | release 1.0's | all 173 signal pins in place; starting utilisation 52.3% in the 62.37 um square | `make grade-checks`, `release_2_0`, 9ee3689 |
| Releases 1.0 and 1.1 kept | rebuilt layouts equal to release 1.1's | lane, release 1.0 top and ECO final DEFs equal by hash | `make signoff`, `release_2_0`, 9ee3689 |

## Release 1.1

Release 1.1 makes one functional change as an ECO on release 1.0's routed
top: the bonding controller holds a `phy_ready` drop until the next slot that
tests the link, so a drop seen in a PAUSE or AM slot or inside a stripe now
takes the link down and it trains again (`doc/interface.rst`, Held
phy_ready drop). The far end loses the stripes of the loss window, about 10
block slots, and sees a gap in the stripe sequence number. Ports, pins,
outline, register map, the lane and every format are unchanged.

The RTL, bench, unit-test and model changes are patches in `eco/`, which
make applies to a copy under `build/`; `rtl/` and `tb/` stay as released.
`flow/bobbin_tpf/eco1.tcl` adds one scan flip-flop and four gates in fill
sites beside the controller, removes, moves and resizes nothing, and routes
the 16 touched nets again. Scan chain 21 now holds 160 flip-flops and no
longer inverts. The ECO level `bobbin_tpf_eco1` is **signed off**: one
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of 9ffb17a gave
SIGNOFF PASS at `tpf_lane`, `bobbin_tpf` and `bobbin_tpf_eco1`, with every
own check passing on release 1.0's layouts and on the ECO layout, and
`make cases` rejected all 56 bad inputs, and `signoff run
signoff/bobbin_tpf_eco1.toml --release` then gave SIGNOFF PASS (run `release_1_1`,
[runs/release_1_1.rst](runs/release_1_1.rst), ECO record
[runs/bobbin_tpf_eco1.rst](runs/bobbin_tpf_eco1.rst)). Its design and figures
come from commit 9ffb17a; later commits add only records, generated tables
and documents. The release notes are in [doc/release.rst](doc/release.rst).

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| ECO sign-off | SIGNOFF PASS with the limits of `bobbin_tpf` | PASS: setup +0.120 ns at SS, hold +0.009 ns, DRC and LVS pass, equivalence with the patched RTL's synthesis proved | `release_1_1`, 9ffb17a |
| Frozen release 1.0 | ports, pins, pin order, outline and placement kept, exceptions named | pass, 7 netlist and 1 clock-tree exception | `release_1_1`, 9ffb17a |
| ECO targets | cells added at most 5; removed, moved, resized 0 | 5, 0, 0, 0; 20 nets rerouted | `release_1_1`, 9ffb17a |
| Static IR drop | 1.2% per rail | 0.67% VDD, 0.60% VSS (392.8 mW) | `release_1_1`, 9ffb17a |
| Input throughput | at least 875 beats in 1,000 cycles | 911, 910 (`tlast` on every beat), 875 (bursts) | top bench on the patched RTL, `release_1_1`, 9ffb17a |
| Burst after idle | 1,024 beats | 1,024 | top bench `burst`, `release_1_1`, 9ffb17a |
| Ready drops | TRAIN at the specified slot, no HEADER between, exactly the loss window missing | 35 aimed one-cycle drops pass on the patched RTL and the ECO netlist; release 1.0's controller fails them | top bench `lane_drop`, sign-off `bench` and `gatesim`, `release_1_1`, 9ffb17a |
| Broken controller | a drop acting only after a TRAILER must fail | fails the unit bench and the top bench | sign-off `faults`, `release_1_1`, 9ffb17a |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 99.6% branches; 30 of 30, 20 of 20 | `release_1_1`, 9ffb17a |
| Scan flush | all 23 chains, chain 21 at 160 as the chain table | pass, both seeds | `make eco-checks`, `release_1_1`, 9ffb17a |
| Flat timing | no negative slack, SS and FF, both modes | setup +119.7 ps at SS, hold +2.1 ps at FF | `make eco-checks`, `release_1_1`, 9ffb17a |
| Four-state check | no control output unknown after a reset | 19 runs pass, patched RTL and both ECO netlists | `make eco-checks`, `release_1_1`, 9ffb17a |

## Benches after release 1.1

The benches, the controller's unit bench and the bench patches of release
1.1 changed after the release, before the benches are frozen for a faster
speed grade. No RTL, constraint, layout script, layout or view changed. One
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of a1115bf rebuilt
every level: the release 1.0 top's final DEF and the ECO layout came out
equal to those of `release_1_1`, every hand-off view is the same, and the
sign-off passed at all three levels (run `bench_fixes`,
[runs/bench_fixes.rst](runs/bench_fixes.rst)).

- The top bench's `random` run no longer stalls. Its wait for its own beats
  ended only when `trace_tvalid` fell, which a background stream at full rate
  never allowed (seeds 35, 45, 61, 191, 205 and 289 of 300).
- `clk_reg` runs at 10 ns whatever `+period_ns` is, and every limit of both
  benches counts periods of its own clock or uses a minimum of the
  specification. Both benches, and release 1.1's patched top bench, pass all
  runs at 1.0, 0.8333 and 0.8 ns.
- `make bench-seeds` sweeps the randomised runs over many seeds outside CI.
- New checks catch ten survivors of mutant draws 1 to 3, and a formal proof
  in `tests/formal` shows that one more changes no output. Three survivors
  of the top's draws 2 and 3 and one of the lane's draw 1 remain (see What
  is open).
- The lost stripes of the busy AM and busy PAUSE-in-a-stripe drops are
  asserted, and the controller's unit bench aims a drop at an AM slot on a
  busy link.

| Figure | Release 1.1 benches | Now | Run, commit |
|---|---|---|---|
| Input throughput (beats in 1,000 cycles) | 911, 910 (`tlast` on every beat), 875 (bursts) | 910, 909, 875 at 1.0 ns; 909, 909 or 910, 875 at 0.8333 and 0.8 ns | `bench_fixes`, a1115bf |
| Burst after idle | 1,024, peak 141 words | 1,024, peak 143 words | `bench_fixes`, a1115bf |
| Coverage, lines and branches | lane 100% / 100%, top 99.5% / 99.2%, ECO level 100% / 99.6% | the same | `bench_fixes`, a1115bf |
| Mutants, sign-off draw | 30 of 30 and 20 of 20 at every level | the same | `bench_fixes`, a1115bf |
| Mutants, draws 1 to 3 | see `doc/verification.rst` | lane 29 to 30 of 30, top and ECO level 29 to 30 of 30 and 18 to 20 of 20 | own runs on 51c4c7e |
| Seed sweep | random fails on 6 of 300 seeds | 2,107 runs, 0 failed, 75 of them on the ECO netlist | `make bench-seeds-all`, a1115bf |

## Release 1.0

Release 1.0 hands over `bobbin_tpf` as one hard block, with `tpf_lane` as
its partition abstract and timing model. Its design and figures come from
commit 22bfe10; later commits add only records, generated tables and
documents. Both levels are **signed off**. In a fresh clone of 22bfe10 with
an empty `build/`, `make test` passed, `make signoff SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS at `tpf_lane` and at `bobbin_tpf` with every own check
passing, `make handoff` wrote every view, `make cases` rejected all 44 bad
inputs, and `signoff run --release` gave SIGNOFF PASS at both levels (run
`release_1_0`, [runs/release_1_0.rst](runs/release_1_0.rst)). The release
notes are in [doc/release.rst](doc/release.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Input throughput | at least 875 beats in 1,000 cycles | 911 (random `tlast`), 910 (`tlast` on every beat), 875 (483/69 bursts) | top bench `workload`, `tlast_every`, `bursty`; `release_1_0`, 22bfe10 |
| Burst after idle | 1,024 beats with ready high | 1,024 | top bench `burst`; `release_1_0`, 22bfe10 |
| Lane buffer depth | 256 words | 256 | lane bench `depth`; `release_1_0`, 22bfe10 |
| Lane sign-off | SIGNOFF PASS, also with the release bars | PASS: setup +0.159 ns at SS, hold +0.014 ns, IR drop 0.43% of 0.8%, clock slew 23.4 ps | `release_1_0`, 22bfe10 |
| Top sign-off | SIGNOFF PASS, also with the release bars | PASS: setup +0.120 ns at SS, hold +0.009 ns, port skew under 9 ps, clock slew 23.8 ps at TT, DRC and LVS pass | `release_1_0`, 22bfe10 |
| Top static IR drop | 1.2% per rail (2% shared with the lane) | 0.67% VDD, 0.60% VSS with every lane at 46.6 mW (392.8 mW in all) | `release_1_0`, 22bfe10 |
| Die area goals | lane at most 3,891 um2, top at most 99,562 um2 | 3,890 and 99,561 | `release_1_0`, 22bfe10 |
| Flat timing across the hierarchy | no negative slack, SS and FF, both modes | setup +119.7 ps at SS (func), hold +2.0 ps at FF (func and shift) | `make flat-timing`, `release_1_0`, 22bfe10 |
| Scan shift through every chain | every chain flushes; none longer than the longest lane chain | 2 lane chains and all 23 top chains flush; longest 923, top `clk_core` chains 841 each | `make scan-flush-lane scan-flush-top`, `release_1_0`, 22bfe10 |
| Four-state check | no control output unknown after a reset | 16 runs pass, RTL and synthesized netlists | `make check-xcheck`, `release_1_0`, 22bfe10 |
| SLVT share | at most 28% | lane 0.34%, top 2.29% after placement | `make check-vt`, `release_1_0`, 22bfe10 |
| Channels between lanes | at most 12 um | 10.21 um | `make check-channels`, `release_1_0`, 22bfe10 |
| Coverage | 90% lines and branches | lane 100% / 100%, top 99.5% / 99.2% | sign-off `coverage`, `release_1_0`, 22bfe10 |
| Mutants | 26 of 30 and 14 of 20 | lane 30 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | sign-off `mutants`, `release_1_0`, 22bfe10 |
| Bonding loop | at most 5 PHY clocks | 5 on every idle-link stripe of six 200,000-cycle runs, three with one lane completing late | `make check-loop`, `release_1_0`, 22bfe10 |
| Memory release | no reference to the withdrawn macro | passes on 124 files | `make lane-check-memory`, `release_1_0`, 22bfe10 |
| Top abstract | notch free for the debug access controller | L blocked on M1 to M9, notch free; 73 register nets routed to a stand-in block in the notch with 0 violations | `make top-check-abstract top-abstract-readback`, `release_1_0`, 22bfe10 |
| Timing views | no clocked check on the asynchronous resets; fast view faster than slow | passes for both levels' SS, TT and FF views | `make check-views`, `release_1_0`, 22bfe10 |

## What is open

`signoff/pending` has no rows, and no target is open. The known limits of
every release are in [doc/release.rst](doc/release.rst). Release 2.2 adds:

- The specification says that a low cycle within three `clk_phy` cycles
  after the end of a register reset reaches `clk_phy` is not reported. The
  RTL, whose structure the plan fixes (P reset by the register reset through
  a two-stage synchroniser), drops one in the second such cycle and reports
  one in the third, as the register unit bench and the top bench saw, so
  `doc/interface.rst` and `doc/integration.rst` say that such a cycle may go
  unreported. The end of the reset reaches `clk_phy` at the second or third
  `clk_reg` edge after `rst_reg_n` rises.
- The top bench relies on the design's fixed delays (the drop delay, the
  two-edge reset synchroniser, a data-path reset acting at the sixth or
  seventh `clk_phy` edge), so it accepts either answer for a low cycle near a
  data-path reset, a `LINK_ENABLE` change or the start of a stream, and the
  `skew` run does not check bit 2. Two catches depend on timing: the
  planted fault that ignores the first capture after a register reset is
  caught by one trial that must land on the fourth `clk_phy` edge (it did in
  40 of 40 seeds), and a read served in the cycle of a capture is hit in
  about half of the back-to-back trials.
- With `clk_phy` stopped during a register reset, P and the hold bit keep
  their state and a drop from before the reset can be reported after it. The
  clocks must run during a reset, and this case has no test.
- No mutant of the sign-off's draw falls in the `READY_DROP` logic. Five
  hand-made mutants there fail the bench, and the five planted faults are
  caught.
- The sign-off allows 12 bench runs, so the ECO level runs `ready_drop`
  (its directed cases followed by every drop of `lane_drop`) in place of
  `lane_drop`.
- In the scratch route the router reports 55 end-of-line keep-out
  violations, every one between a held net and its own branch, which are one
  net after the splice. The level's routing and DRC checks pass on the
  spliced layout.
- One uninterrupted `make signoff` from a clean checkout at all eight levels
  has not been run for release 2.2. Run `release_2_2` stopped at
  `bobbin_tpf_eco1` after a make in a second clone sharing its build renewed
  a generated make include, and the remaining levels were signed off by their
  own targets in the same clone (`runs/release_2_2.rst`). A second clone must
  never run make on a shared build. `make cases` as a whole was not run for
  release 2.2: its own bad inputs were (51 rejected), and the flush's bad
  inputs of every release were run again after the verdict fix.
- The release run `release_2_2` ran the bench patch of aacf050. One directed
  case (a taken drop, then a register reset, read as 0) and the fifth planted
  fault came after it (ffc2a51, 9750b17); run `eco2_try4` and the level's
  `--release` run judged them.
- CI does not run release 2.2's register unit bench (`make eco2-unit`, about
  three minutes); `make signoff` runs it.
- The clock ratios in `doc/interface.rst` (each fast clock at least four
  times as fast as `clk_reg`, and `clk_phy` at least as fast as `clk_core`
  for the throughput, burst and waiting-frame figures) are derived in
  `doc/plan.rst` from the handshakes' cycle counts. The benches run
  `clk_reg` at 10 ns against 1 ns or 0.8333 ns, not near the first ratio.

Release 2.1 adds:

- The base's thinnest margins are the top's hold at FF (+13.0 ps, also the
  flat figure), the lane's port share of `phy_ready`'s minimum (8.9 ps at FF)
  and the top's setup (+36.9 ps at SS, flat +36.6 ps).
- The top's own run and the flat chip still reference the die pins' budgets
  to different registers (G8). The budget views hold the lane ports' shares
  on the released layouts, but the closure rounds show that a change of the
  top's constraints on one die-pin port moved the others' shares by up to
  70 ps (`runs/spares_2_1_closure.rst`).
- Repair upsized 20 of the top's 78 spare flip-flops (to SDFHx2 and SDFHx4),
  which the spare check allows. A fix that uses a spare pair as a
  synchroniser must time the direct link from `ff0` to `ff1` again at FF
  (about +16 ps estimated in the lane).
- The fixes in `doc/plan.rst` (Fixes through the groups) are worked through
  the groups with estimated parasitics only; release 2.2 made a different
  fix through them.

Release 2.0 adds:

- The grade's thinnest margins are flat hold at FF (+4.1 ps, the die pin
  `scan_in[21]` into the top's `lane_phy_rst_n[0]`), the lane's own setup
  (+15.6 ps, a `scan_in` into its first chain flop at its 650 ps budget) and
  flat setup at SS (+36.9 ps, lane 3's `scan_out[1]` to the die pin
  `scan_out[7]`).
- The top's own sign-off and the flat timing count the die pins' budgets
  from different reference registers (the lanes' registers are inside the
  lanes in the flat run), so they disagree by up to about 50 ps on paths
  through the lanes' scan ports, and the top's repair sees only its own
  figure. Each rebuild of the top therefore moves the top's share of the
  lane ports. On the released layouts two shares exceed the lane's budgets:
  `bond_cmd` takes 520 ps of 500 (flat slack +187 ps) and lane 7's
  `scan_in[1]` arrives 2.6 ps before the lane's mean clock against a 0 ps
  minimum (flat hold +13 ps). `doc/design_review.rst` (G7, G8) gives the
  cases; placing the controller's command register by a hook is not done.
- The grade's benches, unit tests and mutant draws are release 1.1's, run at
  0.8333 ns. The open points of the bench fixes below stand as listed, and
  the seed sweep was not run again for the grade.
- The top's power and IR drop come from the bench workload with a fixed
  5 mW for each register file, whose model is typical only, so both are
  estimates.

These weaknesses of verification are listed in `doc/verification.rst` (Open
points). Release 1.1 adds:

- A controller that keeps the drop through a data-path reset cannot be told
  apart at the ports, so that broken copy is left out of the unit bench, and
  the top bench sees the reset's clear only as one training after the reset.
- Whether `LINK_ENABLE` cleared in the same slot as a drop is seen in that
  slot cannot be confirmed at the ports; the top bench measures the register
  handshake's delay and aims at it.
- The cycle model leaves `LINK_ENABLE` out on an argument, with one TRAIN
  block; the far end's loss is checked by the top bench only.
- The busy AM drop lost one stripe in every seed tried, so the rule's
  outcomes of 0 and 2 lost stripes are not reached; the unit bench reaches
  a busy AM slot only by timing a stripe to end just before it.

Bench fixes after release 1.1 leave:

- Three survivors of the top's mutant draws 2 and 3 (lane buffer word
  check, stripe bus lane 3 flag, descriptor FIFO entry 10's clock enable)
  change no output on our reading, but their proofs have not finished or
  been made, so they stay survivors; the fourth, in the framer, is proved.
- The lane's draw 1 survivor (descriptor FIFO `send_gray` reset one edge
  late) shows only when `rst_phy_n` falls well before `rst_core_n`, an order
  the lane contract excludes; it has no test.
- The lane's late `clk_phy` release reads the lane contract as allowing any
  gap between the two resets' ends.
- The ECO netlist sweep runs 5 seeds of each run and 20 of `random`.

Earlier points:

- The register file model's read check does not judge the first read of
  each address.
- The four-state check runs the top's netlist at `INPUT_DEPTH` 1 only, with
  one reset point a run and the power-up order at one `clk_reg` phase.
- The BIP-8 of the first-flagged AM is not checked, since the
  specification leaves it free.
- `FRAME_COUNT` and `STRIPE_COUNT` pass through their wrap only from
  deposited values, and no read falls on the wrap itself.
- One lane run uses a 100 ns `clk_core`, far from the operating point.
- The late-lane bonding loop runs were seen to fail by hand only.
- Flat hold at FF holds by 2.0 ps, on the `phy_ready` inputs of lanes 3
  and 4.
- The top's IR solver takes each lane's current at the middle of its M6
  supply pins, so the drop along those pins is judged by the lane's run.
- Some outcomes where requests meet in `doc/interface.rst` were measured in
  a short run on the RTL only. The bench judges a data-path reset one edge
  after the specified ones, to allow for a late synchroniser.
- Register requests while `rst_reg_n` falls are run by the register unit
  test but not by the top bench, and an `IDLE_CLOSE` written during a
  data-path reset is not checked.
- The view check compares the smallest entry of each table, and the reset
  ports carry no arc, so the chip's timing lists them as unconstrained.
- The abstract's pin openings fit this L alone, and the stand-in block was
  placed from one layout's register pins.
- The packer's registered copy of the idle-close limit lags the setting by
  one cycle after a data-path reset. It cannot close a frame early at the
  specified clocks, and no test exercises it.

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

It runs the reference model's tests (release 1.1's and 2.2's patched copies
included), the unit tests and release 1.1's controller unit bench, and at
every level the sign-off command's early run (`--early`, constraints and taps)
and its `lock`, `design` and `bench` groups. Both release 1.0 levels and both
delivered levels (`tpf_lane_1200_spares` and `bobbin_tpf_1200_eco2`) also run
`coverage` and `mutants`. Release 1.0's lane and the delivered lane go
through placement with the placement gate (an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply
fails), the floorplan and scan target check and the equivalence proof of the
placed netlist, release 1.0's with the memory-release check as well. CI runs
`.ci/run`, which calls `make -j 4 --output-sync=target test JOBS=4 THREADS=4`.

| Level | Early run on | Groups |
|---|---|---|
| `tpf_lane` | placed DEF | lock, design, bench, coverage, mutants |
| `bobbin_tpf` | placed DEF, with the floorplan and scan check | lock, design, bench, coverage, mutants |
| `bobbin_tpf_eco1` | synthesized netlist | lock, design, bench |
| `tpf_lane_1200` | placed DEF | lock, design, bench |
| `bobbin_tpf_1200` | synthesized netlist | lock, design, bench |
| `tpf_lane_1200_spares` | placed DEF | lock, design, bench, coverage, mutants |
| `bobbin_tpf_1200_spares` | placed DEF | lock, design, bench |
| `bobbin_tpf_1200_eco2` | the ECO's final DEF | lock, design, bench, coverage, mutants |

The lanes of the later levels are taken to their final layout and views,
which the tops' synthesis reads. The ECO level's constraints name two spare
flip-flops, which exist only in a layout and carry the ECO's paths only in
its own, so CI takes the base top to GDS, makes the ECO and judges its final
DEF (on the synthesized netlist the `sdc` and `exceptions` checks fail, as
seen once). On a clean clone of 0aea1bd, `.ci/run` as root with an empty
`HOME` passed in 511 s, against CI's aim of 20 minutes (run `ci_trial`,
[runs/ci_levels.rst](runs/ci_levels.rst)). Release 2.2's register unit bench
(`make eco2-unit`) is not in CI; `make signoff` runs it.

    make signoff SIGNOFF_FLAGS=--record

rebuilds every level to GDS, runs the sign-off command whole at each level
and then the project's own checks: the four-state check, the bonding loop,
Vt mix, channels, layers, scan flush through every chain, flat timing, the
floorplan and scan targets, the memory release, the timing views and the
top's abstract with its read-back. It stops with a non-zero exit at the
first level or check that fails. `signoff run signoff/NAME.toml --release`
then applies the release bars to the same build, against the recorded
figures. `make handoff` gathers every view of the newest release into
`build/handoff` with a list (see `doc/integration.rst`), and
`make integration-tables` writes the pin and clock tables from the final
layouts. `make cases` runs every own check against the bad inputs it must
reject. `make model` runs the Murphi
models of the bonding protocol (outside CI), release 1.1's included.
`make bench-seeds` sweeps a bench over many seeds (`LEVEL`, `SOURCE`,
`TEST`, `SEEDS`, `PERIOD`), `make bench-seeds-all` runs every sweep of
`doc/verification.rst` and `make bench-seeds-cases` its bad inputs, and
`make formal-survivors` runs the proofs of mutant survivors; all four run
outside CI.

Release 2.2 runs from the same commands. `make signoff` signs off the base
first, then the ECO level (`signoff-2.2`): `eco2-src` applies release 1.1's
and 2.2's patches to a copy under `build/bobbin_tpf_1200_eco2/src`,
`eco2-synth` synthesises it, `eco2-route` routes the changed nets in the
scratch session and splices them into release 2.1's final DEF, `eco2-stage`
and `eco2-final` write the ECO's database, DEF and GDS, `eco2-handoff` its
views, and the sign-off command runs at the level. It then runs every own
check of the base on the ECO layout (`eco2-checks`), the spare check in its
ECO form (`eco2-check-spares`), the changed-mask list (`eco2-mask-list`) and
the register unit bench (`eco2-unit`), and after the older releases compares
the rebuilt base with `runs/release_2_1.sha256`
(`check-release-2-1-layouts`). `make signoff-2.2` runs the ECO level alone
on a built base. In run `release_2_2` on eight threads the base took about
46 minutes and the ECO level with its own checks about 46 (its sign-off 34),
as seen from the build's file times; release 1.0 took about 52 with other
runs beside it (`runs/release_2_2.rst`). `make eco2-plan` gives the plan's figures,
`make eco2-paths` the slack of the new paths on the ECO layout and
`make eco2-image` the picture above. `make handoff` now writes release 2.2's
views with the spare list marked used and free and the changed-mask list,
and `make handoff-2.1` writes release 2.1's into `build/handoff_2_1`. CI
(`make test`) adds release 2.2's model tests (`eco2-model-test`), the ECO
level's bench, coverage and mutant groups (`bench-eco2`) and its early run
on the ECO layout (`early-base`).

Release 2.1 runs from the same commands. `make signoff` builds and signs
off the base first (`signoff-base-lane`, `signoff-base-top`), runs every
own check on the base's layouts (`base-checks`), the spare check
(`base-check-spares`) and the lane port share table in strict mode
(`base-edge-timing`), then builds and signs off releases 1.0, 1.1 and 2.0 as
before and compares their rebuilt layouts with `runs/release_1_1.sha256` and
`runs/release_2_0.sha256` (`check-release-2-0-layouts`). `make signoff-2.1`
runs the base alone. In the run `release_2_1` on eight threads the whole
`make signoff` took 10,557 s (2 h 56 min): the base about 49 minutes (lane
6, top 39, own checks 4), release 1.0 about 43, release 1.1 about 39 and
release 2.0 about 44, as seen from the build's file times. The base's stages are `base-lane-*`
and `base-top-*` like the grade's, `make base-budget-views` writes the lane's
budget views for the top, `make base-spare-lists` each level's spare list,
`make base-spare-fixes` the worked fixes and `make base-top-spare-image` the
picture above. `make handoff` now writes release 2.1's views with the spare
lists, and `make handoff-2.0` writes release 2.0's into `build/handoff_2_0`.
CI (`make test`) runs the bench groups of both base levels, with coverage and
mutants at the lane, and the early runs and placement checks of `early-base`.

Release 2.0 runs from the same commands. `make signoff` builds and signs
off the grade after release 1.1 (`signoff-grade-lane`, `signoff-grade-top`),
runs every own check on the grade's layouts (`grade-checks`) and compares the
rebuilt release 1.0 and 1.1 layouts with `runs/release_1_1.sha256`
(`check-release-layouts`). Each release also has a target of its own:
`make signoff-1.0`, `signoff-1.1` and `signoff-2.0`. In the run
`release_2_0` on eight threads the whole `make signoff` took 7,008 s (1 h 57 min), of which releases 1.0 and 1.1
took about 80 minutes and the grade about 36, as seen from the run's progress.
The grade's stages are `grade-lane-synth`, `grade-lane-place`,
`grade-lane-final`, `grade-lane-handoff`, `grade-top-synth`,
`grade-top-place`, `grade-top-cts`, `grade-top-route`, `grade-top-final` and
`grade-top-handoff`, which run release 1.0's rules with the grade's folders,
constraints and configurations. `make handoff` writes release 2.0's views,
`make handoff-1.1` release 1.1's into `build/handoff_1_1` and
`make handoff-1.0` release 1.0's, and `make grade-integration-tables` the
grade's pin and clock tables. `make grade-edge-timing` measures the top's
share of each lane port budget. `make test` also runs the bench groups and
early runs (`early-grade`) of both grade levels. (At release 2.0,
`make handoff` wrote release 2.0's views; that is now `make handoff-2.0`.)

Release 1.1 runs from the same commands. `make signoff` goes on from
release 1.0's top to the ECO: `eco-src` applies the patches in `eco/` to a
copy of the sources under `build/bobbin_tpf_eco1/src`, `eco-synth`
synthesises it, `eco-stage` runs the ECO on release 1.0's routed top,
`eco-final` and `eco-handoff` write its layout and views, the sign-off
command runs at `bobbin_tpf_eco1`, and `eco-checks` runs every own check on
the ECO layout. `make handoff-1.1` writes release 1.1's views. `make test` also
runs the patched model tests, the controller's unit bench (`eco-unit`),
the ECO level's bench group and its early run on the patched netlist
(`early-eco1`). Stage targets are `lane-synth`,
`lane-place`, `lane-views`, `top-synth`, `top-floorplan`, `top-place`,
`top-cts`, `top-route` and `top-final`.

## What the project needs

- `signoff`, the sign-off command, which judges every level.
- The team's synthesis, layout, simulation and equivalence tools, named with
  their versions in [tools/README.rst](tools/README.rst). Everything that
  calls them lives in `tools/`.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator, Python 3 with pytest, rumur for `make model`, and SymbiYosys
  with Yosys for `make formal-survivors`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, lane budgets, bonding models, verification, integration notes with pin and clock tables, release notes |
| `rtl/`, `models/` | RTL, one module per file; models of the macro and the clock-gate cell |
| `tb/`, `tests/` | sign-off benches of both levels, unit tests, depth test, formal proofs of mutant survivors, check inputs |
| `eco/` | release 1.1's patches of the RTL, benches, unit test and models |
| `constraints/grade_1200/`, `flow/*_1200/` | the 1.2 GHz grade's constraints, flow configurations and release 1.0's lane pin table |
| `flow/*_1200_spares/`, `constraints/spares_2_1/` | the spare-cell base's flow configurations and insertion hooks, and the share table's allow list |
| `model/` | Python reference model and the Murphi models |
| `constraints/`, `flow/`, `mk/` | SDC by level and mode, floorplan, power and hook scripts, make rules |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `scripts/` | memory view list, the project's own checks and the seed sweep |
| `runs/` | run table and run records |
