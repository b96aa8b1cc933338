Top spine
=========

The top has no horizontal signal layer over the tiles, so every east-west wire
inside the array must fit in the spine between the two rows. The plan counts
about 210 wires there against 273 M4 and M6 tracks.

The first placement of the top used a target density of 0.398 and overflowed
by 1,542 in global routing, 1,042 of it in the spine's west end (x 92 to
180 um). A second run put soft blockages over the spine and the channels. The
spine cleared, but the displaced logic flooded the margins (south 2,715,
north 383), so that was not the cause.

The cause was the low density, which spread the feeder logic from the west
strip along every margin and into the spine's mouth. At 0.60 the logic stays
in the west strip and the wire length fell from 670,000 to 418,000 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Overflow
     - WNS (ps)
     - TNS (ps)
   * - 8
     - density 0.398
     - 1,542
     - -523
     - -151,812
   * - 9
     - soft blockages on spine and channels
     - 3,121
     - -687
     - -206,073
   * - 10
     - density 0.60
     - 5
     - -86
     - -8,466

The figures are before timing repair, with ideal clocks. Two later runs with
fences around the whole candidate output (60 and then 120 um wide) made timing
and congestion worse (overflow 632 and 13,834) and were removed; the next
record explains why.
