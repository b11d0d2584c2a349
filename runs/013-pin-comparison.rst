013: reduced outline and pin comparison
=======================================

The reduced revision (plan, reduced outline) was built in a clone at ``3e735d8`` from the base top and partition
of the ``make signoff`` of ``runs/011``, at ``THREADS=4``. ``flow/reduce.tcl`` cut the base top's final database
to the new outline and rerouted it. The ECO and final stages were not run on it. ``scripts/compare_pins.py`` then
compared its pins with the base's, and it failed once on a copy with one pin moved.

Reduce and route
----------------

The reduce stage took 2 min 27 s and the detailed route 87 min (peak 12.2 GB)::

    [INFO FLW-0102] die 422.928 x 173.016 um, core north edge at 172.800 um, 1868 rows kept
    [INFO FLW-0103] 461 nets to route again
    [INFO FLW-0105] 69 north pins moved 19.224 um south
    [INFO FLW-0109] grid cut: 750 shapes and vias removed, 234 straps trimmed, 158 added for the edge pair at 172.220 um
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO GRT-0014] Routed nets: 461
    [INFO DRT-0199]   Number of violations = 1061.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0071] router violations: 0

A first cut had no M6 pair over the top rows. Their rails would then have been fed only from the two port
columns, so the edge pair was added before the route.

Pin comparison
--------------

On the base's final database against the rerouted one (``5_2_route.odb``, whose pins are those of the final
stage)::

    die: base 0.000 0.000 422.928 192.240, reduced 0.000 0.000 422.928 173.016
    pins: base 923, reduced 923
    north pins: 69, expected 19.224 um lower with the same x, order and spacing
    pins compared: east 385, north 69, south 82, supply 2, west 385
    compare_pins: PASS

A short odb script moved ``sample_in_xi[5]`` one M4 track (48 nm) north in a copy of the same database::

    difference: sample_in_xi[5]: west shape M4 (0.000, 91.824) to (0.084, 91.848) FIRM expected, not found
    difference: sample_in_xi[5]: west shape M4 (0.000, 91.872) to (0.084, 91.896) FIRM found instead
    compare_pins: FAIL, 2 differences

.. list-table::
   :header-rows: 1

   * - reduced database
     - result
     - exit status
   * - rerouted
     - PASS
     - 0
   * - one west pin moved 48 nm
     - FAIL, 2 differences
     - 1
   * - missing file
     - FAIL, ``no database``
     - 2
   * - not a database
     - openroad stops in ``read_db``
     - 134

Sign-off try before the ECO
---------------------------

``make final`` was not run. ``flow/final.tcl`` wrote a final database from the rerouted one in a scratch folder, and
``signoff run --only timing,layout,frozen,goals`` ran on it, then ``--only power,ir`` with the workload vectors
and the partition's sign-off of ``runs/011``, whose 41.34 mW each partition counts. Against the top of
``runs/011``:

.. list-table::
   :header-rows: 1

   * - check
     - base (``runs/011``)
     - reduced, before its ECO
   * - setup at SS
     - -10.0 ps, 1 endpoint
     - -11.5 ps, 3 endpoints, the same divider path
   * - hold
     - -10.9 ps at SS, ``scan_in[38]``
     - -11.1 ps at SS, the same path; -5.8 ps at FF on ``cfg_req_data[17]``, 21 endpoints
   * - data slew at SS
     - 116 pins, worst 0.497 ns
     - 110 pins, worst 0.498 ns
   * - port skew at SS
     - 51.2 ps
     - 53.5 ps (47.4 ps at FF)
   * - clock-pin slew at TT
     - 64.7 ps
     - 64.7 ps
   * - wire length
     - 413,290 um
     - 410,519 um
   * - power, IR drop VDD, VSS
     - 193.5 mW, 1.826%, 1.849%
     - 193.5 mW, 1.825%, 1.849%, worst at the same SRAMs
   * - placement, grid, routing, macros, frozen
     - pass
     - pass (``frozen``: 0 cells added, moved or removed, 463 nets rerouted)
   * - die area goal
     - 81,303.7 against 81,304 um2
     - 73,173.3 against 73,173 um2, fail

The north pins now sit 19.224 um nearer their registers, which shortens the link's input wires and brings the FF
hold misses on ``cfg_req_data``. The die area goal of the reduced configuration lies 0.3 um2 under the area of the
outline that the requirements fix (422.928 x 173.016 um), so it cannot be met as written.

Not run
-------

- The ECO and final stages, GDS, views and reports of the reduced revision, and therefore ``make reduced`` and
  ``make check-pins`` on a final database.
- The decks, the function and logic groups other than ``frozen``, and ``record``.
- Every figure above is from the rerouted database before its ECO.
