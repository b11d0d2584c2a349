# Psammite-Deskew

Psammite-Deskew is the blind skew and IQ-imbalance corrector of a coherent PON ONU receiver. It takes 12 eight-bit
samples per cycle on each of four ADC tributaries (XI, XQ, YI, YQ) at 1.0625 GHz, applies an integer and a cubic Farrow
fractional delay and a symmetric orthogonalization to each, and returns them aligned, without stalls. A background
estimator squares a few taps, accumulates 64 tone bins around the symbol-rate clock tone, averages the cross-spectra of
the tributary pairs and sets the delays and the orthogonalization coefficients. It is built in ASAP7 as four hardened
`tributary` partitions inside the `deskew` top.

![deskew top after placement, with the four partitions as macros](runs/deskew_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

## Targets

Placement figures come from commit `da18dab`. The bench, mutant and coverage figures come from `1be4521`, from a clean run of `.ci/run` (about 21 minutes). The RTL differs between the two commits only in how `deskew` instantiates the partitions, which gives the same netlist. A figure marked "placement" is from the flow's own report after detailed
placement, before the clock tree, routing and parasitics, and is not a sign-off figure.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 48 samples per cycle | 48 | signoff bench, `test=workload` |
| latency, pin to pin, all tributaries alike | at most 13 cycles | 12 | signoff bench, `test=delay` |
| core clock at SS, `tributary` | 941 ps | +0.6 ps WNS (placement) | [runs/003](runs/003-tributary-place.rst) |
| core clock at SS, `deskew` | 941 ps | +1.4 ps WNS (placement, partitions from their placed views) | [runs/004](runs/004-deskew-place.rst) |
| hold at FF and SS | 8 ps uncertainty | not run (needs the clock tree) | |
| scan shift clock | 100 MHz | constrained, not timed | |
| partition utilization | 54% | 47.4% (placement, before tree and repair) | [runs/003](runs/003-tributary-place.rst) |
| SLVT share | at most 25% of cells | 22.0% `tributary`, 10.3% `deskew` (placement) | [runs/003](runs/003-tributary-place.rst), [runs/004](runs/004-deskew-place.rst) |
| outline | about 2.2:1 | 441.9 x 200.9 um, 2.20:1 (not frozen) | [runs/004](runs/004-deskew-place.rst) |
| channels between partitions | at most 10 um | 9.72 and 9.94 um | [runs/004](runs/004-deskew-place.rst) |
| static IR drop | 3% per rail (1% partition, 2% top) | not run | |
| cells | 52,000 per partition, 24,000 top (locked plan) | 46,426 and 27,755 at synthesis | [runs/001](runs/001-size.rst) |
| mutants, coverage | sign-off bars | pass, 3 survivors that the ports cannot show | [runs/005](runs/005-mutants.rst) |

## Status

Closed:

- Specification, interface and review table. The reference model in `model/` is bit-exact at the sample outputs and
  the registers, and the nine bench runs pass on the RTL against it (`signoff run signoff/deskew.toml --only
  lock,design,bench`).
- Coverage and mutants pass their bars (`--only mutants,coverage`).
- Both levels are synthesized, floorplanned, gridded, scan-stitched and placed at 941 ps, and their floorplan and
  scan checks pass. `signoff --early` passes at both levels.

Open:

- The top's placement, the clock trees, routing, GDS and the whole sign-off at both levels. Nothing is signed off.
- Top cells are placed in the north 10% strip, which the plan keeps empty for the reduced revision, and the north
  pins sit over the partitions. One attempt to fix it failed in detailed placement ([runs/006](runs/006-north-strip.rst)).
- The requirements estimate 26,000 cells per partition and 12,000 in the top, about half of what the function takes
  at any tap count ([runs/001](runs/001-size.rst)).
- The estimator's skew loop does not settle at the reset dwell of 512 tap samples on the model's band-limited signal.
  It settles with `DWELL` 1024, `TONE_STEP` 0x2000 and `SPECTRUM_SHIFT` 11 ([runs/002](runs/002-estimator-loop.rst)).
  The coefficient `k` is biased by any remaining skew.
- The reduced-outline revision, the hand-off views and the pin comparison.

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: vectors, bench, coverage and mutants, the partition through global placement with its floorplan check, and `signoff --early` on both levels |
| `make vectors` | the model's test vectors in `build/vectors/` |
| `make place-tributary`, `make place-deskew` | the flow through detailed placement |
| `make check-tributary`, `make check-deskew` | the floorplan and scan target checks on the placed levels |

`build/` holds every generated file. It is not committed.
