# Psammite-Deskew

Psammite-Deskew is the blind skew and IQ-imbalance corrector of a coherent PON ONU receiver. It takes 12 eight-bit
samples per cycle on each of four ADC tributaries (XI, XQ, YI, YQ) at 1.0625 GHz, applies an integer and a cubic Farrow
fractional delay and a symmetric orthogonalization to each, and returns them aligned, without stalls. A background
estimator squares a few taps, accumulates 64 tone bins around the symbol-rate clock tone, averages the cross-spectra of
the tributary pairs and sets the delays and the orthogonalization coefficients. On a receiver-like 16-QAM signal the
automatic delay update of release 1.1 does not settle, and firmware sets the delays
([runs/021](runs/021-estimator-qam.rst)). The eco1 revisions add `EST_CONTROL.TONE_PHASE`, which takes the residual
from the phase of the clock tone and settles on that signal in the model ([runs/024](runs/024-tone-phase-model.rst)),
as a functional ECO of each revision's routed top. It is built in ASAP7 as four hardened `tributary` partitions inside
the `deskew` top.

![deskew top of release 1.1 (runs/022), with the four partitions as abstracts](runs/deskew_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings are in [doc/design_review.rst](doc/design_review.rst),
the project's own checks are described in [doc/checks.rst](doc/checks.rst), and the chip's integration notes are
[doc/integration.rst](doc/integration.rst). Both levels' layout pictures are in [runs/](runs/index.rst).

The RTL is frozen at commit `8cf7f1d`, with the outline of 422.928 x 192.240 um (plan, outline at RTL freeze). One
change since, at `49c3dc4`: the estimator registers the divider's numerator before taking its magnitude, because
the top's clock-tree report missed setup by 73.8 ps on that path ([runs/010](runs/010-top-clock-regions.rst)).

## Release 1.1

Release 1.1 is the build of commit `bcc6710`: one `make -j32 signoff` of a clean clone beside the project, from the
model's vectors and synthesis to the views of all three configurations, with the specification's lock read, and
its verdicts from a second `make -j32 signoff` on that build, which found every stage up to date and ran every
verdict afresh, since the first was stopped after its chain ([runs/022](runs/022-release-1.1.rst)).

- Base: SIGNOFF PASS at `tributary` (29 checks) and at `deskew` (30 checks), and again under
  `signoff run --release` at both levels.
- Reduced revision: SIGNOFF PASS (31 checks, `frozen` among them: the base's ports, logic, pin order, placement
  and clock tree kept), and again under `signoff run --release`.
- Every own check passes on both revisions, and so does the pin comparison. `make signoff` built and checked the
  hand-off folders of both revisions (13 files each).
- `signoff run --record` wrote the release's figures of all three configurations to
  [runs/signoff.csv](runs/signoff.csv).

Release 1.0 (`943644f`, [runs/018](runs/018-release.rst)) lacked the reduced revision's sign-off, which ended
SIGNOFF OPEN on a die-area goal stated 0.31 um2 under its own outline, and its top's routed ECO swapped Vt before
balancing the trunk ([runs/019](runs/019-eco-swap-order.rst)).

Release 1.1 carries four faults of the top's RTL, which its frozen RTL keeps and the eco1 revisions mend
(specification, Functional ECO eco1, Release 1.1):

- A firmware write of `DELAY_*` taken after a sweep's `sweep_done` and before its processing ends does not stop
  that processing from counting towards `SETTLE`, clearing `replace` and scheduling an update, so the update can
  rewrite the firmware value from a residual measured at the old setting.
- A sweep dropped by writing `ENABLE` 0 can still complete the sweep started when `ENABLE` rises again, if its
  `sweep_done` reaches the top within 5 edges of the new `sweep_start`; the abandoned bank is then processed, its
  zero bins replace the averages and, with `AUTO_K`, its `k` is written.
- `cfg_req_ready` is 1 at edge 3 of a reset's start, so a word offered there completes its handshake as the link's
  registers reset, and is lost.
- `ESTIMATOR_TAPS` set in `deskew` does not reach the partitions, which keep their default of 2. At the delivered
  value of 2 no netlist depends on it.

The hand-off Liberty of release 1.1 as written in runs/022 had no check on `scan_en`. The views that make writes
now carry its setup and hold for every revision, release 1.1's included (Hand-off).

After the release the order of make's runs changed: a dry run of `make signoff` no longer writes verdicts and the
reduced revision's cut waits for the base top's GDS, reports and views (`b0dd8c2`), and checks take the slots first
come, first served (`079d670`). Synthesis takes make's `ESTIMATOR_TAPS` (`0ca418f`), with both netlists byte for
byte the same at 2, and each level also writes the views with `scan_en` timed (`2648e63`), which feed no stage of the
chain. No database or figure of the release depends on them: the build of runs/029, whose stage inputs are those of
`c578ae2`, gave the partition's placement and final DEF, its sign-off figures and the top's placement of release
1.1 again, and the top's final DEF too.

## ECO eco1: the residual from the tone's phase

The eco1 revisions, `deskew_eco1` and `deskew_reduced_eco1`, are the release 1.1 tops of both outlines with one
functional change in the estimator and the mends of release 1.1's four RTL faults (specification, Functional ECO
eco1). Set, `EST_CONTROL.TONE_PHASE` (bit 3)
takes each pair's residual from the phase of its averaged cross-spectrum summed over the bins, in place of the phase
slope. At reset the field is 0 and the residuals are those of release 1.1. The partitions do not change.

Firmware's settings for the new residual (integration notes): with `ENABLE` at 0, write the delays from the
receiver's own skew calibration so that every pair is within half a symbol (1.13 samples at the reset
`TONE_CENTER`), then `TONE_STEP` 0x800000, and then `EST_CONTROL` 0x421F (`ENABLE`, `AUTO_DELAY`, `AUTO_K` and
`TONE_PHASE` with the reset fields). `DWELL` and `SPECTRUM_SHIFT` may stay at reset or take the firmware settings
(`DWELL` 1024, `SPECTRUM_SHIFT` 11).

- Specification, interface, model and review: the field, its formula, capture range, settings and the outcomes of
  its writes are specified; the model carries it bit for bit ([runs/024](runs/024-tone-phase-model.rst): 39 of 40
  QAM runs settle, 20 of 20 with a carrier offset and 20 of 20 with a polarization rotation, worst `k` error
  22.1/1024);
  review findings E1 to E5 are in [doc/design_review.rst](doc/design_review.rst).
- RTL and tests: `eco/eco1/rtl.patch` changes 13 registers and adds 18 (552 flops). The tone's residual takes 8
  changed and 16 new (548 flops), the tone sums in a ring of 19-bit halves with a registered carry (review E2). The
  mends change `u_link.ready`, `u_sequencer.done_register`, `replace`, `update_pending` and `run_count`, and add
  `u_sequencer.start_window` (3 flops) and `write_since_done` (1). The frozen RTL, bench and scripts are unchanged,
  so make still rebuilds release 1.1. `eco/eco1/tb.patch` gives the eco1 bench its own copy of the bench, which
  checks `cfg_req_ready` from edge 3 of a reset. Seven eco1 cases pass bit for bit with the model: `tone_loop`,
  `tone_control` and `tone_capture` fail on the release RTL ([runs/025](runs/025-eco1-rtl.rst)), and
  `delay_write_processing`, `enable_restart`, `reset_entry_ready` and `estimator_taps` (at four taps in
  `make check-taps`) each fail on the eco1 RTL without its mend ([runs/029](runs/029-eco1-mends.rst)). Every case
  of `tests/cases` passes on the patched RTL. On the mended RTL mutants catch 27 of 30 (one more proved
  equivalent), and coverage is 99.86% of lines and 99.50% of branches (runs/029).
- Layout: `make deskew_eco1` and `make deskew_reduced_eco1` run the ECO on each revision's release database
  (specification, The ECO on the routed tops). The mends go in by the same ECO stage with the amended patch, so no
  script of the earlier pass is left unneeded; the patch without the mends is that of `4008fbb`. The eco1
  revisions' final stage ends with a slew ECO (`flow/eco1_slew.tcl`), and their routed ECO runs a detailed route that
  stops on a pin without an access point again in a new session (`flow/eco1_eco.tcl`); the base and reduced revisions' stages do not
  change. With the mends, the base eco1 revision passed 30 of 31 sign-off checks before the slew ECO, and failed
  `electrical` on one net 22 ps over its slew limit at SS; after the slew ECO `electrical` passes
  ([runs/030](runs/030-eco1-layout-mends.rst), Status). Without the mends, the ECO's second pass on a copy of
  release 1.1's build passed 29 of 31 sign-off checks on both revisions, and every own check
  ([runs/027](runs/027-eco1-second-pass.rst)), and in the release 1.2 runs of `00c63b8` and `b475f39` both eco1
  revisions gave SIGNOFF PASS under `--record` and the base one under `--release`
  ([runs/028](runs/028-release-1.2-first-run.rst), Status). Those databases no longer ship.

### Figures of the shipping revisions

The eco1 revisions with the mends are the ones that ship. Their figures below come from the sign-off runs
(`signoff run --record`, and the same figures again under `--release`) and the own checks of [runs/031](runs/031-eco1-signoff.rst), on the databases that the flow
of `072f98f` built; release 1.1's come from runs/022. The ECO's earlier pass without the mends, whose databases no
longer ship, has its figures in [runs/027](runs/027-eco1-second-pass.rst) alone.

| figure | base, release 1.1 | base, eco1 | reduced, release 1.1 | reduced, eco1 | read from |
|---|---|---|---|---|---|
| setup at SS | +8.0 ps | +3.6 ps | +10.9 ps | +3.1 ps | sign-off `slack` |
| hold at FF | +8.1 ps | +10.1 ps | +8.2 ps | +11.2 ps | sign-off `slack` |
| flat timing, top with partitions: setup at SS; hold at SS and FF | +5.2 ps; +29.2 ps, +6.9 ps | +3.6 ps; +29.2 ps, +6.9 ps | +5.2 ps; +29.2 ps, +6.9 ps | +3.1 ps; +29.2 ps, +6.9 ps | `make check-flat-timing-REVISION` |
| port skew at SS, TT, FF (limit 47.05 ps) | 39.7, 40.1, 38.6 ps | 44.2, 43.6, 41.5 ps | 39.7, 40.1, 38.5 ps | 44.2, 43.7, 41.5 ps | sign-off `clocks` |
| clock-pin slew at TT (limit 60 ps) | 54.8 ps | 54.7 ps | 54.8 ps | 55.4 ps | sign-off `clocks` |
| SLVT share | 10.1% | 9.8% (3,975 of 40,381 cells) | 10.1% | 9.8% (3,969 of 40,436) | `make check-targets-REVISION` |
| eco1 ECO against the release database: cells added, removed, resized, moved; nets rerouted | – | 4,949, 899, 188, 0; 8,624 | – | 4,964, 899, 147, 0; 8,630 | sign-off `frozen` |
| summed IR drop, VDD and VSS (limit 3%) | 2.475%, 2.496% | 2.482%, 2.500% | 2.475%, 2.496% | 2.482%, 2.500% | `make check-ir-sum-REVISION` |
| mean register latency at SS, TT, FF | 426.5, 336.2, 283.7 ps | 432.9, 341.3, 288.0 ps | 426.5, 336.1, 283.6 ps | 432.8, 341.3, 288.0 ps | the views' `.latency` files |
| `scan_en` setup and hold at SS, rise, in the delivered Liberty | no check on `scan_en` | 515.7 ps, 307.9 ps | no check on `scan_en` | 518.6 ps, 304.9 ps | `make handoff-REVISION` |

Release 1.1's `scan_en` entry is that of its hand-off folders as run 022 built them.

## Targets

Every figure comes from release 1.1, the release run at `bcc6710` ([runs/022](runs/022-release-1.1.rst)), unless
the row names another run. The figures equal those of [runs/019](runs/019-eco-swap-order.rst) and
[runs/020](runs/020-reduced-goal.rst) on the build that they share; against release 1.0 the top gave up 2.5 ps of
setup at SS for 399 fewer SLVT cells, and the reduced revision gained 1.3 ps of hold at FF.

| target | limit | base | reduced | run |
|---|---|---|---|---|
| throughput | 48 samples per cycle | 48 | 48 | signoff bench, `test=workload` |
| latency, pin to pin | at most 13 cycles, all tributaries alike | 12 on every tributary, lane and setting | the same RTL | `make check-latency`, signoff bench |
| core clock at SS, `tributary` | 941 ps | +5.2 ps setup, +5.1 ps hold (FF) | the same partition | sign-off |
| core clock at SS, top | 941 ps | +8.0 ps setup, +8.1 ps hold (FF) | +10.9 ps setup, +8.2 ps hold (FF) | sign-off |
| flat timing, top with partitions | setup and hold not negative | setup +5.2 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF, both modes | setup +5.2 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF, both modes | `make check-flat-timing`, `make check-flat-timing-deskew_reduced` |
| scan shift clock | 100 MHz | mode `shift` passes at both levels; scan shift passes on 8 partition chains and 40 top chains | mode `shift` passes; 40 chains | sign-off, `make check-scan-shift-LEVEL` |
| partition utilization | 54% | 53.1% | the same partition | `make check-targets-tributary` |
| SLVT share | at most 25% of cells | 18.0% `tributary`, 10.1% top | 10.1% | `make check-targets-LEVEL` |
| outline | about 2.2:1, the reduced one 10% lower | 422.928 x 192.240 um, frozen | 422.928 x 173.016 um | [plan](doc/plan.rst) |
| die area (goals) | at most 81,304 um2, reduced at most 73,173.4 um2 | 81,303.68 um2 | 73,173.31 um2 | sign-off `goals` |
| channels between partitions | at most 10 um | 9.77 and 6.46 um | the same | `make check-targets-deskew` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.648% VDD, 0.646% VSS; top 1.827% and 1.850%; summed 2.475% and 2.496% | top 1.827% and 1.850%; summed 2.475% and 2.496% | sign-off `ir`, `make check-ir-sum`, `make check-ir-sum-deskew_reduced` |
| north strip and pins (R8, N2) | no cell in the strip, north pins over the east column | 0 cells, 0 of 69 pins west of it | pins 19.224 um lower, all others unchanged | `make check-targets-deskew`, `make check-pins` |
| size | estimate 26,000 cells a partition, 12,000 in the top, about 116,000 placed; corrected size about 230,000 placed, since the function takes twice the estimate at any tap count ([runs/001](runs/001-size.rst)) | at `ESTIMATOR_TAPS` 2: synthesized 46,564 a partition and 28,289 in the top; placed 48,206 and 36,331 | top 36,371 | sign-off figures `synth_cells`, `placed_cells` |
| clock | tree built, port registers within 5% of the mean (47.05 ps) | partition: port skew 12.6 ps, clock-pin slew 54.5 ps; top: port skew 40.1 ps, clock-pin slew 54.8 ps | port skew 40.1 ps, clock-pin slew 54.8 ps | sign-off `clocks` |
| power at TT | none | partition 41.34 mW; top 192.74 mW, each partition counted at its own run | 192.76 mW | sign-off `power` |
| mutants, coverage | sign-off bars | pass | pass | sign-off |

## Status

Closed:

- Specification, interface, review table, reference model, RTL and testbench. RTL freeze at `8cf7f1d`, one change
  since at `49c3dc4` with its reason.
- The flow from RTL to GDS and views at both levels: scan, clock trees (in the top a trunk with a tree for each
  region round the partitions, balanced against the partitions' latency), repair at SS and FF, global and detailed
  routing with no overflow and no router violation, a routed ECO (the trunk balanced again on extracted
  parasitics, then Vt swaps, buffers, split nets, upsized drivers and hold repair with incremental routing), fill,
  GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF and SDC by mode.
- Every violation class of [runs/011](runs/011-make-signoff.rst), closed at its cause in
  [runs/014](runs/014-top-closure.rst) and [runs/015](runs/015-top-eco-margins.rst): the estimator's spread into the
  channel between the Y partitions (a soft blockage), the top's scan order (tours from pin to pin), slew repair with
  margin on global routes, the trunk balanced again in the routed ECO, driver upsizing for slew and a hold margin
  that allows for what routing the hold buffers costs.
- One `make signoff` of a clean clone at one commit gives SIGNOFF PASS at both levels of the base with every own
  check passing ([runs/016](runs/016-make-signoff.rst) at `9c13a30`, [runs/018](runs/018-release.rst) at
  `943644f` with `lock` judged), and from release 1.1 on the reduced revision too
  ([runs/022](runs/022-release-1.1.rst) at `bcc6710`, each configuration also under `--release`).
- The reduced revision (`make reduced`), built by `make signoff` after the base with the base's placement and
  clock tree kept, signed off with its die-area goal of at most 73,173.4 um2, its own checks and the pin
  comparison (`make check-pins`, [runs/013](runs/013-pin-comparison.rst)
  shows it failing on a moved pin).
- Hand-off folders of all four revisions (`make handoff`, Hand-off) and the integration notes
  ([doc/integration.rst](doc/integration.rst)).
- Review finding N2: the north strip has no rows and no cells, the north pins sit over the east column.
- `make -j32 signoff` runs every tool in one of two slots of 7 threads (`flow/slot.py`), the chain's or the checks',
  so at most 14 threads run on the 15 cores and no stage of the chain waits behind a check. Where two levels of the
  chain can run at once (the top and the reduced revision once the partition's views exist, and the two eco1
  revisions), the second takes the check slot too, and a check starts only in a slot that no stage waits for; from `03b4ed4`
  no check takes a slot within 10 s of a chain stage's end, so that the stage that make starts next gets it. In runs/018 (`make -j2
  THREADS=14`) two stages of 14 threads shared the cores, and the reduced revision's detailed route waited 31
  minutes behind checks.
- A dry run, `make -n signoff`, runs no tool and writes no verdict (`make check-dry-run`, in `make ci`). Up to
  `bcc6710` it wrote `PASS` for every own check, since the verdict rule named `$(MAKE)`, which make runs even in a
  dry run.

- The cases that the interface, the specification and the integration notes left open: read latency in cycles
  (2 for the top's registers, at most 11 for `DELAY_*`, `K_*` and the windows, 15 for the cross averages), when
  `cfg_req_ready` is 1, unmapped window offsets, reset values, `RUNNING`, `RUN_COUNT` and `UPDATE_COUNT`, the edge at
  which sweep parameters and `EST_CONTROL` count, `ENABLE` written 0, `SPECTRUM_SHIFT` or `AVG_SHIFT` during a
  processing, and when `AUTO_K` is taken. The documents now state each outcome as the RTL gives it.
- The mends of release 1.1's four RTL faults in the eco1 RTL, and their rules in the specification and the
  interface: each fault's case fails on the eco1 RTL without the mend and passes with it, and the whole eco1 bench,
  its mutants and coverage pass on the mended RTL (runs/029). Release 1.1 keeps its frozen RTL and the faults.
- Liberty with the setup and hold of `scan_en`: every level writes its views once more with the enable timed as
  placement times it (a top's on the partition's), the hand-off folders deliver those, the tops' sign-off reads the
  partition's, and `check_handoff.py` fails a view without the enable's checks or whose other arcs differ from the
  functional view's. Written and checked so far: the partition's (runs/029: setup 313.1 ps and hold 133.5 ps on
  `scan_en` at SS, every other arc equal at all three corners), the base top's of release 1.1 (runs/029), and both
  eco1 revisions', which their hand-off folders deliver (runs/031). With the partition's, the top's `slack` check
  times the enable at the partitions' pins.
- The `estimator` case reads every tributary's power average (bin 32 of `A_AUTO`) and pair 0's cross average after
  each of its automatic updates; the last follows two processings with `replace` clear at `AVG_SHIFT` 2. The fault
  of `tests/faults/power_average_read.patch` reads the auto-spectrum memory for every product kind but the power.
  The cross and differential reads that come before each power product in the schedule then fetch the right old
  average for partitions 1 to 3, and partition 0 takes partition 1's, so only a read of partition 0's average
  after a processing with `replace` clear shows the fault. Sign-off's `faults` check plants it in `deskew` (in
  `make ci`) and in `deskew_eco1`, and the estimator run fails at `READ 0x1040` in both
  ([runs/032](runs/032-power-average-fault.rst)).
- `make check-taps` builds and runs the eco1 bench at four taps with the sign-off bench's Verilator flags
  (`--x-initial unique`, `--x-assign unique`, `+verilator+seed+1`): 15 of 15 cases pass on the mended eco1 RTL, and
  13 of 15 fail on the eco1 RTL without the mends ([doc/checks.rst](doc/checks.rst), Eco1 bench at four taps).
- The eco1 revisions with the mends, laid out by the routed ECO on each release database with the flow of
  `072f98f`: SIGNOFF PASS of `deskew_eco1` (30 checks, setup +3.6 ps at SS, hold +10.1 ps at FF) and of
  `deskew_reduced_eco1` (30 checks, setup +3.1 ps, hold +11.2 ps), each under `--record` and again under
  `--release` (31 checks, `record` now among them), with every own check of both, `check-pins-eco1`,
  `check-frozen-eco1` and both hand-off folders passing ([runs/031](runs/031-eco1-signoff.rst)). The routed ECO
  runs each attempt at its detailed route in a session of its own, and the reduced revision's second attempt routed
  clean after `DRT-1231`.

Open:

- The routed ECO's detailed route passes over the whole level. The router keeps every routed net in its first three
  iterations and routes only the nets that lost their wires, but its first two iterations visit every clip of the
  level, and `detailed_route` has no option that limits them to some nets or a region. The partition's ECO of the
  release run routed 3 nets in 20 minutes at 7 threads, 17 of them in those two iterations.
- The order of runs in `make signoff` after release 1.1 has not run in a whole chain. In the release run the top's
  views and clock reports, each a tool run of its own, took the chain's slot in turn with the reduced revision's
  route and ECO, and the top's checks, which read the views, waited 90 minutes for them; and make's own sign-off of
  the partition waited 1 h 58 min while runs started later took the check slot as it freed. Since `b0dd8c2` the
  reduced revision's cut waits for the top's views, and since `079d670` checks take the slots first come, first
  served (`make check-slots`). From the top's final stage on the release build, that order wrote the top's last
  view 7 minutes after its final stage, ran the top's checks beside the reduced revision's chain, and reached the
  last verdict in 2 h 07 min with every verdict and figure as in the release
  ([runs/023](runs/023-reduced-after-top.rst)).
- The requirements estimate 26,000 cells per partition and 12,000 in the top, about half of what the function takes
  at any tap count ([runs/001](runs/001-size.rst)).
- Release 1.1's skew loop does not correct a dual-polarization 16-QAM signal
  ([runs/021](runs/021-estimator-qam.rst)): in the model none of 20 closed-loop runs settles, because the squares of
  independent I and Q streams are coherent only in the clock tone's bin, and firmware must keep
  `EST_CONTROL.AUTO_DELAY` off and set the delays itself. The eco1 revisions add the residual from the tone's phase,
  which settles in the model; they are not released yet (next items).
- Release 1.2 is not declared: no clean `make signoff` of all five configurations has run (next items). Both eco1
  revisions with the mends have SIGNOFF PASS under `--record` and under `--release` (Closed).
- Release 1.2's candidate: the make of [runs/033](runs/033-make-signoff-b6e3583.rst), a clean `make -j32 signoff`
  of `b6e3583`, wrote all 32 verdicts passing (SIGNOFF PASS of all five configurations, every own check and the
  hand-off) and still exited with 2, as it did on two other machines: the summary's `grep` took the eco1 revisions'
  passing sign-off lines for failures, since their names hold a digit. `flow/verdict_summary.py` now matches each
  verdict's own name (32 of 32 on that run's files, exit 0); no make of the commit with it has run to its end.
- The release 1.1 revisions, `deskew` and `deskew_reduced`, have no hand-off folder with `scan_en` timed: their
  folders were last built and checked in run 022, before the timed views. The base top's timed views were written
  and checked in runs/029 (`scan_en` setup 518.4 ps and hold 305.9 ps at SS, the 1,381 other timing groups equal to
  the functional view's at every corner), the reduced revision's were written and checked by the make of runs/033
  (`scan_en` setup 518.4 ps and hold 305.9 ps at SS), and there the release 1.1 top's whole sign-off passed with the
  partition's timed views; no whole sign-off of `deskew_reduced` has run with them. Both eco1 revisions' whole sign-offs ran
  with them (runs/031: 5.900 ns of setup slack at SS in mode `shift` on the base eco1 revision). The tops' placement
  and repair read the functional views, where the enable is held at 0.
- The four new eco1 cases share one bench run with `tone_control`, since the sign-off bench takes twelve runs at
  most; the bench stops at its first failure, so a failure early in that run hides the later cases' results.
  No case brings `RUN_COUNT` to 15.
- A clean `make signoff` of all five configurations does not fit eight hours: the chain alone took 7 h 10 min in
  runs/028, leaving out the lost route, and the verdicts of release 1.1's three configurations took 2 h 16 min
  more in two slots ([runs/022](runs/022-release-1.1.rst)); those of five take longer. On the machine of runs/029
  the partition's detailed route took 46.5 minutes and the top's 75, against 29.7 and 44.0 in runs/028. A make on
  the same build resumes it from its last saved stage, but a replaced machine loses the build.
- A check may not take the chain's slot before the chain ends. Where a chain stage holds the check slot and no
  other stage waits, as after the second make of runs/028 restarted the chain in mid-stage, the chain's slot stands
  idle; there the `--record` and `--release` runs of the eco1 revisions, started through `flow/slot.py chain`,
  filled it for an hour.
- A top's sign-off run reads the partition's report under `build/signoff/tributary` for `levels`, and a run of the
  partition empties that folder while it runs. From `f63e7a5` make starts no top's run before the partition's run
  has ended (`make check-dry-run` checks the wait); a run started by hand must keep that order too, which the
  reduced eco1 revision's `--record` run of runs/028 did not.
- The GDS rules follow file dates, not content. In runs/027 a make of the own checks streamed the partition's GDS
  again, the new file differed from release 1.1's from byte 16 on, and the top's `levels` check then found no
  sign-off run of the partition on it. A clean `make signoff` streams each GDS once, before its sign-off.
- `flow/eco1_slew.tcl` repeats the final products' writes of `flow/final.tcl` and the route checks of
  `flow/eco.tcl` (`duplicates`): moving them into a shared file would change the inputs of every level's final and
  routed ECO stages, release 1.1's included, so it waits for a build that runs every stage anyway.
- Mutant 22 of the eco1 draw survives: `start` stuck at 0 as the priority of the ring's clear over its write. It
  changes a register only in a cycle with both a processing's start and a ring write, which the schedule never
  gives (a processing ends within 2,900 cycles, a sweep lasts at least 3,072). It is taken as equivalent on that
  reasoning, not proved ([runs/027](runs/027-eco1-second-pass.rst)).
- The eco1 bench, its mutants and coverage are not in `make ci`: CI had about a minute to spare, and they take
  1 min and 9 min 30 s at 4 threads. They run in `make eco1-tests` and in the eco1 sign-off of `make signoff`
  ([runs/025](runs/025-eco1-rtl.rst)).
- The bench holds 140,000 cycles, and the eco1 QAM loop settles in the model only after 262,316, so the eco1
  sign-off has no goal on the settled skew; the model's runs (run 024) carry that figure.
- On the model's tone-band signal, whose tributaries are one process at four phases, the loop settles only with
  `DWELL` 1024, `TONE_STEP` 0x2000 and `SPECTRUM_SHIFT` 11, and `k` scatters by about 80 in 1/1024 around its value
  ([runs/002](runs/002-estimator-loop.rst)). That signal is kept as a known limit of the model's cases.

## Hand-off

`make handoff` writes one folder for each of the four revisions: `build/handoff/deskew_eco1` and
`build/handoff/deskew_reduced_eco1`, which hold the shipping revisions, and `build/handoff/deskew` and
`build/handoff/deskew_reduced`, which hold release 1.1. Each holds the GDS with the partitions merged in, the LEF
abstract, Liberty at SS, TT and FF (each corner written in a session of its own, from an SDC without a driving cell
on `clk`, with `scan_en` timed so that each view carries its setup and hold for mode `shift`, and every other arc
that of the functional view), the final netlist, SPEF at each corner (one extraction, since ASAP7 has one rule set),
the SDC of each mode and a pin list (name, direction, edge, layer, x, y, width, height). The eco1 folders were last
built and checked, with `scan_en` timed in every Liberty view, in [runs/031](runs/031-eco1-signoff.rst)
(`make handoff-deskew_eco1`, `make handoff-deskew_reduced_eco1`); release 1.1's by `make signoff` in
[runs/022](runs/022-release-1.1.rst), before the views carried `scan_en`'s checks.

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: vectors, the test signal's check, the checks of `make signoff`'s dry run, slots and verdict summary, bench, the planted faults of the top's configuration, coverage and mutants, the partition through global placement with its floorplan check, and `signoff --early` on both levels |
| `make vectors` | the model's test vectors in `build/vectors/` |
| `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make final-LEVEL` | the flow through each stage (LEVEL is `tributary` or `deskew`) |
| `make gds-LEVEL`, `make views-LEVEL` | the GDS and the views: the functional ones, which the top's flow reads, and those with `scan_en` timed in `views/scan`, with their checks |
| `make check-LEVEL` | the floorplan and scan target checks on the placed level |
| `make check-targets-LEVEL`, `make check-scan-shift-LEVEL`, `make check-four-state`, `make check-latency`, `make check-ir-sum`, `make check-flat-timing` | the own checks ([doc/checks.rst](doc/checks.rst)); targets, scan shift, summed IR and flat timing also have a `-deskew_reduced` form for the reduced revision |
| `make check-signals`, `make bench-qam` | the check of the model's 16-QAM test signal (in `make ci`), and the bench run of the estimator on that signal against the model (outside `make ci`, [runs/021](runs/021-estimator-qam.rst)) |
| `make reduced`, `make check-pins` | the reduced revision from the base top's final database, and the pin comparison of both revisions |
| `make eco1-rtl`, `make eco1-vectors`, `make eco1-tests` | the eco1 RTL (the frozen RTL with `eco/eco1/rtl.patch`) in `build/eco1/rtl` and its bench (with `eco/eco1/tb.patch`) in `build/eco1/tb`, the vectors of `tests/cases/eco1`, and the eco1 bench, mutants and coverage |
| `make check-taps` | the eco1 bench and RTL at `ESTIMATOR_TAPS` 4 on vectors at four taps, every eco1 case but `tone_capture` |
| `make deskew_eco1`, `make deskew_reduced_eco1` | the functional ECO on each revision's release database, to GDS, reports and views |
| `make check-four-state-eco1`, `make check-latency-eco1`, `make check-pins-eco1`, `make check-frozen-eco1`, `make eco1-frozen` | the own checks on the patched RTL, the pins of both eco1 revisions against their releases and each other, and the sign-off's list of cells that the ECO removed and flops that it added (written by `make eco1-frozen`, compared by `check-frozen-eco1`); targets, scan shift, summed IR and flat timing have `-deskew_eco1` and `-deskew_reduced_eco1` forms |
| `make signoff` | both levels, the reduced revision and both eco1 revisions to GDS and views, `signoff run` on each configuration, the own checks and the hand-off folders, a verdict file each in `build/verdicts/`. Run it with `make -j32 signoff`: every tool run takes one of two slots of 7 threads (`THREADS`, pinned), the chain's or the checks', so 14 of 15 cores stay busy; a stage of the chain takes either slot ahead of any check, and `build/slots/log` gives each run's wait, start and end. Each verdict prints its line as it is written, and the summary (`flow/verdict_summary.py`) names every verdict that did not pass, with its log, before make fails |
| `make handoff`, `make handoff-REVISION` | the hand-off folders of all four revisions in `build/handoff/` (`deskew_eco1` and `deskew_reduced_eco1`, which ship, and release 1.1's `deskew` and `deskew_reduced`), or of one, with their views checked |

`build/` holds every generated file. It is not committed.
