# Psammite-Deskew

Psammite-Deskew is the blind skew and IQ-imbalance corrector of a coherent PON ONU receiver. It takes 12 eight-bit
samples per cycle on each of four ADC tributaries (XI, XQ, YI, YQ) at 1.0625 GHz, applies an integer and a cubic Farrow
fractional delay and a symmetric orthogonalization to each, and returns them aligned, without stalls. A background
estimator squares a few taps, accumulates 64 tone bins around the symbol-rate clock tone, averages the cross-spectra of
the tributary pairs and sets the delays and the orthogonalization coefficients. It is built in ASAP7 as four hardened
`tributary` partitions inside the `deskew` top.

![tributary partition after detailed routing, fill and the ECO](runs/tributary_route.png)

![deskew top after detailed routing, with the four partitions as abstracts](runs/deskew_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings are in [doc/design_review.rst](doc/design_review.rst),
and the project's own checks are described in [doc/checks.rst](doc/checks.rst).

The RTL is frozen at commit `8cf7f1d`, with the outline of 422.928 x 192.240 um (plan, outline at RTL freeze). One
change since, at `49c3dc4`: the estimator registers the divider's numerator before taking its magnitude, because
the top's clock-tree report missed setup by 73.8 ps on that path ([runs/010](runs/010-top-clock-regions.rst)).

## Targets

Figures come from the whole sign-off of each level (`signoff run signoff/LEVEL.toml --record`, figures in
`runs/signoff.csv`) on the databases that `make` built from the flow at commit `de4c0e4`, which later commits leave
unchanged, and from the own checks run on them ([runs/010](runs/010-top-clock-regions.rst)). They were built stage by stage, not by one `make signoff`
from a clean checkout. Bench, mutant and coverage figures come from the top's sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 48 samples per cycle | 48 | signoff bench, `test=workload` |
| latency, pin to pin | at most 13 cycles, all tributaries alike | 12 on every tributary, lane and setting | `make check-latency`, signoff bench |
| core clock at SS, `tributary` | 941 ps | +5.3 ps setup, +4.8 ps hold | sign-off, [runs/010](runs/010-top-clock-regions.rst) |
| core clock at SS, `deskew` | 941 ps | -0.6 ps setup (1 endpoint), -4.1 ps hold at FF (1 endpoint) | sign-off, [runs/010](runs/010-top-clock-regions.rst) |
| scan shift clock | 100 MHz | mode `shift` passes setup at both levels; scan shift simulation passes on 8 partition chains and 40 top chains | sign-off, `make check-scan-shift-LEVEL` |
| partition utilization | 54% | 53.1% | `make check-targets-tributary` |
| SLVT share | at most 25% of cells | 18.0% `tributary`, 13.5% `deskew` | `make check-targets-LEVEL` |
| outline | about 2.2:1 | 422.928 x 192.240 um, 2.20:1, frozen | [plan](doc/plan.rst) |
| channels between partitions | at most 10 um | 9.77 and 6.46 um | `make check-targets-deskew` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.648% VDD, 0.646% VSS; top 1.828% and 1.851%; summed 2.476% and 2.498% | sign-off `ir`, `make check-ir-sum` |
| north strip and pins (R8, N2) | no cell in the strip, north pins over the east column | 0 cells, 0 of 69 pins west of it | `make check-targets-deskew` |
| cells | 52,000 per partition, 24,000 top (locked plan) | 48,205 and 35,257 | `make check-targets-LEVEL` |
| clock | tree built, port registers within 5% of the mean | top latency 402 ps, skew 59 ps, port skew 42 ps, clock-pin slew 70.4 ps at TT (limit 60) | top sign-off `clocks` |
| mutants, coverage | sign-off bars | pass | top sign-off run |

## Status

Nothing is signed off. Open items with their figures stand in [signoff/pending](signoff/pending).

Closed:

- Specification, interface, review table, reference model, RTL and testbench. RTL freeze at `8cf7f1d`, one change
  since at `49c3dc4` with its reason.
- Both levels are built from RTL to GDS and views by `make`: scan, clock trees (in the top a trunk with a tree for
  each region round the partitions, balanced against the partitions' latency), repair at SS and FF, global and
  detailed routing with no overflow and no router violation, a routed Vt-swap ECO, fill, GDS, LEF, Liberty for each
  corner, netlist, SPEF and SDC by mode.
- The partition's whole sign-off fails only the fast-corner slew on one scan-enable net. The top's fails setup by
  0.6 ps and hold by 4.1 ps on one endpoint each, slew on the configuration write bus, clock-pin slew on one leaf,
  the RTL comparison on the configuration registers, and the partition's verdict. DRC, LVS, equivalence, gate-level
  simulation, IR, power, routing, mutants and coverage pass at both levels ([runs/010](runs/010-top-clock-regions.rst)).
- Review finding N2: the north strip has no rows and no cells, the north pins sit over the east column.
- Own checks: scan shift at both levels, the four-state run after reset, latency on every tributary, the targets of
  both levels and the summed IR pass. Flat timing annotates every loaded driver and finds the top's two misses.
  Coverage runs in CI.

Open:

- The misses above, each in `signoff/pending` with its figure.
- Flat timing across the levels fails on the top's own misses (-0.6 ps setup, -4.1 ps hold); every loaded driver
  has parasitics.
- `make signoff` has not yet run from a clean checkout.
- The requirements estimate 26,000 cells per partition and 12,000 in the top, about half of what the function takes
  at any tap count ([runs/001](runs/001-size.rst)).
- The estimator's skew loop does not settle at the reset dwell of 512 tap samples on the model's band-limited signal.
  It settles with `DWELL` 1024, `TONE_STEP` 0x2000 and `SPECTRUM_SHIFT` 11 ([runs/002](runs/002-estimator-loop.rst)).
- Flow tidying that waits for the next rebuild of both levels: `flow/settings/grid.tcl` says VDD is the lower M6
  strap of a pair, where the databases show VSS; the partition's `route.tcl` keeps two unused layer settings; the
  trunk's log prints -1 repeaters for a leg shorter than the pitch.
- The reduced-outline revision, the hand-off and the pin comparison.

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

`build/` holds every generated file. It is not committed.
