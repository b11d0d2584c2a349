North strip kept free of cells (failed)
=======================================

The placed top of ``runs/004-deskew-place.rst`` has cells in the north 10% strip above ``u_yi``, and its north pins
sit in the middle of the edge, over the partitions. In the reduced revision those pins would have no top rows under
them (review case N2). One run tried three changes together:

- the north pins centred over the east column, at a pitch of 0.768 um so that all 70 fit in its 64 um;
- a hard placement blockage over the strip, across the core;
- a floorplan check that counts cells in the strip and north pins west of the east column.

``make place-deskew`` then stopped in detailed placement::

   wns_ps -1289.2
   [ERROR DPL-0033] detailed placement checks failed.

Global placement had already lost 1.3 ns, most likely because the link and register file logic that sat in the
strip was pushed against the SRAMs at the north end of the east column, and the legalizer could not place every cell
there. The flow changes were taken back, so the committed flow is that of ``runs/004``, and N2 stays open. The next
attempt should make room first: move the SRAM stack south in the east column, so that the link logic has rows at the
column's north end under its pins.
