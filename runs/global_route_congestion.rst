Global route congestion
=======================

On the release 1.3 layout the first global route ends 950 tracks over the adjusted capacity on
928 gcell edges. Every one of those edges still has free physical tracks, and detailed routing
closes. Nearly all of the overflow lies in the table column, on M6 over the two table memories
and on M2 to M7 in the 20 um in front of their pin column. The south pin edge, the bank channels
and the logic fields hold 26 tracks of it.

.. image:: ../doc/congestion_grt.png

The picture shows the markers of the first global route's congestion report (832 gcells, 705
tracks over on the horizontal layers and 245 on the vertical ones). The report names no layer,
so the figures by layer below come from the gcell grid that the router keeps in the database.
The first global route was repeated on the CTS database with the flow's arguments and gave the
same report, checksum and all, and the capacity and usage of every gcell on M2 to M7 were then
read back (``dbGCellGrid`` ``getCapacity`` and ``getUsage``). A gcell counts in the region that
holds its centre.

.. code-block:: text

             Routing      Original      Derated      Resource
   Layer     Direction    Resources     Resources    Reduction (%)
   M4         Horizontal    1431075       1063224          25.70%
   M6         Horizontal    1092026        739439          32.29%
   M7         Vertical       565793        391278          30.84%

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4             1063224        439528           41.34%             2 /  0 / 162
   M6              739439        326720           44.18%             2 /  0 / 455
   Total          5568298       1904584           34.20%             6 /  4 / 950

   violation type: Horizontal congestion
           comment: capacity:19 usage:22 congestion:3
           bbox = (125.4000, 59.8500) - (125.9700, 60.4200) on Layer -

.. list-table:: Release 1.3, first global route, tracks over the adjusted capacity
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - Over the table memories (x 136.4 to 169.7 um, y 39.5 to 133.6 um)
     - 8
     - 0
     - 10
     - 7
     - 352
     - 6
     - 383
   * - 20 um west of them (the 8 um pin strip and 12 um of logic)
     - 76
     - 110
     - 137
     - 78
     - 99
     - 41
     - 541
   * - South band, y below 30 um (ingress and report regions)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
   * - Bank channels
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Elsewhere
     - 4
     - 2
     - 14
     - 1
     - 4
     - 0
     - 25
   * - Total
     - 88
     - 112
     - 162
     - 86
     - 455
     - 47
     - 950

Cause
-----

The table memories obstruct M1 to M4 over the whole stack, 33.25 x 94.1 um, so a net that crosses
the centre column between y 39.5 and 133.6 um has only M6 to run horizontally. In the first global
route 807 nets cross the middle of the memories, 793 of them on M6. Two thirds of the collector's
cells lie east of the column and one third west, lane by lane, so its own nets make 136 of the
crossings and about 110 more join it to row 0, the table logic or the dispatcher. Row 0's logic
adds 72, the table logic 66 and the clock tree 116. The column is 1,460 M6 tracks tall. The straps
take 0.67 um of every 5.4 um, and the 25% adjustment leaves 6 of the 9 tracks that a 0.57 um gcell
holds, which cuts M6 by 32% instead of 25%. M6 is then nearly full across the memories (97% of its
tracks at their middle, straps and adjustment included), and the overflow collects at their east
and west edges. This part is steady, 379 to 412 tracks in four placements.

In front of the pin column the two memories bring 512 read and 512 write data pins on M4, one to a
track. The hold repair of the clock tree stage places 1,740 of its 22,244 hold buffers in x 118 to
128.4 um, y 50 to 120 um. Their chains end on the memories' write data pins (299 pins) and on the
table logic's AO221 gates. In the 8 um of rows before the strip the median utilization of 4 um
bins is 60 to 65% after placement and 94 to 97% after the tree, up to 105%, against a target
density of 70%. The router's tightest gcell lies there in all eight placements of this record (111
to 113% of what it expects detailed routing to fill). This part changes much from one placement to
the next, 240 to 541 tracks.

The other suspects do not show. The 610 south pins leave 1 track over, the bank macros' M4 pin
columns and their channels none. The power grid is the same over the whole die, but the overflow
sits only in the table column. Clock nets make 8% of the nets named in the markers.

Proposed fix
------------

Stack the table memories 4.032 um apart instead of 0.48 um (``set table_gap 4.032`` in
``flow/macro_place.tcl``), the gap taken from the north band as before. No row fits between the
two 2 um halos, so the gap is a routing channel with no cells, and it adds about 140 adjusted
tracks on M2 and M4 across the column. In the first layout with it, 74 crossing nets ran in the
channel on M2 and 47 on M4. The north band over the memories shrinks from 19.5 to 16.0 um. The
floorplan check's stacking test accepts less than 1 um between the memories and must accept the
new gap.

Each floorplan was placed with the placer's seeds 1, 2 and 3 and taken through the global route
step. Seed 1 with the release floorplan is release 1.3 itself. The figures are tracks over the
adjusted capacity, first after the first global route and then at the end of the step, after its
repairs, with the flow's setup slack at the slow corner at the end of the step.

.. list-table:: First global route and end of the global route step, three placements each
   :header-rows: 1

   * - Floorplan
     - Seed
     - First route (tracks)
     - Over the memories
     - West of them
     - End of step (tracks)
     - Setup (ps)
   * - Release 1.3
     - 1
     - 950
     - 383
     - 541
     - 829
     - -3.4
   * - Release 1.3
     - 2
     - 850
     - 379
     - 439
     - 807
     - -135.3
   * - Release 1.3
     - 3
     - 679
     - 412
     - 240
     - 645
     - -55.2
   * - Channel between the memories
     - 1
     - 579
     - 229
     - 329
     - 905
     - -22.9
   * - Channel between the memories
     - 2
     - 473
     - 248
     - 208
     - 417
     - -5.7
   * - Channel between the memories
     - 3
     - 708
     - 366
     - 335
     - 673
     - -16.5

The channel lowers the steady part over the memories from 391 to 281 tracks on average, mostly
on M6 (from 352 to 200 tracks with seed 1), and the first global route from 826 to 587. After the
step's repairs the mean falls only from 760 to 665, and one layout ended higher than the release.
The spread between placements is as large as the gain, so three placements show a trend and no
more. The part in front of the pin column remains. It follows the hold buffers that the clock
tree stage adds after placement, which the placement density does not govern, so no base setting
was found for it.

Other changes, each with one placement and the first global route only:

.. list-table::
   :header-rows: 1

   * - Change
     - Tracks over
     - Die above what detailed routing fills
   * - None (release 1.3)
     - 950
     - 2.2%
   * - Memories 0.528 um apart, to see the spread of a new placement
     - 698
     - 2.0%
   * - M6 adjustment 22%, so that 7 of 9 tracks remain
     - 210
     - 3.7%
   * - M6 and M7 adjustment 20%
     - 207
     - 4.1%
   * - Pin strip 12 um wide
     - 737
     - 1.1%

A lower M6 adjustment removes most of the count, but it only moves the yardstick. The router's
own estimate then puts 3.7% of the die beyond what detailed routing can fill, against 2.2%, so
it is not proposed. The wider strip left the memories' part at 399 tracks and moved 125 into the
logic fields.

What was not checked
--------------------

* Detailed routing, the repair on the routed layout, timing beyond the global route step and
  sign-off were not run on any layout with the channel.
* Static IR drop with the upper memory 3.55 um higher was not computed. Its grid is unchanged.
* The floorplan check was not run on the new floorplan, and its stacking test would fail there.
* Three placements are too few to tell the gain after the repairs from the spread.
* The hold buffers in front of the pin column were traced to their end points only. Why those
  write data paths need so much padding was not examined.
