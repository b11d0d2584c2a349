015: the top's routed ECO with hold margin and driver upsizing
=============================================================

The top of ``runs/014`` missed hold by 1.3 ps at TT and 3.2 ps at FF on ``scan_in[38]`` to
``u_link.response_data[6]_reg/SI``, and slew by up to 4.3 ps at SS on three write-data nets. The ECO had repaired
the hold path to +4.5 ps on its own timing, with a 3 ps margin, and it listed the three nets as over 304 ps but
could not split them (two loads each, INVx2 drivers). ``5346cea`` gives the top's ECO a 10 ps hold margin and gives
a net that cannot be split the next stronger drive of its driver.

The routed ECO and the stages after it ran again by ``make`` at ``THREADS=6`` in a clone of ``5346cea``, on the
routed database of ``runs/014`` (the stages up to detailed route are unchanged by the commit)::

    [INFO FLW-0055] trunk balanced (extracted): east 513.0, west 504.9, channels 512.8, partitions_0 507.1, partitions_1 516.9 ps, 9 stages added
    [INFO FLW-0097] net csr_wdata\[104\]: driver _31217_ upsized to INVx3_ASAP7_75t_R
    [INFO FLW-0094] 0 nets split and 37 drivers upsized for slew
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO FLW-0089] 118 nets to route again
    [INFO FLW-0080] SLVT 4078 of 35845 cells (11.4%)

The router passed over the whole top once (1,389 markers) and ended with 0 violations. The flow's final report read
setup +10.2 ps at SS, hold +20.7 ps at SS and +10.0 ps at FF, and no slew violation.

The top's whole sign-off on this database (``signoff run signoff/deskew.toml --record`` in the clone, with its
pending list emptied, since every row of ``runs/014`` had passed in a first run on it)::

    figures: ... synth_cells=28289 die_area_um2=81304 core_area_um2=79980 cell_area_um2=4538 wire_length_um=3.3886e+05 power_mw=192.75 period_ns=0.941 setup_slack_ns=0.01023 hold_slack_ns=0.0021 ...
    SIGNOFF PASS deskew: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` wrote the figures to ``runs/signoff.csv`` and compared nothing. ``lock`` cannot be read in a clone; it
passes in the project.

.. list-table::
   :header-rows: 1

   * - item
     - ``runs/014``
     - this run
   * - setup at SS
     - +10.2 ps
     - +10.2 ps (``u_link.request_word[14]_reg`` to ``u_sequencer.update_count[31]_reg``)
   * - hold
     - -1.3 ps at TT, -3.2 ps at FF
     - +13.4 ps at SS, +8.0 ps at TT, +2.1 ps at FF (``cfg_req_data[27]`` to ``u_link.request_word[27]_reg``)
   * - data slew
     - 3 pins over at SS, worst 0.3243 ns
     - none over, worst 0.3037 ns at SS (``wire13427/A``)
   * - port skew
     - 41.5, 41.6 and 39.9 ps
     - 39.7, 40.2 and 38.6 ps at SS, TT and FF (limit 47.05 ps)
   * - clock-pin slew at TT
     - 54.9 ps
     - 54.9 ps
   * - wire length, power
     - 338,874 um, 192.7 mW
     - 338,863 um, 192.7 mW
   * - cells, SLVT
     - 35,838, 11.4%
     - 35,845, 11.4%

Own checks on this build: flat timing passes (setup +5.2 ps and hold +28.1 ps at SS, hold +2.5 ps at FF, both
modes), and so do the top's targets and its scan shift. The partition's checks and the RTL checks are those of
``runs/014``, on the same partition and RTL.

The hold margin at FF is small: +2.1 ps in sign-off and +2.5 ps in flat timing, on a configuration input path.

This is not a ``make signoff`` of a clean checkout. The top was built in two clones (``0fb0aaa`` to detailed
route, ``5346cea`` from the ECO on), and the partition is that of ``runs/012``, made before ``5346cea``.
