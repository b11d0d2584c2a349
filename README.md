# Psammite-Deskew

Psammite-Deskew is the blind skew and IQ-imbalance corrector of a coherent PON ONU receiver. It takes 12 eight-bit
samples per cycle on each of four ADC tributaries (XI, XQ, YI, YQ) at 1.0625 GHz, applies an integer and a cubic Farrow
fractional delay and a symmetric orthogonalization to each, and returns them aligned, without stalls. A background
estimator squares a few taps, accumulates 64 tone bins around the symbol-rate clock tone, averages the cross-spectra of
the tributary pairs and sets the delays and the orthogonalization coefficients. It is built in ASAP7 as four hardened
`tributary` partitions inside the `deskew` top.

![tributary partition after detailed routing, fill and the routed buffer ECO (runs/012)](runs/tributary_route.png)

![deskew top of runs/015, with the four partitions as abstracts](runs/deskew_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings are in [doc/design_review.rst](doc/design_review.rst),
the project's own checks are described in [doc/checks.rst](doc/checks.rst), and the chip's integration notes are
[doc/integration.rst](doc/integration.rst).

The RTL is frozen at commit `8cf7f1d`, with the outline of 422.928 x 192.240 um (plan, outline at RTL freeze). One
change since, at `49c3dc4`: the estimator registers the divider's numerator before taking its magnitude, because
the top's clock-tree report missed setup by 73.8 ps on that path ([runs/010](runs/010-top-clock-regions.rst)).

## Targets

The partition's figures come from its whole sign-off (`signoff run signoff/tributary.toml`) on the database of
[runs/012](runs/012-routed-buffer-eco.rst): the `make signoff` run of [runs/011](runs/011-make-signoff.rst) at
`a99bc13` through detailed routing, then the routed ECO of `e2dc34d` and the final stage, at `THREADS=6`. `47b862f`
changes only which nets the ECO may split, and the partition's one split net still qualifies; its whole sign-off
passed again at `825575b` with the die-area goal. The top's figures and the own checks come from the top of
[runs/015](runs/015-top-eco-margins.rst): the rebuild of [runs/014](runs/014-top-closure.rst), made by `make` at
`0fb0aaa` through detailed route, and its routed ECO and later stages made again at `5346cea`, against that
partition. They are not yet from one `make signoff` of a clean checkout at one commit.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 48 samples per cycle | 48 | signoff bench, `test=workload` |
| latency, pin to pin | at most 13 cycles, all tributaries alike | 12 on every tributary, lane and setting | `make check-latency`, signoff bench |
| core clock at SS, `tributary` | 941 ps | +5.2 ps setup, +5.1 ps hold | sign-off, [runs/012](runs/012-routed-buffer-eco.rst) |
| core clock at SS, `deskew` | 941 ps | +10.2 ps setup, +2.1 ps hold (FF) | sign-off, [runs/015](runs/015-top-eco-margins.rst) |
| scan shift clock | 100 MHz | mode `shift` passes setup at both levels; scan shift simulation passes on 8 partition chains and 40 top chains | sign-off, `make check-scan-shift-LEVEL` |
| partition utilization | 54% | 53.1% | `make check-targets-tributary` |
| SLVT share | at most 25% of cells | 18.0% `tributary`, 11.4% `deskew` | `make check-targets-LEVEL` |
| outline | about 2.2:1 | 422.928 x 192.240 um, 2.20:1, frozen | [plan](doc/plan.rst) |
| channels between partitions | at most 10 um | 9.77 and 6.46 um | `make check-targets-deskew` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.648% VDD, 0.646% VSS; top 1.826% and 1.850%; summed 2.474% and 2.496% | sign-off `ir`, `make check-ir-sum`, [runs/014](runs/014-top-closure.rst) (the ECO of runs/015 leaves it at 1.850%) |
| north strip and pins (R8, N2) | no cell in the strip, north pins over the east column | 0 cells, 0 of 69 pins west of it | `make check-targets-deskew` |
| size | estimate 26,000 cells a partition, 12,000 in the top, about 116,000 placed; corrected size about 230,000 placed, since the function takes twice the estimate at any tap count ([runs/001](runs/001-size.rst)) | at `ESTIMATOR_TAPS` 2: synthesized 46,564 a partition and 28,289 in the top; placed 48,205 and 35,845, 228,665 in all | sign-off figures `synth_cells`, `placed_cells`, [runs/011](runs/011-make-signoff.rst), [runs/015](runs/015-top-eco-margins.rst) |
| clock | tree built, port registers within 5% of the mean (47.05 ps) | partition: clock-pin slew 54.5 ps, port skew 12.6 ps; top: port skew 40.2 ps, clock-pin slew 54.9 ps at TT | sign-off `clocks`, [runs/015](runs/015-top-eco-margins.rst) |
| mutants, coverage | sign-off bars | pass | top sign-off run |

## Status

The partition `tributary` passes its whole sign-off ([runs/012](runs/012-routed-buffer-eco.rst), again at
`825575b`), and the top passes its whole sign-off on the top of [runs/015](runs/015-top-eco-margins.rst), with every
own check. Both runs were made in clones, where no specification lock can be read, and `lock` passes in the
project. The design is not yet signed off: that needs one `make signoff` from a clean checkout at one commit, which
has not run since [runs/011](runs/011-make-signoff.rst). Open items stand in [signoff/pending](signoff/pending).

Closed:

- Specification, interface, review table, reference model, RTL and testbench. RTL freeze at `8cf7f1d`, one change
  since at `49c3dc4` with its reason.
- `make signoff` from a clean checkout builds both levels from RTL to GDS and views, runs the whole sign-off at
  both and the own checks, and writes the verdicts ([runs/011](runs/011-make-signoff.rst)). The flow has scan, clock
  trees (in the top a trunk with a tree for each region round the partitions, balanced against the partitions'
  latency), repair at SS and FF, global and detailed routing with no overflow and no router violation, a routed ECO
  (Vt swaps, then buffers, split nets and hold repair with incremental routing), fill, GDS, LEF, Liberty for each
  corner, netlist, SPEF and SDC by mode.
- Synthesis keeps the RTL's registers (`a99bc13`), and the top's RTL comparison passes.
- The top's rebuild in [runs/014](runs/014-top-closure.rst) and its ECO in [runs/015](runs/015-top-eco-margins.rst)
  close every class of [runs/011](runs/011-make-signoff.rst): setup, hold, data slew, port skew and clock-pin slew,
  and pass DRC, LVS, equivalence, the RTL comparison, gate-level simulation, IR,
  power, routing, mutants and coverage. Its causes and fixes: the estimator's spread into the channel between the Y
  partitions (a soft blockage), the top's scan order (tours from pin to pin), slew repair with margin on global
  routes, and the trunk balanced again on extracted parasitics in the routed ECO.
- Hand-off views (`make handoff`) and the integration notes ([doc/integration.rst](doc/integration.rst)). The
  reduced outline's stage and the pin comparison ([runs/013](runs/013-pin-comparison.rst)).
- Review finding N2: the north strip has no rows and no cells, the north pins sit over the east column.
- Own checks: scan shift at both levels, the four-state run after reset, latency on every tributary, the targets of
  both levels and the summed IR pass. Coverage runs in CI.

Open:

- One `make signoff` from a clean checkout at one commit, both levels and every own check, from which the design
  would be signed off. The partition's database of runs/012 was made before `5346cea`, whose driver upsizing
  would also take one net of the partition (`_44265_`, between 304 and 320 ps), so that run will build a partition
  that differs from the one signed off here.
- In the routed ECO the Vt swaps run against the clock before the trunk's balance: in runs/014 they swapped 2,313
  cells for misses that the balance then removed.
- The top's hold margin at FF is small: +2.1 ps in sign-off and +2.5 ps in flat timing
  ([runs/015](runs/015-top-eco-margins.rst)).
- The reduced revision is not yet part of `make signoff`, and `make handoff` has built only the base's folder.
- The requirements estimate 26,000 cells per partition and 12,000 in the top, about half of what the function takes
  at any tap count ([runs/001](runs/001-size.rst)).
- The estimator's skew loop does not settle at the reset dwell of 512 tap samples on the model's band-limited signal.
  It settles with `DWELL` 1024, `TONE_STEP` 0x2000 and `SPECTRUM_SHIFT` 11 ([runs/002](runs/002-estimator-loop.rst)).
- Flow tidying that waits for the next rebuild of both levels: `flow/settings/grid.tcl` says VDD is the lower M6
  strap of a pair, where the databases show VSS.
- The reduced revision has been routed and its pins compared, but its ECO, final stage and sign-off have not run.
  Its die-area goal of at most 73,173 um2 is 0.31 um2 under its outline of exactly 90% of the base
  (422.928 x 173.016 um, 73,173.31 um2), so that goal fails as written.

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: vectors, bench, coverage and mutants, the partition through global placement with its floorplan check, and `signoff --early` on both levels |
| `make vectors` | the model's test vectors in `build/vectors/` |
| `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make final-LEVEL` | the flow through each stage (LEVEL is `tributary` or `deskew`) |
| `make gds-LEVEL`, `make views-LEVEL` | the GDS and the hand-off views |
| `make check-LEVEL` | the floorplan and scan target checks on the placed level |
| `make check-targets-LEVEL`, `make check-scan-shift-LEVEL`, `make check-four-state`, `make check-latency`, `make check-ir-sum`, `make check-flat-timing` | the own checks ([doc/checks.rst](doc/checks.rst)) |
| `make signoff` | every level to GDS and views, `signoff run` at both levels and the own checks, verdicts in `build/verdicts/` |
| `make handoff`, `make handoff-deskew` | the hand-off folders of both revisions in `build/handoff/`, or of the base alone, with their views checked |

`build/` holds every generated file. It is not committed.
